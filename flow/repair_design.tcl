# Electrical and setup repair after global placement
source flow/common.tcl

load_stage 5_1_global_place.odb
read_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout in the logic flavours
set extra_cells {}
foreach vt $::env(EXTRA_VT) {
  lappend extra_cells *_ASAP7_75t_[vt_tag $vt]
}
set_dont_use $extra_cells
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup at both corners, with the extra flavour allowed
unset_dont_use $extra_cells
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
global_connect

report_stage 5_2_repair_design
write_stage 5_2_repair_design.odb
