# Timing of one mode on a routed database
source flow/common.tcl
source flow/backend.tcl

read_timing_libraries
read_db $::env(TIMING_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$::env(TIMING_MODE).sdc
set_placement_parasitics
set_clock_parasitics
set_propagated_clock [all_clocks]
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# Report slack at each corner and where the worst setup path starts
set status 0
foreach corner [list [slow_corner] [fast_corner]] {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  # Take the worst of the path groups' worst paths, since the first group
  # returned is not always the worst (rst_n has a group of its own)
  set path {}
  foreach candidate [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] {
    if {$path eq {} || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {abs([get_property $path slack] - $setup) > 0.05} {
    puts "\[timing\] the worst path found does not carry the worst slack"
    set status 1
  }
  set start [get_full_name [get_property $path startpoint]]
  set from_port [expr {[llength [get_ports -quiet $start]] > 0}]
  puts [format "\[timing\] %s %s setup %.1f ps from %s%s, hold %.1f ps" $::env(TIMING_MODE) $corner $setup \
    $start [expr {$from_port ? " (input port)" : ""}] $hold]
  if {$corner eq [slow_corner] && $from_port && $::env(TIMING_PORT_START) eq "fail"} {
    puts "\[timing\] the worst setup path of $::env(TIMING_MODE) starts at an input port"
    set status 1
  }
}
tee -file $::env(REPORT_DIR)/timing_$::env(TIMING_MODE).rpt -quiet \
  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
puts [expr {$status ? "MODE TIMING FAIL" : "MODE TIMING PASS"}]
exit $status
