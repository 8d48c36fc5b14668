source flow/setup.tcl
read_db $build/route.odb
restrict_cells
source flow/clock_cells.tcl
source flow/routing_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]

# MISSES AFTER ROUTING
# The extraction session wrote the SPEF and the worst figures. The routed layout goes on to the final stage as it is,
# and its misses, with the port registers outside their window, are printed here for the run record and sign-off.
#
# This stage no longer repairs them. Its incremental route did not converge on r12 in two attempts: after repair added
# 88 cells and resized one, the router's first passes, which route only nets without wires, left 2,903 markers with
# 177 nets routed again, and 5,895 with 1,183 (the kept nets beside the new cells too); in both, 1,181 M1 and about
# 1,470 M2 spacing markers stayed through the second pass whatever nets were routed, and both stopped in the third pass
# with DRT-1231 on the same two scan pins, whose retry starts the route again from pin access. Each pass covers the
# whole die in about 50 minutes. The misses are for repair before detailed routing, with a hold margin that covers the
# gap between global-route and routed hold.
set file [open $build/reports/routed_misses.txt]
lassign [read $file] - setup - hold - electrical
close $file
puts "routed: setup $setup ps, hold $hold ps, $electrical electrical misses"
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
source flow/port_skew.tcl
set early [early_port_registers]
puts "routed: [llength $early] port registers more than $port_window_ps ps before the mean clock arrival"
write_db $build/route_repaired.odb
