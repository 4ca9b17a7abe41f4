# ------------------------------------------------------------------
# pins.tcl  Port placement from the committed pin table
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every signal pin keeps the layer, size and centre of release 1.0, which chip integration routes to
set table [open flow/pin_table.tsv]
set pins {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lappend pins [split $line "\t"]
}
close $table

foreach row $pins {
  lassign $row name edge layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Each port must have a pin, and each pin must sit exactly as the table gives it
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set row [lsearch -exact -inline -index 0 $pins [$bterm getName]]
  if {$row eq ""} {
    error "port [$bterm getName] is not in the pin table"
  }
  set box [$bterm getBBox]
  lassign $row name edge layer x0 y0 x1 y1
  foreach {value expected} [list [$box xMin] $x0 [$box yMin] $y0 [$box xMax] $x1 [$box yMax] $y1] {
    if {$value != round($expected * $dbu)} {
      error "pin $name is at [$box xMin] [$box yMin] [$box xMax] [$box yMax], the table gives $x0 $y0 $x1 $y1"
    }
  }
  incr placed
}
if {$placed != [llength $pins]} {
  error "the pin table has [llength $pins] pins, the block $placed ports"
}

# Record
set report [open $reports/pins.rpt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $report [format "%-24s %10.3f %10.3f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report
