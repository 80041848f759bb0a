# Shared set-up for the stages from the clock tree on

# Estimate clock wires on M5 and keep clock routes on M5 to M7
proc set_clock_parasitics {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYERS)
}

# Read the constraints of the built tree, whose port budgets follow its mean arrival
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_clock_parasitics
  set_propagated_clock [all_clocks]
}

proc slow_corner {} {
  return [string tolower $::env(SLOW_CORNER)]
}

proc fast_corner {} {
  return [string tolower $::env(FAST_CORNER)]
}

# Summarize timing, cells and utilization with the parasitics already set
proc summarize_stage {stage} {
  set file $::env(REPORT_DIR)/$stage.rpt
  set summary $::env(REPORT_DIR)/$stage.summary
  file delete -force $file
  set handle [open $summary w]
  foreach corner [list [slow_corner] [fast_corner]] {
    set setup [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay max \
      -group_path_count 5 -fields {slew cap fanout} -digits 1]
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay min \
      -group_path_count 5 -digits 1]
  }
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set flavour other
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  puts $handle [format "cells %d cell_area_um2 %.1f design_area_um2 %.1f utilization_pct %.1f" \
    $cells $cell_area $used_area [expr {100.0 * $used_area / $core_area}]]
  dict for {flavour count} $flavours {
    puts $handle [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
  }
  close $handle
  puts "\[flow\] $stage: [string map {"\n" "; "} [string trim [read_file $summary]]]"
}
