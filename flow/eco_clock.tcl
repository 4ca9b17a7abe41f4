# ------------------------------------------------------------------
# eco_clock.tcl  New flops on the clock trees and the scan chains
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
mark_new $start_cells
set db [ord::get_db]

set new_flops {}
foreach inst [$block getInsts] {
  if {[$inst getUserFlag1] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
puts "ECO clock: [llength $new_flops] new flops"

# ------------------------------------------------------------------
# Clock: the new flops get a subtree of their own
# ------------------------------------------------------------------

# Port, clock gate and inversion above a clock net, walked up through the tree's buffers and inverters
proc clock_origin {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] "" $inverted]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lassign [clock_origin [[$inst findITerm CLK] getNet]] port gate parity
      return [list $port [$inst getName] [expr {$inverted ^ $parity}]]
    }
    if {[string match *_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[input_term $inst] getNet]
  }
  error "clock net too deep to trace"
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
    error "no arrival of $clock at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of registers and SRAMs on a clock, split into the release's and the new ones
proc sink_arrivals {clock} {
  set old {}
  set new {}
  set pins [all_registers -clock_pins]
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin liberty_port]
        if {$port ne "" && [get_property $port is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate] || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    if {[[sta::sta_to_db_inst $inst] getUserFlag1]} {
      lappend new [slow_arrival $pin $clock]
    } else {
      lappend old [slow_arrival $pin $clock]
    }
  }
  return [list $old $new]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Release cells as they stand, to prove afterwards that the tree builder moved none of them
set release_cells {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1] && ![is_physical [[$inst getMaster] getName]]} {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# One tap buffer per clock origin; the new flops move from the net that the edit gave them to the tap's net.
# The tap joins the origin's top net because the router routes a tapped net again. A tap three levels down made that
# trunk 670 um longer and a quarter of the old sinks 0.47 ns later; on the top net every old sink moves alike.
set leaf_fanout   8
set tap_levels    1
set tap_cell      sg13g2_buf_8
set origins       {}
foreach inst $new_flops {
  dict lappend origins [clock_origin [[$inst findITerm CLK] getNet]] $inst
}
set taps {}
set tap_count 0
dict for {origin flops} $origins {
  lassign $origin port gate parity
  incr tap_count
  set tap [odb::dbInst_create $block [$db findMaster $tap_cell] eco_clock_buffer_tap_$tap_count]
  $tap setUserFlag1
  set tap_net [odb::dbNet_create $block eco_clock_buffer_tap_${tap_count}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  set cx 0
  set cy 0
  foreach inst $flops {
    connect_pin [$inst findITerm CLK] $tap_net
    lassign [pin_centre [$inst findITerm CLK]] x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $flops]}]
  set cy [expr {$cy / [llength $flops]}]

  # Depth of each net of the origin's tree below the port
  set network [clock_network $port]
  set depth [dict create]
  set queue [list [list [[[$block findBTerm $port] getNet] getName] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] name level
    set queue [lrange $queue 1 end]
    dict set depth $name $level
    foreach child [lindex [dict get $network $name] 2] {
      lappend queue [list $child [expr {$level + 1}]]
    }
  }

  # Upper trunk nets of the same origin with room for one more load
  set candidates {}
  set top -1
  dict for {name info} $network {
    lassign $info kind sinks children driver
    if {$kind ne "trunk" || $driver eq "" || [clock_origin [$block findNet $name]] ne $origin} {
      continue
    }
    set level [dict get $depth $name]
    if {$top < 0 || $level < $top} {
      set top $level
    }
    lappend candidates [list $name $level $driver]
  }

  # Nearest driver to the new flops within the top levels
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate name level driver
    if {$level >= $top + $tap_levels || [load_count [$block findNet $name]] >= $leaf_fanout} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $name $level $driver]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no upper tree net of clock $port (gate '$gate', inverted $parity) has room for a tap"
  }
  lassign $best parent level driver
  connect_pin [$tap findITerm A] [$block findNet $parent]

  # Beside the parent's driver, so that the parent net gains a short stub only
  lassign [pin_centre $driver] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps [list $tap $tap_net $parent $level $port [llength $flops] [expr {double($best_distance) / $dbu}]]
  puts "ECO clock: tap $tap_count for [llength $flops] flops of $port (gate '$gate') on $parent, level $level"
}

# Subtrees on the taps' nets alone; the release's tree is not rebuilt. The release's cells are locked, and fill and
# decap are out of the rows, because the builder otherwise legalizes its buffers by moving the cells around them.
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] [net_pins $net]
  }
}
set physical [lift_physical]
set locked {}
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap entry $taps {[lindex $entry 1] getName}] -sink_clustering_size $leaf_fanout \
  -max_skew 0.15 -apply_ndr none
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The builder's cells and nets below each tap take the ECO's clock names, which the route stage's trunk rule and the
# frozen list key on
set tree_added 0
set queue [lmap entry $taps {lindex $entry 1}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![tree_cell [$inst getMaster]] || [dict exists $start_cells [$inst getName]]} {
      continue
    }
    if {![string match eco_clock_buffer_* [$inst getName]]} {
      incr tree_added
      $inst rename eco_clock_buffer_$tree_added
    }
    $inst setUserFlag1
    foreach term [$inst getITerms] {
      set child [$term getNet]
      if {[$term isOutputSignal] && $child ne "NULL"} {
        $child setSigType CLOCK
        if {![string match eco_* [$child getName]]} {
          $child rename eco_clock_buffer_${tree_added}_net
        }
        lappend queue $child
      }
    }
  }
}
puts "ECO clock: $tree_added subtree buffers"

# ------------------------------------------------------------------
# Latency: each subtree is delayed at its root to the middle of the release's arrivals
# ------------------------------------------------------------------

set pad_cell    sg13g2_buf_4
set pad_minimum 0.06
set pad_count   0
set latency_rows {}
foreach entry $taps {
  lassign $entry tap tap_net parent level port
  estimate_parasitics -placement
  lassign [sink_arrivals $port] old new
  set old [lsort -real $old]
  set target [expr {([lindex $old 0] + [lindex $old end]) / 2.0}]
  set before [mean $new]

  # Each delay buffer stands beside the subtree's root buffers and drives them alone, so that the tap's long wire keeps
  # its strong driver
  for {set round 0} {$round < 24 && $target - [mean $new] > $pad_minimum} {incr round} {
    set loads {}
    set lx 0
    set ly 0
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [pin_centre $iterm] x y
        incr lx $x
        incr ly $y
      }
    }
    set lx [expr {double($lx) / [llength $loads] / $dbu}]
    set ly [expr {double($ly) / [llength $loads] / $dbu}]
    incr pad_count
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins $loads -buffer_name eco_clock_buffer_pad_$pad_count \
               -net_name eco_clock_buffer_pad_${pad_count}_net -location [list $lx $ly]]
    set pad_inst [sta::sta_to_db_inst $pad]
    $pad_inst setUserFlag1
    foreach iterm [$pad_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    estimate_parasitics -placement
    lassign [sink_arrivals $port] old new
  }
  set old [lsort -real $old]
  set new [lsort -real $new]
  lappend latency_rows [list [$tap getName] $parent $level [format %.3f [lindex $old 0]] [format %.3f [lindex $old end]] \
                          [format %.3f $target] [format %.3f $before] [format %.3f [lindex $new 0]] \
                          [format %.3f [mean $new]] [format %.3f [lindex $new end]]]
  puts "ECO clock: [$tap getName] release sinks [lindex $old 0] to [lindex $old end] ns, target $target, new sinks\
        [lindex $new 0] to [lindex $new end] ns at slow"
}
puts "ECO clock: $pad_count delay buffers at the subtree roots"

# New clock cells into free rows, fill and decap back around them, then proof that no release cell or wire changed
legalize_new
set removed [restore_physical $physical]
set moved 0
dict for {name entry} $release_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
    incr moved
  }
}
set unwired 0
dict for {name pins} $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
    incr unwired
  }
}
if {$moved || $unwired} {
  error "the clock stage changed $moved release cells and took the wires off $unwired nets whose pins it left alone"
}

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/eco_clock_skew.rpt

# ------------------------------------------------------------------
# Scan: chains traced from their inputs
# ------------------------------------------------------------------

set chain_count 8
set off_chain_patterns {u_test_ctrl.u_tap.* u_test.u_tap.*}

proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *_buf_* $master] || [string match *_dlygate* $master] || [string match *_inv_* $master]}]
}

# Scan sinks reached from a net through buffers: {kind inst first_pin single}, single where every buffer on the way drives only that path
proc scan_sinks {net {first ""} {single 1} {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr load_count
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set start [expr {$first eq "" ? $iterm : $first}]
    set alone [expr {$single && ($first eq "" || $load_count == 1)}]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $start $alone]
    } elseif {[string match sg13g2_dllrq_* [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend found [list latch $inst $start $alone]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend found [list out $inst $start $alone]
    } elseif {[pass_through $inst] && $pin eq "A"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] $start $alone [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Each chain as a list of {kind inst first_pin single}, first_pin being the pin on the previous element's output net
proc trace_chains {count} {
  global block
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        error "chain $chain: [llength $sinks] scan sinks after element [llength $elements]"
      }
      lassign [lindex $sinks 0] kind inst first single
      lappend elements [lindex $sinks 0]
      if {$kind eq "out"} {
        break
      }
      set net [[$inst findITerm Q] getNet]
      if {[llength $elements] > 100000} {
        error "chain $chain does not end"
      }
    }
    lappend chains $elements
  }
  return $chains
}

set chains [trace_chains $chain_count]
set lengths {}
foreach elements $chains {
  set length 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr length
    }
  }
  lappend lengths $length
}
puts "ECO scan: chains before [join $lengths { }]"

# New flops that go on a chain
set stitched {}
foreach inst $new_flops {
  set keep 1
  foreach pattern $off_chain_patterns {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set keep 0
    }
  }
  if {$keep} {
    lappend stitched $inst
  }
}

# Share of each chain: equal lengths after the ECO
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $stitched]}]
set quota {}
set order [lsort -integer -indices $lengths]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set rank 0
foreach chain $order {
  set target [expr {$base + ($rank < $extra ? 1 : 0)}]
  dict set quota $chain [expr {max(0, $target - [lindex $lengths $chain])}]
  incr rank
}

# Places to insert: after a flop whose scan successor is a flop of the same clock origin, over a path of its own
set bin [expr {round(50.0 * $dbu)}]
set slots {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] kind inst
    lassign [lindex $elements [expr {$index + 1}]] next_kind next_inst first single
    if {$kind ne "flop" || $next_kind ne "flop" || !$single || [$inst getUserFlag1]} {
      continue
    }
    set origin [clock_origin [[$inst findITerm CLK] getNet]]
    if {[clock_origin [[$next_inst findITerm CLK] getNet]] ne $origin} {
      continue
    }
    lassign [pin_centre [$inst findITerm Q]] x y
    dict lappend slots "[expr {$x / $bin}] [expr {$y / $bin}]" [list $chain $inst $first $x $y [lrange $origin 0 2]]
  }
}

# Each new flop to the nearest slot of its own clock origin on a chain with quota left
set assigned {}
foreach inst $stitched {
  set origin [lrange [clock_origin [[$inst findITerm CLK] getNet]] 0 2]
  lassign [pin_centre [$inst findITerm SCD]] fx fy
  set bx [expr {$fx / $bin}]
  set by [expr {$fy / $bin}]
  set best ""
  set best_distance 0
  for {set ring 0} {$ring < 200 && ($best eq "" || $ring * $bin < $best_distance)} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![dict exists $slots "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
          continue
        }
        foreach slot [dict get $slots "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
          lassign $slot chain slot_inst first x y slot_origin
          if {[dict get $quota $chain] <= 0 || $slot_origin ne $origin} {
            continue
          }
          set distance [expr {abs($x - $fx) + abs($y - $fy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $slot
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain slot for [$inst getName]"
  }
  set chain [lindex $best 0]
  dict set quota $chain [expr {[dict get $quota $chain] - 1}]
  dict lappend assigned [[lindex $best 1] getName] [list $inst $best]
}

# Stitch each slot's flops nearest first between the slot's flop and its successor
dict for {name entries} $assigned {
  lassign [lindex $entries 0 1] chain slot_inst first x y
  set pending [lmap entry $entries {lindex $entry 0}]
  set previous_net [[$slot_inst findITerm Q] getNet]
  while {[llength $pending]} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [pin_centre [[lindex $pending $index] findITerm SCD]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    set inst [lindex $pending $best_index]
    set pending [lreplace $pending $best_index $best_index]
    connect_pin [$inst findITerm SCD] $previous_net

    # Scan enable from the slot flop's own branch of the enable tree, not from the port
    connect_pin [$inst findITerm SCE] [[$slot_inst findITerm SCE] getNet]
    set previous_net [[$inst findITerm Q] getNet]
    lassign [pin_centre [$inst findITerm Q]] x y
  }
  connect_pin $first $previous_net
}

# ------------------------------------------------------------------
# Chains again, the chain report and the clock report
# ------------------------------------------------------------------

set chains [trace_chains $chain_count]
set flop_total 0
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set latches 0
  set domains {}
  foreach element [lindex $chains $chain] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
      lassign [clock_origin [[$inst findITerm CLK] getNet]] port gate parity
      set domain "$port/[expr {$parity ? "fall" : "rise"}]"
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    } elseif {$kind eq "latch"} {
      incr latches
    }
  }
  incr flop_total [llength $flops]
  lappend rows [list $chain [llength $flops] $latches [join $domains ,] [lindex $flops 0] [lindex $flops end]]
}
set mean [expr {double($flop_total) / $chain_count}]
set scan_en_loads [llength [[$block findNet test_scan_en] getITerms]]
set report [open $results/scan_chains.rpt w]
puts $report "# scan chains of [$block getName]"
puts $report "chains $chain_count"
puts $report "scan_flops $flop_total"
puts $report "eco_flops [llength $stitched]"
puts $report "scan_enable_loads $scan_en_loads"
puts $report ""
puts $report [format "%-6s %-7s %-8s %-40s %-40s %s" chain length lockups domains first last]
foreach row $rows {
  puts $report [format "%-6s %-7s %-8s %-40s %-40s %s" {*}$row]
}
close $report
puts [exec cat $results/scan_chains.rpt]
foreach row $rows {
  if {abs([lindex $row 1] - $mean) > 0.1 * $mean} {
    error "scan chain [lindex $row 0] has [lindex $row 1] flops against a mean of $mean"
  }
}

set report [open $reports/eco_clock.rpt w]
puts $report "subtree_buffers $tree_added"
puts $report "delay_buffers $pad_count"
puts $report "taps [llength $taps]"
puts $report ""
puts $report [format "%-28s %-40s %5s %8s %8s %8s %8s %8s %8s %8s" tap parent level old_min old_max target \
                before new_min new_mean new_max]
foreach row $latency_rows {
  puts $report [format "%-28s %-40s %5s %8s %8s %8s %8s %8s %8s %8s" {*}$row]
}
close $report
puts [exec cat $reports/eco_clock.rpt]

write_stage
