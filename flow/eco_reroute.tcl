# ------------------------------------------------------------------
# eco_reroute.tcl  Repair on extracted wires, changes routed again
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
mark_new $start_cells
set touched [touched_nets $start_cells $start_nets]

# The platform's RC script gives vias a tenth of the technology LEF's resistance, which sign-off's extraction takes
foreach via {Via1 Via2 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# ------------------------------------------------------------------
# Only new cells and touched nets may change
# ------------------------------------------------------------------

# Fill and decap leave the rows, so that repair cells find the free sites; release cells are locked in place
set physical [lift_physical]
lassign [hold_for_repair $touched] held_cells held_nets
set locked {}
foreach inst $held_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO reroute: [llength $held_cells] cells and [llength $held_nets] nets held"

# ------------------------------------------------------------------
# Repair rounds on the router's extraction
# ------------------------------------------------------------------

# The router's extraction read 0.16 to 0.23 ns more setup slack than sign-off's on the routed ECO (runs r15 and r16),
# so the repair aims at the specification's 0.9 ns plus that gap (ECO_REROUTE_SETUP_MARGIN)
extract_parasitics -for_timing
report_slack reroute_extracted
repair_routed_eco $::env(ECO_REROUTE_SETUP_MARGIN) 0.10
extract_parasitics -for_timing
report_slack reroute_repaired

# Sign-off scales the slow corner's capacitance by 1.12 over this extraction, so slew and load keep 15% in hand
set round_snapshot $results/reroute_snapshot.txt
write_snapshot $round_snapshot
read_snapshot $round_snapshot round_cells round_nets
repair_design -slew_margin 15 -cap_margin 15
set design_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $round_cells [$inst getName]]} {
    $inst setUserFlag1
    incr design_cells
  }
}
set design_nets {}
if {$design_cells} {
  legalize_new
  set design_nets [touched_nets $round_cells $round_nets]
  route_changes $design_nets reroute_design
  extract_parasitics -for_timing
  report_slack reroute_design
}
puts "ECO reroute: $design_cells cells from the margin repair, [dict size $design_nets] nets routed again"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
release_held [list $held_cells $held_nets]

# ------------------------------------------------------------------
# Release cells unchanged, fill and decap back
# ------------------------------------------------------------------

set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    $inst setUserFlag1
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  lassign [$inst getLocation] now_x now_y
  if {![$inst getUserFlag1] && ($master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y)} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the repair changed [llength $changed] release cells, among them [lrange $changed 0 4]"
}
set removed [restore_physical $physical]
set antennas [check_antennas -report_file $reports/reroute_antenna.rpt]

set report [open $reports/reroute.rpt w]
puts $report "cells_added $added"
puts $report "margin_repair_cells $design_cells"
puts $report "fill_and_decap_removed [llength $removed]"
puts $report "antennas $antennas"
close $report

write_stage
