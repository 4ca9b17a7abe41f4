# ------------------------------------------------------------------
# place.tcl  Timing-driven placement, electrical repair, legalization
# ------------------------------------------------------------------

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
