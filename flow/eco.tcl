# ------------------------------------------------------------------
# eco.tcl  Hold and slew repair on the routed database
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics of the routed database as sign-off extracts them, one SPEF per corner under sign-off's corner names: from
# sign-off itself or from the flow's extraction by the same method. The routed stages time with the kit's setRC via
# resistances, a tenth of the technology LEF's, and missed hold there that sign-off sees.
set spef_dir   $::env(ECO_SPEF_DIR)
set spef_files {}
foreach corner $corners {
  set file $spef_dir/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
  if {![file exists $file]} {
    error "no parasitics for corner $corner: $file is missing"
  }
  dict set spef_files $corner $file
}
puts "ECO parasitics: $spef_dir"

# A file of another layout would time the wrong wires: its nets must be exactly the routed ones
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
dict for {corner file} $spef_files {
  set described [exec grep -c {^\*D_NET} $file]
  if {$described != $routed} {
    error "$file describes $described nets, and the routed database has $routed"
  }
  if {[exec grep -m1 {^\*DIVIDER} $file] ne "*DIVIDER /"} {
    error "$file uses another hierarchy divider than /"
  }
}

# Each scene takes its corner's file
foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  regexp {(slow|typ|fast)$} $scene -> corner
  read_spef -corner $scene [dict get $spef_files $corner]
}
report_parasitic_annotation
report_slack 9_eco_before

# Routing session for the edits; fill cells go, and the decaps stay where routing placed them
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Cells and net pins before the repair
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# Slew and capacitance with a fifth of each limit in hand, since a flop's 300 fF load once read 13% higher at sign-off
# than on these parasitics. Setup to 1.0 ns, then hold with 100 ps at every corner, both margins derived in the
# specification's section on timing. The routed parasitics can show a few long nets slower than
# the routing stage saw them (0.2 ns of setup left on the dispatcher's paths to the MAP inputs once). Left to itself, the
# hold repair also pads ends that already meet the margin (about 600 buffers for 43 ends under it); ECO_HOLD_OPTIONS,
# set in the tool's make include, keeps it to those.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 1.0
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin 0.10 {*}$hold_options
report_slack 9_eco_repaired

# Only new and resized cells move: the rest is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master x y status
  if {[[$inst getMaster] getName] eq $master && [lrange [$inst getLocation] 0 1] eq [list $x $y] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets: new ones, those whose pins changed, and those on cells that are new, resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $before_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master || [lrange [$inst getLocation] 0 1] ne [list $x $y]} {
    lappend changed_cells $inst
  }
}
set removed_cells 0
foreach name [dict keys $before_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set new_cells 0
foreach inst $changed_cells {
  if {![dict exists $before_cells [$inst getName]]} {
    incr new_cells
  }
}
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "ECO: [llength $changed_cells] cells new, resized or moved ($new_cells new), $removed_cells removed,\
      [dict size $touched] nets touched ($clock_nets clock nets)"

# Old wires of the touched nets go; the router draws them again
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires cleared on $cleared nets"
set changes [open $reports/9_eco_changes.rpt w]
foreach inst $changed_cells {
  set name [$inst getName]
  set old [expr {[dict exists $before_cells $name] ? [lindex [dict get $before_cells $name] 0] : "new"}]
  puts $changes [format "%-60s %-24s %s" $name $old [[$inst getMaster] getName]]
}
close $changes

# Routes of the touched nets, then detailed routing from what stands
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1

# Fill cells again, none in the keep-outs round the SRAMs that the routing stage cleared
source flow/sram_keepouts.tcl
fill_outside_keepouts $block [sram_keepouts $block]
global_connect
check_placement

# Router markers and antennas; the database is kept for inspection where any remain
detailed_route -check_only -output_drc $reports/9_eco_drc_final.rpt
set markers [regexp -all -line {^violation type:} [exec cat $reports/9_eco_drc_final.rpt]]
set antennas [check_antennas -report_file $reports/9_eco_antenna.rpt]
puts "ECO: router markers $markers, antenna violations $antennas"
if {$markers > 0 || $antennas > 0} {
  write_db $results/9_eco_failed.odb
  error "the ECO left $markers router markers and $antennas antenna violations"
}

# Database, DEF and netlist
write_stage
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $results/9_eco.v
