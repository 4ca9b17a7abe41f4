# ------------------------------------------------------------------
# eco_repair_settings.tcl  Layout tool's repair settings for the ECO
# ------------------------------------------------------------------

# The walk's position loop is deep logic on a patch of free rows, so repair may spend area for slack
set_opt_config -area_per_period 20 -effort high

# Repair on extracted parasitics; each round is routed and extracted again, and a round that loses is undone
proc repair_routed_eco {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains
}
