# ROUTE AFTER REPAIR
# The nets that route repair changed, and the kept nets beside its new cells, are routed again; every other net keeps
# its wires. A repair that changed nothing leaves nothing to route.
source flow/setup.tcl
read_db $build/route_repair_placed.odb
restrict_cells
source flow/routing_layers.tcl
set file [open $build/reports/route_repair_nets.txt]
set count [read $file]
close $file
if {![regexp {^nets_to_route (\d+)\s*$} $count -> nets]} {
  error "route repair: unreadable net count in $build/reports/route_repair_nets.txt"
}
if {$nets > 0} {
  source flow/route_incremental.tcl
  route_incremental $build/reports/route_repair_drc.rpt
  puts "ROUTE REPAIR markers [detailed_route_num_drvs]"
} else {
  puts "ROUTE REPAIR nothing to route"
}
write_db $build/route_repaired.odb
