# Global placement
source flow/common.tcl

load_stage 4_scan.odb
read_constraints

# Buffer every port that switches
buffer_ports -inputs -outputs
global_connect

global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

report_stage 5_1_global_place
write_stage 5_1_global_place.odb
