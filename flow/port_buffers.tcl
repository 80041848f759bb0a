# Output port buffers on the routed block
source flow/common.tcl
source flow/backend.tcl

load_stage 8_eco.odb
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]

# Find the outputs that a logic cell drives with no buffer between. The
# scan_out gates drove their ports directly, which the sign-off check of port
# buffers failed in run 17.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
    }
  }
}
puts "\[flow\] [llength $unbuffered] output ports without a buffer"
if {[llength $unbuffered] == 0} {
  write_stage 8_1_port_buffers.odb
  exit
}

# Put a buffer between each such port and its driver, next to the pin
global_route -start_incremental
set buffers {}
foreach bterm $unbuffered {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set driven [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $net
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  if {[$driven getWire] ne "NULL"} {
    odb::dbWire_destroy [$driven getWire]
  }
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

global_route -end_incremental
global_connect

# Route the changed nets. The router can stop on a pin of an untouched cell
# that has no access point (DRT-1231): free that cell's nets and route again.
set capture $::env(LOG_DIR)/8_1_port_buffers_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -file $capture [list detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $::env(REPORT_DIR)/8_1_port_buffers_drc.rpt \
    -verbose 1]} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_file $capture]]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "detailed route failed: $message"
  }
  set name [lindex $pins end]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed route failed on $name, which names no cell"
  }
  puts "\[flow\] $name has no access point: freeing the nets of [$inst getName] and routing again"
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
if {![design_is_routed]} {
  error "design has unrouted nets after buffering the ports"
}
write_stage 8_1_port_buffers.odb

# Time the patched layout on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_1_port_buffers.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/8_1_port_buffers.spef
}
summarize_stage 8_1_port_buffers
