r16: a closing stage on r15's repaired route, with the kept wires held
====================================================================

r16 took r15's layout after route repair (``build/tsu/route_repaired.odb``) through a closing stage of commit b86f684:
its own extraction, a lift of the late port registers' clock, hold repair on the routed parasitics, and a route of
the changed nets with every other wire held (``flow/route_held.tcl``). Everything before it is r15's. The first round
ended in ``SIGNOFF FAIL``; its second round was stopped, the stage left the chain again (commit 4d96dc2), and r15
stays the frozen block's best layout.

The held route
--------------

The held route had crashed on r15's ECO in the previous session while it wrote its pin access points back into the
database (``odb::dbITerm::setAccessPoint``): the database held the first route's access points beside cells that had
none. With every access point cleared first, so that the router works out all pin access again, the same ECO (1,117
nets to route, 989 of them kept nets over the new cells) routed to 0 markers in 26 min 35 s at a peak of 24.5 GB, on
8 threads beside two 4-thread placement trials. It was then used for r16.

The first round
---------------

Extraction of the repaired layout in the flow: setup +78.0 ps at the slow corner, hold -1.7 ps at the fast one, no
electrical miss, as r15's sign-off run read.

- Lift: six port registers read more than 50 ps after their mean of 242.2 ps at the slow corner. Four split buffers of
  route repair moved from their leaf buffer's net to the net above it, over
  ``fetch_data_valid[0]`` to ``[3]``, ``spill_response_error`` and ``spill_response_valid[3]``, each then timed from
  placement. In the flow's view ``fetch_data_valid[3]`` went from 314.3 to 228.9 ps (the middle of its early and
  late arrival), and every lift was kept.
- Hold: 31 endpoints in func from -21.5 ps after the lifts, then shift mode from -3.0 ps, both to +8.0 ps in the flow's
  view: 37 hold buffers in all (the database's count; the resizer's own lines name 12 and 4).
- Route: 73 nets changed; with the 738 kept nets over the new cells freed, 816 nets were routed, to 0 markers, in
  39 min 0 s at a peak of 28.7 GB, beside other runs.

The flow's final report then read setup +78.2 ps and hold -10.4 ps, and the sign-off run
(``signoff run signoff/tsu.toml -j 8 --record``, 41 minutes beside other runs):

::

    SIGNOFF FAIL tsu (not signed off): 23 passed; failed: routing, drc, clocks, electrical; open: slack

==============================  ==================================================  ===========================
Item                            r16, first round                                    r15
==============================  ==================================================  ===========================
setup at SS                     +78.2 ps                                            +78.0 ps
hold at FF, func and shift      -10.4 ps on 15 endpoints, ``spill_fifo.out_data``   -1.69 ps on 1 endpoint
                                into ``u_axi_master.beat_data[705]``
port-register skew SS / TT      71.9 / 64.0 ps, ``spill_response_valid[2]`` at       72.1 / 66.7 ps
                                314.3 ps, 1 register over; FF passes (the pending
                                row for FF has nothing left to hold)
clock slew at TT                90.9 ps, 49 pins over 60, at                        57.6 ps, pass
                                ``u_axi_master.u_ar_skid.out_valid``
electrical                      1 pin: ``u_egress.record[0][4]``'s scan input at    pass
                                404.5 ps of slew at SS (limit 320)
routing                         296 violations: corner spacing on M2 (74), M3       pass
                                (180), M4 (10) and M5 (2), end-of-line rules on M4
                                and M5 (29), one M4 spacing
DRC beyond stock                91: M2.S.6 (19), M3.S.6 (66), M4.S.2 (6)            0
LVS, IR, equiv, sdc, power      pass; 84.60 mW, 840,758 um of wire                  pass; 84.59 mW
==============================  ==================================================  ===========================

The own checks on its final netlist passed (four-state check, counter wrap, scan shift of all 16 chains with both
bad-input copies failing, floorplan, banned cells and SLVT share).

What it showed
--------------

- The held route is not clean. Its router reported no marker, but sign-off found 296 routing and 91 DRC violations.
  Only 6 of the 296 name one of the 78 nets that the stage changed; which of the others the route had freed was not
  traced. The router does not check its new wires against the held nets' special wires by every rule that it applies
  between nets.
- Nets timed from placement mislead on a routed layout. The lifted clock nets came out later than placement had timed
  them. The hold repair's +8.0 ps became -10.4 ps. A register that was not a candidate,
  ``spill_response_valid[2]``, moved up to the port skew's limit, and a lifted net's far pins read 90.9 ps of slew
  where placement had timed them under 60.
- The scan-in net from a port buffer at the south edge to ``u_egress.record[0][4]``, 200 um away, was routed again
  and read 404.5 ps of slew. ``repair_design``, which times the nets it touches from placement, found nothing to
  repair there.

Second round and trial r17, stopped
-----------------------------------

A second round on r16's routed first round (hold and slew on its extraction, without lifts) had its repair done: one
slew buffer halfway along the scan-in net and hold buffers in func (from -10.4 ps) and in shift (from -7.3 ps), 81 cells
added or resized and 162 nets to route. Its
route was stopped once the first round's sign-off showed the held route's violations. Trial r17 added a lift of the
latest clock pins to the first round: 13 buffers over the 139 pins later than 312 ps, with ``beat_data`` from 331.7 to
286.0 ps in the flow's placement-timed view. It was stopped early in its route, because that route and r16's sign-off
run together left 2 GB of the 48. An earlier trial of the same lift at 315 ps (7 buffers) read the latest arrival at
314.3 ps, against 339.5, in the same view. r16 shows that such figures are optimistic.

Placement trial
---------------

Beside the held route, two copies of global placement tested whether the scan enable takes the placer's repair time
(``runs/ci-time.rst``). It does not.
