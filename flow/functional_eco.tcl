# Functional ECO on the released routed block: the edit stage. It edits the
# netlist, places and repairs the new cells, frees the wires of the nets to
# route and writes eco_placed.odb for the route stage
# (flow/functional_eco_route.tcl).
source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl
package require json

read_timing_libraries
read_db $::env(ECO_START)
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

# Escape the brackets of an escaped Verilog name as the database keeps them
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  return [[ord::get_db_block] findInst [database_name $name]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Read the released parasitics, which stand for every net this ECO leaves alone
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "\[eco\] start: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Record every cell's master and place, and every net's pins, before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins]

# Take the fill out
remove_fillers

# Read the cones of the changed registers
set handle [open $::env(ECO_CONE)]
set cone [json::json2dict [read $handle]]
close $handle
set registers [dict get $cone registers]
set cells [dict get $cone cells]
set leaves [dict get $cone leaves]
puts "\[eco\] [dict size $registers] registers, [llength $cells] cone cells, [dict size $leaves] leaves"

# Create the new registers as scan flops; their chain place, clock and scan
# enable come later
set new_registers {}
dict for {name register} $registers {
  set inst [find_instance $name]
  if {$inst ne "NULL"} {
    continue
  }
  set type [dict get $register type]
  if {![regexp {^DFFHQNx\d+(_ASAP7_75t_\w+)$} $type -> suffix]} {
    error "new register $name is a $type, which has no scan twin here"
  }
  set scan_master [master [regsub {_ASAP7_75t_\w+$} $::env(SCAN_FLOP) $suffix]]
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  lappend new_registers $inst
  puts "\[eco\] new register $name ([$scan_master getName])"
}

# Map the cones' leaves to nets of the database
set net_of {}
set port_nets {}
dict for {bit leaf} $leaves {
  switch [dict get $leaf kind] {
    register {
      set inst [find_instance [dict get $leaf instance]]
      if {$inst eq "NULL"} {
        error "leaf register [dict get $leaf instance] is not in the database"
      }
      set iterm [$inst findITerm [dict get $leaf pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}[string map {[ _ ] _ . _} [dict get $leaf instance]]_[dict get $leaf pin]]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm [dict get $leaf port]]
      if {$bterm eq "NULL"} {
        error "no port [dict get $leaf port]"
      }
      # Tap the port after its input buffer, where the released loads sit
      set net [$bterm getNet]
      lappend port_nets [$net getName]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    constant {
      error "constant leaf [dict get $leaf value] is not handled"
    }
  }
  dict set net_of $bit $net
  puts "\[eco\] leaf $bit: [dict get $leaf kind] [dict values [dict remove $leaf kind]] -> [$net getName]"
}

# Find the functional pin behind a register's data pin. A flop with an
# asynchronous reset takes its data through the scan mux that stitching put in
# front of it (scan_mux_N), whose A1 input is the functional one; the mux stays.
proc functional_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$pin ne "D" || $net eq "NULL"} {
    return $iterm
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set mux [$driver getInst]
    if {[string match scan_mux_* [$mux getName]]} {
      return [$mux findITerm A1]
    }
  }
  return $iterm
}

# Free the changed input pins of the changed registers
set freed {}
set targets {}
dict for {name register} $registers {
  set inst [find_instance $name]
  foreach pin [dict get $register changed_pins] {
    set iterm [functional_pin $inst $pin]
    dict set targets $name $pin $iterm
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend freed $net
    }
  }
}

# Copy the cone cells and their nets
set added {}
set index 0
foreach cell $cells {
  set inst [odb::dbInst_create $block [master [dict get $cell type]] ${prefix}cell_$index]
  incr index
  lappend added $inst
  dict for {pin bit} [dict get $cell pins] {
    if {![dict exists $net_of $bit]} {
      dict set net_of $bit [odb::dbNet_create $block ${prefix}net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $net_of $bit]
  }
}
dict for {name register} $registers {
  set inst [find_instance $name]
  foreach pin [dict get $register changed_pins] {
    set bit [dict get $register pins $pin]
    if {![dict exists $net_of $bit]} {
      error "pin $pin of $name has no cone net"
    }
    [dict get $targets $name $pin] connect [dict get $net_of $bit]
  }
  set output_bit [dict get $register pins QN]
  if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] eq "NULL"} {
    if {![dict exists $net_of $output_bit]} {
      dict set net_of $output_bit [odb::dbNet_create $block ${prefix}net_$output_bit]
    }
    [$inst findITerm QN] connect [dict get $net_of $output_bit]
  }
}

# Remove the released logic that no longer drives anything. Cells go by
# name, since a handle of a destroyed cell must not be touched again.
set removed {}
set candidates {}
foreach net $freed {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
set freed_names [lmap net $freed {$net getName}]
while {[llength $candidates] > 0} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_sequential $inst] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }
  foreach net $inputs {
    lappend freed_names [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend freed_names [$net getName]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [lsort -unique $freed_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "\[eco\] removed [llength $removed] cells and $emptied nets of the released logic"
foreach name [lsort $removed] {
  puts "\[eco\] removed $name ([lindex [dict get $before $name] 0])"
}

# Start each new cell at the mean of the placed cells it connects to. Nets
# with many loads, such as the reset, say little of where a cell belongs.
set new_cells [concat $added $new_registers]
set fixed_location {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {[llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {$neighbour in $new_cells && ![dict exists $fixed_location [$neighbour getName]]} {
          continue
        }
        if {[dict exists $fixed_location [$neighbour getName]]} {
          lassign [dict get $fixed_location [$neighbour getName]] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set fixed_location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $fixed_location [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
  lassign [dict get $fixed_location [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Name the clock domain of a flop: the first net above its clock pin that a
# cell other than a clock buffer drives, which is the net before the tree
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [$inst getName] has no root within 32 levels"
}

# Put each new register into the nearest chain of its clock domain, after the
# nearest scan flop of that domain, and clock it from that flop's leaf net
set chain_follower {}
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
foreach inst $new_registers {
  set name [string map {\\ {}} [$inst getName]]
  set domain [dict get [dict get $registers $name] clock]
  if {![dict exists $domains $domain]} {
    error "no scan flop in the clock domain $domain of $name"
  }
  lassign [centre $inst] x y
  set best NULL
  set best_distance inf
  foreach flop [dict get $domains $domain] {
    set successors {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend successors $iterm
      }
    }
    if {[llength $successors] != 1} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
      set best_successor [lindex $successors 0]
    }
  }
  if {$best eq "NULL"} {
    error "no chain place for $name"
  }
  # Clock and scan enable come from the same leaf nets as the flop before it
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  $best_successor disconnect
  $best_successor connect [[$inst findITerm QN] getNet]
  if {[dict exists $chain_follower [$best getName]]} {
    dict set chain_follower [$inst getName] [dict get $chain_follower [$best getName]]
  }
  dict set chain_follower [$best getName] [$inst getName]
  puts [format "\[eco\] %s joins the chain after %s, before %s, %.1f um away, clocked by %s" $name \
    [$best getName] [[$best_successor getInst] getName] [expr {$best_distance / double($dbu)}] \
    [[[$inst findITerm CLK] getNet] getName]]
}

# Write the chain report of the patched block from the released one
set handle [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chains_out {}
set lengths {}
foreach line $lines {
  lappend chains_out $line
  if {[regexp {^flop (\d+) (\S+)$} $line -> k name]} {
    while {[dict exists $chain_follower $name]} {
      set next [dict get $chain_follower $name]
      dict unset chain_follower $name
      set name $next
      lappend chains_out "flop $k $name"
      dict incr lengths $k
    }
  }
}
if {[dict size $chain_follower] > 0} {
  error "new registers after flops missing from the chain report: [dict keys $chain_follower]"
}
set longest 0
set handle [open $::env(REPORT_DIR)/scan_chains.rpt w]
foreach line $chains_out {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (.*)$} $line -> k in out count rest]} {
    if {[dict exists $lengths $k]} {
      incr count [dict get $lengths $k]
    }
    set longest [expr {max($longest, $count)}]
    set line "chain $k $in $out $count $rest"
  }
  puts $handle $line
}
close $handle
if {$longest > $::env(SCAN_MAX_FLOPS)} {
  error "a chain of $longest flops exceeds $::env(SCAN_MAX_FLOPS)"
}
puts "\[eco\] chain report written, longest chain $longest flops"

# Legalize the new cells alone, with every released cell fixed. With spread,
# the global placer first places the new cells among the fixed ones, at a
# density that counts only them against each region's free space
# (ECO_PLACE_DENSITY). Legalized from the mean place of their loads alone,
# they filled a box of 288 um2 around the response FIFO to 92% (run 22,
# against 61% in release 1.0), which no router could clear.
proc legalize_new {spread} {
  global before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$spread} {
    global_placement -density $::env(ECO_PLACE_DENSITY) -skip_io -pad_left 0 -pad_right 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new 1

# Clock the new flops from leaf buffers of their own wherever their leaf net
# would grow past the clock tree builder's cluster size. The released leaves
# hold about CLOCK_CLUSTER_SIZE sinks; in run 25, on run 23's database, 69 new
# FIFO flops joined one leaf of 24, whose extracted latency then rose by about
# 100 ps at FF, and hold missed by 44 ps. A leaf keeps up to a sixth of a
# cluster of new flops, as a few pins more change its delay by little (run
# 23's leaves hold 24 to 26). Each larger group of new flops on a full
# leaf is halved along its longer side until every part fits a cluster, and
# each part gets a copy of the leaf's buffer, driven from the leaf buffer's
# own input net and placed at the part's centre.
proc split_box {flops} {
  set xs [lmap inst $flops {lindex [centre $inst] 0}]
  set ys [lmap inst $flops {lindex [centre $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap inst $flops {list [lindex [centre $inst] $axis] [$inst getName] $inst}]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc clock_parts {flops size} {
  if {[llength $flops] <= $size} {
    return [list $flops]
  }
  lassign [split_box $flops] first second
  return [concat [clock_parts $first $size] [clock_parts $second $size]]
}
set cluster_size $::env(CLOCK_CLUSTER_SIZE)
set new_on_leaf {}
foreach inst $new_registers {
  dict lappend new_on_leaf [[[$inst findITerm CLK] getNet] getName] $inst
}
set new_clock_buffers {}
foreach leaf_name [lsort [dict keys $new_on_leaf]] {
  set flops [dict get $new_on_leaf $leaf_name]
  set leaf [$block findNet $leaf_name]
  set sinks [expr {[llength [$leaf getITerms]] - 1}]
  if {$sinks <= $cluster_size || [llength $flops] <= $cluster_size / 6} {
    puts "\[eco\] leaf $leaf_name keeps its [llength $flops] new flops, $sinks sinks"
    continue
  }
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} {
    error "leaf $leaf_name has no buffer driver to copy"
  }
  set source [[$driver findITerm A] getNet]
  foreach part [clock_parts $flops $cluster_size] {
    set index [llength $new_clock_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}clkbuf_$index]
    set net [odb::dbNet_create $block ${prefix}clknet_$index]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $part {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$sum_x / [llength $part] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $part] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend new_clock_buffers $buffer
    lappend new_cells $buffer
    puts "\[eco\] [$buffer getName] ([$master getName]) from [$source getName] clocks [llength $part] new flops of $leaf_name"
  }
}
if {[llength $new_clock_buffers] > 0} {
  legalize_new 0
}

# Repair setup and hold on the flow constraints, which bound every mode's:
# the mode constraints add only case analysis and cuts to them. Buffers are
# not removed and pins not swapped, so released cells keep their function.
# New nets, and released nets whose pins the edit changed, get placement
# estimates; the rest keep the released extraction.
set changed_nets [open $::env(BUILD_DIR)/eco_estimated_nets.txt w]
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
    puts $changed_nets $name
  }
}
close $changed_nets
exec python3 flow/eco_spef_filter.py $::env(BUILD_DIR)/eco_estimated_nets.txt $::env(ECO_START_SPEF) \
  $::env(BUILD_DIR)/eco_start.spef >@ stdout
estimate_parasitics -placement
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_start.spef
}
puts [format "\[eco\] edited: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
# Let repair change only the new cells, the released cells that meet them and
# their nets, so that the rest of the block keeps its cells and wires
set eco_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach name $port_nets {
  dict set eco_nets $name 1
}
dict for {name pins} $targets {
  dict for {pin iterm} $pins {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set meets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $eco_nets [$net getName]]} {
      set meets 1
      break
    }
  }
  if {!$meets} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "\[eco\] [dict size $eco_nets] nets meet the new cells; [llength $held] cells and nets held for repair"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
puts [format "\[eco\] repaired: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach object $held {
  $object setDoNotTouch 0
}
legalize_new 0

# List the cells that the ECO added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}

# A cell that stands against a new or moved one can lose the access point
# that its routed pins use, and the incremental router then stops on that
# pin (DRT-1231). Route the nets of such neighbours again with the change.
index_rows
set neighbours {}
foreach inst $changed {
  foreach other [row_cells_near $inst] {
    if {$other ni $changed} {
      dict set neighbours [$other getName] $other
    }
  }
}
puts "\[eco\] [llength $changed] cells added, resized or moved, [dict size $neighbours] cells beside them"

# Destroy the wires of every net on a changed cell or a neighbour
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Also every net whose pins the edit changed without a changed cell on it.
# In run 22 the edit joined u_capture.fb_valid_reg/D to a released hold
# buffer's net, whose wire still ended at the removed reset gate.
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $touched $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
    dict set touched $name [$block findNet $name]
  }
}
# Free the wires of those nets; the route stage routes them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $::env(BUILD_DIR)/eco_route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle [list $name]
}
close $handle
# Size of the nets to route, by pin count, and the largest of them
set sizes {}
foreach net [dict values $touched] {
  lappend sizes [list [$net getName] [llength [$net getITerms]] [$net getSigType]]
}
set sizes [lsort -integer -decreasing -index 1 $sizes]
foreach largest [lrange $sizes 0 14] {
  lassign $largest net_name pins type
  puts "\[eco\] net to route: $net_name, $pins pins, $type"
}
puts "\[eco\] [dict size $touched] nets to route again"

# Report what the ECO changed against the released database
set report [open $::env(REPORT_DIR)/eco_changes.rpt w]
set counts {added 0 removed 0 resized 0 moved 0}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr counts added
    puts $report "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    lappend moved $name
    puts $report "moved $name $location [$inst getLocation]"
  }
}
foreach name [dict keys $before] {
  set old_master [lindex [dict get $before $name] 0]
  if {[$block findInst $name] eq "NULL" && [[master $old_master] getType] ne "CORE_SPACER"} {
    dict incr counts removed
    puts $report "removed $name $old_master"
  }
}
if {[dict get $counts removed] != [llength $removed]} {
  error "[dict get $counts removed] cells are missing against the start, but the edit removed [llength $removed]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
puts "\[eco\] changes: $counts, [dict size $touched] nets rerouted (reports/eco_changes.rpt)"

# List for sign-off the start cells that the ECO removed, and the new flops
# that the clock tree gains
set handle [open $::env(BUILD_DIR)/eco_frozen.toml w]
puts $handle "# Written by flow/functional_eco.tcl: the released cells that the ECO removed,"
puts $handle "# the resized cells that legalization moved, and the flops and leaf buffers"
puts $handle "# that it added to the clock tree. Sign-off counts no fill as a change."
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort [concat $removed $moved]] {
  puts $handle "  \"[string map {\\ {}} $name]\","
}
foreach inst [concat $new_registers $new_clock_buffers] {
  puts $handle "  \"[string map {\\ {}} [$inst getName]]\","
}
puts $handle "\]"
close $handle

# Write the edited block for the route stage (flow/functional_eco_route.tcl)
write_stage eco_placed.odb
