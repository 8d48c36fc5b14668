# Report of the global route stage in functional mode, in a session of its own, since flow/global_route.tcl ends in
# scan shift mode. An incremental global route in a new session takes the stage's routes from the database, as the
# detailed route does, and routes only what has none; on trial t19 it read the stage's own setup and hold slack.
source flow/setup.tcl
read_db $build/grt.odb
restrict_cells
source flow/clock_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
source flow/routing_layers.tcl
file mkdir $build/reports

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage routed_global
