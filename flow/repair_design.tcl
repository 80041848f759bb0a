# Electrical repair after global placement
source flow/common.tcl

load_stage 5_1_global_place.odb
read_constraints

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

report_stage 5_2_repair_design
write_stage 5_2_repair_design.odb
