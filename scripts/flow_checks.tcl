# Flow gate on the globally placed database
source flow/common.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

load_stage 5_1_global_place.odb
set block [ord::get_db_block]

# Read the constraints and catch every object they name that does not exist
puts "checking constraints"
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects|matches nothing|no .* matched} $line]} {
    fail "constraint matches nothing: $line"
  }
}
set_placement_parasitics
estimate_parasitics -placement

# Every endpoint is constrained and every register is clocked
puts "checking endpoints"
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    fail "check_setup: $message"
  }
}
puts [string trim $setup_log]
tee -variable unconstrained_log -quiet {report_checks -unconstrained -path_delay max -format end -group_path_count 20}
set unconstrained 0
foreach line [split $unconstrained_log "\n"] {
  if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\(unconstrained\)} $line -> pin]} {
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained paths in report_checks -unconstrained"
}

# Macros are placed, inside the core, on the grid, unturned and apart
puts "checking macros"
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
    fail "macro $name is turned ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros"

# Every supply pin is on a supply net, and the grid reaches every macro
puts "checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 20} {
  fail "$open_pins supply pins unconnected in all"
}
foreach net {VDD VSS} {
  tee -variable grid_log -quiet [list check_power_grid -net $net -floorplanning]
  if {![regexp {All shapes on net \S+ are connected} $grid_log]} {
    fail "grid of $net: [string trim $grid_log]"
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set covered 0
    set box [$inst getBBox]
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] && [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          set covered 1
          break
        }
      }
      if {$covered} {
        break
      }
    }
    if {!$covered} {
      fail "macro [$inst getName] pin [[$iterm getMTerm] getName] has no M5 strap"
    }
  }
}

if {[llength $failures] > 0} {
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: all passed"
