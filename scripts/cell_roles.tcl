# Cell roles and units of a placed database

# Stages of the release flow in build order, and the repairs each one runs
set stages {
  4_scan            synthesis
  5_1_global_place  {port design scan}
  5_2_repair_design {design setup}
  5_3_detail_place  setup
  6_cts             {clock design setup hold}
  7_1_global_route  {design setup hold}
  7_1_port_buffers  port
  7_2_detail_route  {}
  8_eco             {setup hold}
  final             {}
}
# The functional ECO runs repair_design, setup and hold repair on its new cells
set eco_repairs {design setup hold}

proc say {text} {
  puts "\[roles\] $text"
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

proc plain {name} {
  return [string map {\\ {}} $name]
}

set started [clock seconds]
set database [need_file [setting ROLES_DATABASE]]
set stage_dir [setting ROLES_STAGES]
# A build from its own RTL has no ECO change list, so the list may be empty
if {![info exists ::env(ROLES_CHANGES)]} {
  error "ROLES_CHANGES is not set"
}
set change_lists $::env(ROLES_CHANGES)
set eco_prefix [setting ROLES_ECO_PREFIX]
set spef [need_file [setting ROLES_SPEF]]
set sdc [need_file [setting ROLES_SDC]]
set out [setting ROLES_OUT]
set hold_cell [setting ROLES_HOLD_BUFFER]
foreach {stage repairs} $stages {
  need_file $stage_dir/$stage.odb
}
foreach path $change_lists {
  need_file $path
}

# Read the libraries, the database and the routed parasitics
foreach lib [setting ROLES_LIBS] {
  read_liberty [need_file $lib]
}
read_db $database
set block [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $sdc
say "read $database, [llength [$block getInsts]] instances"

# Read the ECO change lists
set eco_added {}
foreach path $change_lists {
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      added {
        if {[llength $fields] != 3} {
          error "$path:$number: cannot read '$line'"
        }
        dict set eco_added [lindex $fields 1] [file rootname [file tail $path]]
      }
      removed - resized - rerouted - moved {}
      default {
        error "$path:$number: cannot read '$line'"
      }
    }
  }
  close $handle
}
say "[dict size $eco_added] instances added by the ECO change lists"

# Sort the library cells by their pins and arcs
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP WELLTAP} || [$master isFiller]} {
    return fill
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return unknown
  }
  set register_clock 0
  set clock 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      set register_clock 1
    } elseif {[get_property $port is_clock]} {
      set clock 1
    }
  }
  if {$register_clock} {
    return flop
  }
  if {$clock} {
    return clock_gate
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return gate
}

set kind_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kind_of $name]} {
    dict set kind_of $name [cell_kind $master]
  }
}

proc touches_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Find the stage database that first holds each instance. A port buffer is
# judged in the stage that added it, because later hold repair can put
# buffers between it and its port.
set first_stage {}
set port_buffers {}
foreach {stage repairs} $stages {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $stage_dir/$stage.odb
  set count 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[dict exists $first_stage $name]} {
      continue
    }
    dict set first_stage $name $stage
    incr count
    if {"port" in $repairs && [cell_kind [$inst getMaster]] eq "buffer" && [touches_port $inst]} {
      dict set port_buffers $name 1
    }
  }
  odb::dbDatabase_destroy $stage_db
  say "$stage: $count new instances"
}
say "[dict size $port_buffers] port buffers"

# Time the block for the hold and setup split
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc pin_slack {pin min_max} {
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return 1e9
  }
  return $slack
}

# Put every instance in its role
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set roles {}
set split {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [dict get $kind_of [[$inst getMaster] getName]]
  if {$kind eq "unknown"} {
    error "$name: no Liberty cell [[$inst getMaster] getName]"
  }
  if {$kind eq "fill"} {
    dict set roles $name fill
    continue
  }
  if {$kind eq "macro"} {
    dict set roles $name macro
    continue
  }
  if {$kind eq "clock_gate" || ($kind ne "flop" && [on_clock_net $inst])} {
    dict set roles $name clock_tree
    continue
  }
  if {$kind eq "flop"} {
    dict set roles $name flop
    continue
  }
  if {[dict exists $eco_added $name]} {
    if {[string match $eco_prefix* $name]} {
      dict set roles $name eco_function
      continue
    }
    set stage eco
    set repairs $eco_repairs
  } elseif {[dict exists $first_stage $name]} {
    set stage [dict get $first_stage $name]
    set repairs [dict get $stages $stage]
  } else {
    error "$name is in no stage database and in no ECO change list"
  }
  if {"synthesis" in $repairs || $repairs eq {}} {
    dict set roles $name logic
  } elseif {[dict exists $port_buffers $name]} {
    dict set roles $name port_buffer
  } elseif {"hold" in $repairs && $kind eq "buffer"} {
    dict lappend split $stage $name
  } elseif {$kind eq "buffer" || "setup" in $repairs} {
    dict set roles $name repair
  } else {
    dict set roles $name logic
  }
}

# Split the buffers of stages that repair both setup and hold
set stage_logs {}
foreach {stage repairs} $stages {
  set path $stage_dir/logs/$stage.log
  if {"hold" in $repairs && [file readable $path]} {
    dict set stage_logs $stage $path
  }
}
foreach path $change_lists {
  set path [file dirname [file dirname $path]]/logs/eco.log
  if {[file readable $path]} {
    dict set stage_logs eco $path
  }
}
dict for {stage names} $split {
  set counts {hold 0 repair 0}
  set slacks {hold {} repair {}}
  foreach name $names {
    set inst [$block findInst $name]
    set pin [output_pin $inst]
    set setup [pin_slack $pin max]
    set hold [pin_slack $pin min]
    # The resizer inserts one cell for every hold buffer, and setup and
    # design repair in this flow never chose it (5_2 and 5_3 hold none)
    if {[[$inst getMaster] getName] eq $hold_cell && $hold < $setup} {
      set role hold_buffer
      set group hold
    } else {
      set role repair
      set group repair
    }
    dict set roles $name $role
    dict incr counts $group
    if {$setup < 1e8} {
      dict lappend slacks $group [list $setup $hold]
    }
  }
  set logged "no log"
  if {[dict exists $stage_logs $stage]} {
    set logged 0
    set handle [open [dict get $stage_logs $stage]]
    foreach line [split [read $handle] \n] {
      if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        incr logged $count
      }
    }
    close $handle
  }
  foreach group {hold repair} {
    set list [lsort -real -index 1 [dict get $slacks $group]]
    set middle [lindex $list [expr {[llength $list] / 2}]]
    set median [expr {$middle eq "" ? "-" : [format "setup %.0f ps, hold %.0f ps" {*}$middle]}]
    say "$stage: [dict get $counts $group] $group buffers (median TT slack at the output $median)"
  }
  say "$stage: the log reports $logged hold buffers (RSZ-0032)"
}

# Give every named cell the unit in its name
proc name_unit {name} {
  set name [plain $name]
  if {[string first . $name] < 0} {
    return ""
  }
  return [lindex [split $name .] 0]
}

set units {}
set pending {}
set loads_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set role [dict get $roles $name]
  if {$role eq "fill"} {
    continue
  }
  set unit [name_unit $name]
  if {$unit ne "" || $role in {flop macro}} {
    dict set units $name [expr {$unit eq "" ? "top" : $unit}]
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads ""
    }
  }
  dict set loads_of $name $loads
}

# Take the unit most of its loads have, from the registers backwards
say "[dict size $loads_of] cells without a unit in their name"
set waiting {}
set drivers_of {}
set ready {}
dict for {name loads} $loads_of {
  set count 0
  foreach load $loads {
    if {$load ne "" && [dict exists $loads_of $load]} {
      incr count
      dict lappend drivers_of $load $name
    }
  }
  dict set waiting $name $count
  if {$count == 0} {
    lappend ready $name
  }
}
set unloaded 0
while {[llength $ready] > 0} {
  set next {}
  foreach name $ready {
    set votes {}
    foreach load [dict get $loads_of $name] {
      if {$load eq ""} {
        dict incr votes top
      } else {
        dict incr votes [dict get $units $load]
      }
    }
    if {[dict size $votes] == 0} {
      incr unloaded
      dict set units $name top
    } else {
      set ranked [lsort -stride 2 -index 0 $votes]
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
      dict set units $name [lindex $ranked 0]
    }
    if {[dict exists $drivers_of $name]} {
      foreach driver [dict get $drivers_of $name] {
        dict incr waiting $driver -1
        if {[dict get $waiting $driver] == 0} {
          lappend next $driver
        }
      }
    }
  }
  set ready $next
}
set looped 0
dict for {name loads} $loads_of {
  if {![dict exists $units $name]} {
    incr looped
    dict set units $name top
  }
}
say "$unloaded cells drive no load and $looped sit on a loop, both given unit top"

# Write the table
proc threshold {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return -
}

proc drive {master} {
  if {[regexp {x(\d+(p\d+)?)f?_ASAP7} $master -> strength]} {
    return $strength
  }
  return -
}

set handle [open $out w]
puts $handle "instance\tmaster\trole\tunit\tvt\tdrive"
set totals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set role [dict get $roles $name]
  set master [[$inst getMaster] getName]
  set unit [expr {$role eq "fill" ? "-" : [dict get $units $name]}]
  puts $handle [join [list [plain $name] $master $role $unit [threshold $master] [drive $master]] \t]
  dict incr totals $role
}
close $handle
dict for {role count} $totals {
  say [format "%-13s %7d" $role $count]
}
say "wrote $out in [expr {[clock seconds] - $started}] s"
