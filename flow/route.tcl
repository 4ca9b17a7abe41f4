# ------------------------------------------------------------------
# route.tcl  Global route, antennas, detailed route and fill
# ------------------------------------------------------------------

source $::env(ROUTE_HOOKS)

# Worst slack of one side over both corners, in ns
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# Supply via stacks that stand on a Metal1 rail and touch one of the regions, each {x0 y0 x1 y1}, are removed whole, from
# Via1 up to the TopVia1 under the strap; a rail keeps its stacks at the other straps.
proc remove_rail_stacks {regions} {
  set block [ord::get_db_block]
  set slack [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach net_name {VDD VSS} {
    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      lappend shapes {*}[$swire getWires]
    }

    # Via1 cuts on a rail inside a region mark the stacks
    set stacks {}
    foreach shape $shapes {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          lappend stacks [list [expr {[$shape xMin] - $slack}] [expr {[$shape yMin] - $slack}] \
                               [expr {[$shape xMax] + $slack}] [expr {[$shape yMax] + $slack}]]
          break
        }
      }
    }

    # Every via and Metal2 to Metal5 piece that lies within a stack's footprint goes; rails, straps and stripes stay
    foreach shape $shapes {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
        continue
      }
      foreach stack $stacks {
        lassign $stack x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
  return $removed
}

set block [ord::get_db_block]

# Macro clearance. Rows and their Metal1 rails end at, inside, or within 0.6 um of the SRAMs' edges, the spacing that
# the macros' wide Metal1 obstructions ask for. Rails, and the stacks on them, are cut out of a keep-out round each
# SRAM, cells move out of it, and no filler goes into it.
source flow/sram_keepouts.tcl
set dbu      [$block getDbUnitsPerMicron]
set keepouts [sram_keepouts $block]
set trimmed [remove_rail_stacks [lmap keepout $keepouts {lrange $keepout 0 3}]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set inside ""
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 box
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set inside $keepout
          break
        }
      }
      if {$inside eq ""} {
        continue
      }
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }

      # The rail keeps what lies outside every keep-out it crosses
      set pieces [list [list [$shape xMin] [$shape xMax]]]
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 box
        if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece left right
          if {$left < $x0} {
            lappend kept [list $left [expr {min($right, $x0)}]]
          }
          if {$right > $x1} {
            lappend kept [list [expr {max($left, $x1)}] $right]
          }
        }
        set pieces $kept
      }
      set layer [$shape getTechLayer]
      set y0    [$shape yMin]
      set y1    [$shape yMax]
      set type  [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      foreach piece $pieces {
        lassign $piece left right
        odb::dbSBox_create $swire $layer $left $y0 $right $y1 $type
      }
      incr trimmed
    }
  }
}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 box
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
detailed_placement
check_placement
puts "supply shapes cut back round the SRAMs: $trimmed"

# Tracks over the reduced capacity, summed from the congestion report
proc congestion_overflow {file} {
  set total 0
  foreach line [split [exec cat $file] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  return $total
}

# Global routing capacity. The starting reserve of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above left 4,007 tracks over
# the reduced capacity in the FB pin channels; 0.30, 0.30 and 0.10 leave under a hundred, on edges that still have free
# tracks. A few edges at SRAM pin edges stay over even at the kit's flat 0.05.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Detailed routing starts only where every edge keeps free tracks
if {![routes_clean $reports/7_route_routability.rpt]} {
  error "the placed design does not route clean, see $reports/7_route_routability.rpt"
}

# Global route
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
puts "global route: [congestion_overflow $reports/7_route_congestion.rpt] tracks over the reduced capacity"
estimate_parasitics -global_routing
report_slack 7_route_global_first

# Repair at global route only where slack is short, then route the changed nets again
if {[worst_slack max] < 0.05 || [worst_slack min] < 0.0} {
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.10
  detailed_placement
  check_placement
  global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
  puts "global route after repair: [congestion_overflow $reports/7_route_congestion.rpt] tracks over the reduced capacity"
  estimate_parasitics -global_routing
}
report_slack 7_route_global

# Judged at global route: detailed routing starts only without badly missed timing
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts "global route: setup WNS $setup_slack ns, hold WNS $hold_slack ns"
if {$setup_slack < -0.20 || $hold_slack < -0.10} {
  write_db $results/7_route_global_failed.odb
  error "timing at global route is missed by too much for detailed routing (setup $setup_slack, hold $hold_slack)"
}

# Antennas: diodes on the global routes; detailed routing bridges what is left
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

# Decaps in two rows of five. With fill cells alone the block's global Activ density is 33.3%, under the kit's 35%.
# An sg13g2_decap_8 holds 5.35 um2 of Activ inside its outline and the fill cells of the same width about 3.6, so
# the share brings the density to about 35.5%.
place_decaps $block $keepouts 0.4
check_placement
global_connect

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
check_antennas -report_file $reports/7_route_antenna.rpt

# Routed timing on extracted wires; the router's repair closes what is left
extract_parasitics -for_timing
report_slack 7_route_extracted
if {[worst_slack max] < 0.0 || [worst_slack min] < 0.0} {
  repair_routed 0.02 0.05
  report_slack 7_route_repaired
}

# Fill cells between the decaps, none in the keep-outs round the SRAMs
fill_outside_keepouts $block $keepouts
global_connect
check_placement

# Database and DEF
write_stage
