# ------------------------------------------------------------------
# eco_place.tcl  New cells placed beside their logic, old cells held
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
set new_count [mark_new $start_cells]
set core [$block getCoreArea]

# ------------------------------------------------------------------
# Global placement of the new cells alone
# ------------------------------------------------------------------

# Fill and decap stand aside during global placement, which would take them for fixed cells
set physical [lift_physical]
set held {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getUserFlag1]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}

# The density target is the share of each bin that old and new cells may fill together. The rows round the changed
# logic are about half full, so a high target keeps each cone in a small patch and still leaves room for its wires.
set density $::env(ECO_PLACE_DENSITY)
global_placement -skip_io -timing_driven -density $density -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
legalize_new

# New cells left in a placement blockage or an SRAM keep-out stop the stage
source flow/sram_keepouts.tcl
set keepouts [lmap keepout [sram_keepouts $block] {lrange $keepout 0 3}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set inside 0
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      puts "ECO place: [$inst getName] stands in the keep-out $keepout"
      incr inside
      break
    }
  }
}
if {$inside} {
  error "$inside new cells stand in placement blockages or SRAM keep-outs"
}
set removed [restore_physical $physical]

# ------------------------------------------------------------------
# Spread of the new cells from their fixed neighbours
# ------------------------------------------------------------------

proc fixed_centre {inst} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getUserFlag1]} {
        continue
      }
      lassign [pin_centre $other] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : ""}]
}

set report [open $reports/eco_place.rpt w]
puts $report "cells_placed $new_count"
puts $report "density_target $density"
puts $report "fill_and_decap_removed [llength $removed]"
set distances {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1]} {
    continue
  }
  set centre [fixed_centre $inst]
  if {$centre eq ""} {
    continue
  }
  lassign $centre x y
  lassign [$inst getLocation] px py
  lappend distances [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
}
set distances [lsort -real $distances]
set count [llength $distances]
if {$count} {
  puts $report [format "fixed_neighbour_distance_median_um %.1f" [lindex $distances [expr {$count / 2}]]]
  puts $report [format "fixed_neighbour_distance_p90_um %.1f" [lindex $distances [expr {$count * 9 / 10}]]]
  puts $report [format "fixed_neighbour_distance_max_um %.1f" [lindex $distances end]]
}
foreach name $removed {
  puts $report "removed $name"
}
close $report
puts [exec grep -v ^removed $reports/eco_place.rpt]

write_stage
