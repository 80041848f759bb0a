# Port timing of mode W on a routed database
source flow/common.tcl
source flow/backend.tcl

read_timing_libraries
read_db $::env(TIMING_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func_w.sdc
set_placement_parasitics
set_clock_parasitics
set_propagated_clock [all_clocks]
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# Leave out the clocks and the asynchronous inputs, which the block bounds inside
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n mode_sel clk_w clk_n clk_shift}} {
    lappend inputs $port
  }
}

# Report the worst setup paths at SS and hold paths at FF from those inputs
# and to the outputs
set status 0
foreach {direction ports} [list from $inputs to [all_outputs]] {
  set found 0
  foreach {corner delay kind} [list [slow_corner] max setup [fast_corner] min hold] {
    foreach path [find_timing_paths -$direction $ports -path_delay $delay -scenes $corner -group_path_count 5 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts [format "\[ports\] %s %s %.1f ps: %s to %s" $kind $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr found
    }
  }
  if {$found == 0} {
    puts "\[ports\] no path $direction a port was found"
    set status 1
  }
}
exit $status
