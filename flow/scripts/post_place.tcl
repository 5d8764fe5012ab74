# After detailed placement: supply pins of the cells added since the grid
# was built, then the placement summary

global_connect
source flow/scripts/report_place.tcl
