# Port-stage group emptied for the stages after global route
# Nothing is legalized after global route, and the filler step's
# check_placement stops with a vector range error (550 >= 549) while the
# region's group has members.
leave_port_stage
