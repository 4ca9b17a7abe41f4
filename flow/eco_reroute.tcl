# ------------------------------------------------------------------
# eco_reroute.tcl  Repair on the routed parasitics, then reroute
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
mark_new $start_cells
set touched_start [touched_nets $start_cells $start_nets]

# The routed state of this stage, so that only what the repair changes is routed again
set round_snapshot $results/${stage}_snapshot.txt
write_snapshot $round_snapshot
read_snapshot $round_snapshot round_cells round_nets

# ------------------------------------------------------------------
# Parasitics: the ECO's own routed layout, extracted as sign-off does
# ------------------------------------------------------------------

estimate_parasitics -placement
foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  regexp {(slow|typ|fast)$} $scene -> corner
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set file [file rootname $previous]_parasitics/$name.spef
  if {![file exists $file]} {
    error "no routed parasitics for corner $corner: $file is missing"
  }
  read_spef -corner $scene $file
}
report_parasitic_annotation
report_slack ${stage}_routed

# ------------------------------------------------------------------
# Only new cells and nets that the ECO touched may change
# ------------------------------------------------------------------

lassign [hold_for_repair $touched_start] held_cells held_nets
set held_names {}
foreach net $held_nets {
  dict set held_names [$net getName] 1
}

# Routed wires are known here, so the margins are those that sign-off needs plus a little for the reroute
set setup_margin [expr {[info exists ::env(ECO_REROUTE_SETUP_MARGIN)] ? $::env(ECO_REROUTE_SETUP_MARGIN) : 0.45}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# The router reroutes old clock nets next to the ECO's wires, so some old sinks (SRAM clocks among them) are clocked
# later and old paths into them can miss hold. The data nets of the paths under the hold margin are released for hold
# repair; their cells and every clock net stay held.
set hold_margin 0.10
set released 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net isDoNotTouch] && [$db_net getSigType] ne "CLOCK" \
        && [dict exists $held_names [$db_net getName]]} {
      $db_net setDoNotTouch 0
      incr released
    }
  }
}
puts "ECO reroute: $released old data nets released for hold repair"
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

release_held [list $held_cells $held_nets]

# ------------------------------------------------------------------
# Changed cells legalized, changed nets routed again
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    $inst setUserFlag1
  }
}
set removed [legalize_in_free_rows]
set touched [touched_nets $round_cells $round_nets]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $round_cells $name] || [lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} {
    if {![is_physical [[$inst getMaster] getName]]} {
      incr changed_cells
    }
  }
}
puts "ECO reroute: $changed_cells cells added or resized, [dict size $touched] nets to route again"
set antennas [route_changes $touched $stage]

set report [open $reports/$stage.rpt w]
puts $report "cells_added_or_resized $changed_cells"
puts $report "nets_rerouted [dict size $touched]"
puts $report "fill_and_decap_removed [llength $removed]"
puts $report "antennas $antennas"
close $report

write_stage
