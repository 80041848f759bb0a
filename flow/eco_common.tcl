# Shared by the functional ECO's edit and route stages

# Index the placed logic cells by row, for row_cells_near
proc index_rows {} {
  global row_cells site_width row_height
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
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

# The logic cells that touch inst or stand within a site of it, in its own
# row and in the rows above and below. Run 23's DRT-1231 stood on a cell
# with two new hold buffers in the row below it.
proc row_cells_near {inst} {
  global row_cells site_width row_height
  set box [$inst getBBox]
  set found {}
  foreach row [list [$box yMin] [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $row_cells $row]} {
      continue
    }
    foreach entry [dict get $row_cells $row] {
      lassign $entry x_min x_max other
      if {$other ne $inst && $x_min <= [$box xMax] + $site_width && $x_max >= [$box xMin] - $site_width} {
        lappend found $other
      }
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


# The pins of every signal and clock net, by net name, as sorted lists of
# cell/pin names and port names
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend list {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
