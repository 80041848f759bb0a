# Timing ECO on the routed block
source flow/common.tcl
source flow/backend.tcl

load_stage 7_2_detail_route.odb
read_tree_constraints
set block [ord::get_db_block]

# Read the routed parasitics at each corner
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/7_2_detail_route.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "\[flow\] routed: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "\[flow\] no ECO needed"
  summarize_stage 8_eco
  write_stage 8_eco.odb
  exit
}

# Record every cell's master and place before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, keeping old cells where they stand
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net on a new, resized or moved cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "\[flow\] $changed cells changed, [dict size $touched] nets to reroute"

# Free the kept nets that meet a pin on the lowest routing layer without a
# via. Such a wire can end outside all of the pin's access points, and a
# detailed route worker whose box holds that end and none of them stops on
# DRT-1231: in run 32, net13496 met u_update.u_scatter.rounded[41]_reg/SE on
# the pin's last 29 nm, the only part of it inside a worker of the third pass
# (x from 176.700 um). Only the cells of the rerouted nets and those beside a
# changed cell are searched, since the router reopens kept wires where the
# new ones leave violations.
set pin_access_fix [expr {[info exists ::env(ECO_PIN_ACCESS_FIX)] && $::env(ECO_PIN_ACCESS_FIX)}]
if {$pin_access_fix} {
  source flow/eco_common.tcl
  set pin_layer $::env(MIN_ROUTING_LAYER)

  # Pin shapes on one layer, in block coordinates
  proc pin_boxes {iterm layer} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        switch [$inst getOrient] {
          R0   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
          MX   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
          MY   {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
          R180 {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
          default {error "[$inst getName] has orientation [$inst getOrient]"}
        }
      }
    }
    return $boxes
  }

  # Wires and vias of a net on one layer, as {kind x0 y0 x1 y1}
  proc layer_shapes {net layer} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
          set kind via
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          set kind wire
        } else {
          continue
        }
        lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    return $shapes
  }

  # Cells to search
  set searched {}
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      dict set searched [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  index_rows
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach other [row_cells_near $inst] {
      dict set searched [$other getName] $other
    }
  }

  # Find the pins met without a via
  set freed {}
  set shapes {}
  dict for {name inst} $searched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      set boxes [pin_boxes $iterm $pin_layer]
      if {[llength $boxes] == 0} {
        continue
      }
      set net_name [$net getName]
      if {![dict exists $shapes $net_name]} {
        dict set shapes $net_name [layer_shapes $net $pin_layer]
      }
      array set met {wire 0 via 0}
      foreach shape [dict get $shapes $net_name] {
        lassign $shape kind x0 y0 x1 y1
        foreach box $boxes {
          lassign $box px0 py0 px1 py1
          if {$x1 >= $px0 && $x0 <= $px1 && $y1 >= $py0 && $y0 <= $py1} {
            set met($kind) 1
          }
        }
      }
      if {$met(wire) && !$met(via)} {
        dict set freed $net_name $net
      }
    }
  }
  dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
  }
  puts "\[flow\] searched [dict size $searched] cells: freed [dict size $freed] more nets that meet pins on $pin_layer without a via, [dict size $touched] nets to reroute"
}

# Accept a little overflow around the new hold buffers. Run 20's ECO stopped
# here on GRT-0116 after 794 buffers, and the detailed router clears such
# local overflow, as it clears the far larger counts of the first route.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt
global_connect

# Route the changed nets. The router can stop on a pin of an untouched cell
# that the routed wires around it leave without an access point (DRT-1231,
# run 20). Then free every signal wire and hand the block to
# flow/eco_reroute.tcl, which routes it whole from its guides in a new session.
if {[catch {detailed_route \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt \
      -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "\[flow\] detailed route stopped on $message: freed the wires of $freed nets for a whole route"
  write_stage 8_eco_unrouted.odb
  exit 3
}
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}
write_stage 8_eco.odb

# Time the patched layout on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_eco.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/8_eco.spef
}
summarize_stage 8_eco
