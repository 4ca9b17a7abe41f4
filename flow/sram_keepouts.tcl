# ------------------------------------------------------------------
# sram_keepouts.tcl  Keep-outs round the SRAMs, and fill outside them
# ------------------------------------------------------------------

# Each SRAM's box grown by 0.96 um in x and 0.60 um in y, the Metal1 spacing
# that the macros' wide obstructions ask for; the macro's own box rides along
proc sram_keepouts {block} {
  set dbu      [$block getDbUnitsPerMicron]
  set clear_x  [expr {round(0.96 * $dbu)}]
  set clear_y  [expr {round(0.60 * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                             [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}] $box]
    }
  }
  return $keepouts
}

# Fill cells round whatever stands, none in a keep-out
proc fill_outside_keepouts {block keepouts} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "fillers left out of the keep-outs round the SRAMs: $removed"
}

# Decap cells in the rows that the share picks, evenly spread in y, none in a keep-out. They must stand before detailed
# routing, so that the router keeps its pin access clear of their Metal1, and are FIRM, so that no later legalisation
# moves one beside routed pins. The fill of the other rows comes after routing.
proc place_decaps {block keepouts share} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  set rows       [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_bottom [lindex [[lindex $rows 0] getOrigin] 1]
  foreach row $rows {
    set row_bottom [expr {min($row_bottom, [lindex [$row getOrigin] 1])}]
  }

  set placed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
      odb::dbInst_destroy $inst
      continue
    }
    if {![string match sg13g2_decap_* $master]} {
      continue
    }
    set index [expr {([lindex [$inst getLocation] 1] - $row_bottom) / $row_height}]
    set keep  [expr {int(($index + 1) * $share) > int($index * $share)}]
    set box   [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set keep 0
        break
      }
    }
    if {$keep} {
      $inst setPlacementStatus FIRM
      incr placed
    } else {
      odb::dbInst_destroy $inst
    }
  }
  puts "decap cells placed: $placed"
}
