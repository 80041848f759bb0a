# Floorplan
source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Split the tie nets and drop the synthesis buffers
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  set cell [lindex $tie 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/[lindex $tie 1]
}
remove_buffers

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
set macro_count 0
set scan_flop_area [master_area $::env(SCAN_FLOP)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    set scan_area [expr {$scan_area + $scan_flop_area - $area}]
    incr flops
  }
}
puts [format "\[flow\] cells %.1f um2, scan swap %+.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_area $flops $macro_area]

# Check the fixed outline against the synthesized area, taps included. The
# outline was sized at the RTL freeze and no longer follows synthesis.
set row_height 0.27
set site_width 0.054
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows [expr {$core_height / $row_height}]
set macro_rows 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_rows [expr {$macro_rows + [um [[$inst getMaster] getHeight]] / $row_height}]
  }
}
# Count an endcap at both ends of every row and of every row that a macro cuts,
# and taps at half their nominal density
set taps [expr {2 * $rows + 2 * $macro_rows + 0.5 * $rows * $core_width / (2 * $::env(TAP_DISTANCE))}]
set used [expr {$cell_area + $scan_area + $macro_area + $taps * [master_area $::env(TAP_CELL)]}]
set start_utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "\[flow\] start utilization %.1f%% of the fixed core (%.0f%% at the freeze, at most %.0f%%)" \
  $start_utilization $::env(CORE_UTILIZATION) $::env(MAX_START_UTILIZATION)]
if {$start_utilization > $::env(MAX_START_UTILIZATION)} {
  error "the synthesized cells no longer fit the fixed outline"
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "\[flow\] core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Macro origins sit on 2.16 um steps in y so that rows and M4 pin tracks line up
proc place_macro_at {inst x y orientation} {
  global core_ly
  set x [expr {[snap $x 0.432]}]
  set y [expr {$core_ly + [snap [expr {$y - $core_ly}] 2.16]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "\[flow\] %-36s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Place the table banks as four mirrored pairs across the middle, north of centre
set bank_width 0
set bank_height 0
set banks {}
foreach inst [macros_of fakeram7_256x32] {
  if {![regexp {u_pair_(\d+)[./]u_sram_([ab])[./]u_macro$} [$inst getName] -> pair side]} {
    error "unexpected table bank [$inst getName]"
  }
  dict set banks $pair $side $inst
  set bank_width [um [[$inst getMaster] getWidth]]
  set bank_height [um [[$inst getMaster] getHeight]]
}
if {[dict size $banks] != 4} {
  error "expected four table pairs, found [dict size $banks]"
}
set channel $::env(TABLE_CHANNEL)
set centre_gap $::env(TABLE_CENTRE_GAP)
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {($core_width - 4 * $pair_width - $centre_gap) / 3.0}]
set table_y [expr {$core_ly + $::env(TABLE_ROW_CENTRE) * $core_height - $bank_height / 2}]
set pair_x [expr {$core_lx + $pair_gap / 2}]
set bank_step [snap [expr {$bank_width + $channel}] 0.432]
foreach pair {0 1 2 3} {
  set bank_x [snap $pair_x 0.432]
  place_macro_at [dict get $banks $pair a] $bank_x $table_y MY
  place_macro_at [dict get $banks $pair b] [expr {$bank_x + $bank_step}] $table_y R0
  set pair_x [expr {$pair_x + $pair_width + ($pair == 1 ? $centre_gap : $pair_gap)}]
}

# Place the capture macros on the south edge with the feedback macro in the middle
set capture {}
foreach inst [macros_of fakeram_256x64] {
  if {![regexp {u_capture[./]u_(forward_even|forward_odd|feedback)[./]u_macro$} [$inst getName] -> role]} {
    error "unexpected capture macro [$inst getName]"
  }
  dict set capture $role $inst
  set capture_width [um [[$inst getMaster] getWidth]]
}
set feedback_x [expr {($core_lx + $core_ux - $capture_width) / 2}]
set capture_gap $::env(CAPTURE_CHANNEL)
place_macro_at [dict get $capture feedback] $feedback_x $core_ly R0
place_macro_at [dict get $capture forward_even] [expr {$feedback_x - $capture_gap - $capture_width}] $core_ly MY
place_macro_at [dict get $capture forward_odd] [expr {$feedback_x + $capture_width + $capture_gap}] $core_ly R0

# Cut the rows around the macros and insert taps
lassign $::env(MACRO_ROW_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the pin side of each macro free for hold buffers
set keepout $::env(MACRO_PIN_KEEPOUT)
foreach inst [concat [macros_of fakeram7_256x32] [macros_of fakeram_256x64]] {
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set region [list $ux $ly [expr {$ux + $halo_x + $keepout}] $uy]
  } else {
    set region [list [expr {$lx - $halo_x - $keepout}] $ly $lx $uy]
  }
  create_blockage -region $region -soft
}

# Leave the centre gap of the table row to the clock muxes and the tree root.
# The blockage is soft because the legalizer treats a partial one as solid.
set gap_lx [expr {[um [[[dict get $banks 1 b] getBBox] xMax]] + $halo_x}]
set gap_ux [expr {[um [[[dict get $banks 2 a] getBBox] xMin]] - $halo_x}]
set gap_ly [um [[[dict get $banks 1 b] getBBox] yMin]]
set gap_uy [um [[[dict get $banks 1 b] getBBox] yMax]]
create_blockage -region [list $gap_lx $gap_ly $gap_ux $gap_uy] -soft

# Put the clock mux cells in the centre gap
set centre_x [expr {($gap_lx + $gap_ux) / 2}]
set centre_y [expr {($gap_ly + $gap_uy) / 2}]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clk_mux_* [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set row_index [expr {int(($centre_y - $core_ly) / $row_height) - [llength $mux_cells] / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mux_cells] {
  set y [dbu [expr {$core_ly + $row_index * $row_height}]]
  set width [um [[$inst getMaster] getWidth]]
  set x [dbu [expr {$core_lx + [snap [expr {$centre_x - $width / 2 - $core_lx}] $site_width]}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr row_index
}
puts "\[flow\] [llength $mux_cells] clock mux cells at the centre gap"

# Sort the ports by side from their prefixes
proc pin_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
  set result [string compare $name_a $name_b]
  if {$result != 0} {
    return $result
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

set sides {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    s_axis_* - rsp_axis_* { dict lappend sides west $name }
    m_axis_* - et_* { dict lappend sides east $name }
    fb_* { dict lappend sides south $name }
    default { dict lappend sides north $name }
  }
}

set track 0.048
set track_offset 0.012
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * $track}]
set pin_length $::env(PIN_LENGTH)

proc on_track {value} {
  global track track_offset
  return [expr {$track_offset + round(($value - $track_offset) / $track) * $track}]
}

# Place a row of pins centred on one coordinate along an edge
proc place_pin_row {names side centre} {
  global pin_pitch pin_length die_width die_height
  set inset [expr {$pin_length / 2}]
  set start [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$start + $index * $pin_pitch}]]
    switch $side {
      west { place_pin -pin_name $name -layer M4 -location [list $inset $along] -pin_size [list $pin_length 0.024] }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $inset}] $along] -pin_size [list $pin_length 0.024] }
      south { place_pin -pin_name $name -layer M5 -location [list $along $inset] -pin_size [list 0.024 $pin_length] }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_height - $inset}]] -pin_size [list 0.024 $pin_length] }
    }
    incr index
  }
}

# Place the west and east streams at the height of the north band
set north_band_centre [expr {($table_y + $bank_height + $core_uy) / 2}]
place_pin_row [lsort -command pin_order [dict get $sides west]] west $north_band_centre
place_pin_row [lsort -command pin_order [dict get $sides east]] east $north_band_centre

# Place the feedback pins on the south edge, in the channel beside the feedback macro
place_pin_row [lsort -command pin_order [dict get $sides south]] south \
  [expr {$feedback_x - $capture_gap / 2}]

# Place clocks and controls above the centre gap, and scan pins in pairs along the north edge
set scan_pins {}
set control_pins {}
foreach name [lsort -command pin_order [dict get $sides north]] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    dict set scan_pins $index $direction $name
  } else {
    lappend control_pins $name
  }
}
place_pin_row $control_pins north $centre_x
set chains [dict size $scan_pins]
set control_half [expr {([llength $control_pins] + 2) * $pin_pitch / 2}]
dict for {index pair} $scan_pins {
  set x [expr {$core_lx + ($index + 0.5) * $core_width / $chains}]
  if {abs($x - $centre_x) < $control_half + $pin_pitch} {
    set x [expr {$x < $centre_x ? $centre_x - $control_half - $pin_pitch : $centre_x + $control_half + $pin_pitch}]
  }
  place_pin_row [list [dict get $pair in] [dict get $pair out]] north $x
}

report_design_area
write_stage 2_floorplan.odb
