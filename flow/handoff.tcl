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

    set path $handoff/${design}_${mode}_$corner.lib
    write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design $path
    check_written $path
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
