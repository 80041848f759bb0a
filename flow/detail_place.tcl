# Detailed placement and setup repair
source flow/common.tcl

load_stage 5_2_repair_design.odb
read_constraints

detailed_placement
optimize_mirroring

# Repair setup again on legal positions
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose

# Legalize the changed cells and mirror again, since legalizing resets orientations
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_stage 5_3_detail_place
write_stage 5_3_detail_place.odb
