# ------------------------------------------------------------------
# floorplan.tcl  Die size from scan cell and macro area
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area, every flop counted at its scan twin's size
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The die is the core, so macros can sit flush with its edges. The outline was sized at the RTL freeze for 53%
# utilization at 3:2 and is kept fixed since, so a later netlist only moves the utilization.
set utilization 0.53
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  2777.28
set core_height 1852.20
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site CoreSite

# Tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Record
set report [open $reports/floorplan.rpt w]
puts $report [format "%-26s %12d" "standard cells" $cells]
puts $report [format "%-26s %12d" "flops counted as scan" $flops]
puts $report [format "%-26s %12.1f um2" "cell area (scan)" $cell_area]
puts $report [format "%-26s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %12.2f" "target utilization" $utilization]
puts $report [format "%-26s %12.1f um2" "core area at 53%" $core_area]
puts $report [format "%-26s %12.2f um" "core width" $core_width]
puts $report [format "%-26s %12.2f um" "core height" $core_height]
puts $report [format "%-26s %12.4f" "aspect (width/height)" [expr {$core_width / $core_height}]]
puts $report [format "%-26s %12.4f" "utilization as built" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports/floorplan.rpt]
