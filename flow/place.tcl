# ------------------------------------------------------------------
# place.tcl  Timing-driven placement, electrical repair, legalization
# ------------------------------------------------------------------

# clk_mac registers between the west MAC pins and the ING SRAM. Left free, the MAC output registers followed the
# return FIFO's storage 0.8 to 1.1 mm into the core, and the clk_mac tree spread with them. The region stops 40 um
# below the ING, so that its read capture registers on clk_core can still abut its pins.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set ing_box  [[$block findInst u_sram_ing.u_macro] getBBox]
set mac_pins [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] mac_*]
set pin_low  [tcl::mathfunc::min {*}[lmap name $mac_pins {[[$block findBTerm $name] getBBox] yMin}]]
set mac_depth  [expr {round(200.0 * $dbu)}]
set mac_margin [expr {round(50.0 * $dbu)}]
set ing_band   [expr {round(40.0 * $dbu)}]
set mac_region [odb::dbRegion_create $block mac_domain]
$mac_region setRegionType INCLUSIVE
set core_left [[$block getCoreArea] xMin]
odb::dbBox_create $mac_region $core_left [expr {$pin_low - $mac_margin}] [expr {$core_left + $mac_depth}] \
  [expr {[$ing_box yMin] - $ing_band}]
set mac_group [odb::dbGroup_create $mac_region mac_domain]
set mac_registers [all_registers -clock clk_mac -cells]
foreach cell $mac_registers {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    $mac_group addInst $inst
  }
}

# Their input logic joins them, since the region keeps every other cell out
foreach cell [get_fanin -to [get_pins -of_objects $mac_registers -filter "name==D"] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    $mac_group addInst $inst
  }
}
puts "clk_mac registers and their input logic in the west region: [llength [$mac_group getInsts]]"

# Global placement; cells fill about a third of the free core, so a target density of 0.6 keeps them near their nets
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
write_db $results/5_1_global_place.odb
write_def $results/5_1_global_place.def

# Scan chains by location, before the buffers that repair adds
source flow/scan_stitch.tcl

# Latches and output gates made by the stitch join the supply nets
global_connect

# PHY registers beside their pins. Global placement left the strobe register up to 830 um and the output registers
# about 190 um from their pins, and the port buffers' slow edges over those wires put the timing models up to 0.24 ns
# off the block's own timing at the ports. Each moves beside its pin here, and legalization settles it.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        return $inst
      }
      if {[string match sg13g2_buf_* $master]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other isOutputSignal] != [$iterm isOutputSignal] && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    if {![info exists next]} {
      break
    }
    set net $next
    unset next
  }
  error "no register found behind port [$bterm getName]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set east_edge  [[$block getCoreArea] xMax]
foreach bterm [$block getBTerms] {
  if {![string match phy_cell_data* [$bterm getName]] && [$bterm getName] ni {phy_cell_valid phy_sym_strobe}} {
    continue
  }
  set inst [port_register $bterm]
  set box  [$bterm getBBox]
  set y    [expr {(([$box yMin] + [$box yMax]) / 2 / $row_height) * $row_height}]
  $inst setLocation [expr {$east_edge - round(20.0 * $dbu) - [[$inst getMaster] getWidth]}] $y
}

# Port buffers, then slew, capacitance and fan-out repair
estimate_parasitics -placement
buffer_ports

# Later repairs could hang a load beside the port buffer (a TAP flop's reset once sat on test_trst_n itself); each input
# port net keeps its single buffer
foreach net [get_nets -of_objects [all_inputs -no_clocks]] {
  set_dont_touch $net
}

# MAC port buffers join the west region
foreach bterm [$block getBTerms] {
  if {[string match mac_* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getGroup] eq "NULL"} {
        $mac_group addInst [$iterm getInst]
      }
    }
  }
}
repair_design

# Legalization
detailed_placement

# Buffers from timing-driven placement can leave nets that detour round a macro too weak; a second repair after legalization catches them
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Record
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/place_timing.rpt
puts [exec cat $reports/place_area.rpt]
