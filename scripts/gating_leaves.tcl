# Clock leaf drivers at TT

proc say {text} {
  puts "\[leaves\] $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "no file $path"
  }
  return $path
}

set signoff [setting LEAVES_SIGNOFF]
set database [need_file [setting LEAVES_DATABASE]]
set out [setting LEAVES_OUT]
set spef [need_file $signoff/parasitics/TT.spef]
set ports [need_file $signoff/power/ports.sdc]
set activity [need_file $signoff/activity/activity.tcl]

# Read the sign-off power set-up
foreach lib [setting LEAVES_LIBS] {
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

set scene [sta::cmd_scene]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [pin_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin [pin_name $iterm]"
  }
  return $pin
}

proc activity {iterm} {
  lassign [get_property [sta_pin $iterm] activity] density duty origin
  if {$origin ne "user"} {
    error "[pin_name $iterm] has no activity from the sign-off ($origin)"
  }
  return [list $density $duty]
}

# Sum the caps of a net: its pins and its wire
proc net_caps {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "no timing net [$net getName]"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [list $loads [$sta_net pin_capacitance $::scene max] [$sta_net wire_capacitance $::scene max]]
}

proc power_of {inst} {
  return [lrange [sta::instance_power [sta::find_instance [$inst getName]] $::scene] 0 2]
}

# Find the drivers of the register clock pins
set block [ord::get_db_block]
set registers_on {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict incr registers_on [$net getName]
}
say "[dict size $registers_on] nets drive register clock pins"

set handle [open $out w]
puts $handle [join {leaf master registers loads out_density in_density internal_w switching_w leakage_w
                    pin_cap wire_cap input_cap parent parent_loads parent_switching_w parent_pin_cap parent_wire_cap
                    internal_open_w switching_open_w internal_closed_w switching_closed_w} \t]
set count 0
set measured {}
set per_unit [setting LEAVES_MEASURED]
dict for {net_name registers} $registers_on {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "clock net $net_name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  lassign [activity $driver] out_density out_duty
  lassign [power_of $inst] internal switching leakage
  lassign [net_caps $net] loads pin_cap wire_cap

  # Sum the parent net, which keeps toggling whatever the leaf does. A clock
  # mux output has no single clock input, and its registers are never gated.
  lassign {- - - - - - -} in_density input_cap parent parent_loads parent_switching parent_pin_cap parent_wire_cap
  set input [input_of $inst]
  if {$input ne "NULL"} {
    lassign [activity $input] in_density in_duty
    set input_cap [[lindex [get_lib_pins */$master/[[$input getMTerm] getName]] 0] capacitance NULL max]
    set parent_net [$input getNet]
    set parent_driver [driver_of $parent_net]
    if {$parent_driver ne "NULL"} {
      set parent [[$parent_driver getInst] getName]
      set parent_switching [lindex [power_of [$parent_driver getInst]] 1]
    }
    lassign [net_caps $parent_net] parent_loads parent_pin_cap parent_wire_cap
  }

  # Measure a few clock gates of each unit open and closed at the input's
  # rate. Each change of activity makes the tool propagate the whole
  # design's activity again, so the rest keep their released figures only.
  set open {- -}
  set closed {- -}
  set unit [lindex [split [$inst getName] .] 0]
  if {[string match ICG* $master] && [dict get [dict incr measured $unit] $unit] <= $per_unit} {
    say "measuring [$inst getName] open and closed"
    set pin [sta_pin $driver]
    sta::set_power_pin_activity $pin $in_density 0.5
    set open [lrange [power_of $inst] 0 1]
    sta::set_power_pin_activity $pin 0.0 0.0
    set closed [lrange [power_of $inst] 0 1]
    sta::set_power_pin_activity $pin $out_density $out_duty
    # The activity reads back rounded, so the restored power may differ in
    # its last digits
    lassign [power_of $inst] internal_back switching_back
    if {abs($internal_back - $internal) > 1e-3 * $internal || abs($switching_back - $switching) > 1e-3 * $switching} {
      error "[$inst getName]: power $internal_back $switching_back after its activity was put back, $internal $switching before"
    }
  }
  puts $handle [join [list [$inst getName] $master $registers $loads $out_density $in_density \
                        $internal $switching $leakage $pin_cap $wire_cap $input_cap \
                        $parent $parent_loads $parent_switching $parent_pin_cap $parent_wire_cap \
                        {*}$open {*}$closed] \t]
  incr count
}
close $handle
say "wrote $count leaf drivers to $out"
