# ------------------------------------------------------------------
# eco_repair_settings.tcl  Layout tool's repair settings for the ECO
# ------------------------------------------------------------------

# The walk's position loop is deep logic on a patch of free rows, so repair may spend area for slack
set_opt_config -area_per_period 20 -effort high
