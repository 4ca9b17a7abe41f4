# ------------------------------------------------------------------
# eco_route.tcl  Incremental global and detailed routing of the changes
# ------------------------------------------------------------------

read_snapshot $results/start_snapshot.txt start_cells start_nets
set touched [touched_nets $start_cells $start_nets]
route_changes $touched eco_route

write_stage
