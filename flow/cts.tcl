# Clock tree
source flow/common.tcl
source flow/backend.tcl

load_stage 5_3_detail_place.odb
read_constraints
set_clock_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master isBlock]}]
}

# Disconnect and remove an instance
proc remove_instance {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# Buffer each clock port just below its pin
set core_top [um [[$block getCoreArea] yMax]]
foreach port $::env(CLOCK_PORTS) {
  lassign [centre [[$block findBTerm $port] getBBox]] x y
  insert_buffer -net $port -buffer_cell $::env(CLOCK_PORT_BUFFER) \
    -location [list [um $x] [expr {$core_top - 0.5}]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered

  # Give the buffer and its net plain names, as insert_buffer numbers them
  set buffer [[lindex [[$block findNet $port] getITerms] 0] getInst]
  $buffer rename ${port}_buffer
  set buffered [[$buffer findITerm Y] getNet]
  $buffered rename ${port}_buffered
  $buffered setSigType CLOCK
}
puts "\[flow\] buffered clock ports $::env(CLOCK_PORTS)"

# Trace each SRAM's read data to the registers that capture it
set root [$block findNet $::env(CLOCK_ROOT_NET)]
set srams {}
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend srams $inst
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  set reached {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[is_register [$cell getMaster]]} {
        dict set reached [$cell getName] 1
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  dict set captures [$inst getName] [dict keys $reached]
}

# Disconnect the SRAM clock pins, so that the tree builder leaves them off a macro tree
foreach sram $srams {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $root} {
    error "[$sram getName] is clocked by [[$pin getNet] getName], not by $::env(CLOCK_ROOT_NET)"
  }
  $pin disconnect
}
puts "\[flow\] disconnected [llength $srams] SRAM clock pins"

# Split a list of {pin x y} by location into leaves of at most
# CLOCK_CLUSTER_SIZE pins and CLOCK_CLUSTER_DIAMETER across
proc leaf_groups {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {([llength $members] + $::env(CLOCK_CLUSTER_SIZE) - 1) / $::env(CLOCK_CLUSTER_SIZE)}]
  if {$count == 1 && [llength $members] > 1 && hypot($width, $height) > $::env(CLOCK_CLUSTER_DIAMETER) * $::dbu} {
    set count 2
  }
  if {$count == 1} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set cut [expr {[llength $members] * ($count / 2) / $count}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] [leaf_groups [lrange $sorted $cut end]]]
}

# Form the leaves before the tree in release 1.3: each clock gate's registers
# on copies of the gate, one copy a leaf, and the free registers on leaf
# buffers. A register stands in for each leaf driver while the tree is built,
# since the builder takes a gate's clock pin on its root net for a macro and
# balances the gates apart from the registers.
set gate_leaves [expr {[info exists ::env(CLOCK_GATE_LEAVES)] && $::env(CLOCK_GATE_LEAVES)}]
set stand_ins {}
if {$gate_leaves} {
  set domains {}
  set gate_inputs {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set name [$inst getName]
      dict set gate_inputs $name [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
      dict set domains $name {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set register [$load getInst]
        if {![is_register [$register getMaster]] || [string match ICG* [[$register getMaster] getName]]} {
          error "clock gate $name drives [$register getName], which is no register"
        }
        dict lappend domains $name [list $load {*}[centre [$register getBBox]]]
      }
    } elseif {[is_register $master]} {
      dict lappend domains "" [list $iterm {*}[centre [$inst getBBox]]]
    } else {
      error "$::env(CLOCK_ROOT_NET) drives [$inst getName], which is no register or clock gate"
    }
  }

  # Give each leaf its driver, with a stand-in on the root net
  set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
  set buffer_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
  set stand_in_master [$db findMaster $::env(CLOCK_GATE_STAND_IN)]
  set buffer_index 0
  dict for {name members} $domains {
    set groups [leaf_groups $members]
    set index 0
    foreach group $groups {
      if {$name eq ""} {
        set driver [odb::dbInst_create $block $buffer_master clkbuf_register_$buffer_index]
        set leaf [odb::dbNet_create $block clknet_register_$buffer_index]
        [$driver findITerm Y] connect $leaf
        set input A
        incr buffer_index
      } else {
        set gated [[[$block findInst $name] findITerm GCLK] getNet]
        set driver [odb::dbInst_create $block $gate_master ${name}_leaf_$index]
        set leaf [odb::dbNet_create $block [$gated getName]_leaf_$index]
        lassign [dict get $gate_inputs $name] enable scan
        [$driver findITerm ENA] connect $enable
        [$driver findITerm SE] connect $scan
        [$driver findITerm GCLK] connect $leaf
        set input CLK
        incr index
      }
      $leaf setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set stand_in [odb::dbInst_create $block $stand_in_master [$driver getName]_stand_in]
      [$stand_in findITerm CLK] connect $root
      $stand_in setLocation $x $y
      $stand_in setPlacementStatus PLACED
      dict set stand_ins [$stand_in getName] [list [$driver getName] $input]
    }
    if {$name eq ""} {
      puts "\[flow\] [llength $members] free registers on [llength $groups] leaf buffers"
    } else {
      puts "\[flow\] [llength $members] registers of $name on [llength $groups] leaf gates"
      set gate [$block findInst $name]
      set gated [[$gate findITerm GCLK] getNet]

      # Drop the latency that the constraints before the tree give the gate.
      # A copy's new pin can take the removed pin's place in the timer, and
      # a trial's copies inherited the latency that way.
      unset_clock_latency [get_pins [$gate getName]/CLK]
      remove_instance $gate
      odb::dbNet_destroy $gated
    }
  }
}

# Move the unit clock gates' registers onto the root net. The tree is built
# for all registers alike, and the gates come back at its leaves.
set gates {}
set gate_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$gate_leaves || ![string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] ne $root} {
    error "clock gate $name is not on $::env(CLOCK_ROOT_NET)"
  }
  set gated [[$inst findITerm GCLK] getNet]
  dict set gates $name [dict create \
    enable [[$inst findITerm ENA] getNet] \
    scan [[$inst findITerm SE] getNet] \
    net [$gated getName] \
    count 0]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    if {![is_register [[$iterm getInst] getMaster]]} {
      error "clock gate $name drives [[$iterm getInst] getName], which is no register"
    }
    dict set gate_of [[$iterm getInst] getName] $name
    $iterm disconnect
    $iterm connect $root
  }
  puts "\[flow\] [llength $sinks] registers of $name moved to $::env(CLOCK_ROOT_NET)"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
}

# Build the tree from the test mux output. The leaves of release 1.3 are
# formed already, so the builder takes their stand-ins as they are, and its
# own clock net repair is left out: design repair crashed on a removed
# stand-in's pin that the repair had kept. The clock nets are repaired once
# the leaf drivers are in place.
set options [list -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets]
if {$gate_leaves} {
  set options [list -apply_ndr none]
}
clock_tree_synthesis -clk_nets $::env(CLOCK_ROOT_NET) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  {*}$options

# Put each leaf driver in its stand-in's place
set parents {}
dict for {stand_in_name entry} $stand_ins {
  lassign $entry driver_name input
  set stand_in [$block findInst $stand_in_name]
  set parent [[$stand_in findITerm CLK] getNet]
  remove_instance $stand_in
  [[$block findInst $driver_name] findITerm $input] connect $parent
  dict incr parents [$parent getName]
}
if {$gate_leaves} {
  set most [tcl::mathfunc::max {*}[dict values $parents]]
  puts "\[flow\] [dict size $stand_ins] leaf drivers on [dict size $parents] parent nets, at most $most on one"
  if {$most > $::env(CLOCK_PARENT_DRIVERS)} {
    error "a parent net carries $most leaf drivers, more than $::env(CLOCK_PARENT_DRIVERS)"
  }
}

# Group the gated registers by the leaf net that the tree gave them
set leaves {}
dict for {name gate} $gate_of {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  dict lappend leaves [$net getName] $name
}

# Put a clock gate at each leaf in place of the leaf buffer. Where a leaf
# also holds registers of another unit or free ones, the gate takes its
# own registers beside the leaf buffer, on the same parent net.
dict for {leaf_name members} $leaves {
  set leaf [$block findNet $leaf_name]
  set driver [driver_of $leaf]
  set buffer [$driver getInst]
  set parent $leaf
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set parent [[$buffer findITerm A] getNet]
  }
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set groups {}
  foreach name $members {
    dict lappend groups [dict get $gate_of $name] $name
  }
  dict for {gate_name group} $groups {
    set gate [dict get $gates $gate_name]
    set index [dict get $gate count]
    dict set gates $gate_name count [expr {$index + 1}]
    set clone [odb::dbInst_create $block [$db findMaster $::env(CLOCK_GATE_CELL)] ${gate_name}_leaf_$index]
    [$clone findITerm ENA] connect [dict get $gate enable]
    [$clone findITerm SE] connect [dict get $gate scan]
    if {[llength $group] == $loads && $parent ne $leaf} {
      lassign [$buffer getLocation] x y
      $clone setLocation $x $y
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      [$clone findITerm CLK] connect $parent
      [$clone findITerm GCLK] connect $leaf
    } else {
      set gated [odb::dbNet_create $block [dict get $gate net]_leaf_$index]
      $gated setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach name $group {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $gated
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      [$clone findITerm CLK] connect $parent
      [$clone findITerm GCLK] connect $gated
      incr loads -[llength $group]
    }
    $clone setPlacementStatus PLACED
  }
}
dict for {gate_name gate} $gates {
  puts "\[flow\] $gate_name: [dict get $gate count] leaf gates"
}

# Find the free leaf nets, which drive registers and hang on no clock gate
set free_leaves {}
set visit [list $root]
while {[llength $visit] > 0} {
  set net [lindex $visit end]
  set visit [lrange $visit 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend visit $output
      }
    } elseif {[is_register $master] && ![string match ICG* [$master getName]]} {
      dict set free_leaves [$net getName] 1
    }
  }
}

# Group the SRAMs by the free leaf that clocks most of their capture
# registers, or else by the nearest free leaf
set sram_groups {}
foreach sram $srams {
  set name [$sram getName]
  set votes {}
  foreach register [dict get $captures $name] {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $free_leaves [$net getName]]} {
      dict incr votes [$net getName]
    }
  }
  set best ""
  set best_count 0
  dict for {net_name count} $votes {
    if {$count > $best_count} {
      set best $net_name
      set best_count $count
    }
  }
  if {$best eq ""} {
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set nearest 1e30
    foreach net_name [dict keys $free_leaves] {
      lassign [[[driver_of [$block findNet $net_name]] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net_name
      }
    }
  }
  dict lappend sram_groups $best $name
}

# Give each SRAM clock pin a buffer of its own, placed at the pin, and move
# the nearest free registers that capture its read data onto a sibling leaf
# from the same parent. One buffer for both let the 25 fF pin and the wire to
# the registers set a slew that moved with placement.
proc outside_pin {sram x y} {
  set box [$sram getBBox]
  set offset [expr {int(2.5 * $::dbu)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

set index 0
dict for {leaf_name names} $sram_groups {
  set parent [[[[driver_of [$block findNet $leaf_name]] getInst] findITerm A] getNet]
  set candidates {}
  foreach name $names {
    foreach register [dict get $captures $name] {
      set net [[[$block findInst $register] findITerm CLK] getNet]
      if {$net ne "NULL" && [dict exists $free_leaves [$net getName]]} {
        dict set candidates $register 1
      }
    }
  }
  foreach name $names {
    set sram [$block findInst $name]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set ranked {}
    foreach register [dict keys $candidates] {
      lassign [[$block findInst $register] getLocation] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
    }
    set chosen [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CLOCK_SRAM_REGISTERS) - 1}]]

    # Drive the SRAM clock pin alone
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_SRAM_BUFFER)] clkbuf_sram_$index]
    set leaf [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    [$sram findITerm clk] connect $leaf
    lassign [outside_pin $sram $pin_x $pin_y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Clock its capture registers from a sibling leaf
    if {[llength $chosen] > 0} {
      set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_SRAM_REGISTER_BUFFER)] clkbuf_sram_registers_$index]
      set leaf [odb::dbNet_create $block clknet_sram_registers_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $leaf
      set sum_x 0
      set sum_y 0
      foreach entry $chosen {
        set register [lindex $entry 1]
        dict unset candidates $register
        set inst [$block findInst $register]
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $leaf
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $chosen]}] [expr {$sum_y / [llength $chosen]}]
      $buffer setPlacementStatus PLACED
    }
    puts "\[flow\] clknet_sram_$index from [$parent getName]: $name, and [llength $chosen] registers on clknet_sram_registers_$index"
    incr index
  }
}

# Remove leaf buffers left without loads
foreach net_name [dict keys $free_leaves] {
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set buffer [[driver_of $net] getInst]
    puts "\[flow\] removed empty leaf [$buffer getName]"
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Legalize the tree and the leaf gates
global_connect
detailed_placement
check_placement -verbose

# Derive the core clocks, propagate them and repair against the built tree
read_tree_constraints
estimate_parasitics -placement
if {$gate_leaves} {
  repair_clock_nets
  estimate_parasitics -placement
}
report_clock_latency -clocks {clk_core_w clk_core_n clk_shift}
summarize_stage 6_1_cts_tree

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
summarize_stage 6_cts
write_stage 6_cts.odb
