# Power recovery ECO: the edit stage
source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl

read_timing_libraries
read_db $::env(POWER_START)
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(POWER_START_SPEF)
}

# Floors that every kept change must hold, in ps. Setup is held at the flow's
# constraints at SS, hold at FF. A change that leaves the wires as they are is
# timed on the released extraction, so only a removed buffer needs the route
# allowance.
set setup_floor $::env(POWER_SETUP_FLOOR)
set hold_goal $::env(POWER_HOLD_GOAL)
set route_allowance $::env(POWER_ROUTE_ALLOWANCE)
set slow [slow_corner]
set fast [fast_corner]
set start_setup [sta::worst_slack -max -scene $slow]
set start_hold [sta::worst_slack -min -scene $fast]
set hold_floor [expr {min($start_hold, $hold_goal)}]
puts [format "\[power\] start: setup %.1f ps at %s, hold %.1f ps at %s; floors: setup %.1f ps, hold %.1f ps" \
  $start_setup $slow $start_hold $fast $setup_floor $hold_floor]
if {$start_setup < $setup_floor} {
  error "the start database misses the setup floor"
}

# Pins over a slew or load limit, and the cells on them or driving them
proc limit_cells {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set count [regexp -all {VIOLATED} $text]
  set cells {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    if {[llength $pin] != 1} {
      continue
    }
    dict set cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set cells [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]] 1
    }
  }
  return [list $count [dict keys $cells]]
}
set start_violations [lindex [limit_cells] 0]
puts "\[power\] slew and load violations at the start: $start_violations"

# Record every cell's master and place before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins]

# Classify the cells. The clock tree, the clock muxes, the port cells, the
# macros and the physical cells stay as release 1.1 has them.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK")} {
      return 1
    }
  }
  return 0
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set candidates {}
set kept_classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kept_classes macro
  } elseif {[$master getType] ne "CORE"} {
    dict incr kept_classes physical
  } elseif {[on_clock_net $inst] || [string match u_clk_mux_* [$inst getName]]} {
    dict incr kept_classes clock_tree
  } elseif {[on_port_net $inst]} {
    dict incr kept_classes port
  } else {
    lappend candidates $inst
  }
}
puts "\[power\] [llength $candidates] candidate cells; kept as they are: $kept_classes"

# Slack of a cell, the worst over its pins
proc cell_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on the paths that miss a floor, and the loads of those paths' nets,
# whose input capacitance slows the path's drivers
proc cells_on_failing_paths {kind floor scene} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max $floor \
                  -group_path_count 400 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set found [get_full_name [get_cells -of_objects $load]] 1
      }
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $end is_port]} {
        foreach sibling [clock_siblings [get_full_name [get_cells -of_objects $end]]] {
          dict set found $sibling 1
        }
      }
    }
  }
  return [dict keys $found]
}

# The other sinks of a register's leaf clock net, since a new master's clock
# pin capacitance moves that leaf's arrival
proc clock_siblings {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set found {}
  if {$inst eq "NULL"} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      foreach other [$net getITerms] {
        lappend found [[$other getInst] getName]
      }
    }
  }
  return $found
}

# Worst slew on the nets that a cell drives, in ps, over the corners
proc output_slew {inst} {
  set worst 0
  foreach out [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Apply a batch of master changes, then undo those on paths that miss a floor
# until none does. A change undone is not tried again. A changed cell also
# keeps the slew on the nets it drives within the flow's slew bound
# (POWER_MAX_SLEW_PS), or within its slew before the change where that was
# higher: the slew limit alone let release 1.2 of run 31 size a BUFx16f
# (load_slew20829) down to BUFx2 onto 33 scan enable pins, which the routed
# extraction read at 0.3221 ns against the limit of 0.32 ns.
set changed {}
set frozen {}
proc apply_batch {batch label} {
  global block changed frozen setup_floor hold_floor slow fast start_violations
  set applied {}
  foreach entry $batch {
    lassign $entry inst new_master slack
    set name [$inst getName]
    set slew_bound [expr {max($::env(POWER_MAX_SLEW_PS), [output_slew $inst])}]
    dict set applied [string map {\\ {}} $name] [list $inst [[$inst getMaster] getName] $slack $slew_bound]
  }
  foreach entry $batch {
    lassign $entry inst new_master slack
    replace_cell [get_cells [$inst getName]] $new_master
  }
  for {set round 1} {[dict size $applied] > 0} {incr round} {
    set setup [sta::worst_slack -max -scene $slow]
    set hold [sta::worst_slack -min -scene $fast]
    lassign [limit_cells] violations over_limit
    set over_slew {}
    foreach {key entry} $applied {
      lassign $entry inst old_master slack slew_bound
      if {[output_slew $inst] > $slew_bound} {
        lappend over_slew $key
      }
    }
    if {$setup >= $setup_floor && $hold >= $hold_floor && $violations <= $start_violations && [llength $over_slew] == 0} {
      break
    }
    set failing $over_slew
    if {$violations > $start_violations} {
      lappend failing {*}$over_limit
    }
    if {$setup < $setup_floor} {
      lappend failing {*}[cells_on_failing_paths max $setup_floor $slow]
    }
    if {$hold < $hold_floor} {
      lappend failing {*}[cells_on_failing_paths min $hold_floor $fast]
    }
    set undone 0
    foreach name $failing {
      set key [string map {\\ {}} $name]
      if {[dict exists $applied $key]} {
        lassign [dict get $applied $key] inst old_master slack
        replace_cell [get_cells [$inst getName]] $old_master
        dict unset applied $key
        dict set frozen [$inst getName] 1
        incr undone
      }
    }
    puts [format "\[power\] %s round %d: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d over the slew bound, %d changes undone" \
      $label $round $setup $hold $violations [llength $over_slew] $undone]
    # Undo the changes with least slack when none lies on or beside a failing path
    if {$undone == 0} {
      set ranked [lsort -real -index 1 [lmap {name entry} $applied {list $name [lindex $entry 2]}]]
      set count [expr {max(1, [llength $ranked] / 4)}]
      foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        set name [lindex $item 0]
        lassign [dict get $applied $name] inst old_master slack
        replace_cell [get_cells [$inst getName]] $old_master
        dict unset applied $name
        dict set frozen [$inst getName] 1
      }
      puts "\[power\] $label: the misses lie on no changed cell, so the $count changes with least slack are undone"
    }
  }
  foreach {name entry} $applied {
    lassign $entry inst old_master slack
    dict set changed [$inst getName] [list $inst $old_master]
  }
  puts [format "\[power\] %s: %d kept, setup %.1f ps, hold %.1f ps" $label [dict size $applied] \
    [sta::worst_slack -max -scene $slow] [sta::worst_slack -min -scene $fast]]
  return [dict size $applied]
}

# Swap to RVT in rounds of falling setup slack, since an RVT twin has the same
# footprint and pins and needs no new wire
proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base]} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$twin ne "NULL"} {
      return [$twin getName]
    }
  }
  return ""
}

set swapped 0
foreach margin $::env(POWER_SLACK_STEPS) {
  set batch {}
  foreach inst $candidates {
    if {[dict exists $frozen [$inst getName]] || [dict exists $changed [$inst getName]]} {
      continue
    }
    set twin [rvt_twin $inst]
    if {$twin ne ""} {
      set slack [cell_slack $inst slack_max]
      if {$slack >= $setup_floor + $margin} {
        lappend batch [list $inst $twin $slack]
      }
    }
  }
  puts "\[power\] RVT swaps at ${margin} ps above the floor: [llength $batch] cells"
  incr swapped [apply_batch $batch "rvt $margin"]
}
puts "\[power\] $swapped cells swapped to RVT"

# Size down to the smallest allowed master of the same function and pins
# whose footprint fits the cell's own, in rounds of falling setup slack
proc allowed {name} {
  foreach pattern $::env(PLACE_DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

set families {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Z]+[0-9]*[A-Z]*[0-9]*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive suffix vt] && [allowed $name]} {
      dict lappend families "$family $vt" [list $drive $name]
    }
  }
}

proc smaller_master {inst} {
  global families
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^([A-Z]+[0-9]*[A-Z]*[0-9]*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive suffix vt]} {
    return ""
  }
  if {![dict exists $families "$family $vt"]} {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach entry [dict get $families "$family $vt"] {
    lassign $entry other_drive other_name
    set other [[ord::get_db] findMaster $other_name]
    if {$other_drive < $best_drive && [$other getWidth] <= [$master getWidth] \
          && [pin_names $other] eq [pin_names $master]} {
      set best $other_name
      set best_drive $other_drive
    }
  }
  return $best
}

# Worst setup slack at any pin of the nets on a cell's pins
proc routed_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set downsized 0
foreach margin $::env(POWER_SLACK_STEPS) {
  set batch {}
  foreach inst $candidates {
    if {[dict exists $frozen [$inst getName]]} {
      continue
    }
    set smaller [smaller_master $inst]
    if {$smaller ne ""} {
      set slack [cell_slack $inst slack_max]
      if {$slack >= $setup_floor + $margin} {
        lappend batch [list $inst $smaller $slack]
      }
    }
  }
  puts "\[power\] downsizing at ${margin} ps above the floor: [llength $batch] cells"
  incr downsized [apply_batch $batch "down $margin"]

  # Undo the smaller cells left within the route allowance of the floor, since
  # their nets are routed again. The slack is the worst at any pin of those
  # nets, since a new wire slows every path through the net: in run 31,
  # place11932 (BUFx3 to BUFx2) kept its own slack, but its input net was
  # routed again at 11.2 fF and the paths through the other load, place11931,
  # lost up to 12.4 ps from the edit to the routed extraction.
  set undone 0
  foreach entry $batch {
    lassign $entry inst smaller
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $smaller && [routed_slack $inst] < $setup_floor + $::env(POWER_RESIZE_ALLOWANCE)} {
      replace_cell [get_cells $name] [lindex [dict get $changed $name] 1]
      dict unset changed $name
      dict set frozen $name 1
      incr undone
    }
  }
  incr downsized -$undone
  puts "\[power\] down $margin: $undone smaller cells undone within the route allowance"
}
puts "\[power\] $downsized cells sized down"

# Remove buffers that hold no longer needs. A buffer with one load goes where
# the hold slack at that load, less the buffer's share of the earliest
# arrival there, keeps the goal plus the loss that routing took from hold
# after the timing ECOs of runs 23 and 28.
set hold_target [expr {$hold_goal + $route_allowance}]
proc earliest {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc buffer_offer {inst} {
  global block frozen hold_target setup_floor
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    return ""
  }
  set cell [get_cells $name]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    return ""
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set slack [get_property $output slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack < $hold_target || [cell_slack $inst slack_max] < $setup_floor + 20} {
    return ""
  }
  # Skip a buffer far from its load, or whose driver has little setup slack,
  # since that driver takes the buffer's load and wire when the buffer goes.
  # A register's output pin carries no slack of its own, so the driver's slack
  # is the worst at its net's pins.
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
  if {$load_inst eq "NULL"} {
    return ""
  }
  lassign [$inst getLocation] x y
  lassign [$load_inst getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) > $::env(POWER_LOAD_DISTANCE_UM) * [$block getDbUnitsPerMicron]} {
    return ""
  }
  set driver_slack 1e9
  foreach pin [get_pins -of_objects [get_nets -of_objects $input]] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $driver_slack} {
      set driver_slack $pin_slack
    }
  }
  if {$driver_slack < $setup_floor + $::env(POWER_DRIVER_SLACK)} {
    return ""
  }
  set estimate [expr {$slack - ([earliest $load] - [earliest $input])}]
  if {$estimate < $hold_target} {
    return ""
  }
  set neighbours [list [get_full_name [get_cells -of_objects $load]] [get_full_name [get_cells -of_objects $driver]]]
  return [list $estimate $name $neighbours [get_full_name $load] [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient] [$net getName] [get_full_name $driver]]
}

# Offer every buffer that can go. A buffer whose figures cannot be read stays.
set offers {}
set unread 0
foreach inst $candidates {
  if {[catch {buffer_offer $inst} offer]} {
    incr unread
    if {$unread == 1} {
      puts "\[power\] [$inst getName] stays, its figures could not be read: $::errorInfo"
    }
  } elseif {$offer ne ""} {
    lappend offers $offer
  }
}
puts "\[power\] $unread buffers stay because their figures could not be read"

# Take no two buffers of one chain, since their estimates do not add
set removals {}
set taken {}
foreach offer [lsort -real -decreasing -index 0 $offers] {
  lassign $offer estimate name neighbours
  set key [string map {\\ {}} $name]
  set clash 0
  foreach other $neighbours {
    if {[dict exists $taken [string map {\\ {}} $other]]} {
      set clash 1
    }
  }
  if {!$clash} {
    dict set taken $key 1
    dict set removals $name $offer
  }
}
puts "\[power\] [llength $offers] buffers could go on their own; [dict size $removals] go, one a chain"

# Remove them, then put back each one whose load lies on a path that misses
# the hold floor, at its own place and with its own names
proc restore_buffer {offer} {
  lassign $offer estimate name neighbours load master location orient output_net
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $location x y
  set load_pin [get_pins $load]
  insert_buffer -buffer_cell $master -load_pins $load_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $output_net

  # Find the new buffer as the load's driver, and give it back its names
  set driver [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "buffer $name was not put back before $load"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
  if {[$net getName] ne $output_net && [$block findNet $output_net] eq "NULL"} {
    $net rename $output_net
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set cells_before [llength [$block getInsts]]
if {[dict size $removals] > 0} {
  remove_buffers {*}[dict keys $removals]
}
if {[llength [$block getInsts]] != $cells_before - [dict size $removals]} {
  error "remove_buffers took [expr {$cells_before - [llength [$block getInsts]]}] cells for [dict size $removals] named"
}

# Put back each buffer whose driver's slew now exceeds the flow's slew bound
set restored 0
dict for {name offer} $removals {
  set driver [get_pins [lindex $offer 8]]
  if {[get_property $driver slew_max] > $::env(POWER_MAX_SLEW_PS)} {
    restore_buffer $offer
    dict unset removals $name
    incr restored
  }
}
puts "\[power\] $restored buffers put back for their drivers' slew"
for {set round 1} {[dict size $removals] > 0} {incr round} {
  set hold [sta::worst_slack -min -scene $fast]
  set setup [sta::worst_slack -max -scene $slow]
  puts [format "\[power\] removals round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$hold >= $hold_floor && $setup >= $setup_floor} {
    break
  }
  set on_paths {}
  foreach kind {min max} floor [list $hold_floor $setup_floor] scene [list $fast $slow] {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max $floor \
                    -group_path_count 400 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      foreach point [get_property $path points] {
        dict set on_paths [string map {\\ {}} [get_full_name [get_property $point pin]]] 1
      }
    }
  }
  set restored 0
  dict for {name offer} $removals {
    if {[dict exists $on_paths [string map {\\ {}} [lindex $offer 3]]] || [dict exists $on_paths [string map {\\ {}} [lindex $offer 8]]]} {
      restore_buffer $offer
      dict unset removals $name
      incr restored
    }
  }
  puts "\[power\] $restored buffers put back"
  if {$restored == 0} {
    dict for {name offer} $removals {
      restore_buffer $offer
    }
    puts "\[power\] the misses lie beside no removed buffer, so all [dict size $removals] are put back"
    set removals {}
  }
}
set removed [dict keys $removals]
foreach name $removed {
  dict unset changed $name
}

set setup [sta::worst_slack -max -scene $slow]
set hold [sta::worst_slack -min -scene $fast]
puts [format "\[power\] %d buffers removed: setup %.1f ps, hold %.1f ps" [llength $removed] $setup $hold]
if {$setup < $setup_floor || $hold < $hold_floor} {
  error "the buffer removals miss a floor"
}

# Compare slew and load limits with the start
lassign [limit_cells] violations
puts "\[power\] slew and load violations after the edit: $violations (start: $start_violations)"
if {$violations > $start_violations} {
  report_check_types -max_slew -max_capacitance -violators
  error "the edit leaves slew or load violations"
}

# Free the wires of every net on a cell whose footprint changed, and of every
# net whose pins changed
set touched {}
dict for {name entry} $changed {
  lassign $entry inst old_master
  if {[regsub {_ASAP7_75t_\w+$} $old_master {}] eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $touched $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "clock net $name would be routed again"
  }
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

# Report the changes against release 1.1
set report [open $::env(REPORT_DIR)/eco_changes.rpt w]
set counts {added 0 removed 0 resized 0 moved 0}
set pairs {}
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
  set now [[$inst getMaster] getName]
  if {$master ne $now} {
    dict incr counts resized
    dict incr pairs "$master $now"
    puts $report "resized $name $master $now"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    puts $report "moved $name $location [$inst getLocation]"
  }
}
foreach name $removed {
  dict incr counts removed
  puts $report "removed $name [lindex [dict get $before $name] 0]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts "\[power\] resized $count: [lindex $pair 0] to [lindex $pair 1]"
}
puts "\[power\] changes: $counts, [dict size $touched] nets to route again (reports/eco_changes.rpt)"
if {[dict get $counts added] > 0 || [dict get $counts moved] > 0} {
  error "the edit added or moved cells"
}

# List the removed buffers for sign-off
set handle [open $::env(BUILD_DIR)/power_frozen.toml w]
puts $handle "# Written by flow/power_eco.tcl: the released buffers that the power ECO removed"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort $removed] {
  puts $handle "  \"[string map {\\ {}} $name]\","
}
puts $handle "\]"
close $handle

# Write the edited block for the route stage (flow/functional_eco_route.tcl)
write_stage eco_placed.odb
