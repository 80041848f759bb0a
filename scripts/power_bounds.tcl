# Power recovery bounds on the routed database

proc say {text} {
  puts "\[bounds\] $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "no file $path"
  }
  return $path
}

set started [clock seconds]
set signoff [setting BOUNDS_SIGNOFF]
set database [need_file [setting BOUNDS_DATABASE]]
set roles_path [need_file [setting BOUNDS_ROLES]]
set out [setting BOUNDS_OUT]
set dont_use [setting BOUNDS_DONT_USE]
set spef [need_file $signoff/parasitics/TT.spef]
set ports [need_file $signoff/power/ports.sdc]
set activity [need_file $signoff/activity/activity.tcl]

# Read the sign-off power set-up
foreach lib [setting BOUNDS_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
# The activity file keeps its table in this namespace, which it does not create
namespace eval ::so {}
source $activity
say "read the sign-off set-up of $signoff"

# Read the roles
set role_of {}
set handle [open $roles_path]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master role unit vt drive
  dict set role_of $name $role
}
close $handle

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $role_of $name]} {
    error "$name has no role in $roles_path"
  }
  set role [dict get $role_of $name]
  if {$role ni {fill macro}} {
    lappend cells [list $inst [sta::find_instance $name] $role]
  }
}
say "[llength $cells] logic cells"

# Sum the power of the logic cells by role
proc logic_power {} {
  set sums {}
  foreach entry $::cells {
    lassign $entry inst sta_inst role
    set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    foreach key [list $role all] {
      if {![dict exists $sums $key]} {
        dict set sums $key 0.0
      }
    }
    dict set sums $role [expr {[dict get $sums $role] + $power * 1e3}]
    dict set sums all [expr {[dict get $sums all] + $power * 1e3}]
  }
  return $sums
}

proc swap {inst master_name} {
  if {[[$inst getMaster] getName] eq $master_name} {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  $inst swapMaster $master
  return 1
}

proc twin {master_name} {
  return [regsub {_ASAP7_75t_(L|SL)$} $master_name _ASAP7_75t_R]
}

set results [open $out w]
puts $results "case\tcells_changed\tlogic_mw\tsaving_mw"
proc record {case changed sums} {
  set logic [dict get $sums all]
  set saving [expr {$::baseline - $logic}]
  puts $::results [format "%s\t%d\t%.4f\t%.4f" $case $changed $logic $saving]
  flush $::results
  say [format "%-22s %6d cells changed, logic %.3f mW, saving %.3f mW" $case $changed $logic $saving]
}

# Measure the released cells
set sums [logic_power]
set baseline [dict get $sums all]
set role_power $sums
record released 0 $sums
dict for {role power} $sums {
  say [format "  %-13s %.3f mW" $role $power]
}

# Split the flop internal power into its clock and data parts
set flops {}
foreach entry $cells {
  if {[lindex $entry 2] eq "flop"} {
    lappend flops [lindex $entry 1]
  }
}

# Read every activity before setting any, because each change makes the next
# query propagate the whole block again
set flop_power {}
set data_pins {}
set flop_activity {}
foreach flop $flops {
  set name [get_full_name $flop]
  dict set flop_power $name [sta::instance_power $flop [sta::cmd_scene]]
  set clock_pin ""
  set density 0.0
  foreach pin [get_pins -of_objects $flop] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin is_register_clock]} {
      set clock_pin $pin
    } elseif {$direction eq "input"} {
      lappend data_pins [list $pin [lindex [get_property $pin activity] 1]]
    } elseif {$direction eq "output"} {
      set density [expr {max($density, [lindex [get_property $pin activity] 0])}]
    }
  }
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  dict set flop_activity $name [list [expr {[lindex [get_property $clock_pin activity] 0] / 2.0}] $density [get_full_name $leaf]]
}
foreach entry $data_pins {
  sta::set_power_pin_activity [lindex $entry 0] 0 [lindex $entry 1]
}
set gating [open $out.flops w]
puts $gating "flop\tclock_hz\tq_density\tinternal_mw\tclock_part_mw\tleaf"
foreach flop $flops {
  set name [get_full_name $flop]
  set clock_part [lindex [sta::instance_power $flop [sta::cmd_scene]] 0]
  lassign [dict get $flop_activity $name] cycles density leaf
  puts $gating [format "%s\t%.6g\t%.6g\t%.6g\t%.6g\t%s" [string map {\\ {}} $name] $cycles $density \
    [expr {[lindex [dict get $flop_power $name] 0] * 1e3}] [expr {$clock_part * 1e3}] [string map {\\ {}} $leaf]]
}
close $gating
say "wrote the clock and data parts of [llength $flops] flops to $out.flops"

# Restore the workload activity
source $activity

# Bound b: flops alone to RVT
set changed 0
foreach entry $cells {
  lassign $entry inst sta_inst role
  if {$role eq "flop"} {
    incr changed [swap $inst [twin [[$inst getMaster] getName]]]
  }
}
source $activity
record flops_rvt $changed [logic_power]

# Bound a: every cell off the clock tree to RVT
foreach entry $cells {
  lassign $entry inst sta_inst role
  if {$role ne "clock_tree" && $role ne "flop"} {
    incr changed [swap $inst [twin [[$inst getMaster] getName]]]
  }
}
source $activity
record all_rvt $changed [logic_power]

# Bound c: also every buffer and x2+ gate to its smallest allowed drive
proc allowed {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Group the RVT cells by function, which the kit names ahead of the drive
proc family {name} {
  return [regsub {x\d+(p\d+)?f?_ASAP7_75t_R$} $name {}]
}

set smallest {}
foreach cell [get_lib_cells */*_ASAP7_75t_R] {
  set name [get_name $cell]
  if {![allowed $name]} {
    continue
  }
  set area [get_property $cell area]
  set key [family $name]
  if {![dict exists $smallest $key] || $area < [lindex [dict get $smallest $key] 1]} {
    dict set smallest $key [list $name $area]
  }
}

set resized 0
foreach entry $cells {
  lassign $entry inst sta_inst role
  if {$role in {clock_tree flop}} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set cell [get_lib_cells */$master_name]
  if {[get_property $cell is_buffer] || ([regexp {x(\d+)f?_ASAP7} $master_name -> drive] && $drive >= 2)} {
    set key [family $master_name]
    if {[dict exists $smallest $key] && [lindex [dict get $smallest $key] 1] < [get_property $cell area]} {
      incr resized [swap $inst [lindex [dict get $smallest $key] 0]]
    }
  }
}
source $activity
record all_rvt_smallest [expr {$changed + $resized}] [logic_power]

# Bound d: the hold buffers taken out
set hold [expr {[dict exists $role_power hold_buffer] ? [dict get $role_power hold_buffer] : 0.0}]
puts $results [format "hold_buffers_removed\t%d\t%.4f\t%.4f" [llength [lsearch -all -index 2 $cells hold_buffer]] \
  [expr {$baseline - $hold}] $hold]
say [format "%-22s %6d cells removed, saving %.3f mW (their own power)" hold_buffers_removed \
  [llength [lsearch -all -index 2 $cells hold_buffer]] $hold]
close $results
say "wrote $out in [expr {[clock seconds] - $started}] s"
