# ------------------------------------------------------------------
# eco_run.tcl  Runs one stage of the functional ECO
# ------------------------------------------------------------------

set stages   {edit place clock repair route reroute finish}
set stage    $::env(ECO_STAGE)
set index    [lsearch -exact $stages $stage]
set results  $::env(ECO_RESULTS)
set reports  $results/reports
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)
if {$index < 0} {
  error "unknown ECO stage $stage, expected one of $stages"
}
if {$index == 0} {
  set previous $::env(ECO_START).odb
} else {
  set previous $results/[expr {$index}]_[lindex $stages [expr {$index - 1}]].odb
}
set output $results/[expr {$index + 1}]_$stage
file mkdir $reports

set_thread_count $::env(THREADS)

# Corners as in the release's ECO stage: slow for setup, all three for hold
set corners {slow typ fast}
define_corners {*}$corners
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
foreach corner $corners {
  set corner_libs($corner) [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach macro $macros {
    lappend corner_libs($corner) $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  foreach file $corner_libs($corner) {
    read_liberty -corner $corner $file
  }
}

# Design
read_db $previous
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS)
}
set_extraction_rules_file $platform/rcx_patterns.rules

# Constraints of every mode with the built tree, as in the release's late stages
set other_modes {shift mbist}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_mode func
unset_case_analysis [get_ports {test_mode test_scan_en}]
foreach mode $other_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
foreach mode [concat $other_modes func] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Slack of every mode and corner, written to a stage report
proc report_slack {name} {
  global reports
  set file $reports/${name}_timing.rpt
  close [open $file w]
  foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
    foreach side {max min} {
      set channel [open $file a]
      puts $channel "scene $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
      close $channel
      report_checks -scenes $scene -path_delay $side -format end -group_path_count 1 >> $file
    }
  }
  report_worst_slack -max >> $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -scenes slow -path_delay max -group_path_count 3 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 3 >> $file
  puts [exec grep -E {^(worst slack|tns)} $file]
}

# Database and DEF of the stage
proc write_stage {} {
  global output stage
  write_db $output.odb
  write_def $output.def
  puts "ECO stage $stage written to $output.odb"
}

source flow/clock_nets.tcl
source flow/eco_common.tcl
source flow/eco_$stage.tcl
