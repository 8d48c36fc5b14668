r19: scan enables connected at placement
========================================

r19 is the first layout of the flow with the scan flops' SE pins connected when the placement stage starts (commit
0db196e, ``runs/ci-time.rst``) and with scan shift's constraints read with the clock gates open (commit 0a72dd4,
``runs/r18-shift-hold-at-global-route.rst``). Its stages through the tree stage are trial se1's, which ran the flow of
commit 0db196e before it was committed; a ``make test`` of that commit from an empty build folder gave the same placed
netlist byte for byte. Its global route then ran with make at commit a38c412 (``make BUILD=build/r19 global-route``,
4 threads, beside a 2-thread timing probe of t20). Its detailed route, route repair, final stage and GDS ran with make
at commit f2a419f (``make BUILD=build/r19 final``, then ``gds``), route repair with its ``flow/route_repair.tcl`` of
commit feb80a2, which only adds the count of cells each repair step made.

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
global placement                    4 min 12 s    setup +86.5 ps, hold -18.7 ps; 93,033 cells
placement, scan enable, stitching   see below     setup +137.6 ps, hold -15.7 ps; 94,335 cells, 52.4%
tree stage                          not timed     29 leaf buffers moved; setup +84.9 ps, hold +9.3 ps after repair
global route and repair             19 min 42 s   no overflow; before repair setup +62.6 ps, hold -9.4 ps
  functional repair                               40 buffers in 19 nets, 586 hold buffers
  scan-shift hold repair                          -43.7 ps on 2 endpoints; 7 hold buffers
  stage report, own session                       setup +62.6 ps, hold +10.0 ps; 107,194 cells, 17,496.8 um2,
                                                  55.6%
==================================  ============  ==================================================================

The placement stage took 3 min 57 s in the local ``make test`` of ``runs/ci-time.rst``; se1's own run of it was not
timed. Against r18 at global route (r17's placement and tree): setup +62.6 against +59.0 ps, 1,792 fewer cells, 586
functional hold buffers against 414, and 7 shift-hold buffers against 351 (r18 read shift's constraints with the gates
closed; t20, r18's tree with them open, needed 5).

Detailed route, route repair and final stage
--------------------------------------------

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
detailed route, 14 threads          1 h 45 min    0 markers, peak 44.5 GB
routed, flow extraction                           setup +100.2 ps, hold -3.6 ps, 1 electrical miss
route repair                        8 min         16 scan-out gates, 18 clock leaf buffers on 6 leaves, 225 func
                                                  hold buffers (226 endpoints, -3.6 ps), 6 shift hold buffers
                                                  (4 endpoints, -10.5 ps); 265 cells, 518 nets to route again
route after repair, 14 threads      1 h 33 min    two restarts on DRT-1231; **530 markers**, flat from the 4th pass
                                                  to the 64th
final stage                         5 min         flow report setup +100.1 ps, hold +0.8 ps; 107,459 cells
==================================  ============  ==================================================================

Against r18 as routed (r17's placement and tree): setup +100.2 against +73.0 ps, hold -3.6 against -4.7 ps, and
route repair made 265 cells against 438, 6 of them shift-hold buffers against 171. The scan enables at placement and
the shift constraints read with the gates open did what they were for.

**The functional hold repair's own count is wrong.** Route repair now prints, after each step, the cells that step
added or resized as counted in the database (commit feb80a2). The resizer found 226 endpoints under the 8 ps margin and
reported 17 buffers; the database gained 225. In scan shift it found 4 endpoints and reported 6, as counted. On r18
the two repairs reported 19 and 171 for 228 and 178 endpoints, and the database gained 396 hold buffers, all
connected and placed, with their names in one unbroken sequence. About one buffer per endpoint is what the repair
makes; the functional repair's printed count is not a count of them.

**The route after repair did not converge.** It restarted twice on DRT-1231, on the scan-enable pins of
``lanes[3].u_lane.merge.slot[351]`` and ``u_egress.lane_fifos[1].u_fifo.storage[3][63]``. Neither flop stands beside
a cell that route repair added (a script listed every cell within 1 um of each). Each restart took the router's pin
access and part of a pass over the whole die, 9 and 19 minutes. The third round left 1,599 markers after its first
pass and 530 from the fourth pass to the 64th: 285 shorts, 157 end-of-line keep-outs, 42 metal spacing and 46 others,
on M2 (211) and M3 (191) above all, spread over the die. 528 of the 530 involve one of the 520 nets that had been
cleared for routing: 470 lie between such a net and a kept wire, 58 on such a net alone. 137 of those nets carry
markers, among them three clock leaves that route repair split (``clknet_1_1__leaf_clknet_free_22``: 23 markers).

r17's and r18's routes after repair did not converge either (r17's was stopped at 1,779 markers, falling by 1% to 3%
a pass; r18's stayed at 2,988), while the whole detailed routes of r17, r18 and r19 each reached 0. Route repair's changes are now routed by a whole detailed route of the repaired placement
along its global routes, which route repair keeps for every net (commit 9dd4924). It has not run yet; on r19 it starts
from ``route_repair_placed.odb``.

The layout picture of the final database is ``runs/r19-routed.png`` (``make picture``), flops by unit as in the
README's picture of r15.

Route repair again, for the whole route
---------------------------------------

Route repair then ran again on r19's routed database with the flow of commit 2240968, which lifts scan_in's case
analysis for its electrical repair (``make -o build/tsu/route.odb BUILD=build/tsu build/tsu/route_repair_placed.odb``,
about 8 minutes): 16 scan-out gates, 18 clock leaf buffers, 2 buffers on the one scan-input net over its slew limit,
228 functional hold buffers (227 endpoints; the resizer printed 17) and 3 in scan shift (2 endpoints); 267 cells,
521 nets. Its ``route_repair_placed.odb`` waits for the whole detailed route of commit 9dd4924
(``make -o build/tsu/route.odb BUILD=build/tsu final``, about 1 h 45 min on 14 threads).

Sign-off run on the layout with its markers
-------------------------------------------

The whole sign-off run (``signoff run signoff/tsu.toml -j 8 --record``, 29 minutes, configuration and constraints as
at commit f19dbc4) ran on r19's final database and GDS with the router's 530 markers in it: **SIGNOFF FAIL**, 25
checks passed, failed: slack, clocks, electrical. It wrote r19's figures over r15's in ``runs/signoff.csv``; since
r15 stays the frozen block's layout, that file was set back to r15's figures, and r19's are here.

- **slack** and **clocks** fail only on pending rows under which nothing fails any more: hold at FF in func and
  shift, and the port-register skew at SS, TT and FF, all of them r15's misses. Setup +100.1 ps at SS, hold +0.78 ps
  (r15: +78.0 and -1.69 ps).
- Port-register skew on ``clk`` 42.9 / 35.5 / 31.4 ps at SS / TT / FF against 62.5 ps (r15: 72.1 / 66.7 / 63.8), the
  widest at ``u_axi_master.event_axi_error[0]``, 42.9 ps before the mean of 241.7 ps. Clock slew 55.6 ps at TT
  (limit 60). The tree stage's free taps of at most 50 um and leaf buffers at their registers (r17's tree) meet the
  port skew that r15 missed.
- **electrical**: one pin over its slew limit in both modes at SS, the scan input of
  ``u_egress.u_frag_skid.out_valid``, 333.7 ps against 320, on the net from a scan_in port buffer at the south edge to
  that chain's first flop, 300 um away. The flow's routed report had the same pin at 333.5 ps, and route repair's
  electrical repair left it: functional mode holds every scan_in constant, and the resizer leaves a constant net
  alone. With that case analysis lifted, a probe of the same repair on r19's routed database buffered that net (two
  buffers) and nothing else. Placement, global route and route repair now lift it for their electrical repairs, as
  they did for scan_en and test_mode.
- routing, DRC (the deck on 122 of the die's 609 windows) and LVS pass, although the router's own last report names
  530 markers (above). r19 is therefore not taken as the frozen layout.
- IR drop 2.42% on VDD and 2.30% on VSS, power 84.59 mW at SS, 820,798 um of wire (r15: 841,486), 17,520.8 um2 of cells.

The own checks on the same database: floorplan check, banned cells (0) and SLVT share (108 of 107,459, 0.10%) pass;
all 16 chains shift and every scan_out stays low in functional cycles; the scan shift check fails on the stuck scan
enable as it must. It did not fail on the copy with scan_out_gate_0 ungated: on r19 the last flop of chain 0 held
that output low through every functional cycle of all three loads. The copy now ungates all 16 scan-out gates, and
the check then fails on it, on r19's netlist and on r15's. The insertion delay on the sign-off run's SS parasitics
(``make insertion-delay-final``) is 335.2 ps at ``u_axi_master.beat_data[0]``, under the 350 ps cap and over the
320 ps target at freeze (r15: 339.5 ps).

Tree-stage hold repair
----------------------

``make hold-study`` (commit f19dbc4) takes the tree stage's 7,724 hold buffers out of r19's tree-stage database,
joins each one's loads back to its input, and times the design as the tree stage does. At the fast corner 1,886
endpoints are under 0 ps, worst -54.7 ps (-73.7 ps at the slow corner). (The study was meant to list the endpoints
under the 10 ps margin, but its report bound, written as 10e-12, was read in the constraints' unit of ps, so it
listed those under 1e-11 ps; the paths between 0 and 10 ps are not counted here. Corrected in the script with the
closing round of r20.)

- 1,295 paths start at registers. 1,250 of them cross from one clock gate's subtree to another's, most often between
  gates on the same tap, and the capture clock comes 42.3 ps after the launch clock on average. 1,232 would meet the
  margin with no skew. The tree builder builds each gate's subtree on its own, so a gate with many registers gets
  more buffer levels than its neighbours.
- 591 paths start at input ports (axi_rdata 256, bin_data 247, bin_tile 32, APB 39). Their registers are clocked
  42.6 ps after the register that the input delays refer to, against a minimum input delay of 0.

Trial gb1 levelled the clock groups on r19's placement before the tree stage's repair: each gate and free tap, with
the registers below it, was timed at the slow corner, and a group clocked early got a chain of BUFx4 ahead of its gate
or tap, up to the latest group mean, with no group's latest register past the tree's latest. Two passes put 582
buffers ahead of 287 of the 334 groups; group means went from 218.5-311.5 ps to 284.7-317.0 ps, and the latest
register stayed at 326.1 ps. After the stage's repair: 5,026 hold buffers against 7,724 (2,669 endpoints found
against 3,834), setup +73.1 against +84.9 ps, latest register 332.7 against 329.0 ps after legalization. The hold study
of gb1 finds 569 register paths and 565 port paths under 0 ps; the port registers are still clocked 33.9 ps
after the reference. Its global route (21 min 44 s on 4 threads, beside r19's sign-off run) added 608 functional and 8 shift hold
buffers by the resizer's count, and its stage report reads setup +53.2 ps and hold +8.8 ps with 105,099 cells and
17,360.7 um2 (r19: +62.6 / +10.0 ps, 107,194 cells, 17,496.8 um2). gb1 ran from a working copy of the flow with the
levelling as ``flow/gate_balance.tcl``, sourced by the tree stage before its legalization; it is not in the flow and
has not been routed.
