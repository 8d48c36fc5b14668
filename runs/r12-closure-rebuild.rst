r12: the closure flow rebuilt from synthesis, with r09's M7 straps
===================================================================

The flow at commit 3e8705d ran from an empty build folder: ``make global-route``, then ``make signoff``. It is r11's
flow with three changes, made because r11's detailed routing passes took two to three times as long as r09's for the
same first-pass marker count:

- M7, the top routing layer, has r09's straps every 21.6 um again, in place of r11's 10.8 um, with half the M6 to M7
  and M7 to M8 via arrays;
- the M8 to M9 via arrays stand at 228 nm in place of 114 nm: 252,000 cuts in place of about 1,000,000, with the same
  straps (the power grid stage took 1 minute, where it took about 4);
- global route holds back 45% of M2's tracks and 35% of M3's, where it held a quarter, and a quarter above.

The machine was new for this run, so its stage times do not separate these changes from the machine.

============================================  ==============  ==============
Figure                                        r11             r12
============================================  ==============  ==============
setup WNS after global placement (SS)         n/a             +157.8 ps
setup WNS after placement (SS)                +127.1 ps       +138.6 ps
hold WNS after placement (FF)                 -15.5 ps        -15.7 ps
latest clk arrival, tree stage (SS)           326.6 ps        332.5 ps
port registers' arrival, tree stage (SS)      257.2 to 319.6  213.1 to 321.3
setup WNS after the tree (SS)                 +53.3 ps        +61.9 ps
hold WNS after the tree (FF)                  +9.3 ps         +9.6 ps
global route overflow                         0               0
setup WNS after global route (SS)             +53.0 ps        +57.8 ps
hold WNS after global route (FF)              +10.0 ps        +7.9 ps
cells after global route                      107,963         108,698
utilization after global route                55.7%           55.8%
global route wire                             1,026,037 um    1,051,308 um
============================================  ==============  ==============

Stage times: synthesis and floorplan 3 minutes, power grid 1, global placement 17, placement 3, tree 4 and global
route with its repair 25 minutes. In global placement the first timing-driven pass buffered 881 nets with 3,331
buffers (overflow 0.632) and the second 64 nets with 114 (overflow 0.194).

Global route usage after repair: M2 36.9%, M3 34.4%, M4 30.6%, M5 17.3%, M6 18.2%, M7 2.1%, of the capacity left
after the adjustments.

Detailed routing
----------------

====================================  =============================  ==============================  ==============================
Step                                  r09                            r11                             r12
====================================  =============================  ==============================  ==============================
pin access                            14 min                         15 min                          6 min
first pass                            35 min, 44,278 markers         84 min, 44,280 markers          43 min, 38,812 markers
first pass peak memory                37.9 GB                        41.6 GB                         38.7 GB
second pass                           about 40 min, 5,997 markers    2 h 18 min, 6,783 markers       58 min, 6,037 markers
third pass                            about 40 min, 4,132 markers    about 1 h 40 min, 5,090         45 min, 4,540 markers
fourth pass                           104 markers                    about 55 min, 985               27 min, 957 markers
fifth pass                            2 markers                      about 22 min, 719               11 min, 682 markers
peak memory                           37.9 GB                        44.2 GB                         42.6 GB
====================================  =============================  ==============================  ==============================

First-pass markers are mostly on M2 (9,234 end-of-line keep-out, 6,569 recheck, 2,574 shorts) and M3 (4,622 recheck,
2,052 spacing), as in r09 and r11.

The passes are about as long as r09's, but the markers fall as slowly as r11's after the third. The router's table by
layer and kind shows why: the markers that stay are 'Rect Only' on M4, M5 and M6, where every other kind has nearly
gone.

=====  ========  =====================  ===========
Pass   Markers   Rect Only (M4/M5/M6)   Other kinds
=====  ========  =====================  ===========
1      38,812    511 / 607 / 26         37,668
2      6,037     382 / 619 / 15         5,021
3      4,540     313 / 531 / 34         3,662
4      957       190 / 441 / 14         312
5      682       151 / 390 / 3          138
=====  ========  =====================  ===========

Every routing layer of the kit takes rectangles only (LEF58_RECTONLY on M2 to M7), and the only wires wider than the
default are the 69 trunk nets of the tree (port, hub, trunk and taps), which the tree stage gives twice the width and
spacing on M4 to M7. A wire of twice the width meets the default via pads and pin shapes in L and T shapes. At about
15% a pass these markers would have needed tens of passes more, so this attempt was stopped after its fifth pass, 3 h 16
min in. r09 had no width rule on its trunk, and r11 had the same rule and the same slow tail.

Second attempt
--------------

``flow/detail_route.tcl`` now sets the trunk rule's width on each layer to the layer's default before routing, and keeps
its double spacing; global route had reserved room for the wider wires. The tree stage and global route are unchanged, so
the router restarted from the same global-route database at 02:53, on 8 threads.

========================  ============================  ============================
Step                      first attempt                 second attempt
========================  ============================  ============================
pin access                6 min                         6 min
first pass                43 min, 38,812 markers        51 min, 36,671 markers
'Rect Only' after pass 1  1,144                         0
first pass peak memory    38.7 GB                       38.9 GB
second pass               58 min, 6,037 markers         78 min, 4,573 markers
third pass                45 min, 4,540 markers         57 min, 3,156 markers
peak memory, second pass  42.6 GB                       41.4 GB
========================  ============================  ============================

With the trunk at the default width the first pass leaves no 'Rect Only' marker, and 2,141 fewer markers in all; after
the second pass no 'Rect Only' marker has come back, and 1,464 fewer are left than in the first attempt, mostly
end-of-line keep-out and recheck on M2 and spacing on M3. The second pass took 20 minutes longer. The third pass took
57 minutes and left 3,156 markers (first attempt: 4,540). The fourth began at 06:07, 3 h 14 min after the restart, and
the machine's stop ended it.

Third attempt: routed
---------------------

``make signoff`` at commit 155fcdf took the same global-route database, whose inputs are unchanged in content, and ran
the same router script on 8 threads again from 06:33 on 2026-12-24. The first three passes left exactly the markers of
the second attempt, so the route repeats at a fixed thread count; their times differ with the machine's load.

========================  ============================  ============================
Step                      second attempt                third attempt
========================  ============================  ============================
pin access                6 min                         9 min
first pass                51 min, 36,671 markers        47 min, 36,671 markers
second pass               78 min, 4,573 markers         63 min, 4,573 markers
third pass                57 min, 3,156 markers         42 min, 3,156 markers
fourth pass               stopped                       29 min, 100 markers
fifth and sixth passes    n/a                           3 min and 1 min, 7 markers
last pass                 n/a                           9 min, 0 markers
whole route               n/a                           3 h 24 min, peak 43.0 GB
========================  ============================  ============================

The routed layout has 840,480 um of signal wire and 1,190,092 vias (r09: 840,300 um, 1,238,225 vias). The markers after
the third pass were mostly end-of-line keep-out and recheck on M2, spacing on M3, and cut spacing on V3::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0    108      0     41      0      8      0
    EOL                  0    122     35      0     32      0      3      0      0
    Metal Spacing       32     61    524      0     96      0     23      0      5
    Recheck             14    465    362      0     52      0      1      0      0
    Short                0     61     86      0     39      0      1      0      0
    eolKeepOut           0    702    131      0    140      0     12      0      0

Drawing the trunk at the default width ended the route: r12 now routes in 3 h 24 min, against r09's 2 h 22 min at a
first-pass marker count 17% lower than r09's.


Route repair: stopped
---------------------

The routed layout, extracted in its own session with the kit's via resistance, reads setup +78.1 ps at SS and hold
-18.0 ps at FF (88 endpoints, worst a spill FIFO scan input), with 4 slew misses (worst 381.4 ps on a scan input). The
egress tile-out event register arrives 54.5 ps before the mean of 242.1 ps, so the repair stage gave it a clock
buffer. Repair then added 3 buffers and resized 1 cell for slew, found no setup miss and added 9 hold buffers (hold WNS
+5.0 ps on its estimate); 89 cells were placed again (92.5 um of displacement in all) and 177 nets lost their wires.

The incremental route did not converge:

=======================  ===============================================================
Step                     route repair
=======================  ===============================================================
first pass               53 min, 2,903 markers (M1 spacing 1,181, M2 spacing 1,473)
second pass              43 min, 5,318 markers, peak 47.3 GB
third pass               stopped after 7 min by DRT-1231 on a scan flop's SI pin
retries                  two nets lost their wires and the route restarted from its first
                         pass; a third DRT-1231 followed, and the stage was stopped
=======================  ===============================================================

Route repair: second attempt and cause
--------------------------------------

At commit d3ee062 the repair and the route ran in separate sessions, and every signal net with a wire on M1 to M3
within 0.3 um of a new or resized cell lost its wires too (1,006 nets, 1,183 to route in all). The repair was the same
as in the first attempt: 84 hold buffers, 3 slew buffers and the port register's clock buffer added, one scan flop
resized, 89 cells placed again. (The repair's log says 9 hold buffers; the database holds 84 new ``hold`` cells.)

=======================  ============================  ============================
Step                     first attempt (177 nets)      second attempt (1,183 nets)
=======================  ============================  ============================
first pass               53 min, 2,903 markers         60 min, 5,895 markers
second pass              2,659 markers                 56 min, 2,854 markers
M1 / M2 spacing after    1,181 / 1,467                 1,181 / 1,465
the second pass
third pass               DRT-1231                      DRT-1231 on the same two pins, 4 min in
=======================  ============================  ============================

The second attempt was stopped in its restart. Clearing more nets added markers and took none away, and the M1 and
M2 spacing markers stayed at the same count whatever nets were routed. The router's marker report after the second
pass (written to a stray file name through a quoting slip in the stage, since fixed) names the nets: 1,052 of the M1
markers and 1,462 of the M2 ones involve nets only, no cell, the M2 ones mostly a net against VSS. Of the 859 nets
named in spacing markers, some 630 are clock nets that carry the tree builder's non-default rules (``CTS_NDR_*``), and
the fifteen with the most markers are all clock nets. Those rules ask for double spacing on every layer, 36 nm on M1 to
M3 where the clock's only shapes are the vias down to its pins; the trunk's own rule keeps M1 to M3 at the layer's
spacing. The router drew these vias and left no marker, but read back as kept wires they are checked against the
rule's double spacing, and in its first three passes the router routes only nets without wires, so nothing can move
them. The sign-off routing check holds non-default-rule nets to the LEF's spacing and finds no violation in the same
layout.

The stage then reported the routed misses and passed the layout on as it was (commit 00a5279), and the sign-off run
below is of that layout.

Third attempt, in a separate checkout on a copy of the routed database: the same repair (89 cells, 177 nets routed
again, no kept wires cleared), and before the route every non-default rule's spacing on M1 to M3 set to the layer's
own (993 layer rules). The first pass took 45 minutes and left 249 markers, none on M1 (shorts 42 on M2 and 84 on M3,
end-of-line keep-out 30 and 24, the rest spacing, recheck and cut spacing), against 2,903 and 5,895 in the first two
attempts. This is in the flow from commit e378e53. The route then converged with no DRT-1231:

=======================  ===============================================================
Step                     third attempt
=======================  ===============================================================
pin access               8 min
first pass               45 min, 249 markers
second pass              48 min, 10 markers (shorts and recheck on M2 to M4)
third to sixth passes    49 s, 18 s, 7 s and 2 min: 7, 2, 2 and 0 markers
whole route              1 h 36 min, peak 42.5 GB; 840,606 um of wire, 1,191,065 vias
=======================  ===============================================================

The separate checkout's flow files equal commit e378e53's but for one comment line in ``flow/route_incremental.tcl``.


Sign-off run of the routed layout
---------------------------------

``make final`` first stopped on DPL-0050: the gaps beside the trunk's SLVT buffers need SLVT fillers, which the final
stage and the ECO now also place (commit 3b4d9c1). ``signoff run signoff/tsu.toml -j 8 --record`` on that final
database and GDS, commit 3b4d9c1, took 30 minutes::

    SIGNOFF FAIL tsu (not signed off): 20 passed; failed: rtl, ir, slack, electrical, sdc, constrained,
    exceptions; open: clocks

rtl, ir, sdc and the port buffers failed only because the pending list still held r09's rows for them, which now
match nothing: each passes on its own. The figures:

==============================  ===========================================  ==================
Item                            r12, routed as is                            r09
==============================  ===========================================  ==================
setup at SS, func               +78.1 ps                                     +111.7 ps
hold, func, FF / TT             -18.0 ps (10 endpoints) / -3.6 ps (1)        -5.45 ps (8)
hold, shift, SS / TT / FF       -51.3 / -52.9 / -56.5 ps, from scan_in[10]   -5.45 ps (8)
static IR drop, worst rail      2.42% (15.2 mV), passes                      6.54%
clock slew at TT                140.0 ps on 66 pins (limit 60)               77.7 ps on 32
mean clock latency at SS        242.1 ps                                     276.2 ps
port-register skew              54.5 ps (limit 62.5)                         51.3 ps
slew misses                     4 pins, worst 381.4 ps                       10 pins
port buffers                    pass                                         20 ports without
netlist against RTL (rtl)       passes                                       failed
DRC                             0 beyond the stock markers                   0
power at SS on the workload     84.42 mW                                     84.89 mW
wire                            840,482 um                                   840,300 um
mutants                         90.0%, control 80.0%                         27 of 30, 16 of 20
==============================  ===========================================  ==================

Besides hold and slew, the scan ports fail two checks in func. With no delay on them, as the specification gives
them no budget there, ``constrained`` finds 16 inputs and 16 outputs without one, and the two false paths that were
meant to state it match no path (``exceptions``), since case analysis on ``scan_en`` already cuts the scan inputs.
``signoff/pending`` lists every miss with its figure and cause.

The flow's own final report (``flow/final.tcl``: extraction with the kit's via resistance, each corner's SPEF read
back) reads setup +78.1 ps at the slow corner and hold -18.0 ps at the fast one, where sign-off reads +78.097 ps (func,
SS) and -17.988 ps (func, FF): the flow now times the routed layout as sign-off does. r09's flow report, extracted
without via resistance, read +261.7 and -42.1 ps against sign-off's +111.7 and -5.45 ps.

Own checks on the same database: ``scripts/insertion_delay.tcl`` on the sign-off run's slow-corner SPEF reads a latest
``clk`` arrival of 325.2 ps, within the 350 ps cap and 5.2 ps over the 320 ps target at freeze (r09: 352.9 ps); port
registers span 202.7 to 300.3 ps. The floorplan check, the banned-cell check (0) and the SLVT share (102 of 108,698
cells, 0.09%) pass. The scan shift simulation was stopped before its end to free memory for the routing trial, so it
has no figure for r12.


Sign-off run after route repair
-------------------------------

``make final`` and ``make gds`` on the repaired database, then ``signoff run signoff/tsu.toml -j 12 --record`` in the
same separate checkout (26 minutes; its lock check reads N/A there, since that checkout has no locked limits beside
it)::

    SIGNOFF FAIL tsu (not signed off): 22 passed; failed: slack, electrical; open: clocks, constrained, exceptions

=========================  ================================  ================================
Item                       after route repair                as routed
=========================  ================================  ================================
setup at SS, func          +78.1 ps                          +78.1 ps
hold, func, FF / TT        +0.03 ps / +14.3 ps               -18.0 ps / -3.6 ps
hold, shift, FF            -56.5 ps on 3 endpoints           -56.5 ps on 13
slew misses                none                              4 pins, worst 381.4 ps
clock slew at TT           140.0 ps on 66 pins               140.0 ps on 66 pins
port-register skew         48.6 ps                           54.5 ps
insertion delay            325.1 ps                          325.2 ps
static IR drop             2.42%                             2.42%
DRC, LVS                   0 beyond stock, clean             0 beyond stock, clean
wire                       840,607 um                        840,482 um
=========================  ================================  ================================

slack and electrical failed in this run only on pending rows that the repair cleared (hold in func, the slew pins);
the other slack items are the shift-mode hold from ``scan_in[10]``, which is pending. The pending list committed
with this record holds only what is left; the run has not been repeated with it. The flow's final report of the
repaired layout reads setup +78.1 ps and no hold miss at FF in func, as sign-off does.
