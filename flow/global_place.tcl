# Global placement and scan stitching
source flow/common.tcl

load_stage 4_scan.odb
read_constraints

# Keep the extra threshold flavour for timing repair
set extra_cells {}
foreach vt $::env(EXTRA_VT) {
  lappend extra_cells *_ASAP7_75t_[vt_tag $vt]
}
set_dont_use $extra_cells

# Buffer every port that switches
buffer_ports -inputs -outputs
global_connect

global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# Stitch the chains on the placed flops
source flow/scan_stitch.tcl
global_connect

report_stage 5_1_global_place
write_stage 5_1_global_place.odb
