CI time
=======

CI runs ``make test`` (``scripts/test.sh``): the flow through global placement, with the function checks and the bad-input
checks beside it, then the checks on the placed database. The aim is 20 minutes.

Trial of 2026-12-23, on the flow of commit 09966ee with the routability target of 1.02 that commit c47333b then took,
4 threads for the flow and 3 for the sign-off steps, beside a detailed route on 8 threads. All 20 steps passed.

==========================================  ============
Step                                        Time
==========================================  ============
synthesis                                   3 min 55 s
floorplan                                   18 s
power grid and its supply check             3 min 53 s
global placement                            26 min 49 s
flow through global placement, in all       35 min 3 s
lock, design, bench, mutants, coverage      13 min 25 s (beside the flow)
floorplan, cell and banned-cell checks      51 s (after the flow)
early sign-off on the placed database       5 min 8 s (after the flow)
wall time                                   40 min 11 s
==========================================  ============

Global placement stopped after its first routability pass (weighted congestion 1.0190 against the target of 1.02). In
run r11 the placer's default target of 1.01 took six passes and the stage 42 minutes.

A second run of the same stage, its output timed line by line, shows where the rest goes: from the scan swap to the first
timing-driven iteration takes 5 minutes, and the electrical repair that the placer runs inside its first timing-driven
iteration takes 19 minutes 34 seconds (625 cells resized, 3,331 buffers in 881 nets, from 878 slew, 164 capacitance and
266 wire-length violations). The placement stage, whose repair runs on the placed and stitched design, took 4 minutes
in all in run r11. The placer's repair starts from a netlist whose synthesis buffers were removed, so each high-fanout
net (the scan enable has 25,220 pins) is buffered from scratch; which nets take the time has not been measured.

So CI is still 20 minutes over its aim. Most of it is that one repair, and then the early sign-off run, which must
follow the placement.

Trial of 2026-12-25: is the scan enable the repair's time? Two copies of the global placement stage ran side by side on
r12's power-grid database (4 threads each, beside a held route on 8 threads): the stage as committed, and the same
with ``set_dont_touch`` on the ``scan_en`` net (25,220 pins) through both placement passes, so that the placer's repair
could not buffer it. After 17 minutes the committed copy had ended its repair (625 cells resized, 3,331 buffers in
881 nets, as before) and the trial was still in its own, so the scan enable is not where the time goes, and the trial
was stopped. Which nets do take it is still not measured.

Trial of 2026-12-25, second part: where the repair's time goes. The global placement stage of commit 1c99278 ran
again on run r17's power-grid database (4 threads, beside r17's own flow on 4), and ``gdb`` took a stack sample of
every thread every 30 seconds. The copy's placement was byte for byte r17's, and the stage took 18 min 51 s. Of the
27 samples taken in the placer's repair (14 minutes), 21 stood in the resizer's ``repairDesign``, 14 of them in
``primDijkstra``, the Steiner tree builder of the parasitics estimate, and 5 in OpenSTA's reduction of a net's
parasitics to a pi model, both on a net large enough for the reduction to recurse 47 frames deep. The repair thus
spends its time estimating one or a few very large nets again and again, not buffering.

A second copy of the stage, with the scan flops' SE pins left open (``flow/scan_swap.tcl`` without its ``connect``
line), took 4 min 53 s in all: the same repair (621 cells resized, 3,345 buffers in 883 nets) in about a minute.
So it is the scan enable after all, with its 25,220 pins: the earlier trial's ``set_dont_touch`` kept the placer's
repair from buffering the net, but not from estimating it. Connecting the SE pins after global placement, when
placement stitches the chains, would cut CI by about 14 minutes, below its aim. That copy's placement differs
(setup at the stage +86.5 ps, the reset path to a clock gate's enable, against +125.2 ps), so the change makes a new
layout. It is held back until the next frozen layout is signed off
(``runs/r17-tree-stage-free-taps-and-leaf-buffers.rst``).

Trial se1 of 2026-12-25: the change made (the scan flops' SE pins open through global placement, connected to
``scan_en`` when the placement stage starts, whose electrical repair then buffers the net), from run r18's power-grid
database (the netlist of commit 1c99278's synthesis), 4 threads, beside run r18's global route:

==========================================  ====================  ====================
Item                                        r17 (SE connected)    se1 (SE at placement)
==========================================  ====================  ====================
global placement                            17 min 52 s           4 min 12 s
placement, scan enable and stitching        4 min 10 s            not timed
setup / hold at global placement            +125.2 / -18.9 ps     +86.5 / -18.7 ps
setup / hold at placement                   +111.1 / -15.8 ps     +137.6 / -15.7 ps
cells at placement                          94,339                94,335
setup / hold after the tree stage           +30.2 / +7.0 ps       +84.9 / +9.3 ps
setup / hold at global route, unrepaired    +6.3 / -5.6 ps        +62.6 / -9.4 ps
hold buffers at global route, func / shift  414 / 351             586 / 49
setup / hold at global route, repaired      +59.0 / +7.4 ps       +62.6 / +10.0 ps
cells and cell area at global route         108,986; 17,624 um2   107,236; 17,500 um2
==========================================  ====================  ====================

The r17 column is r17's run through the tree stage and r18's global route (``runs/r18-shift-hold-at-global-route.rst``);
both global routes ran the stage of commit 5daefbf, whose scan-shift constraints were still read with the clock gates
closed. se1's setup slack is higher at every stage after global placement, its global route needs 172 more hold
buffers in func and 302 fewer in shift, and its global placement took 4 min 12 s against 17 min 52 s, so the change
lands. Global placement's own figure is lower (+86.5 against
+125.2 ps, a reset path to a clock gate's enable), since the placer times the design without the scan enable's
buffers; the placement stage's repair then buffers the net and reads +137.6 ps.

CI now runs the flow through placement (``make place``), so that the floorplan, scan-enable and cell checks judge the
placed and stitched database, where every SE pin is on ``scan_en``; the flow checks on the placed database passed on
se1 (0 scan flops or clock gates off ``scan_en``, no banned cell, no SLVT cell), and so did the two view checks on bad
inputs. The early sign-off run stays on the globally placed database: on se1's placed database its constrained check
found 16 scan outputs without an output delay in func, since the stitched scan outputs are gated by ``scan_en`` only in
route repair; on the globally placed one it read SIGNOFF PARTIAL, 4 passed.

Local run of 2026-12-26: ``make test`` in a fresh clone of commit 0db196e with an empty build folder, on the 15-core
machine with nothing else running. All 23 steps passed in 777 s of wall time (12 min 57 s): the flow through placement
701 s (global placement 4 min 17 s, placement 3 min 57 s), the sign-off lock, design, bench, mutants and coverage run
276 s beside it, then the flow checks 34 s and the early sign-off run 76 s. Its placed netlist is byte for byte se1's.

Local run at commit 2240968, whose placement stage lifts scan_in's case analysis for its electrical repairs: ``make
test`` in a fresh clone with an empty build folder and an empty HOME, beside route repair's 4-thread session on r19.
All 23 steps passed in 756 s of wall time (12 min 36 s): the flow through placement 682 s, the sign-off lock, design,
bench, mutants and coverage run 265 s beside it, then the flow checks 33 s and the early sign-off run 74 s. Its placed
netlist is byte for byte r19's, which the placement stage of commit 0db196e made (trial se1): at placement
estimates no scan-input net is over its slew limit, so the lift changes nothing there.
