# Timing ECO on the routed block
source flow/common.tcl
source flow/backend.tcl

load_stage 7_2_detail_route.odb
read_tree_constraints
set block [ord::get_db_block]

# Read the routed parasitics at each corner
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/7_2_detail_route.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "\[flow\] routed: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "\[flow\] no ECO needed"
  summarize_stage 8_eco
  write_stage 8_eco.odb
  exit
}

# Record every cell's master and place before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, keeping old cells where they stand
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net on a new, resized or moved cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "\[flow\] $changed cells changed, [dict size $touched] nets to reroute"

# Accept a little overflow around the new hold buffers. Run 20's ECO stopped
# here on GRT-0116 after 794 buffers, and the detailed router clears such
# local overflow, as it clears the far larger counts of the first route.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt
global_connect

# Route the changed nets. The router can stop on a pin of an untouched cell
# that the routed wires around it leave without an access point (DRT-1231,
# run 20). Then free every signal wire and hand the block to
# flow/eco_reroute.tcl, which routes it whole from its guides in a new session.
if {[catch {detailed_route \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt \
      -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "\[flow\] detailed route stopped on $message: freed the wires of $freed nets for a whole route"
  write_stage 8_eco_unrouted.odb
  exit 3
}
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
write_stage 8_eco.odb

# Time the patched layout on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_eco.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/8_eco.spef
}
summarize_stage 8_eco
