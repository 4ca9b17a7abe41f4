# ------------------------------------------------------------------
# eco_edit.tcl  Changed cones joined to the routed database
# ------------------------------------------------------------------

set db [ord::get_db]
write_snapshot $results/start_snapshot.txt

# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

set cell_lines     {}
set register_lines {}
set endpoint_lines {}
set removed_names  {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell     {lappend cell_lines $fields}
    register {lappend register_lines $fields}
    endpoint {lappend endpoint_lines $fields}
    removed  {lappend removed_names [lindex $fields 1]}
    default  {error "unknown line in the edit list: $line"}
  }
}
close $channel
puts "ECO edit list: [llength $cell_lines] gates, [llength $register_lines] new registers,\
      [llength $endpoint_lines] changed pins, [llength $removed_names] removed registers"

set registers [register_map]
set scan_en   [$block findNet test_scan_en]
if {$scan_en eq "NULL"} {
  error "no net test_scan_en for the new scan flops"
}

# ------------------------------------------------------------------
# Leaves: nets of the routed database found through their register, port, macro pin or clock gate
# ------------------------------------------------------------------

set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_pins    {0 L_LO 1 L_HI}
set tie_count   0
set tie_open    {0 {} 1 {}}
set ties_per_cell 8

proc leaf_net {reference} {
  global block registers tie_masters tie_pins tie_count tie_open ties_per_cell
  lassign [split $reference :] kind name pin
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reg {
      if {![dict exists $registers $name]} {
        error "no register $name in the database"
      }
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    macro - cg {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "no instance $name in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
      }

      # Behind the port's own input buffer where the layout added one
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
      return $net
    }
    const {
      # A tie cell for every few loads, so that none drives a long net
      set open [dict get $tie_open $name]
      if {$open eq "" || [llength [[lindex $open 0] getITerms]] > $ties_per_cell} {
        incr tie_count
        set tie [odb::dbInst_create $block [dict get $tie_masters $name] eco_tie_$tie_count]
        $tie setUserFlag1
        set net [odb::dbNet_create $block eco_tie_${tie_count}_net]
        [$tie findITerm [dict get $tie_pins $name]] connect $net
        dict set tie_open $name [list $net]
        return $net
      }
      return [lindex $open 0]
    }
    default {
      error "unknown leaf $reference"
    }
  }
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_leaf_[string map {/ _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# New registers: the scan twin of their flop, under their own names
# ------------------------------------------------------------------

set new_flops {}
foreach fields $register_lines {
  set name   [lindex $fields 1]
  set master [lindex $fields 2]
  if {![dict exists $scan_twins $master]} {
    error "register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]]
  $inst setUserFlag1
  set q_name [db_name [register_base $name]]
  if {[$block findNet $q_name] ne "NULL"} {
    set q_name ${q_name}_eco
  }
  set q_net [odb::dbNet_create $block $q_name]
  [$inst findITerm Q] connect $q_net
  connect_pin [$inst findITerm SCE] $scan_en
  [$inst findITerm SCD] connect $q_net
  dict set registers [register_base $name] $inst
  lappend new_flops $inst
}

# ------------------------------------------------------------------
# Cone gates and the new registers' inputs
# ------------------------------------------------------------------

set new_gates 0
foreach fields $cell_lines {
  set master [$db findMaster [lindex $fields 2]]
  if {$master eq "NULL"} {
    error "no cell [lindex $fields 2]"
  }
  set inst [odb::dbInst_create $block $master [lindex $fields 1]]
  $inst setUserFlag1
  foreach connection [lrange $fields 3 end] {
    regexp {^([^=]+)=(.*)$} $connection -> pin reference
    connect_pin [$inst findITerm $pin] [leaf_net $reference]
  }
  incr new_gates
}
foreach fields $register_lines {
  set inst [$block findInst [db_name [lindex $fields 1]]]
  foreach connection [lrange $fields 3 end] {
    regexp {^([^=]+)=(.*)$} $connection -> pin reference
    if {$reference eq "-"} {
      continue
    }
    connect_pin [$inst findITerm $pin] [leaf_net $reference]
  }
}

# ------------------------------------------------------------------
# Changed pins move to their new cones; the old driving nets are swept below
# ------------------------------------------------------------------

set orphans {}
foreach fields $endpoint_lines {
  lassign $fields - kind name pin reference
  switch -- $kind {
    reg {
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    macro {
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
    }
    default {
      error "changed $kind pin $name $pin is not handled"
    }
  }
  set old [$iterm getNet]
  connect_pin $iterm [leaf_net $reference]
  if {$old ne "NULL"} {
    lappend orphans [$old getName]
  }
}

# ------------------------------------------------------------------
# Removed registers: their scan successor takes their scan input
# ------------------------------------------------------------------

set removed_cells {}
foreach name $removed_names {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the database"
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set q_net   [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || [string match sg13g2_dllrq_* $master] || [string match scan_out_gate_* [[$iterm getInst] getName]] \
          || [string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]} {
        connect_pin $iterm $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      lappend orphans [$net getName]
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------
# Sweep: gates that nothing reads any more, back through their inputs
# ------------------------------------------------------------------

proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_physical [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Nets go by name, since a destroyed net leaves no handle to ask
set pending $orphans
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [live_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }

  # Every output of the driver must be dead too
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set term_net [$iterm getNet]
    if {$term_net eq "NULL" || [$term_net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$term_net getName]
    } else {
      lappend outputs $term_net
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver

  # Dead output nets go, with any antenna diode on them
  foreach dead_net $outputs {
    foreach iterm [$dead_net getITerms] {
      set inst [$iterm getInst]
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $dead_net
  }
  lappend pending {*}$inputs
}

# Nets left with no pins at all
foreach name $orphans {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $reports/eco_edit.rpt w]
puts $report "gates_added $new_gates"
puts $report "ties_added $tie_count"
puts $report "flops_added [llength $new_flops]"
puts $report "pins_changed [llength $endpoint_lines]"
puts $report "cells_removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $report "removed $name"
}
foreach inst $new_flops {
  puts $report "flop [$inst getName]"
}
close $report
puts "ECO edit: $new_gates gates, $tie_count ties and [llength $new_flops] flops added, [llength $removed_cells] cells removed"

write_stage
