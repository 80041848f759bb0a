# Global route
source flow/common.tcl
source flow/backend.tcl

load_stage 6_cts.odb
read_tree_constraints

# Give every clock net double spacing on M5 to M7. Double width is left out:
# the kit allows only rectangles on M2 to M7 and no even multiple of the
# minimum width on M4 to M7, and a trial route left 393 Rect Only markers on
# double-width M5 clock wires that the router could not clear.
set clock_layers [string map {- :} $::env(CLOCK_LAYERS)]
create_ndr -name $::env(CLOCK_NDR) -spacing [list $clock_layers *2] -width [list $clock_layers *1]
assign_ndr -ndr $::env(CLOCK_NDR) -all_clocks

# Route signals on M2 to M7 and leave M8 and M9 to the grid. M2 and M3 keep
# less of their capacity, so that long nets rise to the wider layers above,
# which have half the resistance and were nearly empty otherwise.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion $::env(REPORT_DIR)/7_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) -verbose} message]} {
  write_db $::env(BUILD_DIR)/7_1_global_route_failed.odb
  error "global route left overflow, see $congestion: $message"
}

# Repair slew and capacitance on the routed estimates
estimate_parasitics -global_routing
summarize_stage 7_1_global_route_start
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Repair setup, then hold, at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_placement -verbose

# Protect long nets from antenna charge
check_antennas -report_file $::env(REPORT_DIR)/7_1_antennas.rpt

estimate_parasitics -global_routing
summarize_stage 7_1_global_route
write_guides $::env(BUILD_DIR)/route.guide
write_stage 7_1_global_route.odb
