# ------------------------------------------------------------------
# route_hooks.tcl  Layout tool's routability gate and routed repair
# ------------------------------------------------------------------

# True where every global-route edge keeps free tracks for detailed routing
proc routes_clean {report} {
  return [check_routability -report_file $report]
}

# Repair on extracted parasitics, each round routed and extracted again
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
