# ------------------------------------------------------------------
# pdn.tcl  Power grid fed from north-edge TopMetal2 taps
# ------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]

# Supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps; TopMetal1 covers 12 of every 180 um per rail (6.7%), twice that over the FB columns
set tm1_width   12.0
set tm1_pitch  180.0
set tm1_offset  30.0
set tm2_width   10.0
set tm2_pitch  200.0
set tap_length  20.0
set tap_count    5

# The top TopMetal2 strap stays clear of the taps at the north edge
set tm2_last   [expr {$core_height - $tap_length - 20.0 - $tm2_width - $tm2_pitch / 2.0}]
set tm2_offset [expr {fmod($tm2_last, $tm2_pitch)}]

# Core grid: Metal1 rails, TopMetal1 north-south, TopMetal2 east-west
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
  -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}]

# VSS takes the lower strap of each pair, so its top strap ends 125 um short of its taps. Where a VSS tap sits over standard
# cells, its strap then carries the tap current alone over that length, and the Metal1 rails to the next VSS strap, 45 um
# away, share it. Two more VSS straps, midway between the top VSS and VDD straps and midway between the top VDD strap and
# the taps, tie the VSS straps together there.
set vss_top    [expr {$tm2_last + $tm2_width / 2.0}]
set vdd_top    [expr {$tm2_last + $tm2_pitch / 2.0 + $tm2_width / 2.0}]
set vss_middle [expr {($vss_top + $vdd_top - $tm2_width) / 2.0}]
set vss_north  [expr {($vdd_top + $core_height - $tap_length) / 2.0}]
foreach offset [list $vss_middle $vss_north] {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -nets VSS -width $tm2_width -pitch $tm2_pitch -offset $offset \
    -number_of_straps 1
}

# Twice the TopMetal1 over the FB columns, interleaved with the straps above: the south-east is fed over the longest run
set fb_west [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    set fb_west [expr {min($fb_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set extra_offset [expr {$tm1_offset + $tm1_pitch / 4.0 + $tm1_pitch * ceil(($fb_west - $tm1_offset - $tm1_pitch / 4.0) / $tm1_pitch)}]
set extra_count  [expr {int(($core_width - $extra_offset - $tm1_pitch / 2.0 - $tm1_width) / $tm1_pitch) + 1}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $extra_offset \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] -number_of_straps $extra_count -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across each SRAM's Metal4 supply pins, tied up to TopMetal1
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# SRAM pin-access band. A stack from a Metal1 rail up to a TopMetal1 strap within 2 um of an SRAM's pin edge shuts the pins
# under it in, so a Metal5 obstruction over each band, held only while the grid is built, keeps the core grid's stacks out
# whole; the rails there stay, fed by their stacks beyond the SRAM.
set pin_band [expr {round(2.0 * $dbu)}]
set metal5   [$tech findLayer Metal5]
set pin_band_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $pin_band}]
  } else {
    set y0 [expr {[$box yMin] - $pin_band}]
    set y1 [$box yMin]
  }
  lappend pin_band_obstructions [odb::dbObstruction_create $block $metal5 [$box xMin] $y0 [$box xMax] $y1]
}

pdngen

foreach obstruction $pin_band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------
# North-edge taps: five per rail, alternating, each on its own rail's TopMetal1 strap
# ------------------------------------------------------------------

# Centres of one net's full-height TopMetal1 straps, which reach the north edge
proc strap_centres {net_name} {
  global block core
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] >= [$core yMax] && [$box yMin] <= [$core yMin]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# The grid generator leaves a pin at every strap end; only the taps feed this block
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# TopVia2 array that fills the overlap of a tap and its strap
set top_metal1 [$tech findLayer TopMetal1]
set top_via2   [$tech findLayer TopVia2]
set top_metal2 [$tech findLayer TopMetal2]
set cut        [expr {round(0.90 * $dbu)}]
set cut_space  [expr {round(1.06 * $dbu)}]
set enclosure  [expr {round(0.50 * $dbu)}]
set tap_width  [expr {round($tm1_width * $dbu)}]
set tap_height [expr {round($tap_length * $dbu)}]
set columns    [expr {($tap_width - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
set rows       [expr {($tap_height - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
set params [odb::new_dbViaParams]
$params setBottomLayer $top_metal1
$params setCutLayer $top_via2
$params setTopLayer $top_metal2
$params setXCutSize $cut
$params setYCutSize $cut
$params setXCutSpacing $cut_space
$params setYCutSpacing $cut_space
$params setXBottomEnclosure $enclosure
$params setYBottomEnclosure $enclosure
$params setXTopEnclosure $enclosure
$params setYTopEnclosure $enclosure
$params setNumCutRows $rows
$params setNumCutCols $columns
set tap_via [odb::dbVia_create $block tap_via_topvia2]
$tap_via setViaParams $params

# Tap k sits on the VDD strap nearest the middle of the k-th fifth of the edge, and on the next VSS strap east of it
set vdd_centres [strap_centres VDD]
set vss_centres [strap_centres VSS]
set chosen {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set target [expr {round(($tap + 0.5) * [$core xMax] / $tap_count)}]
  set vdd [lindex [lsort -integer -index 1 [lmap x $vdd_centres {list $x [expr {abs($x - $target)}]}]] 0 0]
  set vss [lindex [lmap x $vss_centres {expr {$x > $vdd ? $x : [continue]}}] 0]
  if {$vss eq ""} {
    error "no VSS strap east of the VDD strap at $vdd"
  }
  lappend chosen VDD $vdd VSS $vss
}

set taps {}
set bar_reach [expr {round(60.0 * $dbu)}]
set bars 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {tap_net x} $chosen {
    if {$tap_net ne $net_name} {
      continue
    }
    set x0 [expr {$x - $tap_width / 2}]
    set x1 [expr {$x + $tap_width / 2}]
    set y1 [$core yMax]
    set y0 [expr {$y1 - $tap_height}]
    odb::dbSBox_create $swire $top_metal2 $x0 $y0 $x1 $y1 STRIPE
    odb::dbSBox_create $swire $tap_via $x [expr {($y0 + $y1) / 2}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    lappend taps [list $x $net_name]

    # A strap of the same rail 45 um away has no TopMetal2 above it up to the edge, so the Metal1 rails between its
    # stacks and the tap strap's carried the difference (67.4% of the EM share on the edge rail, 119% under MBIST).
    # A TopMetal2 bar inside the block lands the tap on that strap too; the pin stays the tap alone.
    foreach partner [strap_centres $net_name] {
      if {$partner != $x && abs($partner - $x) <= $bar_reach} {
        odb::dbSBox_create $swire $top_metal2 [expr {min($x0, $partner - $tap_width / 2)}] $y0 \
          [expr {max($x1, $partner + $tap_width / 2)}] $y1 STRIPE
        odb::dbSBox_create $swire $tap_via $partner [expr {($y0 + $y1) / 2}] STRIPE
        incr bars
      }
    }
  }
}

# The taps must alternate along the edge
set order [lmap tap [lsort -integer -index 0 $taps] {lindex $tap 1}]
for {set position 1} {$position < [llength $order]} {incr position} {
  if {[lindex $order $position] eq [lindex $order [expr {$position - 1}]]} {
    error "taps do not alternate: $order"
  }
}

# Record; coverage is the width of each rail's full-height TopMetal1 straps over the core width, overall and over the FB columns
set report [open $reports/pdn.rpt w]
foreach net_name {VDD VSS} {
  set all  0.0
  set east 0.0
  foreach centre [strap_centres $net_name] {
    set all [expr {$all + $tm1_width}]
    if {[ord::dbu_to_microns $centre] > $fb_west} {
      set east [expr {$east + $tm1_width}]
    }
  }
  puts $report [format "%-28s %5.1f%% of the core, %5.1f%% over the FB columns" "TopMetal1 $net_name" \
    [expr {100.0 * $all / $core_width}] [expr {100.0 * $east / ($core_width - $fb_west)}]]
}
puts $report [format "%-28s %8.2f um at %8.2f um pitch, doubled east of %.2f um" "TopMetal1 straps" $tm1_width $tm1_pitch $fb_west]
puts $report [format "%-28s %8.2f um at %8.2f um pitch" "TopMetal2 straps" $tm2_width $tm2_pitch]
puts $report [format "%-28s %d x %d cuts" "TopVia2 array per tap" $rows $columns]
puts $report [format "%-28s %d" "TopMetal2 bars to a strap" $bars]
foreach net_name {VDD VSS} {
  set top 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
        set top [expr {max($top, [$box yMax])}]
      }
    }
  }
  puts $report [format "%-28s %8.2f um below the taps" "TopMetal2 $net_name top strap" \
    [expr {double([$core yMax] - $tap_height - $top) / $dbu}]]
}
foreach tap [lsort -integer -index 0 $taps] {
  puts $report [format "tap %-4s x = %10.3f um" [lindex $tap 1] [expr {double([lindex $tap 0]) / $dbu}]]
}
close $report
puts [exec cat $reports/pdn.rpt]

# Every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS
