# Route stage of the functional ECO: routes in detail the nets that the edit
# stage (flow/functional_eco.tcl) freed and routed globally, fills, writes the
# block and extracts it
source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl

load_stage eco_placed.odb
read_tree_constraints
set block [ord::get_db_block]

# The nets that the edit stage freed
set touched {}
set handle [open $::env(BUILD_DIR)/eco_route_nets.txt]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name of the route list still has wires"
  }
  dict set touched $name $net
}
close $handle
puts "\[eco\] [dict size $touched] nets to route"

# Route globally the nets without wires, which are the freed ones: the global
# router leaves every routed net as it stands, but it does not count the
# released wires against a region's capacity either. Each layer therefore
# keeps only the share that the release flow's adjustment and the released
# routes leave free (ECO_ROUTE_ADJUSTMENTS), so that the freed nets spread
# over the upper layers instead of crowding M2 and M3, where the released
# wires lie. Any congestion left after a few passes goes to the detailed
# router: with the new cells packed around the FIFO (run 22, before the edit
# stage spread them), the passes had not ended after 50 minutes.
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(ECO_ROUTE_PASSES) -verbose \
  -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
global_connect
set unguided 0
foreach net [unrouted_nets] {
  if {[llength [$net getGuides]] == 0} {
    puts "\[eco\] no guide: [$net getName], [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports"
    incr unguided
  }
}
puts "\[eco\] $unguided nets to route have no global route"

# Route the changed nets. Should the router still stop on a pin without an
# access point, free that pin's cell and its neighbours too and route again.
set route_arguments [list -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1]
set route_output $::env(REPORT_DIR)/eco_detailed_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_output [list detailed_route {*}$route_arguments]} message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }

  # Read the stuck pin from the router's output, since the error that the
  # router raises names only its code
  set handle [open $route_output]
  set output [read $handle]
  close $handle
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> stuck_name stuck_pin]} {
    error "no pin named in the router's output ($route_output)"
  }
  puts "\[eco\] detailed route stopped on $stuck_name/$stuck_pin: $message"
  set stuck [$block findInst $stuck_name]
  if {$stuck eq "NULL"} {
    set stuck [$block findInst [string map {\\ {}} $stuck_name]]
  }
  if {$stuck eq "NULL"} {
    error "no cell $stuck_name"
  }
  index_rows
  foreach inst [concat [list $stuck] [row_cells_near $stuck]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
      }
    }
  }

  # Route the freed nets globally again, since the router needs their guides.
  # Without a report file the router writes its congestion report into the
  # working folder, under an unreadable name.
  global_route -allow_congestion -congestion_iterations $::env(ECO_ROUTE_PASSES) -verbose \
    -congestion_report_file $::env(REPORT_DIR)/eco_congestion_retry_$attempt.rpt
}
write_stage eco_routed.odb
set unrouted [unrouted_nets]
foreach net [lrange $unrouted 0 19] {
  puts "\[eco\] unrouted: [$net getName], [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports"
}
if {[llength $unrouted] > 0 || ![design_is_routed -verbose]} {
  error "[llength $unrouted] nets have no wires after the ECO's route"
}

# Repair antennas on the new wires as the release flow does
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS)} {incr round} {
  set violations [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]
  puts "\[eco\] antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
}

# Fill the sites again and write the block
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_stage final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_sdc $::env(BUILD_DIR)/final.sdc


# Nets that the route stage freed beyond the edit stage's list
set handle [open $::env(REPORT_DIR)/eco_changes.rpt a]
set listed {}
set handle_in [open $::env(BUILD_DIR)/eco_route_nets.txt]
foreach line [split [string trimright [read $handle_in] "\n"] "\n"] {
  dict set listed [lindex $line 0] 1
}
close $handle_in
foreach name [lsort [dict keys $touched]] {
  if {![dict exists $listed $name]} {
    puts $handle "rerouted $name"
  }
}
close $handle
puts "\[eco\] [dict size $touched] nets rerouted"

# Time the patched layout on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
summarize_stage eco_final
