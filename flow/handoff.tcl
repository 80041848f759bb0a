# Hand-off views
source flow/common.tcl
source flow/backend.tcl

set design $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)
set handoff $build/handoff
set estimate [expr {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE) eq "1"}]
file mkdir $handoff

# Read the cells and SRAMs of one corner only. With both corners loaded,
# write_timing_model gives the fast view the slow corner's clock-to-output.
proc read_corner_libraries {corner} {
  global lib_dir platform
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
}

# Read the extracted parasitics at each corner, or estimate them on request
proc read_parasitics {corners} {
  global build estimate
  if {$estimate} {
    puts "\[handoff\] estimating placement parasitics, not for release"
    set_placement_parasitics
    set_clock_parasitics
    estimate_parasitics -placement
    return
  }
  if {![file exists $build/final.spef] || [file size $build/final.spef] == 0} {
    error "missing or empty $build/final.spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
}

# Record one derate of the written constraints for the annotation
proc record_derate {args} {
  global derates
  sta::parse_key_args record_derate args keys {} \
    flags {-rise -fall -early -late -clock -data -net_delay -cell_delay -cell_check}
  foreach flag {-rise -fall -clock -data -cell_check} {
    if {[info exists flags($flag)]} {
      error "set_timing_derate $flag: the annotation carries one factor per arc and side"
    }
  }
  lassign $args factor objects
  set sides [expr {[info exists flags(-early)] ? "min" : [info exists flags(-late)] ? "max" : "min max"}]
  set kinds [expr {[info exists flags(-net_delay)] ? "net" : [info exists flags(-cell_delay)] ? "cell" : "net cell"}]
  set scopes *
  if {$objects ne ""} {
    set scopes {}
    foreach object $objects {
      if {[sta::object_type $object] ne "LibertyCell"} {
        error "set_timing_derate on [sta::object_type $object] [get_full_name $object]: derate by library cell"
      }
      lappend scopes [get_name $object]
    }
  }
  foreach side $sides {
    foreach kind $kinds {
      foreach scope $scopes {
        dict set derates $kind $scope $side $factor
      }
    }
  }
}

# Interpolate a load table, and extrapolate along its end segments as sta does
proc table_value {index values load} {
  set points [split $index ,]
  set values [split $values ,]
  if {[llength $points] != [llength $values]} {
    error "table of [llength $values] values on an axis of [llength $points] points"
  }
  if {[llength $points] == 1} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $points] - 2 && $load > [lindex $points [expr {$at + 1}]]} {
    incr at
  }
  lassign [lrange $points $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Rewrite every clock-to-output delay table of a model. The command gets the
# port, clock pin, edge, output transition, pin capacitance, load axis and
# values, and returns the new values.
proc rewrite_delay_tables {source target command} {
  set lines {}
  set count 0
  set type -
  set table -
  foreach line [split [string trimright [read_file $source] \n] \n] {
    regexp {^\s*pin\("(.+)"\)} $line -> port
    regexp {^\s*capacitance : (\S+);} $line -> capacitance
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set related -
      set type -
    }
    regexp {^\s*related_pin : "(\S+)";} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
      set index 0
    }
    if {[regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
      set index [string map {{ } {}} $index]
    }
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
        && [regexp {^(\s*)values\("(.*)"\);} $line -> indent values]} {
      set edge [string range $type 0 end-5]
      set transition [string range $table 5 end]
      set values [{*}$command $port $related $edge $transition $capacitance $index [string map {{ } {}} $values]]
      set line "${indent}values(\"[join $values ,]\");"
      incr count
    }
    lappend lines $line
  }
  set handle [open $target w]
  puts $handle [join $lines \n]
  close $handle
  return $count
}

# Take the driver's delay over the port load out of one table
proc remove_port_load {port related edge transition capacitance index values} {
  global loads worst
  if {![dict exists $loads $port]} {
    error "clock-to-output arc on $port, which is no output of the block"
  }
  set offset [expr {[table_value $index $values $capacitance]
    - [table_value $index $values [expr {$capacitance + [dict get $loads $port]}]]}]
  set worst [expr {min($worst, $offset)}]
  return [lmap value [split $values ,] {format %.5f [expr {$value + $offset}]}]
}

# Move one table onto the earliest arrival at the port load
proc move_to_earliest {port related edge transition capacitance index values} {
  global loads earliest widest
  set key [list $port $related $edge $transition]
  if {![dict exists $earliest $key]} {
    error "no earliest arrival at $port $transition after the $edge edge of $related"
  }
  set offset [expr {[dict get $earliest $key]
    - [table_value $index $values [expr {$capacitance + [dict get $loads $port]}]]}]
  if {$offset > 0.01} {
    error [format "earliest arrival at %s %s lies %.3f ps after the latest" $port $transition $offset]
  }
  set widest [expr {min($widest, $offset)}]
  return [lmap value [split $values ,] {format %.5f [expr {$value + $offset}]}]
}

proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty $path"
  }
  puts "\[handoff\] wrote [file tail $path], [file size $path] bytes"
}

switch $view {
  lef {
    read_db $build/final.odb
    set path $handoff/$design.lef
    write_abstract_lef -bloat_occupied_layers $path
    check_written $path

    # Check the pins
    set block [ord::get_db_block]
    set text [read_file $path]
    set written [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] ni $written} {
        error "LEF lacks pin [$bterm getName]"
      }
    }

    # Check that the obstructions cover every SRAM on its own layers
    if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
      error "LEF has no obstructions"
    }
    set cover {}
    foreach line [split $obstructions \n] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        dict lappend cover $layer [list $x0 $y0 $x1 $y1]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set macros 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      incr macros
      set box [$inst getBBox]
      set x0 [expr {double([$box xMin] - [$die xMin]) / $dbu}]
      set y0 [expr {double([$box yMin] - [$die yMin]) / $dbu}]
      set x1 [expr {double([$box xMax] - [$die xMin]) / $dbu}]
      set y1 [expr {double([$box yMax] - [$die yMin]) / $dbu}]
      foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set covered 0
        foreach rect [expr {[dict exists $cover $layer] ? [dict get $cover $layer] : {}}] {
          lassign $rect left bottom right top
          if {$left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "LEF leaves [$inst getName] open on $layer"
        }
      }
    }
    puts "\[handoff\] LEF: [llength $written] pins, $macros SRAMs covered, obstructions on [lsort [dict keys $cover]]"
  }

  liberty {
    set mode $::env(HANDOFF_MODE)
    set corner [string tolower $::env(HANDOFF_CORNER)]
    read_corner_libraries $corner
    read_db $build/final.odb
    read_parasitics $corner

    # Copy the mode constraints with two changes for write_timing_model. Drop
    # the port drivers, as the model adds their delay and slew to every arc
    # from an input and the top level adds its own driver again. Fold each
    # combinational generated clock into its master, as the model drops the
    # arcs of clocks that start inside the block.
    set constraints [file dirname $::env(FLOW_SDC)]
    set copy $build/handoff_model/${mode}_$corner
    file delete -force $copy
    file mkdir $copy
    set dropped 0
    set folded {}
    foreach file [concat $constraints/${design}_$mode.sdc [glob -directory $constraints *.tcl]] {
      set text [read_file $file]
      incr dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
      set generated {^\s*create_generated_clock -name (\S+) -combinational -source \[get_ports \S+\] -master_clock (\S+) \[get_pins [^]]+\]\s*$}
      foreach {line name master} [regexp -all -inline -line $generated $text] {
        set text [string map [list $line {}] $text]
        regsub -all "\\m$name\\M" $text $master text
        lappend folded "$name into $master"
      }
      set handle [open $copy/[file tail $file] w]
      puts -nonewline $handle $text
      close $handle
    }
    puts "\[handoff\] dropped $dropped set_driving_cell lines, folded clocks: [join $folded {, }]"

    # Mark the tree as built, so that the port budgets take its mean arrival
    set ::clock_tree_built 1
    read_sdc $copy/${design}_$mode.sdc
    set_propagated_clock [all_clocks]

    # Check clocks and input drivers
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        error "generated clock [get_name $clock] is left in the model constraints"
      }
    }
    foreach port [all_inputs] {
      if {[get_property $port slew_max] != 0} {
        error "input [get_name $port] still has a driver"
      }
    }

    # Time the block, and read back the derates as the timer holds them
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    write_sdc -no_timestamp -digits 6 $copy.sdc
    set derates [dict create net [dict create * {min 1.0 max 1.0}] cell [dict create * {min 1.0 max 1.0}]]
    foreach line [split [read_file $copy.sdc] \n] {
      if {[regsub {^set_timing_derate } $line {record_derate } line]} {
        eval $line
      }
    }
    puts "\[handoff\] derates: $derates"

    # Annotate each delay arc with its derated delay, then unset the derates.
    # write_timing_model sets the derates aside while it times the model but
    # keeps annotated delays.
    set scene [sta::cmd_scene]
    set arcs 0
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
      set edges [[$vertices next] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[sta::timing_role_is_check $role]} {
          continue
        }
        if {$role eq "wire"} {
          set factors [dict get $derates net *]
        } else {
          set cell [get_name [[[$edge from_pin] instance] liberty_cell]]
          set factors [dict get $derates cell [expr {[dict exists $derates cell $cell] ? $cell : "*"}]]
        }
        foreach arc [$edge timing_arcs] {
          foreach side {min max} {
            sta::set_arc_delay $edge $arc $scene $side [expr {[$edge arc_delay $arc $scene $side] * [dict get $factors $side]}]
          }
          incr arcs
        }
      }
      $edges finish
    }
    $vertices finish
    unset_timing_derate

    # Check that the annotated block times as the derated one
    set annotated_setup [sta::worst_slack -max]
    set annotated_hold [sta::worst_slack -min]
    puts [format "\[handoff\] annotated %d arcs: worst setup slack %.3f ps, was %.3f; hold %.3f ps, was %.3f" \
      $arcs $annotated_setup $setup $annotated_hold $hold]
    if {abs($annotated_setup - $setup) > 0.001 || abs($annotated_hold - $hold) > 0.001} {
      error "the annotated delays do not time the block as the derates did"
    }

    # Record each output's earliest arrival from a register after each edge of
    # each clock pin
    set earliest {}
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition min]
        while {[$paths has_next]} {
          set candidate [$paths next]
          if {![regexp {^\S+ \S+ [v^]min (\S+) ([v^])} [$candidate tag] -> clock mark]
              || [sta::Pin_is_top_level_port [[$candidate start_path] pin]]} {
            continue
          }
          set clock [sta::find_clock $clock]
          set launch [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]
          set arrival [sta::time_sta_ui [expr {[$candidate arrival] - $launch}]]
          set key [list [get_full_name $port] [get_full_name [lindex [get_property $clock sources] 0]] \
            [expr {$mark eq "^" ? "rising" : "falling"}] $transition]
          if {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} {
            dict set earliest $key $arrival
          }
        }
        $paths finish
      }
    }
    puts "\[handoff\] earliest arrivals of [dict size $earliest] output transitions"

    set path $handoff/${design}_${mode}_$corner.lib
    write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design $path
    check_written $path

    # Take the driver's delay over the port load out of each clock-to-output
    # table. The writer's arrival already holds the port load, and its table
    # adds the driver's delay over that load again. The top indexes the table
    # by its own load plus the pin capacitance, the block's output net.
    set loads {}
    foreach port [all_outputs] {
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      dict set loads [get_full_name $port] [sta::capacitance_sta_ui $load]
    }
    set worst 0.0
    set shifted [rewrite_delay_tables $path $path remove_port_load]
    puts [format "\[handoff\] took the port load out of %d clock-to-output tables, at most %.2f ps" $shifted [expr {-$worst}]]
    check_written $path

    # Write the early view for the top's hold analysis. Its clock-to-output
    # tables read each output's earliest arrival at the port load and keep the
    # latest path's driver slope and transitions.
    set early $handoff/${design}_${mode}_${corner}_early.lib
    set widest 0.0
    set moved [rewrite_delay_tables $path $early move_to_earliest]
    set text [read_file $early]
    if {![regsub "^library \\(${design}_${mode}_$corner\\)" $text "library (${design}_${mode}_${corner}_early)" text]} {
      error "[file tail $path] does not open with library ${design}_${mode}_$corner"
    }
    set handle [open $early w]
    puts -nonewline $handle $text
    close $handle
    puts [format "\[handoff\] moved %d clock-to-output tables to the earliest path, up to %.2f ps earlier" $moved [expr {-$widest}]]
    check_written $early
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_timing_libraries
    read_db $build/final.odb
    read_parasitics [list [slow_corner] [fast_corner]]

    # Write the mode constraints as timed on the built tree
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(FLOW_SDC)]/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    set path $handoff/${design}_$mode.sdc
    write_sdc -no_timestamp $path
    check_written $path
  }

  default {
    error "unknown hand-off view $view"
  }
}
