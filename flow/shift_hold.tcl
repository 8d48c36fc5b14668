# HOLD IN SCAN SHIFT
# The repair stages time the functional mode, where case analysis on scan_en cuts every scan input, so the paths
# of scan shift get no hold repair there. In r12 after route repair, scan_in[10] reached
# u_distributor.buffer_data[1][2]'s scan input 56.5 ps short of hold at FF in shift mode, with nothing else failing.
# repair_shift_hold reads the shift mode's constraints over the functional ones and repairs hold again. The
# functional mode differs from shift only by its case analysis on scan_in, which is lifted first; every other
# constraint of shift mode replaces its functional value when read (clocks, case analysis, port delays), and the
# two modes share the rest.
#
# Two of shift's case values are then taken back, or OpenSTA would stop the clock at every lane's gate, which the
# platform's Liberty gives the clock arc the condition ENA + !ENA * SE: it passes no edge through a gate whose SE or
# ENA is held at 1, and in shift test_mode and scan_en hold them so. In trials on r12's layout, scan_in[10]'s flop,
# behind a lane's gate, was unclocked (its path unconstrained) with shift's constraints as read and with test_mode
# alone at 0, and timed once scan_en was left free too; sign-off, which reads the gate without that condition, times
# it. So test_mode stays at 0, as in functional mode, and scan_en is left free: the clock reaches the registers
# through the gates alike whatever they hold, the resets that test_mode selects are inactive in shift and start no
# scan path, and with scan_en free both the functional and the scan inputs of each scan flop are timed, so the repair
# sees shift's hold paths and functional hold, which is already met. With the shift constraints so read, the trial
# read scan_in[10]'s path at -71.6 ps at the fast corner on r12's layout (sign-off: -56.5 ps at FF), since the
# flow's reference register for the port delay is chosen over both corners. The session is left in this mode: call
# it last before legalization.
proc repair_shift_hold {sdc margin} {
  set functional [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
  unset_case_analysis [get_ports scan_in*]
  set ::env(SIGNOFF_MODE) shift
  uplevel #0 [list read_sdc $sdc]
  set ::env(SIGNOFF_MODE) $functional
  set_case_analysis 0 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  puts [format "SHIFT hold before repair: WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_timing -hold -hold_margin $margin
  puts [format "SHIFT hold after repair: WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
