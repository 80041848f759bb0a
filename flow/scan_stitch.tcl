# Scan chains by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index a point along a Hilbert curve over a 1024 x 1024 grid of the core
proc hilbert_index {x y} {
  global core
  set side 1024
  set x [expr {min($side - 1, max(0, int(double($x - [$core xMin]) / [$core dx] * $side)))}]
  set y [expr {min($side - 1, max(0, int(double($y - [$core yMin]) / [$core dy] * $side)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc connect_new {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the scan enable after its port buffer
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  error "no scan flop found"
}

# Tell whether a net is the scan enable port or a buffer of it
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::env(SCAN_ENABLE_PORT)} {
        return 1
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Name the scan domain of a clock net: the net itself, or with SCAN_CROSS_GATES
# the net above the clock gate that drives it. Every gate is open in shift,
# since its SE pin is scan_en, and drives a leaf of the one balanced tree, so
# its registers shift with the ungated ones and need no lockup latch.
set cross_gates [expr {[info exists ::env(SCAN_CROSS_GATES)] && $::env(SCAN_CROSS_GATES)}]
set domain_of {}
set crossed_gates 0
proc scan_domain {net} {
  global cross_gates domain_of crossed_gates
  set name [$net getName]
  if {!$cross_gates} {
    return $name
  }
  if {![dict exists $domain_of $name]} {
    dict set domain_of $name $name
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
        if {![from_scan_enable [[$driver findITerm SE] getNet]]} {
          error "clock gate [$driver getName] is not held open by $::env(SCAN_ENABLE_PORT) in shift"
        }
        dict set domain_of $name [scan_domain [[$driver findITerm CLK] getNet]]
        incr crossed_gates
      }
    }
  }
  return [dict get $domain_of $name]
}

# Collect the flops of clk_core by scan domain
set flops {}
set asynchronous {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match $::env(SCAN_SKIP) $name]} {
    continue
  }
  if {[string match SDFH* $cell]} {
    dict set flops $name [scan_domain [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFFASRHQN* $cell]} {
    dict set flops $name [scan_domain [[$inst findITerm CLK] getNet]]
    lappend asynchronous $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    error "flop $name ($cell) has no scan path"
  }
}
puts "\[scan\] [dict size $flops] flops, [llength $asynchronous] with an asynchronous reset"
if {$cross_gates} {
  puts "\[scan\] chains may cross $crossed_gates clock gates"
}

# Put a scan mux in front of each flop with an asynchronous reset, since
# no ASAP7 scan flop has one. The mux takes SI while scan_en is high.
set mux_master [master [lindex $::env(SCAN_MUX) 0]]
set inverter_master [master [lindex $::env(SCAN_INVERTER) 0]]
set scan_input [dict create]
set muxes {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $asynchronous] {
  set index [llength $muxes]
  lassign [centre $inst] x y
  set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter_$index]
  set mux [odb::dbInst_create $block $mux_master scan_mux_$index]
  set enable_low [odb::dbNet_create $block scan_enable_low_$index]
  set mux_output [odb::dbNet_create $block scan_mux_output_$index]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_low
  set data [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $mux_output
  [$inst findITerm D] connect $mux_output
  place_near $inverter $x $y
  place_near $mux $x $y
  dict set scan_input [$inst getName] [list $mux B1]
  lappend muxes [list [$mux getName] [$inst getName]]
}

# Keep each synchronizer's second stage right after its first, so that no
# chain ends on a first stage and the first stage feeds only its own pair
set follower [dict create]
foreach prefix $::env(SCAN_SYNCHRONIZERS) {
  set first {}
  dict for {name clock} $flops {
    if {[string match $prefix.first_stage* $name]} {
      lappend first $name
    }
  }
  if {[llength $first] == 0} {
    error "no first stage in synchronizer $prefix"
  }
  foreach name $first {
    set second {}
    set net [[[$block findInst $name] findITerm QN] getNet]
    foreach level {1 2 3} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $flops [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend second [$load getName]
        } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          set next [[$load findITerm Y] getNet]
        }
      }
      if {[llength $second] > 0 || $next eq "NULL"} {
        break
      }
      set net $next
    }
    if {[llength $second] != 1} {
      error "synchronizer stage $name drives [llength $second] flops"
    }
    dict set follower $name [lindex $second 0]
    puts "\[scan\] $name followed by [lindex $second 0]"
  }
}
set followers [dict values $follower]

# Order each clock domain's flops along a Hilbert curve
set domains [dict create]
dict for {name clock} $flops {
  if {$name in $followers} {
    continue
  }
  lassign [centre [$block findInst $name]] x y
  dict lappend domains $clock [list [hilbert_index $x $y] $name]
}
set orders [dict create]
dict for {clock members} $domains {
  set order {}
  foreach member [lsort -integer -index 0 $members] {
    set name [lindex $member 1]
    lappend order $name
    if {[dict exists $follower $name]} {
      lappend order [dict get $follower $name]
    }
  }
  dict set orders $clock $order
}

# Share the chains among the domains so that the longest chain is shortest.
# A chain stays inside one scan domain and so needs no lockup latch.
set chain_count $::env(SCAN_CHAINS)
if {[dict size $orders] > $chain_count} {
  error "[dict size $orders] clock domains for $chain_count chains"
}
set shares [dict create]
dict for {clock order} $orders {
  dict set shares $clock 1
}
for {set k [dict size $orders]} {$k < $chain_count} {incr k} {
  set widest ""
  set widest_length 0
  dict for {clock order} $orders {
    set length [expr {([llength $order] + [dict get $shares $clock] - 1) / [dict get $shares $clock]}]
    if {$length > $widest_length} {
      set widest $clock
      set widest_length $length
    }
  }
  dict incr shares $widest
}

# Cut each domain's order into equal chains, never between a synchronizer's stages
set chains {}
dict for {clock order} $orders {
  set share [dict get $shares $clock]
  set total [llength $order]
  set start 0
  for {set k 0} {$k < $share} {incr k} {
    set end [expr {($k + 1) * $total / $share}]
    if {$end < $total && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  puts "\[scan\] domain $clock: $total flops on $share chains"
}
foreach chain $chains {
  if {[llength $chain] > $::env(SCAN_MAX_FLOPS)} {
    error "a chain of [llength $chain] flops exceeds $::env(SCAN_MAX_FLOPS)"
  }
}

# Give the chains to the port pairs from west to east
set ranked {}
foreach chain $chains {
  set sum 0.0
  foreach name $chain {
    set sum [expr {$sum + [lindex [centre [$block findInst $name]] 0]}]
  }
  lappend ranked [list [expr {$sum / [llength $chain]}] $chain]
}
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend ports [list [port_x scan_in\[$k\]] $k]
}
set chains {}
foreach chain [lsort -real -index 0 $ranked] port [lsort -real -index 0 $ports] {
  lappend chains [list [lindex $port 1] [lindex $chain 1]]
}

# Free the scan inputs from their tie
set tie_net [$block findNet scan_in_tie]
if {$tie_net eq "NULL"} {
  error "no scan_in_tie net to replace"
}
set tie NULL
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
  }
}
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Find test_mode behind its port buffer
set test_mode_net [[$block findBTerm $::env(TEST_MODE_PORT)] getNet]
set port_loads [$test_mode_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set test_mode_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Stitch each chain from its input port to its output port
set buffer_master [master [lindex $::env(SCAN_PORT_BUFFER) 0]]
set gate_master [master [lindex $::env(SCAN_PORT_GATE) 0]]
set core_top [expr {[$core yMax] - 2 * 270}]
set report [open $reports/scan_chains.rpt w]
puts $report "# chain port_in port_out flops clock wire_um"
set longest 0
set total_wire 0.0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry k chain
  set in_port [$block findBTerm scan_in\[$k\]]
  set out_port [$block findBTerm scan_out\[$k\]]
  set x [port_x scan_in\[$k\]]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block scan_chain_${k}_in]
  [$in_buffer findITerm Y] connect $net
  place_near $in_buffer $x $core_top

  set lines {}
  set clock [dict get $flops [lindex $chain 0]]
  lassign [list $x $core_top] last_x last_y
  set wire 0
  foreach name $chain {
    set inst [$block findInst $name]
    if {[dict get $flops $name] ne $clock} {
      error "chain $k leaves clock $clock at $name"
    }
    if {[dict exists $scan_input $name]} {
      lassign [dict get $scan_input $name] mux pin
      connect_new $mux $pin $net
    } else {
      connect_new $inst SI $net
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan_out]
      [$inst findITerm QN] connect $net
    }
    lappend lines "flop $k $name"
    lassign [centre $inst] inst_x inst_y
    set wire [expr {$wire + abs($inst_x - $last_x) + abs($inst_y - $last_y)}]
    lassign [list $inst_x $inst_y] last_x last_y
  }

  # Replace the tie on the output port with a gate from the last flop. The
  # gate holds the port low while test_mode is low, as the RTL ties it, so
  # the chain's unreset flops never reach the top outside test.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan_out\[$k\] is driven by [$driver getName]"
    }
  }
  set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  [$out_gate findITerm A] connect $net
  [$out_gate findITerm B] connect $test_mode_net
  [$out_gate findITerm Y] connect $out_net
  place_near $out_gate [port_x scan_out\[$k\]] $core_top
  set wire [expr {($wire + abs($last_x - $x) + abs($last_y - $core_top)) / double($dbu)}]

  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %.1f" $k $k $k [llength $chain] $clock $wire]
  puts $report [join $lines "\n"]
  set longest [expr {max($longest, [llength $chain])}]
  set total_wire [expr {$total_wire + $wire}]
}
foreach pair $muxes {
  puts $report "scan_mux [lindex $pair 0] [lindex $pair 1]"
}
close $report
puts [format "\[scan\] %d chains, longest %d flops, %d scan muxes, %.0f um of chain wire (reports/scan_chains.rpt)" \
  $chain_count $longest [llength $muxes] $total_wire]
