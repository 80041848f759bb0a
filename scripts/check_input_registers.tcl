# Logic between input ports and their first registers
source flow/common.tcl

proc give_up {message} {
  puts "FAIL: $message"
  puts "PORT REGISTERS FAIL"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Load the routed database, or link a netlist against the kit and the SRAM views
if {![info exists ::env(PORT_DESIGN)]} {
  give_up "PORT_DESIGN names no database or netlist"
}
set design $::env(PORT_DESIGN)
if {![file readable $design]} {
  give_up "cannot read $design"
}
puts "\[ports\] reading $design"
if {[string match *.odb $design]} {
  if {[catch {read_db $design} message]} {
    give_up "read_db: $message"
  }
} elseif {[string match *.v $design]} {
  read_physical_libraries
  source $platform/liberty_suppressions.tcl
  foreach vt [all_vts] {
    foreach lib [vt_libs $vt $::env(SLOW_CORNER)] {
      read_liberty $lib
    }
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty $lib_dir/$macro.lib
  }
  if {[catch {
    read_verilog $design
    tee -variable link_log [list link_design $::env(DESIGN_NAME)]
  } message]} {
    give_up "netlist does not link ($message)"
  }
  foreach line [split $link_log "\n"] {
    if {[regexp -nocase {not found|black box|undefined|unknown} $line]} {
      give_up "netlist does not link: $line"
    }
  }
} else {
  give_up "$design is neither an .odb database nor a .v netlist"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $design"
}
puts "\[ports\] [llength [$block getInsts]] instances in [$block getName]"

# Sort the input ports
set functional {s_axis_tvalid s_axis_tuser s_axis_tlast rsp_axis_tready fb_tvalid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend functional "s_axis_tdata\[$bit\]"
}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend functional "fb_tdata\[$bit\]"
}
set excluded_patterns {rst_n mode_sel test_mode scan_en scan_in* clk_w clk_n clk_shift}
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [plain [$bterm getName]] $bterm
}
set excluded {}
set unsorted {}
dict for {name bterm} $bterms {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name in $functional} {
    continue
  }
  if {[matches_any $name $excluded_patterns]} {
    lappend excluded $name
  } else {
    lappend unsorted $name
  }
}
puts "\[ports\] left out [llength $excluded] inputs that carry no functional data: rst_n and mode_sel (asynchronous controls), clk_w clk_n clk_shift (clocks), test_mode scan_en scan_in\[*\] (test controls)"

# Classify a master by its ASAP7 name
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  regsub {_ASAP7_75t_\w+$} [$master getName] {} base
  switch -regexp -- $base {
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^(DFF|SDF)} { return flop }
    {^(DHL|DLL)} { return latch }
    {^ICG} { return clock_gate }
    {^TIE} { return tie }
    {^(A2O1A1|O2A1O1|AOI?[0-9]|OAI?[0-9]|AND[0-9]|OR[0-9]|NAND[0-9]|NOR[0-9]|XN?OR[0-9]|MAJI?x|FAx|HAx)} {
      return logic
    }
  }
  return unknown
}

# Name the role of a sequential input pin
proc pin_role {kind pin} {
  switch $kind {
    flop {
      switch $pin {
        D { return data }
        SI - SE { return test }
        CLK { return clock }
        RESETN - SETN { return reset }
      }
    }
    latch {
      switch $pin {
        D { return data }
        CLK { return clock }
      }
    }
    clock_gate {
      switch $pin {
        ENA { return data }
        SE { return test }
        CLK { return clock }
      }
    }
    macro {
      return [expr {$pin eq "clk" ? "clock" : "data"}]
    }
  }
  return unknown
}

proc is_register {kind} {
  return [expr {$kind in {flop latch clock_gate macro}}]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Find the scan enable nets behind the port buffers
set scan_enable {}
if {[dict exists $bterms scan_en] && [[dict get $bterms scan_en] getNet] ne "NULL"} {
  set pending [list [[dict get $bterms scan_en] getNet]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    lappend scan_enable $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [cell_kind [$inst getMaster]] eq "buffer"} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
}

# Find the scan muxes that layout puts in front of the reset flops. With A2
# on the inverted scan enable and B2 on the scan enable, the AO22 passes A1 in
# function, so the walk treats A1 as a buffer input and B1, A2, B2 as test pins.
set scan_mux [dict create]
foreach net $scan_enable {
  foreach iterm [$net getITerms] {
    set mux [$iterm getInst]
    if {![string match AO22x* [[$mux getMaster] getName]] || [[$iterm getMTerm] getName] ne "B2"} {
      continue
    }
    set enable_low [pin_net $mux A2]
    if {$enable_low eq "NULL"} {
      continue
    }
    foreach driver [$enable_low getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [cell_kind [$inst getMaster]] eq "inverter" && [pin_net $inst A] in $scan_enable} {
        dict set scan_mux [$mux getName] 1
      }
    }
  }
}
puts "\[ports\] [dict size $scan_mux] scan muxes in front of flops"

# Trace the nets feeding a logic cone back to their registers, ports and ties
proc cone_sources {nets cone} {
  set sources [dict create]
  set seen [dict create]
  set pending $nets
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen $net] || [dict exists $cone $net]} {
      continue
    }
    dict set seen $net 1
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set sources "port [plain [$bterm getName]]" 1
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driven 1
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {[is_register $kind]} {
        dict set sources "register [plain [$inst getName]]" 1
      } elseif {$kind eq "tie"} {
        dict set sources "tie" 1
      } elseif {$kind in {buffer inverter logic}} {
        foreach input [input_iterms $inst] {
          lappend pending [$input getNet]
        }
      } else {
        dict set sources "unknown [[$inst getMaster] getName]" 1
      }
    }
    if {!$driven} {
      dict set sources "undriven [plain [$net getName]]" 1
    }
  }
  return [dict keys $sources]
}

proc first_names {names {count 3}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown ...
  }
  return [join $shown " "]
}

# Allowed handshake logic: the registers it may reach and the sources of its
# other inputs. Glob patterns, matched on names without escapes.
set allowed_registers [dict create \
  s_axis_tvalid {u_amplitude.stage0_valid_reg} \
  rsp_axis_tready {u_config.u_response_fifo.*}]
set allowed_sources [dict create \
  s_axis_tvalid {{register u_config.s_axis_tready_reg} {register u_reset_sync.reset_reg} tie} \
  rsp_axis_tready {{register *} tie}]

# Walk each functional port to its registers
set report_file $reports/port_registers.rpt
set report [open $report_file w]
puts $report "Input port registers of $design\n"
set failed_ports 0
puts "\[ports\] walking [llength $functional] functional inputs"
foreach port $functional {
  set problems {}
  if {![dict exists $bterms $port] || [[dict get $bterms $port] getNet] eq "NULL"} {
    puts [format "%-18s FAIL  port not found or unconnected" $port]
    incr failed_ports
    continue
  }

  # Mark each net inverter parity, or logic once a logic cell drives it
  set start [[dict get $bterms $port] getNet]
  set cone [dict create $start 0]
  set pending [list $start]
  set cells [dict create]
  set endpoints [dict create]
  set test_pins 0
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    set state [dict get $cone $net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend problems "output port [plain [$bterm getName]] driven without a register"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind [$inst getMaster]]
      if {[dict exists $scan_mux [$inst getName]]} {
        if {$pin ne "A1"} {
          incr test_pins
          continue
        }
        set kind scan_mux
      }
      if {[is_register $kind]} {
        set role [pin_role $kind $pin]
        if {$role eq "test"} {
          incr test_pins
          continue
        }
        set name [plain [$inst getName]]
        dict lappend endpoints $name [list $pin $role $state [[$inst getMaster] getName]]
        continue
      }
      dict set cells [$inst getName] [list [[$inst getMaster] getName] $kind]
      switch $kind {
        buffer - scan_mux {
          set next $state
        }
        inverter {
          set next [expr {$state eq "logic" ? "logic" : 1 - $state}]
        }
        default {
          set next logic
        }
      }
      if {$kind eq "unknown"} {
        lappend problems "unknown cell class [[$inst getMaster] getName] ([plain [$inst getName]])"
      }
      foreach output [output_nets $inst] {
        if {![dict exists $cone $output]} {
          dict set cone $output $next
          lappend pending $output
        }
      }
    }
  }

  # Count the cells by kind
  set counts [dict create buffer 0 inverter 0 scan_mux 0]
  set logic_cells {}
  dict for {name entry} $cells {
    lassign $entry master kind
    dict incr counts $kind
    if {$kind ni {buffer inverter scan_mux}} {
      lappend logic_cells $name
    }
  }

  # Judge the registers reached
  set registers {}
  set through_logic {}
  dict for {name reached} $endpoints {
    foreach entry $reached {
      lassign $entry pin role state
      if {$role in {clock reset unknown}} {
        lappend problems "reaches $role pin $name/$pin"
      } elseif {$state eq "logic"} {
        lappend through_logic $name
      } elseif {$state == 1} {
        lappend problems "odd number of inverters into $name/$pin"
      }
    }
    lappend registers $name
  }
  set registers [lsort $registers]
  set through_logic [lsort -unique $through_logic]
  if {[llength $registers] == 0} {
    lappend problems "reaches no register"
  }
  set sources {}
  if {[llength $logic_cells] > 0} {
    if {[dict exists $allowed_registers $port]} {
      set outside {}
      foreach name $registers {
        if {![matches_any $name [dict get $allowed_registers $port]]} {
          lappend outside $name
        }
      }
      if {[llength $outside] > 0} {
        lappend problems "logic on the way to registers outside the handshake ([llength $outside]): [first_names $outside 8]"
      }
      set side {}
      foreach name $logic_cells {
        foreach input [input_iterms [$block findInst $name]] {
          lappend side [$input getNet]
        }
      }
      set sources [lsort [cone_sources $side $cone]]
      set foreign {}
      foreach source $sources {
        if {![matches_any $source [dict get $allowed_sources $port]]} {
          lappend foreign $source
        }
      }
      if {[llength $foreign] > 0} {
        lappend problems "handshake logic takes other inputs ([llength $foreign]): [first_names $foreign 8]"
      }
    } else {
      lappend problems "logic cells ([llength $logic_cells]) on the way to registers ([llength $through_logic]): [first_names $through_logic 8]"
    }
  }

  # Print the port line and its details
  set verdict [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed_ports
  }
  set scan_muxes [expr {[dict get $counts scan_mux] > 0 ? " scan mux [dict get $counts scan_mux]" : ""}]
  puts [format "%-18s %s  registers %d (%s)  cells buffer %d inverter %d%s logic %d" \
    $port $verdict [llength $registers] [first_names $registers] \
    [dict get $counts buffer] [dict get $counts inverter] $scan_muxes [llength $logic_cells]]
  foreach problem [lsort -unique $problems] {
    puts "    violation: $problem"
  }
  puts $report "$port $verdict"
  foreach name $registers {
    foreach entry [dict get $endpoints $name] {
      lassign $entry pin role state master
      puts $report "  register $name/$pin $master $role [expr {$state eq "logic" ? "through logic" : "parity $state"}]"
    }
  }
  foreach name [lsort [dict keys $cells]] {
    lassign [dict get $cells $name] master kind
    puts $report "  cell [plain $name] $master $kind"
  }
  foreach source $sources {
    puts $report "  source $source"
  }
  if {$test_pins > 0} {
    puts $report "  test pins $test_pins"
  }
  foreach problem [lsort -unique $problems] {
    puts $report "  violation $problem"
  }
}
close $report
puts "\[ports\] details in $report_file"

# Fail on inputs that are neither checked nor known to be controls
foreach name [lsort $unsorted] {
  puts "FAIL: input $name is neither a functional nor a control port"
}

if {$failed_ports > 0 || [llength $unsorted] > 0} {
  puts "$failed_ports of [llength $functional] ports failed"
  puts "PORT REGISTERS FAIL"
  exit 1
}
puts "PORT REGISTERS PASS"
