# Clock arrivals of one mode at one corner
source flow/common.tcl
source flow/backend.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set root_pin $::env(CLOCK_ROOT_PIN)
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
