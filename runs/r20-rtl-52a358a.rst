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

The whole route after repair converged where r19's incremental one had not. A timing session on the final database
with the flow's extraction (4 threads) finds 3 endpoints under 0 ps at the fast corner and no other under the 8 ps
margin, all three in egress::

  u_egress.u_frag_skid.out_valid$_SDFFE_PN0P_/SI   -7.46 (VIOLATED)
  u_egress.held_valid$_SDFFE_PN0P_/D               -5.65 (VIOLATED)
  u_egress.half_valid$_SDFFE_PN0P_/D               -4.29 (VIOLATED)

The first is the scan input that r19 left at 333.7 ps of slew and that route repair now buffers. Route repair timed
its new nets from placement, and the routed nets came out faster. Fixing three endpoints needs a repair routed
incrementally, as the kit-update ECO's route is (67 cells on r15, no marker), and not a third whole route. r20 has no
sign-off run. The layout picture of the final database is ``runs/r20-routed.png`` (``make picture``).
