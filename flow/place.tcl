# ------------------------------------------------------------------
# place.tcl  Timing-driven placement, electrical repair, legalization
# ------------------------------------------------------------------

# clk_mac registers between the west MAC pins and the ING SRAM. Left free, the MAC output registers followed the
# return FIFO's storage 0.8 to 1.1 mm into the core, and the clk_mac tree spread with them.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set ing_box  [[$block findInst u_sram_ing.u_macro] getBBox]
set mac_pins [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] mac_*]
set pin_low  [tcl::mathfunc::min {*}[lmap name $mac_pins {[[$block findBTerm $name] getBBox] yMin}]]
set mac_depth  [expr {round(200.0 * $dbu)}]
set mac_margin [expr {round(50.0 * $dbu)}]
set mac_region [odb::dbRegion_create $block mac_domain]
$mac_region setRegionType INCLUSIVE
set core_left [[$block getCoreArea] xMin]
odb::dbBox_create $mac_region $core_left [expr {$pin_low - $mac_margin}] [expr {$core_left + $mac_depth}] [$ing_box yMin]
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
