# ------------------------------------------------------------------
# cts.tcl  Clock trees, trunk routing rule and timing repair
# ------------------------------------------------------------------

source flow/clock_nets.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clocks {clk_core clk_mac test_tck}

# Leaves carry at most eight sinks, the Liberty fanout limit
set leaf_fanout 8
set tree_skew   0.30

# SRAM clock pins come off their nets while the trees are built, so that the builder gives them no tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set port [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$net eq "NULL" || $port eq "" || ![get_property $port is_clock]} {
      continue
    }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the clock nets: [llength $sram_pins]"

# Entry buffers. Each clock drives a single buffer beside its pin, and its tree is built from that buffer's output.
# Driven from the port, the clk_mac root sat 0.58 mm from the pin, so the port's load held that wire, which the
# block's timing models, written with an ideal clock port, can only give as pin capacitance.
set entry_cell  sg13g2_buf_16
set entry_inset [expr {round(4.0 * $dbu)}]
set core        [$block getCoreArea]
set entry_buffers {}
foreach clock $clocks {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $entry_inset), [$core xMax] - 3 * $entry_inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $entry_inset), [$core yMax] - 3 * $entry_inset)}]
  set buffer [insert_buffer -buffer_cell $entry_cell -net [get_nets $clock] -buffer_name ${clock}_entry \
                -net_name ${clock}_entry -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  lappend entry_buffers $clock [get_full_name $buffer]

  # A buffer beside a pin in a placement region joins its group, or legalization puts it outside the region
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst [sta::sta_to_db_inst $buffer]
      }
    }
  }
}

# Metal5 supply stripes that run out of an SRAM to a TopMetal1 strap close over the rows beside it. A tree buffer under
# one has to leave its wide trunk rule to reach the upper layers, so no cell stands under these ends.
set stripe_ends 0
set margin [expr {round(1.5 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} {
        continue
      }
      foreach box $sram_boxes {
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax] || [$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} {
          continue
        }
        foreach {x0 x1} [list [$shape xMin] [$box xMin] [$box xMax] [$shape xMax]] {
          if {$x1 > $x0} {
            odb::dbBlockage_create $block $x0 [expr {[$shape yMin] - $margin}] $x1 [expr {[$shape yMax] + $margin}]
            incr stripe_ends
          }
        }
      }
    }
  }
}

# The same for a strip along each SRAM side and its edge away from the pins. Tree buffers that hug a macro there were
# left to route out at the minimum width for up to 10 um.
set strip [expr {round(4.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - $strip}]
  set y1 [expr {[$box yMax] + $strip}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] $y0 [$box xMin] $y1
  odb::dbBlockage_create $block [$box xMax] $y0 [expr {[$box xMax] + $strip}] $y1
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $y1
  }
}
detailed_placement
puts "placement blockages under Metal5 stripe ends beside SRAMs: $stripe_ends"
set entry_report [open $reports/cts_entry_buffers.rpt w]
puts $entry_report [format "%-9s %-24s %10s %10s %10s" clock buffer x_um y_um from_pin_um]
dict for {clock name} $entry_buffers {
  set box [[$block findBTerm $clock] getBBox]
  lassign [pin_centre [input_term [$block findInst $name]]] x y
  set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  puts $entry_report [format "%-9s %-24s %10.2f %10.2f %10.2f" $clock $name [expr {double($x) / $dbu}] \
                        [expr {double($y) / $dbu}] $distance]
}
close $entry_report
puts [exec cat $reports/cts_entry_buffers.rpt]

# Trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $tree_skew -apply_ndr none
report_cts -out_file $reports/cts.rpt

# SRAM clock pins, grouped by macro and clock
set networks {}
foreach clock $clocks {
  dict set networks $clock [clock_network $clock]
}
set root_of {}
foreach clock $clocks {
  foreach name [dict keys [dict get $networks $clock]] {
    dict set root_of $name $clock
  }
}
set groups {}
foreach entry $sram_pins {
  lassign $entry iterm old_net
  set clock [dict get $root_of $old_net]
  dict lappend groups "[[$iterm getInst] getName] $clock" $iterm
}

# Each group joins a leaf net within reach that has room; else a new leaf buffer, a copy of a near leaf's, is fed from that
# leaf's own parent net and placed beside the pins, so the SRAM sits at the same depth as the registers
set reach  [expr {round(60.0 * $dbu)}]
set offset [expr {round(15.0 * $dbu)}]
set added  0
set hung [open $reports/cts_sram_clock_pins.rpt w]
puts $hung [format "%-26s %-9s %-28s %-28s %9s %7s" instance clock leaf_net parent_net distance fanout]
dict for {key iterms} $groups {
  lassign $key inst_name clock
  set macro [[lindex $iterms 0] getInst]
  lassign [pin_centre [lindex $iterms 0]] x y
  set candidates {}
  dict for {name info} [dict get $networks $clock] {
    lassign $info kind sinks children driver
    if {$kind ne "leaf" || $driver eq ""} {
      continue
    }
    lassign [pin_centre $driver] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $name [expr {[llength $sinks] + [llength $children]}]]
  }
  set candidates [lsort -integer -index 0 $candidates]

  # Nearest leaf net, if it has room
  lassign [lindex $candidates 0] distance name loads
  if {$distance <= $reach && $loads + [llength $iterms] <= $leaf_fanout} {
    foreach iterm $iterms {
      $iterm connect [$block findNet $name]
    }
    lassign [dict get $networks $clock $name] kind sinks children driver
    dict set networks $clock $name [list leaf [concat $sinks $iterms] $children $driver]
    puts $hung [format "%-26s %-9s %-28s %-28s %9.1f %7d" $inst_name $clock $name [[[input_term [$driver getInst]] getNet] getName] \
                  [expr {double($distance) / $dbu}] [expr {$loads + [llength $iterms]}]]
    continue
  }

  # New leaf buffer under the parent of one of the nearest leaves that has room
  set placed 0
  foreach candidate [lrange $candidates 0 19] {
    lassign $candidate distance name loads
    set driver [lindex [dict get $networks $clock $name] 3]
    set leaf_buffer [$driver getInst]
    set input [input_term $leaf_buffer]
    if {$input eq ""} {
      continue
    }
    set parent [$input getNet]
    if {[load_count $parent] >= $leaf_fanout} {
      continue
    }
    incr added
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_leaf_$added]
    set leaf_net [odb::dbNet_create $block sram_clock_leaf_${added}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm [[$input getMTerm] getName]] connect $parent
    [$buffer findITerm [[$driver getMTerm] getName]] connect $leaf_net
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }

    # Beside the pins, outside the macro's edge that holds them
    set box [$macro getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y_place [expr {[$box yMin] - $offset}]
    } else {
      set y_place [expr {[$box yMax] + $offset}]
    }
    $buffer setLocation $x $y_place
    $buffer setPlacementStatus PLACED
    puts $hung [format "%-26s %-9s %-28s %-28s %9.1f %7d" $inst_name $clock [$leaf_net getName] [$parent getName] \
                  [expr {double($distance) / $dbu}] [llength $iterms]]
    set placed 1
    break
  }
  if {!$placed} {
    error "no leaf near the clock pins of $inst_name has a parent with room for one more buffer"
  }
}
close $hung
puts [exec cat $reports/cts_sram_clock_pins.rpt]
puts "new leaf buffers for SRAM clock pins: $added"
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_flow_constraints
propagate_clocks
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/6_cts_tree_skew.rpt
report_clock_latency -digits 3 >> $reports/6_cts_tree_skew.rpt
report_slack 6_cts_tree

# Trunks: every clock net above the leaf buffers at twice the minimum width and spacing. The router keeps over 95% of
# their wire on Metal4 and Metal5 by itself; held to those layers, it tapered up to 30 um next to SRAM edges.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks [trunk_nets $clocks]
foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
puts "trunk nets with the clock_trunk rule: [llength $trunks]"

# Setup, then hold with margin; the SRAM inputs need the most
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement

# Record
estimate_parasitics -placement
report_design_area > $reports/6_cts_area.rpt
report_clock_skew -digits 3 > $reports/6_cts_skew.rpt
report_clock_latency -digits 3 >> $reports/6_cts_skew.rpt
report_slack 6_cts
puts [exec cat $reports/6_cts_area.rpt $reports/6_cts_skew.rpt]

# Database and DEF
write_stage
