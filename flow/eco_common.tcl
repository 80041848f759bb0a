# Shared by the functional ECO's edit and route stages

# Index the placed logic cells by row, for row_cells_near
proc index_rows {} {
  global row_cells site_width
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# The logic cells in the same row as inst that touch it or stand within a site
proc row_cells_near {inst} {
  global row_cells site_width
  set box [$inst getBBox]
  set found {}
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry x_min x_max other
    if {$other ne $inst && $x_min <= [$box xMax] + $site_width && $x_max >= [$box xMin] - $site_width} {
      lappend found $other
    }
  }
  return $found
}

# Signal nets with two or more connections and no wire
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

