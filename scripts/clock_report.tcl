# Clock arrivals and slews of one mode at one corner
source flow/common.tcl
source flow/backend.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set root_pin $::env(CLOCK_ROOT_PIN)
set test_ports $::env(CLOCK_TEST_PORTS)
puts "clock report: $mode at $corner on $database"

# Read one corner alone, as sign-off does
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt [all_vts] {
  foreach lib [vt_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/taranaki_dpd_$mode.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  set_placement_parasitics
  set_clock_parasitics
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Give the latest rising arrival of clk_core at a pin, in ps
proc arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set time [expr {1e12 * [$path arrival]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Collect the flops and the SRAM clock pins, leaving out the muxes' own flops
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_clk_mux_* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [get_pins [$inst getName]/clk]
  if {[[$inst getMaster] isBlock] && $pin ni $sinks} {
    lappend sinks $pin
  }
}

set root [arrival [get_pins $root_pin]]
puts [format "root %.1f" $root]
set missing 0
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    incr missing
    puts "unclocked [get_full_name $pin]"
    continue
  }
  puts [format "sink %.1f %s" $time [get_full_name $pin]]
}
puts "sinks [llength $sinks] unclocked $missing"

# Name an ODB object as the timer does
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Split the flops from the macros
set block [ord::get_db_block]
set registers {}
set macros {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  } else {
    dict set registers [$inst getName] 1
  }
}

# Find the flops whose D a net reaches through logic alone
proc captures_from {nets} {
  global registers macros
  set found {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $registers $name]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found $name 1
        }
      } elseif {![dict exists $macros $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Find the flops that reach a net through logic alone
proc launches_to {nets} {
  global registers macros
  set found {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      } elseif {![dict exists $macros $name]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Collect the data ports, leaving out clocks and test ports
proc is_test_port {name} {
  foreach pattern $::test_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getNet] eq "NULL" || [is_test_port $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && $name in $data_inputs} {
    lappend inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
puts "data ports [llength $inputs] in [llength $outputs] out"

# Derive the port registers
set port_registers {}
foreach name [concat [captures_from $inputs] [launches_to $outputs]] {
  dict set port_registers $name 1
}
puts "port registers [dict size $port_registers]"

# Derive the registers that capture each SRAM's read data
foreach name [lsort [dict keys $macros]] {
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set captured [captures_from $nets]
  if {[llength $captured] == 0} {
    puts "capture [plain $name]/clk none"
  }
  foreach register $captured {
    puts "capture [plain $name]/clk [plain $register]/CLK"
  }
}

# Give the slew of every clock pin by leaf class
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [$inst getName]
  if {[dict exists $macros $name]} {
    set class sram
  } elseif {[dict exists $port_registers $name]} {
    set class port
  } else {
    set class other
  }
  set slew [get_property $pin slew_max]
  set net [get_full_name [get_nets -of_objects $pin]]
  puts [format "slew %s %.3f %s %s" $class $slew [get_full_name $pin] $net]
}
