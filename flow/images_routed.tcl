# ------------------------------------------------------------------
# images_routed.tcl  Pictures of the routed block
# ------------------------------------------------------------------

set results  [file normalize $::env(RESULTS_DIR)]
set stage    $::env(IMAGE_STAGE)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# The viewer reads the DEF, since it cannot open the layout database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $results/$stage.def

proc draw_pictures {} {
  global results stage
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Routed and filled layout, large and at README size
  save_image -resolution [expr {$height / 2000.0}] $results/${stage}_layout.png
  save_image -resolution [expr {$height / 700.0}] $results/${stage}_layout_small.png

  # Overflowed cells of global routing over the placed cells, grid and wires hidden
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route overflow" $results/reports/7_route_congestion.rpt]
  gui::select_marker_category $category
  save_image -resolution [expr {$height / 700.0}] $results/${stage}_congestion_small.png
}
gui::show draw_pictures false
