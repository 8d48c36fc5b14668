r18: scan-shift hold repaired at global route, on r17's tree
============================================================

r18 takes r17's placement and tree (``cts.odb`` of commit 1c99278, ``runs/r17-tree-stage-free-taps-and-leaf-buffers.rst``)
through global route with the flow of commit 5daefbf, which repairs hold in scan shift at global route beside the
functional repair, and on through the detailed route, route repair and the final stage with make
(``make BUILD=build/r18 final``). Its global-route report was then made again by the stage report of commit 4898d76,
in a session of its own. r17's route repair had added 636 hold buffers for scan shift at once, and its route did not
converge where most of them stood, by the binner's input pins; r18 asks whether placing those buffers at global route
lets the route repair converge.

The run
-------

Flow stages on 4 threads, the detailed routes on 14. The global route ran beside the placement trial se1 of
``runs/ci-time.rst``; nothing ran beside the routes but short single-session probes.

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
global route and repair             21 min 30 s   no overflow; before repair setup +6.3 ps, hold -5.6 ps
  functional repair                               5 cells resized, 47 buffers in 21 nets, 414 hold buffers
  scan-shift hold repair                          -52.1 ps on 315 endpoints; 351 hold buffers; then +10.0 ps
  stage report, own session                       setup +59.0 ps, hold +7.4 ps; 108,986 cells, 17,623.9 um2, 55.8%
detailed route                      1 h 40 min    37,494 markers after the first pass, 4,389, 3,008, 91, 20, 9, 9,
                                                  then 0; peak 44.1 GB
route extraction                    2 min 20 s    setup +73.0 ps, hold -4.7 ps at FF; 5 electrical misses
route repair                        5 min         22 buffers splitting 8 clock leaves over 60 ps at SS; 4 slew
                                                  buffers; 19 hold buffers in func; scan shift -6.7 ps before,
                                                  171 hold buffers for 178 endpoints, +8.0 ps after; 857 nets to
                                                  route again
route repair's route                1 h 33 min    stopped by DRT-1231 at 90% of its first pass, restarted as the
                                                  stage is written to; 6,753 markers, then 3,568, 3,441 ... 2,988
                                                  from the 13th pass to the 64th and last; peak 45.0 GB
final stage                         about 5 min   setup +73.8 ps, hold -13.1 ps at FF, with the 2,988 markers
==================================  ============  ==================================================================

The stage report of commit 5daefbf ran its own fresh global route in the new session and read setup +58.7 ps and hold
-1.9 ps, routes that the detailed route never saw. Commit 4898d76 reports from an incremental global route in the new
session, which takes the stage's routes from the database, and reads the stage's own figures; on trial t19 of r17's
record that session read the same +59.0 and +7.4 ps.

The routed database before route repair, extracted by the flow (``build/r18/route.spef``) and timed at SS by
``scripts/insertion_delay.tcl``: latest register clock arrival 322.6 ps, at ``u_axi_master.beat_data[420]``, within
the 350 ps cap and 2.6 ps over the 320 ps target at freeze (r15's sign-off run: 339.5 ps). Route repair's port window
found the 1,054 port registers' mean arrival at 241.5 ps, none more than 50 ps early or late.

The route repair's route did not converge
-----------------------------------------

Of the 2,988 markers left, 1,483 are shorts, 952 end-of-line keep-outs, 183 metal spacing, 167 cut spacing and 158
end-of-line spacing. 1,020 lie in the 20 um square at x 0 to 20 um, y 100 to 120 um, by the binner's input pins, as in
r17, and 414 in the square at x 40 to 60 um, y 180 to 200 um, by the AXI pins. Against the routed database, route
repair added 438 cells: 396 hold buffers, 22 leaf-split buffers, 16 scan-output gates and 4 slew buffers. The repair's
own messages count 19 and 171 hold buffers; the other 206 are not accounted for in its log, and the difference was not
looked into further. 79 of the new cells stand in the first square, all of them hold buffers (BUFx2) in a diagonal
band from (1.2, 112.1) to (11.2, 101.8) um, in a region whose routes were already complete. The design holds 10,078
hold buffers before route repair: 765 from global route and the rest from the tree stage's repair, the flow's only
hold repair before it. r18 has no sign-off run: routing and DRC would fail
on the markers, and the timing there is read on broken wires.

Cause
-----

The hold buffers by the binner's pins come from scan shift, and the paths they repair are not shift's. Shift's port
delays are taken at the register nearest the mean clock arrival, which the constraints measure as they are read
(``at_mean_arrival``). The flow read shift's constraints with shift's case analysis on ``test_mode`` and ``scan_en``,
and with those held at 1 OpenSTA stops the clock at every clock gate (the platform's Liberty gives the gate's clock arc
the condition ``ENA + !ENA * SE``). The mean was thus measured over the ungated registers alone. Probe on r18's
``grt.odb`` at placement estimates (``estimate_parasitics -placement``, 2 threads):

=====================================  =====================================  ===================================
Item                                   func                                   shift as read by commit 5daefbf
=====================================  =====================================  ===================================
reference register for clk             lanes[2].u_lane.spill_fifo.memory[0]   u_distributor.table_read_pointer[1]
                                       [29]
worst hold from a binner input         -40.3 ps                               -74.2 ps
=====================================  =====================================  ===================================

Both worst paths end at ``u_distributor.u_bin_skid.out_data[132]``. The shift repair so saw every binner input's hold
34 ps worse than in func, where it is already repaired, and sign-off, whose clock passes the gates, does not see that
miss. With ``test_mode`` and ``scan_en`` left at the functional constraints' 0 while shift's constraints are read
(``flow/shift_hold.tcl``, this record's commit), the reference for clk is again the register of func and the worst
binner hold reads -40.3 ps, as in func; the real shift paths from ``scan_in`` read -8.1 ps at worst.

Trial t20: the fix at global route
----------------------------------

r18's ``cts.odb`` through the global-route stage again, with the fixed ``flow/shift_hold.tcl`` (4 threads, beside the
placement trial se1 of ``runs/ci-time.rst``). The functional repair is r18's to the cell (47 buffers in 21 nets, 414
hold buffers). Scan shift then read -27.2 ps on 2 endpoints, both scan inputs (``u_distributor.buffer_data[2][2]``'s
first), and the repair added 5 hold buffers, where r18's added 351 for 315 endpoints at -52.1 ps.

The stage took 20 minutes. Its report, in a session of its own, reads r18's functional figures, setup +59.0 ps and hold
+7.4 ps, with 108,640 cells (346 fewer than r18) and 17,598.7 um2 of standard cells.

Next: the route of that global route (about 1 h 40 min on 14 threads), its route repair and the sign-off run.
