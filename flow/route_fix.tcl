# CLOSING ECO ON THE ROUTED LAYOUT, IN TWO ROUNDS
# Route repair times its new cells and split clock leaves from placement; once they are routed, sign-off can read a
# few ps less (r15: hold -1.69 ps at FF on one scan input behind a split leaf, whose flow repair had an 8 ps margin).
# Each round takes a routed layout with its own extraction (flow/route_extract.tcl), repairs hold in functional mode
# and in scan shift on those parasitics, legalizes only the new and changed cells, and leaves the changed nets to be
# routed again (flow/route_fix_route.tcl).
#
# The first round (ROUTE_FIX_ROUND=fix, the default) starts from route repair's layout and first lifts the clock of the
# late port registers one buffer stage (flow/clock_lift.tcl). Its lifted clock nets are timed from placement, and in
# r16 they came out later once routed: the first round's repair left hold at +8.0 ps in its own view, and the routed
# layout read -10.4 ps at the fast corner in the flow's final report. So the second round (ROUTE_FIX_ROUND=close)
# repairs hold again on the first round's routed and extracted layout, and lifts nothing.
source flow/setup.tcl
set round fix
if {[info exists ::env(ROUTE_FIX_ROUND)] && $::env(ROUTE_FIX_ROUND) ne ""} {
  set round $::env(ROUTE_FIX_ROUND)
}
if {$round eq "fix"} {
  set start route_repaired
} elseif {$round eq "close"} {
  set start route_fixed
} else {
  error "route_fix: unknown round $round (fix or close)"
}
read_db $build/$start.odb
restrict_cells
source flow/clock_cells.tcl
source flow/routing_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/spef_filter.tcl
source flow/route_edit.tcl
source flow/port_skew.tcl
source flow/clock_lift.tcl
file delete $build/route_${round}_placed.odb $build/reports/route_${round}_nets.txt

set file [open $build/reports/${start}_misses.txt]
lassign [read $file] - setup - hold - electrical
close $file
puts "round $round on $start: setup $setup ps, hold $hold ps, $electrical electrical misses"

# Nets whose pins changed here are dropped from the routed SPEF and estimated from placement, as in route repair.
set ::route_fix_stale [dict create]
proc route_fix_parasitics {nets} {
  foreach name $nets {
    dict set ::route_fix_stale $name 1
  }
  set dropped [spef_without $::build/$::start.spef $::build/route_$::round.spef [dict keys $::route_fix_stale]]
  puts "fix: [dict size $::route_fix_stale] changed nets, $dropped of them dropped from the routed SPEF"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/route_$::round.spef
  }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/$start.spef
}

# Pins over their slew limit on the routed parasitics, read before the wires are set aside.
proc route_fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "route_fix: net [$net getName] has no driving cell"
}
report_check_types -max_slew -violators > $build/reports/route_${round}_slew.txt
set file [open $build/reports/route_${round}_slew.txt]
set report [read $file]
close $file
set slow_pins {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    lappend slow_pins $pin_name
  }
}
if {[llength $slow_pins] != [sta::max_slew_violation_count]} {
  error "route_fix: [sta::max_slew_violation_count] pins over their slew limit, [llength $slow_pins] read from the report"
}
puts "round $round: [llength $slow_pins] pins over their slew limit"
route_edit_begin

# LATE PORT REGISTERS
# Late port registers get their clock one buffer stage earlier (flow/clock_lift.tcl). At the slow corner the flow's
# extraction reads within a few ps of sign-off's. Port registers more than 50 ps after their mean are lifted, 12.5 ps
# inside sign-off's 62.5. A lift may leave no clock pin on the nets it changed over 60 ps of slew at the slow corner,
# sign-off's limit at TT taken at the slow corner, as route repair's leaf split takes it.
set clock_nets {}
if {$round eq "fix"} {
  set clock_nets [lift_late_port_registers 50.0 route_fix_parasitics 60.0]
}

# SLEW ON ROUTED NETS
# The held route can take a net a long way round the held wires: in r16's first round the scan-in net from a port
# buffer at the south edge to u_egress.record[0][4], 200 um away, came out at 404 ps of slew at SS in sign-off, against
# 320, and repair_design, which times the nets it touches from placement, found nothing to repair. So each pin over its
# slew limit in the routed extraction gets a buffer of its own halfway from its driver, and its net is routed again.
foreach pin_name $slow_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    error "route_fix: no single pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [route_fix_driver [$iterm getNet]]
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$iterm getAvgXY] - x y
  set index [llength [$block getInsts]]
  while {[$block findInst slew_buffer_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [microns [expr {($driver_x + $x) / 2}]] [microns [expr {($driver_y + $y) / 2}]]] \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  puts "fix: $pin_name behind slew_buffer_$index, halfway from [[$driver getInst] getName]"
}

# HOLD ON ROUTED PARASITICS
# The margin is route repair's 8 ps (flow/route_repair.tcl).
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
source flow/shift_hold.tcl
repair_shift_hold constraints/tsu.sdc $hold_margin

set nets [route_edit_end $clock_nets $build/reports/congestion_route_$round.rpt]
set file [open $build/reports/route_${round}_nets.txt w]
puts $file "nets_to_route $nets"
close $file
write_db $build/route_${round}_placed.odb
