# CLOSING ROUND: ROUTE
# The nets that the closing round changed are routed incrementally over the whole die beside every kept wire
# (flow/route_incremental.tcl), in a session that holds no timing data. A round that changed nothing routes nothing.
source flow/setup.tcl
read_db $build/close_placed.odb
restrict_cells
source flow/routing_layers.tcl
file delete $build/route_closed.odb
set file [open $build/reports/close_nets.txt]
set count [read $file]
close $file
if {![regexp {^nets_to_route (\d+)\s*$} $count -> nets]} {
  error "closing round: unreadable net count in $build/reports/close_nets.txt"
}
if {$nets > 0} {
  source flow/route_incremental.tcl
  route_incremental $build/reports/close_drc.rpt
  set markers [detailed_route_num_drvs]
  puts "CLOSE route: $nets nets routed again, $markers markers"
  if {$markers > 0} {
    write_db $build/close_markers.odb
    error "closing round: the incremental route left $markers markers ($build/reports/close_drc.rpt)"
  }
} else {
  puts "CLOSE route: nothing to route"
}
write_db $build/route_closed.odb
