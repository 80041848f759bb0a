# Detailed route
source flow/common.tcl
source flow/backend.tcl

load_stage 7_1_port_buffers.odb
read_tree_constraints

# Route against the global guides, signals on M2 to M7 and clocks on M5 to M7
set route_arguments [list \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $::env(REPORT_DIR)/7_2_route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas with jumpers and route again, since the kit has no diode cell
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  set violations [check_antennas -report_file $::env(REPORT_DIR)/7_2_antennas.rpt]
  puts "\[flow\] antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
}

if {![design_is_routed]} {
  error "design has unrouted nets"
}
write_stage 7_2_detail_route.odb

# Time the routed layout on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/7_2_detail_route.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/7_2_detail_route.spef
}
summarize_stage 7_2_detail_route
