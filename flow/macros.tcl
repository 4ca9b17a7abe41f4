# ------------------------------------------------------------------
# macros.tcl  SRAM placement along the data flow
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]
set grid 0.005

# Spacing
set pin_halo      10.0
set ing_acc_gap   60.0
set map_channel   60.0
set map_column    40.0
set fb_channel   100.0
set fb_column     80.0
set mouth         20.0

# One macro by master and by its wrapper's instance path; the SRAM pins lie on the bottom edge, so R0 faces them south and MX north
proc place_sram {master_pattern wrapper x y orient} {
  global block dbu grid pin_halo
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]] && [string equal -length [string length $wrapper.] $wrapper. $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_pattern in $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  # Pin-side halo
  set box [$inst getBBox]
  set halo [expr {round($pin_halo * $dbu)}]
  if {$orient eq "R0"} {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
  }
  return $inst
}

# Soft blockage in um, where only repair buffers may go
proc keep_open {x0 y0 x1 y1} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Sizes
set ing_width  685.49
set ing_height 219.77
set acc_height 136.97
set map_width  416.64
set map_height 118.78
set fb_width   784.48
set fb_height  191.34

# North row: ING beside the MAC pins, ACC above the encoder
place_sram RM_IHPSG13_2P_512x32* u_sram_ing 0.0 [expr {$core_height - $ing_height}] R0
place_sram RM_IHPSG13_2P_256x32* u_sram_acc [expr {$ing_width + $ing_acc_gap}] [expr {$core_height - $acc_height}] R0

# MAP block, north-east: two columns, each an upright SRAM over a mirrored one around a shared pin channel
set map_east  [expr {$core_width - $map_width}]
set map_west  [expr {$map_east - $map_column - $map_width}]
set map_upper [expr {$core_height - $map_height}]
set map_lower [expr {$map_upper - $map_channel - $map_height}]
place_sram RM_IHPSG13_1P_256x32* g_map\[0\].u_sram $map_west $map_upper R0
place_sram RM_IHPSG13_1P_256x32* g_map\[1\].u_sram $map_west $map_lower MX
place_sram RM_IHPSG13_1P_256x32* g_map\[2\].u_sram $map_east $map_upper R0
place_sram RM_IHPSG13_1P_256x32* g_map\[3\].u_sram $map_east $map_lower MX

# FB block, south-east: pair b holds frame 0 bank b mirrored below and frame 1 bank b upright above its channel; wrapper index 4 * frame + bank
set fb_east [expr {$core_width - $fb_width}]
set fb_west [expr {$fb_east - $fb_column - $fb_width}]

# The SRAMs draw NWell up to their top edges, where the two pairs of a column face each other, so the pairs keep
# NW.b1's 1.8 um between them, rounded up to one row. The gap comes out of the pair channels, so the block keeps
# release 1.0's height.
set pair_gap    3.78
set fb_channel  [expr {$fb_channel - $pair_gap / 2.0}]
set pair_height [expr {2 * $fb_height + $fb_channel}]
set pair_pitch  [expr {$pair_height + $pair_gap}]
foreach bank {0 1 2 3} column [list $fb_west $fb_west $fb_east $fb_east] row {1 0 1 0} {
  set base [expr {$row * $pair_pitch}]
  place_sram RM_IHPSG13_1P_512x64* "g_fb\[$bank\].u_sram" $column $base MX
  place_sram RM_IHPSG13_1P_512x64* "g_fb\[[expr {4 + $bank}]\].u_sram" $column [expr {$base + $fb_height + $fb_channel}] R0
}

# Rows end at the macros
cut_rows -halo_width_x 0 -halo_width_y 0

# Channel mouths and the bus gap between the FB columns
set fb_top [expr {$pair_pitch + $pair_height}]
keep_open [expr {$fb_west + $fb_width}] 0.0 $fb_east $fb_top
foreach row {0 1} {
  set channel_bottom [expr {$row * $pair_pitch + $fb_height + $pin_halo}]
  set channel_top    [expr {$row * $pair_pitch + $fb_height + $fb_channel - $pin_halo}]
  keep_open $fb_west $channel_bottom [expr {$fb_west + $mouth}] $channel_top
}
keep_open [expr {$map_west + $map_width}] $map_lower $map_east $core_height
keep_open $map_west [expr {$map_lower + $map_height + $pin_halo}] [expr {$map_west + $mouth}] [expr {$map_upper - $pin_halo}]

# Record
set report [open $reports/macros.rpt w]
puts $report [format "%-24s %-32s %4s %10s %10s %10s %10s" instance master orient x0 y0 x1 y1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-24s %-32s %4s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $report
puts [exec cat $reports/macros.rpt]
