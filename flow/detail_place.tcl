# Detailed placement
source flow/common.tcl

load_stage 5_2_repair_design.odb
read_constraints

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_stage 5_3_detail_place
write_stage 5_3_detail_place.odb
