# Output port buffers on the globally routed block
#
# Every output port must meet a buffer and no other logic. The scan_out gates,
# which stitching adds after the ports were buffered, drove their ports
# directly, and the sign-off port-buffer check failed on that in run 17. This
# stage puts a buffer between each such port and its driver, next to the pin,
# before detailed routing, so that the router routes the block in one piece.
source flow/common.tcl
source flow/backend.tcl

load_stage 7_1_global_route.odb
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no cell $::env(PORT_BUFFER)"
}

# Find the outputs that a cell other than a buffer drives
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "output [$bterm getName] has no net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "output [$bterm getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend unbuffered [list $bterm $driver]
  }
}
puts "\[flow\] [llength $unbuffered] output ports without a buffer"

# The port keeps its net; the driver moves to a new net that feeds the buffer
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
global_route -start_incremental
set buffers {}
foreach entry $unbuffered {
  lassign $entry bterm driver
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_unbuffered]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $port_net
  # Start at the pin, pulled inside the core; legalization finds the site
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  puts "\[flow\] [$bterm getName]: [[$driver getInst] getName] now drives [$buffer getName]"
}

# Legalize the new buffers alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach buffer $buffers {
  set location [$buffer getLocation]
  puts [format "\[flow\] %s at %.3f %.3f um" [$buffer getName] \
    [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
}

# Route the new and changed nets globally
set congestion $::env(REPORT_DIR)/7_1_port_buffers_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion
global_connect

# Check the result: every output now meets one buffer
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "[$bterm getName] is still driven by [[$iterm getInst] getName]"
    }
  }
}

# Only the changed nets carry global routes in this session, so the summary
# times on placement estimates; the detailed route extracts the real wires
estimate_parasitics -placement
summarize_stage 7_1_port_buffers
write_guides $::env(BUILD_DIR)/route.guide
write_stage 7_1_port_buffers.odb
