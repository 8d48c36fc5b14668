r19: scan enables connected at placement, through global route
===============================================================

r19 is the first layout of the flow with the scan flops' SE pins connected when the placement stage starts (commit
0db196e, ``runs/ci-time.rst``) and with scan shift's constraints read with the clock gates open (commit 0a72dd4,
``runs/r18-shift-hold-at-global-route.rst``). Its stages through the tree stage are trial se1's, which ran the flow of
commit 0db196e before it was committed; a ``make test`` of that commit from an empty build folder gave the same placed
netlist byte for byte. Its global route then ran with make at commit a38c412 (``make BUILD=build/r19 global-route``,
4 threads, beside a 2-thread timing probe of t20). It has not been routed in detail.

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

Next: the detailed route of ``build/r19/grt.odb`` (about 1 h 40 min on 14 threads), route repair and its route, the
final stage and the sign-off run.
