# Supply pins of added cells, then the placement summary

global_connect
source flow/scripts/report_place.tcl
