# ------------------------------------------------------------------
# eco_repair.tcl  Setup, hold, slew and capacitance on the changed nets
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
mark_new $start_cells

# New loads further from a release driver than ECO_ISOLATE_DISTANCE go behind a buffer of their own. Without it the
# repair could neither size the release driver nor buffer its net well: in run r15 the bit loader's request_read_q
# reached its release loads through two new buf_1 cells (1.03 ns) that the repair had put in front of them for a new
# load 430 um away, and scan stitching and new logic hung up to 1,100 um of wire on release flops of the descriptors
# and the framer; 166 of the 190 endpoints under the specification's 0.9 ns setup margin lay behind such nets.
lassign [isolate_new_loads $::env(ECO_ISOLATE_DISTANCE) sg13g2_buf_2] isolated isolated_loads
puts "ECO repair: $isolated release nets gave $isolated_loads new loads to a buffer beside their driver"
set touched [touched_nets $start_cells $start_nets]
set channel [open $results/touched_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts "ECO repair: [dict size $touched] nets touched"

# ------------------------------------------------------------------
# Parasitics: sign-off's extraction of the release for every untouched net, placement estimates for the rest
# ------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $results/parasitics_untouched
foreach corner $corners {
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set file $::env(ECO_SPEF_DIR)/$name.spef
  if {![file exists $file]} {
    error "no parasitics for corner $corner: $file is missing"
  }
  puts [exec $::env(PYTHON) flow/eco_spef.py --spef $file --touched $results/touched_nets.txt \
          --out $results/parasitics_untouched/$name.spef]
}
foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  regexp {(slow|typ|fast)$} $scene -> corner
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_spef -corner $scene $results/parasitics_untouched/$name.spef
}
report_parasitic_annotation
report_slack eco_before_repair
report_clock_skew -digits 3 > $reports/eco_before_repair_skew.rpt

# ------------------------------------------------------------------
# Only new cells and touched nets may change
# ------------------------------------------------------------------

lassign [hold_for_repair $touched] held_cells held_nets
puts "ECO repair: [llength $held_cells] cells and [llength $held_nets] nets held"

set before {}
foreach inst [$block getInsts] {
  if {[$inst getUserFlag1]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

# Slew and load margins of the release's own ECO stage. Setup is repaired to ECO_REPAIR_SETUP_MARGIN on placement
# estimates: after this repair the new walk logic lost 0.15 to 0.33 ns to legalization and 0.3 to 0.7 ns to routing
# (runs r15 and r16), so the margin stands above the specification's 0.9 ns by that loss
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin 0.10 {*}$hold_options

release_held [list $held_cells $held_nets]

# ------------------------------------------------------------------
# Repair cells and resized new cells legalized
# ------------------------------------------------------------------

set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  $inst setUserFlag1
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [legalize_in_free_rows]
puts "ECO repair: $added cells added and $resized new cells resized by the repair"

estimate_parasitics -placement
foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  regexp {(slow|typ|fast)$} $scene -> corner
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_spef -corner $scene $results/parasitics_untouched/$name.spef
}
report_slack eco_repaired
report_clock_skew -digits 3 > $reports/eco_repaired_skew.rpt
report_clock_latency -digits 3 >> $reports/eco_repaired_skew.rpt
puts [exec grep -A12 -i "clk_core" $reports/eco_repaired_skew.rpt | head -20]
set report [open $reports/eco_repair.rpt w]
puts $report "nets_touched [dict size $touched]"
puts $report "release_nets_isolated $isolated"
puts $report "new_loads_isolated $isolated_loads"
puts $report "repair_cells_added $added"
puts $report "new_cells_resized $resized"
puts $report "fill_and_decap_removed [llength $removed]"
foreach name $removed {
  puts $report "removed $name"
}
close $report

write_stage
