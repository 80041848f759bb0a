# Scan flop swap
source flow/common.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net from its port
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net for port $::env(SCAN_ENABLE_PORT)"
}

# Tie the scan inputs low until the chains are stitched
set tie_cell [lindex $::env(TIE_LOW) 0]
set tie_pin [lindex $::env(TIE_LOW) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set scan_input [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $scan_input

# Swap each DFFHQN for its SDFH twin by hand, since ASAP7 has no scan_replace
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_SKIP) $name]} {
    continue
  }
  if {[string match DFFASRHQN* $master]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx\d+(_ASAP7_75t_\w+)$} $master -> suffix]} {
    continue
  }
  set scan_master [$db findMaster [regsub {_ASAP7_75t_\w+$} $::env(SCAN_FLOP) $suffix]]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_input
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "\[flow\] swapped $swapped flops to scan flops"

# Keep repair from buffering the tie net, which stitching replaces
$scan_input setDoNotTouch 1

# List the flops with an asynchronous reset, which have no scan twin
set handle [open $reports/scan_unswapped.rpt w]
foreach name [lsort $kept] {
  puts $handle $name
}
close $handle
puts "\[flow\] [llength $kept] flops with asynchronous reset left as they are (reports/scan_unswapped.rpt)"

global_connect
write_stage 4_scan.odb
