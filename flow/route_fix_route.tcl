# ROUTE AFTER EACH ROUND OF THE CLOSING ECO
# The nets that a round of flow/route_fix.tcl changed are routed with every other wire held (flow/route_held.tcl);
# where that leaves markers, the layout is routed again incrementally with the kept wires free. The first round
# (ROUTE_FIX_ROUND=fix) writes route_fixed.odb, the second (close) route_closed.odb.
source flow/setup.tcl
set round fix
if {[info exists ::env(ROUTE_FIX_ROUND)] && $::env(ROUTE_FIX_ROUND) ne ""} {
  set round $::env(ROUTE_FIX_ROUND)
}
set output [dict get {fix route_fixed close route_closed} $round]
read_db $build/route_${round}_placed.odb
restrict_cells
source flow/routing_layers.tcl
set file [open $build/reports/route_${round}_nets.txt]
set count [read $file]
close $file
if {![regexp {^nets_to_route (\d+)\s*$} $count -> nets]} {
  error "route fix: unreadable net count in $build/reports/route_${round}_nets.txt"
}
if {$nets > 0} {
  source flow/route_incremental.tcl
  source flow/route_held.tcl
  route_changed $build/reports/route_${round}_drc.rpt
  puts "ROUTE FIX $round markers [detailed_route_num_drvs]"
} else {
  puts "ROUTE FIX $round nothing to route"
}
write_db $build/$output.odb
