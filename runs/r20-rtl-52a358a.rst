r20: first layout of the RTL of commit 52a358a
==============================================

r20 is the layout of the RTL change of commit 52a358a, which mends three faults that the bench's failing cases show
(a tile's direction and its TILES_IN count taken when its first beat left the binner skid buffer, and
CORE_RESET_SEEN lost across ``presetn``). It runs r19's flow unchanged from an empty build folder: the flow of commit
52a358a (``make BUILD=build/tsu final``, then ``gds``), 4 threads through global route and 14 for each detailed route,
with route repair's changes routed by a whole detailed route of the repaired placement (commit 9dd4924), which
r19 did not reach.

The RTL change adds the direction bit to the binner skid buffer's two entries and one flop for the port's open tile.

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
synthesis                           2 min 37 s
floorplan and power grid            20 s
global placement, beside benches    8 min 39 s    setup +164.8 ps, hold -17.2 ps; 94,223 cells
placement, scan enable, stitching   3 min 13 s    setup +165.4 ps, hold -13.9 ps; 95,507 cells, 52.6%
tree stage                          6 min 19 s    before repair setup +127.4 ps, hold -73.9 ps; after repair
                                                  +121.7 / +7.8 ps, 7,877 hold buffers, 107,895 cells; 28 leaf
                                                  buffers moved
global route and repair             23 min 50 s   no overflow; before repair setup +88.5 ps, hold +0.3 ps
  functional repair                               36 buffers in 20 nets, 383 hold buffers
  scan-shift hold repair                          -18.5 ps on 3 endpoints; 5 hold buffers
  stage report, own session                       setup +88.5 ps, hold +10.0 ps; 108,319 cells, 17,603.1 um2,
                                                  55.8%
==================================  ============  ==================================================================

Against r19 at global route: setup +88.5 against +62.6 ps before repair, hold +0.3 against -9.4 ps, 383 functional
hold buffers against 586, and 1,125 more cells (108,319 against 107,194).

Detailed route and route repair
-------------------------------

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
detailed route, 14 threads          2 h 11 min    0 markers (38,438 after the first pass, then 4,687, 3,118, 56, 7,
                                                  7, 0); peak 45.0 GB; 832,779 um of wire
routed, flow extraction             3 min         setup +116.9 ps, hold -4.9 ps, 9 electrical misses
route repair                        8 min         16 scan-out gates, 12 clock leaf buffers on 3 leaves, 5 buffers on
                                                  3 nets over their slew limit, 146 func hold cells (160
                                                  endpoints, -4.9 ps), 6 shift hold buffers (3 endpoints,
                                                  -17.3 ps); 186 cells, 359 nets to route again
==================================  ============  ==================================================================

Against r19 as routed: setup +116.9 against +100.2 ps, hold -4.9 against -3.6 ps, and route repair made 186 cells
against 265 (267 with the scan_in fix). The port registers on ``clk`` have a mean arrival of 244.5 ps in the flow's
routed view, none more than 50 ps early or late. The first detailed route took 26 minutes longer than r19's
(1 h 45 min), in longer passes over the whole die: 38,438 markers after the first pass.

Route after repair and final stage
----------------------------------

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
whole route after repair            2 h 14 min    0 markers (38,449 after the first pass, 4,632, 3,239, then 0);
                                                  peak 45.1 GB
final stage                         4 min         flow report setup +125.9 ps, **hold -7.5 ps** at the fast corner
==================================  ============  ==================================================================

The whole route after repair converged where r19's incremental one had not. A timing session on that final database
with the flow's extraction (4 threads) found 3 endpoints under 0 ps at the fast corner, all three in egress::

  u_egress.u_frag_skid.out_valid$_SDFFE_PN0P_/SI   -7.46 (VIOLATED)
  u_egress.held_valid$_SDFFE_PN0P_/D               -5.65 (VIOLATED)
  u_egress.half_valid$_SDFFE_PN0P_/D               -4.29 (VIOLATED)

The first is the scan input that r19 left at 333.7 ps of slew and that route repair now buffers. Route repair timed
its new nets from placement, and the routed nets came out faster. (That session's count of endpoints under 8 ps also
read 3: its bound, written in seconds, was read in ps. The closing round's own count, below, reads 36.)

Closing round
-------------

The closing round (commit 2188a1d, ``make close``) is a scripted stage on the routed database after route repair:
extraction in a session of its own, one more repair of slew, setup and hold (8 ps margin, func and shift) on those
parasitics, legalization of the new cells alone, and an incremental route of the changed nets beside every kept wire
(``flow/route_incremental.tcl``, as the kit-update ECO routes). The final stage and GDS then ran again on its result.

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
extraction, own session             4 min         setup +125.9 ps, hold -7.5 ps; 36 endpoints under 8 ps, none
                                                  over an electrical limit
repair                              5 min         no slew or setup repair; functional hold -7.46 ps (TNS -17.4) to
                                                  +8.02 ps, 36 cells in the database (the resizer printed 24);
                                                  shift hold already +8.0 ps, nothing added; 70 nets to route
incremental route, 14 threads       1 h 26 min    first attempt stopped on DRT-1231 at the scan enable's pin of
                                                  ``lanes[2].u_lane.input_fifo.memory[5][4]``, so that net (the
                                                  scan enable's, 25,220 pins) lost its wires too; then 131 markers
                                                  after the first pass, 8, 6, 0, in 1 h 4 min; peak 44.5 GB
final stage and GDS                 6 min         flow report setup +125.9 ps, hold +6.3 ps at the fast corner
==================================  ============  ==================================================================

The layout picture of the final database is ``runs/r20-routed.png`` (``make picture``).

Sign-off run
------------

``make signoff`` (flow of commit 2188a1d) ran its first phase on r20's final database and GDS: the sign-off run
``signoff run signoff/tsu.toml -j 8 --record`` beside the ECO's repair session, the own checks and the hand-off views.
Its phase 2, the ECO's route, was stopped ten minutes in, since the ECO's repair had left 11 pins over the slew limit
(see the ECO's record); the frozen block's remaining steps, the view checks and the insertion delay, then ran on their
own (``make views-check``, ``make insertion-delay-final``).

The sign-off run took 36 minutes and ends in **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record). ``signoff/pending`` held no row of ``tsu`` for it. Its figures::

  setup/func/SS            +125.9 ps   lanes[1].u_lane.merge.consumed[1] to lanes[1].u_lane.banks[0].entries.macro/addr_in[1]
  hold/func/FF and shift   +6.32 ps    lanes[1].u_lane.sorter.write_entry[1] to lanes[1].u_lane.banks[0].entries.macro/wd_in[1]
  output_hold/func/FF      +41.8 ps
  port_skew/func/clk       47.3 / 39.0 / 34.7 ps at SS / TT / FF (at most 62.5), mean 244.3 ps at SS, 0 of 1,056 over
  clock slew, TT           47.2 ps (at most 60), 0 of 24,955 pins over
  signal slew              worst 296.6 / 299.1 / 314.2 ps at SS / TT / FF at _137779_/A2 (at most 320)
  IR drop                  2.42% (15.3 mV) on VDD, 2.30% (14.5 mV) on VSS
  power                    84.68 mW at SS on test=workload
  routing, LVS             0 opens, 0 shorts, 0 rule violations; LVS clean
  DRC                      pass; 82,045 markers in 17 rules that stock blocks break too, not judged; the deck ran on
                           122 of the die's 609 windows
  equivalence              24,975 registers and 592 outputs proved equal to the synthesized netlist
  mutants, coverage        27 of 30 (16 of 20 in control); 100% lines, 99.37% branches
  wire, cell area          833,320 um; 17,622.9 um2

Own checks on the same database: scan shift of the 16 chains and the functional-mode scan check pass, and each fails on
its bad netlist (stuck scan enable, ungated scan output); xprop and counter-wrap pass; the floorplan check reports 0
failures; 0 banned cells, 108 SLVT cells of 108,540 (0.10%). The insertion delay on the sign-off run's SS parasitics is
315.7 ps at ``u_axi_master.beat_data[979]`` (target at freeze 320, cap 350); SRAM clock pins 188.4 to 267.0 ps. The
views (LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC of both modes) were built, and the LEF (1,102
pins), netlist (108,557 instances, 396,095 pins) and each Liberty (2,897 arc values within 1.0 ps) checks pass.
