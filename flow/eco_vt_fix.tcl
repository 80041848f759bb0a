# Setup fix of a routed ECO by threshold voltage
source flow/common.tcl
source flow/backend.tcl

read_timing_libraries
read_db $::env(VT_FIX_START)
read_tree_constraints
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(VT_FIX_SPEF)
}
set block [ord::get_db_block]
set setup_floor $::env(VT_FIX_SETUP_MARGIN)
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "\[vt\] start: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Swap logic cells on the failing paths, each to its next faster twin. A twin
# has the same outline and pins, so no cell moves, no wire changes and the
# extraction still holds. Flops, macros and clock cells keep their masters.
proc swappable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc faster_twin {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set twin [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return [$twin getName]
      }
    }
  }
  return ""
}

# Swap the cells on the failing paths, a round at a time, while hold at FF
# keeps its start value. A round that costs hold is undone and ends the stage.
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                   -slack_max $setup_floor]
  if {[llength $path_ends] == 0} {
    break
  }
  set round_swaps {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $round_swaps $name] || ![swappable $name]} {
        continue
      }
      set old [get_property [get_cells $name] ref_name]
      set new [faster_twin $old]
      if {$new ne ""} {
        dict set round_swaps $name [list $old $new]
      }
    }
  }
  if {[dict size $round_swaps] == 0} {
    puts "\[vt\] round $round: no logic cell left to swap on [llength $path_ends] failing paths"
    report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1
    break
  }
  dict for {name masters} $round_swaps {
    replace_cell $name [lindex $masters 1]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$hold < $start_hold} {
    dict for {name masters} $round_swaps {
      replace_cell $name [lindex $masters 0]
    }
    puts [format "\[vt\] round %d undone: hold %.1f ps under the start's %.1f ps" $round $hold $start_hold]
    break
  }
  dict for {name masters} $round_swaps {
    dict set swapped $name $masters
  }
  puts [format "\[vt\] round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" $round \
          [dict size $round_swaps] $setup $hold]
}

# Report the swaps and the result
set handle [open $::env(REPORT_DIR)/vt_fix.rpt w]
dict for {name masters} $swapped {
  puts $handle "swapped $name [lindex $masters 0] [lindex $masters 1]"
}
close $handle
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "\[vt\] end: setup %.1f ps, hold %.1f ps, %d cells swapped (reports/vt_fix.rpt)" $setup $hold \
        [dict size $swapped]]
if {$setup < $setup_floor} {
  error [format "setup %.1f ps stays under the floor of %.1f ps" $setup $setup_floor]
}

write_stage final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_sdc $::env(BUILD_DIR)/final.sdc
