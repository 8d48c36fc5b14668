# ROUTE AFTER REPAIR
# The nets that route repair changed, and the kept nets over its new cells, are routed again with every other wire
# held (flow/route_held.tcl); where that leaves markers, the layout is routed again incrementally with the kept wires
# free. A repair that changed nothing leaves nothing to route.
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
  source flow/route_held.tcl
  route_changed $build/reports/route_repair_drc.rpt
  puts "ROUTE REPAIR markers [detailed_route_num_drvs]"
} else {
  puts "ROUTE REPAIR nothing to route"
}
write_db $build/route_repaired.odb
