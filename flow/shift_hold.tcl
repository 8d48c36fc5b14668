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
#
# The port delays of shift mode are taken at the register nearest the mean clock arrival, which the constraints measure
# as they are read. Read with shift's case analysis on test_mode and scan_en, OpenSTA stops the clock at the gates
# there too, so the mean was measured over the ungated registers alone: on r18's global routes the reference for clk
# became u_distributor.table_read_pointer[1] in place of func's lanes[2].u_lane.spill_fifo.memory[0][29], and the
# worst hold path from a binner input read 34 ps worse in shift than in func (-74.2 against -40.3 ps at placement
# estimates), a miss that sign-off, whose clock passes the gates, does not see. Its repair put hold buffers by the
# binner's input pins, where r17's and r18's route repairs did not converge (runs/r18-shift-hold-at-global-route.rst).
# Shift's constraints are therefore read with test_mode and scan_en left at the functional constraints' 0, so that the
# mean is measured through the gates as sign-off measures it, and set as below after the read.
proc repair_shift_hold {sdc margin} {
  set functional [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
  unset_case_analysis [get_ports scan_in*]
  set ::env(SIGNOFF_MODE) shift
  rename ::set_case_analysis ::shift_hold_set_case_analysis
  proc ::set_case_analysis {value pins} {
    set kept {}
    foreach object $pins {
      if {[get_full_name $object] ni {test_mode scan_en}} { lappend kept $object }
    }
    if {[llength $kept]} { ::shift_hold_set_case_analysis $value $kept }
  }
  set failed [catch {uplevel #0 [list read_sdc $sdc]} message options]
  rename ::set_case_analysis {}
  rename ::shift_hold_set_case_analysis ::set_case_analysis
  set ::env(SIGNOFF_MODE) $functional
  if {$failed} {
    return -options $options $message
  }
  set_case_analysis 0 [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  puts [format "SHIFT hold before repair: WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_timing -hold -hold_margin $margin
  puts [format "SHIFT hold after repair: WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
