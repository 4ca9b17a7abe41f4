# ------------------------------------------------------------------
# eco_common.tcl  Lookups, room and legalization for the ECO stages
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flops and their scan twins, as the release's scan swap uses them
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# The database keeps the brackets of netlist names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Register name, unescaped, without the synthesis suffix that gives its flop type
proc register_base {name} {
  regsub {\$_[A-Za-z0-9_]+_$} [plain_name $name] {} base
  return $base
}

# Every register of the database under its base name
proc register_map {} {
  global block
  set map {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm D] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")} {
      dict set map [register_base [$inst getName]] $inst
    }
  }
  return $map
}

# Cells that are never logic: fill, decap, tap and antenna diodes
proc is_physical {master_name} {
  return [regexp {^sg13g2_(fill|decap|antenna)} $master_name]
}

# Connects a pin to a net that the release may have marked dont_touch (scan enable, clock nets, the clock entry
# buffers), keeping the mark
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  if {$inst_held} {
    $inst setDoNotTouch 0
  }
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  set old [$iterm getNet]
  set old_held 0
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    set old_held 1
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
  if {$old_held} {
    $old setDoNotTouch 1
  }
  if {$inst_held} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# Start snapshot, for the touched nets of the route stage
# ------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc write_snapshot {file} {
  global block
  set channel [open $file w]
  foreach inst [$block getInsts] {
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $channel [list net [$net getName] [net_pins $net]]
    }
  }
  close $channel
}

# Cells and nets of the start database: dicts of name -> {master x y status} and name -> pins
proc read_snapshot {file cells_var nets_var} {
  upvar $cells_var cells $nets_var nets
  set cells {}
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
}

# Nets that are new, whose pins changed, or that reach a cell that is new, resized or moved
proc touched_nets {cells nets} {
  global block
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master x y
      if {[[$inst getMaster] getName] eq $master && [lrange [$inst getLocation] 0 1] eq [list $x $y]} {
        continue
      }
    }
    if {[is_physical [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# ------------------------------------------------------------------
# Room for new cells
# ------------------------------------------------------------------

# Runs of abutting fill cells (or fill and decap cells) in a row, binned by their start in 10 um bins: each run is
# {x next_x freed_x y orient cells}, with next_x the first site still free for a new cell and freed_x the end of the
# cells already taken out
proc room_runs {patterns} {
  global block dbu
  set bin [expr {round(10.0 * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {$match} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run]} {
          lassign $run start end members
          dict lappend runs "[expr {$start / $bin}] [expr {$y / $bin}]" [list $start $start $start $y [[lindex $members 0] getOrient] $members $end]
        }
        set run [list $x0 $x1 [list $inst]]
      }
    }
    if {[llength $run]} {
      lassign $run start end members
      dict lappend runs "[expr {$start / $bin}] [expr {$y / $bin}]" [list $start $start $start $y [[lindex $members 0] getOrient] $members $end]
    }
  }
  return $runs
}

# Places for new cells {inst x y}: each goes to the start of the nearest run of fill and decap cells that is wide
# enough, in the order given. A bin gives at most half of its fill and decap width, so that the rows round a large
# change keep room for wires. Returns a dict of cell name -> {x y orient key index}; nothing is changed yet.
proc plan_room {runs placements} {
  global dbu
  set bin [expr {round(10.0 * $dbu)}]
  set budget {}
  dict for {key list} $runs {
    set width 0
    foreach run $list {
      incr width [expr {[lindex $run 6] - [lindex $run 0]}]
    }
    dict set budget $key [expr {$width / 2}]
  }
  set plan {}
  foreach placement $placements {
    lassign $placement inst x y
    set width [[$inst getMaster] getWidth]
    set bx [expr {int($x) / $bin}]
    set by [expr {int($y) / $bin}]
    set found ""
    set best_distance -1
    for {set ring 0} {$ring <= 80 && ($found eq "" || ($ring - 1) * $bin <= $best_distance)} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy [expr {abs($dx) == $ring ? 1 : max(1, 2 * $ring)}]} {
          set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
          if {![dict exists $runs $key] || [dict get $budget $key] < $width} {
            continue
          }
          set index 0
          foreach run [dict get $runs $key] {
            lassign $run start next freed row_y orient cells end
            if {$end - $next >= $width} {
              set distance [expr {abs($next - $x) + abs($row_y - $y)}]
              if {$best_distance < 0 || $distance < $best_distance} {
                set found [list $key $index]
                set best_distance $distance
              }
            }
            incr index
          }
        }
      }
    }
    if {$found eq ""} {
      error "no free row within reach of [$inst getName]"
    }
    lassign $found key index
    set list [dict get $runs $key]
    lassign [lindex $list $index] start next freed row_y orient cells end
    dict set plan [$inst getName] [list $next $row_y $orient $key $index]
    lset list $index 1 [expr {$next + $width}]
    dict set runs $key $list
    dict set budget $key [expr {[dict get $budget $key] - $width}]
  }
  return $plan
}

# Puts the cells where the plan says and takes out the fill and decap cells under them; returns their names
proc commit_room {runs plan} {
  global block
  set used {}
  dict for {name entry} $plan {
    lassign $entry x y orient key index
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    if {![dict exists $used "$key $index"] || [dict get $used "$key $index"] < $right} {
      dict set used "$key $index" $right
    }
  }
  set removed {}
  dict for {run_key right} $used {
    lassign $run_key bx by index
    lassign [lindex [dict get $runs "$bx $by"] $index] start next freed row_y orient cells end
    foreach cell $cells {
      if {[lindex [$cell getLocation] 0] >= $right} {
        break
      }
      lappend removed [$cell getName]
      odb::dbInst_destroy $cell
    }
  }
  return $removed
}

# Room for new cells {inst x y} in one step
proc make_room {placements} {
  set runs [room_runs {sg13g2_fill_* sg13g2_decap_*}]
  return [commit_room $runs [plan_room $runs $placements]]
}

# Fixed fill cells on every free site of the rows inside the blockages; returns them
proc hold_blockage_sites {blockages} {
  global block
  set db [ord::get_db]
  set fills {}
  foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [$db findMaster $name]
    lappend fills [list $master [$master getWidth]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  # Cells that reach into a blockage, by row; new cells there are to move out
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getUserFlag1] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $blockages {
      lassign $entry x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        break
      }
    }
  }

  set holders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    foreach entry $blockages {
      lassign $entry x0 y0 x1 y1
      if {$y >= $y1 || [$row_box yMax] <= $y0 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
        continue
      }
      # Sites of the row that reach into the blockage, less what stands there
      set origin [$row_box xMin]
      set start [expr {$origin + (max($x0, $origin) - $origin) / $site * $site}]
      set end   [expr {min([$row_box xMax], $origin + (min($x1, [$row_box xMax]) - $origin + $site - 1) / $site * $site)}]
      set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
      set x $start
      foreach span [concat $spans [list [list $end $end]]] {
        lassign $span span_x0 span_x1
        set gap_end [expr {min($span_x0, $end)}]
        while {$gap_end - $x >= $site} {
          foreach fill $fills {
            lassign $fill master width
            if {$width <= $gap_end - $x} {
              break
            }
          }
          set inst [odb::dbInst_create $block $master eco_hold_[llength $holders]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          lappend holders $inst
          set x [expr {$x + $width}]
        }
        set x [expr {max($x, $origin + ($span_x1 - $origin + $site - 1) / $site * $site)}]
        if {$x >= $end} {
          break
        }
      }
    }
  }
  return $holders
}

# Moves each new cell that stands off the rows or in a keep-out box to the nearest free place on a row, because the
# legalizer leaves such a cell where it is (a buffer on a macro pin, or a cell across a row end); returns the count
proc snap_to_rows {keepouts} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![$inst getUserFlag1] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[dict exists $rows $y] && [free_place $x $y $width $height [dict get $rows $y] $keepouts]} {
      continue
    }
    set best ""
    set best_distance -1
    dict for {row_y spans} $rows {
      if {$best_distance >= 0 && abs($row_y - $y) >= $best_distance} {
        continue
      }
      foreach span $spans {
        lassign $span x0 x1
        set candidates [list [expr {min(max($x, $x0), $x1 - $width)}]]
        foreach keepout $keepouts {
          lappend candidates [expr {[lindex $keepout 0] - $width}] [lindex $keepout 2]
        }
        foreach nx $candidates {
          set distance [expr {abs($nx - $x) + abs($row_y - $y)}]
          if {($best_distance < 0 || $distance < $best_distance) && [free_place $nx $row_y $width $height $spans $keepouts]} {
            set best [list $nx $row_y]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  return $moved
}

# Whether a cell at x y lies on one of the row spans and outside every keep-out box
proc free_place {x y width height spans keepouts} {
  set on_row 0
  foreach span $spans {
    if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $width} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Legalizes the cells that are not locked: every other placed cell is locked for the run and placed again after it
proc legalize_new {} {
  global block

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![$inst getUserFlag1]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The legalizer's room check counts the locked cells that stand in the release's placement blockages (clock strips
  # and SRAM keep-outs, which were set after those cells), and so finds the full rows over 100%. The blockages are
  # lifted for the run and their free sites held by fixed fill cells instead, so that no new cell lands in them.
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  set keepouts [lmap entry $blockages {lrange $entry 0 3}]
  snap_to_rows $keepouts
  for {set round 0} {$round < 3} {incr round} {
    set holders [hold_blockage_sites $blockages]
    detailed_placement
    foreach inst $holders {
      odb::dbInst_destroy $inst
    }
    if {[snap_to_rows $keepouts] == 0} {
      break
    }
  }
  foreach entry $blockages {
    lassign $entry x0 y0 x1 y1 soft density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
      $blockage setSoft
    }
    if {$density > 0} {
      $blockage setMaxDensity $density
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# New cells carry user flag 1 within a session; a later session finds them by the start snapshot
proc mark_new {cells} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      $inst setUserFlag1
      incr count
    }
  }
  return $count
}

# Fill and decap cells out of the rows: returns {name master x y right orient status} of each
proc lift_physical {} {
  global block
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend physical [list [$inst getName] [$master getName] $x $y [expr {$x + [$master getWidth]}] \
                          [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $physical
}

# Puts back every lifted cell that no new cell covers, under its own name and place; returns the names left out
proc restore_physical {physical} {
  global block
  set db [ord::get_db]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getUserFlag1]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
  }
  set removed {}
  foreach entry $physical {
    lassign $entry name master x y right orient status
    set clear 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        lassign $span x0 x1
        if {$x0 >= $right} {
          break
        }
        if {$x1 > $x} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  global_connect
  puts "ECO: [expr {[llength $physical] - [llength $removed]}] fill and decap cells back,\
        [llength $removed] left out under new cells"
  return $removed
}

# Legalizes the new cells in every free site, so that fill and decap leave only where a new cell stands
proc legalize_in_free_rows {} {
  set physical [lift_physical]
  legalize_new
  return [restore_physical $physical]
}

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# Track of a layer along x or y (getGridX, getGridY) nearest to target within low and high, or "" if none
proc nearest_track {layer_name method target low high} {
  global block
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set best ""
  foreach track [$grid $method] {
    if {$track >= $low && $track <= $high && ($best eq "" || abs($track - $target) < abs($best - $target))} {
      set best $track
    }
  }
  return $best
}

# Via stack from the middle of the longest Metal1 shape of an unrouted net's driver pin up to Metal4, on the tracks;
# returns 1 if it was made
proc enter_driver_middle {net} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }

  # Longest Metal1 shape along x that holds the first via's pad
  set metal1 [$tech findLayer Metal1]
  set vias [lmap name {Via1_XY Via2_YX Via3_XY} {$tech findVia $name}]
  foreach box [[lindex $vias 0] getBoxes] {
    if {[$box getTechLayer] eq $metal1} {
      set half_x [$box xMax]
      set half_y [$box yMax]
    }
  }
  set shape ""
  set length 0
  foreach geometry [$driver getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $metal1 && [$rect dx] > $length && [$rect dy] >= 2 * $half_y} {
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set length [$rect dx]
    }
  }
  if {$shape eq ""} {
    return 0
  }
  lassign $shape x0 y0 x1 y1
  set x [nearest_track Metal2 getGridX [expr {($x0 + $x1) / 2}] [expr {$x0 + $half_x}] [expr {$x1 - $half_x}]]
  set y [nearest_track Metal3 getGridY [expr {($y0 + $y1) / 2}] [expr {$y0 + $half_y}] [expr {$y1 - $half_y}]]
  if {$x eq "" || $y eq ""} {
    return 0
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $metal1 ROUTED
  $encoder addPoint $x $y
  $encoder addITerm $driver
  foreach via $vias {
    $encoder addTechVia $via
  }
  $encoder end
  return 1
}

# Routes the nets in the dict touched (name -> net) again, with the release's capacity and layers, then mends
# antennas; reports carry the prefix given
proc route_changes {touched prefix} {
  global block reports start_cells

  set_global_routing_layer_adjustment Metal2 0.30
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4-Metal5 0.10
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # New clock nets above a leaf take the trunk rule of the release's tree
  set trunk_rule 0
  foreach net [dict values $touched] {
    if {[$net getSigType] ne "CLOCK" || ![string match eco_* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![tree_cell [[$iterm getInst] getMaster]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_rule
    }
  }
  puts "ECO route: $trunk_rule new trunk nets with the clock_trunk rule"

  # The changes came from other sessions, so each touched net loses its old wire and is reconnected at one pin,
  # which marks it for the incremental router
  route_again $touched $prefix
  set antennas [route_detailed $prefix]

  # Trunk rounds. The router writes a ruled net at minimum width (TAPER) where its wider wire and spacing would meet
  # a wire loaded from the start or another net's pin, rather than route round them. Each round takes the wire off
  # every ruled net so narrowed away from its pins, and off every net within 4 um of its wire, so that they are
  # routed together as in a full route; within 1 um the trunks only moved on to other loaded wires.
  set again [tapered_trunks $prefix 0]
  for {set round 1} {[dict size $again] && $round <= 3} {incr round} {
    route_again $again ${prefix}_trunks_$round
    set antennas [route_detailed $prefix]
    set again [tapered_trunks $prefix $round]
  }
  if {[dict size $again]} {
    puts "ECO route: ruled nets left narrow after three rounds, see $reports/${prefix}_tapers_3.rpt"
  }
  return $antennas
}

# Wires off the given nets (a dict of name and net), each reconnected at one pin, and their global routes again
proc route_again {nets prefix} {
  global reports
  global_route -start_incremental
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    foreach iterm [$net getITerms] {
      connect_pin $iterm $net
      break
    }
  }
  puts "ECO route: [dict size $nets] nets to route, wires cleared on $cleared"
  global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt

  # Each ruled net enters its driver at the middle of the pin. The router enters a pin at one place and draws a ruled
  # net at minimum width over its pins, so in run r16 a trunk that entered its sg13g2_inv_16 driver at one end ran
  # 5.28 um along the 7.4 um output pin at that width, over the 5 um that the clock check allows.
  set entered 0
  dict for {name net} $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr entered [enter_driver_middle $net]
    }
  }
  puts "ECO route: $entered ruled nets enter their driver at the middle of its pin"
}

# Detailed routing from what stands, then antennas; diodes need another pass of the router. Returns the antennas left.
proc route_detailed {prefix} {
  global block reports start_cells
  detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/${prefix}_antenna.rpt]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "ECO route: $antennas antenna violations, repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]] && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        $inst setUserFlag1
      }
    }
    legalize_in_free_rows
    detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/${prefix}_antenna.rpt]
  }
  puts "ECO route: antenna violations $antennas"
  return $antennas
}

# Ruled nets, new or with a wire changed since the start, that the router left narrow away from their own pins or
# for longer than the clock check allows, with the nets near their wire; a dict of name and net
proc tapered_trunks {prefix round} {
  global block results reports
  set def_file $results/${prefix}_tapers.def
  set list_file $reports/${prefix}_tapers_$round.txt
  write_def $def_file
  exec $::env(PYTHON) flow/eco_tapers.py --def $def_file --start $::env(ECO_START).def --pin-reach 0.5 \
    --min-away 0.5 --max-taper 5.0 --margin 4.0 --out $list_file > $reports/${prefix}_tapers_$round.rpt
  file delete $def_file
  puts [exec tail -1 $reports/${prefix}_tapers_$round.rpt]
  set nets [dict create]
  foreach name [split [string trim [exec cat $list_file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "tapered trunk list names $name, which is no net"
    }
    dict set nets $name $net
  }
  return $nets
}

# Release cells and every net outside kept (a dict of net names) are held for a repair; returns {cells nets}
proc hold_for_repair {kept} {
  global block
  set cells {}
  set nets  {}
  foreach inst [$block getInsts] {
    if {![$inst getUserFlag1] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $kept [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return [list $cells $nets]
}

proc release_held {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# ------------------------------------------------------------------
# New loads on release nets
# ------------------------------------------------------------------

# A release net that the ECO gave loads far from its driver carries their wire on release paths, whose cells the ECO
# may not size. Each such net gets a buffer beside its driver that takes the new loads over, so that the release
# loads keep their wire and the repair may size and buffer the new branch. Clock, scan enable and other held nets,
# nets with ports and nets whose driver is new are left as they are. Returns {buffers loads_moved}.
proc isolate_new_loads {min_distance_um master_name} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for the new loads' buffers"
  }
  set limit [expr {round($min_distance_um * $dbu)}]
  set jobs {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ni {SIGNAL RESET} || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set release_loads 0
    set new_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] getUserFlag1]} {
        lappend new_loads $iterm
      } else {
        incr release_loads
      }
    }
    if {$driver eq "" || [[$driver getInst] getUserFlag1] || [[$driver getInst] isDoNotTouch] ||
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ||
        ![llength $new_loads] || !$release_loads} {
      continue
    }
    lassign [pin_centre $driver] dx dy
    set far 0
    foreach iterm $new_loads {
      lassign [pin_centre $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far >= $limit} {
      lappend jobs [list $net $driver $new_loads]
    }
  }
  set count 0
  set moved 0
  foreach job $jobs {
    lassign $job net driver new_loads
    set inst [odb::dbInst_create $block $master eco_isolate_$count]
    set branch [odb::dbNet_create $block eco_isolate_net_$count]
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setUserFlag1
    foreach iterm $new_loads {
      connect_pin $iterm $branch
      incr moved
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        connect_pin $iterm $net
      } elseif {[$iterm isOutputSignal]} {
        connect_pin $iterm $branch
      }
    }
    incr count
  }
  global_connect
  return [list $count $moved]
}
