# ------------------------------------------------------------------
# eco_finish.tcl  Fill, checks, final database and netlist
# ------------------------------------------------------------------

# Fill only the sites that the ECO freed, under names of its own, none in the keep-outs round the SRAMs
source flow/sram_keepouts.tcl
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fills 0
set keepouts [sram_keepouts $block]
foreach inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
    }
  }
  if {$inside} {
    odb::dbInst_destroy $inst
  } else {
    incr fills
  }
}
puts "ECO final: $fills fill cells added"
global_connect
check_placement
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/eco_finish_grid_$net_name.rpt
}

# Router markers and antennas; any left stops the stage, with the database kept for inspection
detailed_route -check_only -output_drc $reports/eco_finish_drc.rpt
set markers [regexp -all -line {^violation type:} [exec cat $reports/eco_finish_drc.rpt]]
set antennas [check_antennas -report_file $reports/eco_finish_antenna.rpt]
puts "ECO final: router markers $markers, antenna violations $antennas"
if {$markers > 0 || $antennas > 0} {
  write_db ${output}_failed.odb
  error "the ECO left $markers router markers and $antennas antenna violations"
}

write_stage
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $output.v
