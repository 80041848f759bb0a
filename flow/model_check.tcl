# Netlist timing of the hand-off ports
source flow/common.tcl

set design $::env(DESIGN_NAME)
set corner [string tolower $::env(MODEL_CHECK_CORNER)]
set result $::env(MODEL_CHECK_RESULT)

# Stand in for the OpenROAD message command, which the kit's list of
# suppressions calls but plain sta lacks
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

proc ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

proc emit {args} {
  puts $::handle [join $args \t]
}

# Read the cells and SRAMs of one corner, as the timing model did
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt [all_vts] {
  foreach lib [vt_libs $vt [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
puts "\[model-check\] $corner libraries read"

# Read the hand-off netlist and parasitics
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design $design
read_spef -corner $corner $::env(MODEL_CHECK_SPEF)
puts "\[model-check\] netlist and parasitics read"

# Read the mode constraints as timed on the built tree
set ::clock_tree_built 1
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]

# Time the whole block before walking the arrivals
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "\[model-check\] constraints read, worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"

set handle [open $result.partial w]

# List the clocks and their sources
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  emit clock [get_name $clock] [expr {[get_property $clock is_generated] ? "generated" : "source"}] {*}$sources
}

# List the ports with their case values, input slews and output loads
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set value [sta::pin_case_logic_value $pin]
  if {$value ni {0 1}} {
    set value -
  }
  if {[get_property $port direction] eq "input"} {
    set kind [expr {$name in $clock_ports ? "clock_port" : "input"}]
    emit $kind $name $value [ps [get_property $port slew_max_rise]] [ps [get_property $port slew_max_fall]]
  } else {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    emit output $name $value [format %.4f [sta::capacitance_sta_ui $load]]
  }
}

# Find the clock, edge and time of a path's launch from its tag
proc launch {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  set object [sta::find_clock $clock]
  if {$object eq "NULL" || $object eq ""} {
    return {}
  }
  set index [expr {$mark eq "^" ? 0 : 1}]
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock $edge [lindex [$object waveform] $index]]
}

# Record every output's latest and earliest arrival after each launching edge
set outputs [all_outputs]
foreach port $outputs {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set from [launch $path]
        if {$from eq ""} {
          continue
        }
        lassign $from clock edge time
        set start [[$path start_path] pin]
        set kind [expr {[sta::Pin_is_top_level_port $start] ? "port" : "register"}]
        emit arrival $name $side $transition $clock $edge [ps [expr {[$path arrival] - $time}]] $kind [get_full_name $start]
      }
      $paths finish
    }
  }
  set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 10 -endpoint_path_count 1]
  emit ends $name [llength $ends]
}
puts "\[model-check\] [llength $outputs] outputs timed"

# Record each input's setup and hold requirement at every endpoint it reaches.
# Take the data delay from the port and leave out the input delay, the clock
# uncertainty and the pessimism credit against the reference register, as the
# model carries none of them.
set inputs [all_inputs -no_clocks]
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set path [$end path]
      set start [$path start_path]
      set data [expr {[$path arrival] - [$start arrival]}]
      set role [$end check_role]
      set endpoint [get_full_name [$end pin]]
      set clock [$end target_clk]
      set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
      if {[$end is_path_delay]} {
        emit bound $name $transition $role $clock_name [ps [$end slack]] $endpoint
      } elseif {[$end is_check]} {
        set edge [[$end target_clk_edge] transition]
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set late [expr {[$end min_max] eq "max"}]
        set requirement [expr {$late ? $data - $latency + $margin : $latency - $data + $margin}]
        emit check $name $transition $role $clock_name $edge [ps $requirement] $endpoint
      } else {
        emit other $name $transition $role $clock_name [ps $data] $endpoint
      }
    }
    emit searched $name $transition [llength $ends]
  }
  incr count
  if {$count % 20 == 0} {
    puts "\[model-check\] $count of [llength $inputs] inputs timed"
  }
}
puts "\[model-check\] [llength $inputs] inputs timed"

emit end
close $handle
file rename -force $result.partial $result
