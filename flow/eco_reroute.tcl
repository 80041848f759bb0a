# Whole route after a stopped ECO route
source flow/common.tcl
source flow/backend.tcl

load_stage 8_eco_unrouted.odb
read_tree_constraints

# Route every net from the guides that the ECO left
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $::env(REPORT_DIR)/8_eco_reroute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets after the whole route"
}
write_stage 8_eco.odb

# Time the rerouted layout on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_eco.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/8_eco.spef
}
summarize_stage 8_eco
