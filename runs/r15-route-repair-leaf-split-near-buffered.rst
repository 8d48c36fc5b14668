r15: route repair of r12 with every sink of a split clock leaf behind a buffer
==============================================================================

r15 is r12's routed layout (``build/tsu/route.odb``, routed at commit 155fcdf) taken through route repair with the flow
of commit dd09627: r14's changes (changed nets dropped from the routed SPEF, hold margin 8 ps, macros left locked),
with the clock leaf split back in series and the near sinks of a split leaf behind a buffer of their own as well, so
that the leaf net reaches only buffers. Everything before detailed routing is r12's.

Route repair
------------

The repair session: 16 scan-out gates, one port-delay buffer, and 10 clock leaf nets over 60 ps at the slow corner,
split by 25 buffers (two on SRAM clock pins, of the SRAM feed's SLVT master); then the repairs of r14. In all 397 cells
were added or resized, none removed, and 768 nets were routed again, 12 of them clock nets. The route on 8 threads
took 1 h 36 min (06:03 to 07:39): pin access 7 minutes, first pass 40 minutes (1,276 markers), second pass 41 minutes
(109), then 44, 15, 15 and 0 markers in 6 minutes. Peak 43.1 GB, no restart.

The flow's own final report reads setup +78.0 ps at the slow corner and hold -1.7 ps at the fast one.

Sign-off run
------------

``signoff run signoff/tsu.toml -j 8 --record`` on r15's final database and GDS, 29 minutes::

    SIGNOFF OPEN tsu (not signed off): 26 passed; open: slack, clocks

==============================  ==========================================  ==========================================
Item                            r15                                         r13
==============================  ==========================================  ==========================================
setup at SS, func               +78.0 ps                                    +78.1 ps
hold at FF, func and shift      -1.69 ps, 1 endpoint:                       -2.26 ps, 2 endpoints
                                ``u_axi_master.u_ar_skid.in_ready`` into
                                ``u_w_order.storage[3][0]``'s scan input
port-register skew, SS          72.1 ps (limit 62.5), 2 registers over,     72.8 ps, the same register
                                ``u_axi_master.fetch_data_valid[3]`` at
                                314.3 ps against the mean of 242.2
port-register skew, TT / FF     66.7 / 63.8 ps                              67.2 / 64.1 ps
clock slew at TT                57.6 ps, pass                               57.2 ps, pass
DRC beyond stock, routing, LVS  0, pass, clean; router 0 markers            0, pass, clean; router 36 markers
electrical, sdc, IR, equiv      pass                                        pass
power, wire                     84.59 mW, 841,490 um                        84.56 mW, 840,892 um
==============================  ==========================================  ==========================================

Own checks on r15: latest clock arrival 339.5 ps at ``u_axi_master.fetch_data_valid[3]`` (``scripts/insertion_delay.tcl``
on the sign-off SPEF; cap 350, target at freeze 320, which it fails); floorplan check passes (the macros stay locked);
no banned cell; SLVT 104 of 109,094 cells (0.10%); the scan shift simulation on the final netlist passes all 16
chains, every ``scan_out`` stays low in the functional cycles, no flop takes ``scan_in``, and the two bad-input copies
fail as they must; the four-state check and the counter wrap pass.

Cause of what is left
---------------------

``fetch_data_valid[3]`` hangs on ``clknet_2_3_0_clknet_free_16``, a leaf of the free register tap ``clknet_free_16``.
The tree builder placed that subtree's leaf buffers near its root, about 50 um from their sinks. Its split buffer
``clock_leaf_split_15`` now reaches the register at 69.6 ps after the leaf buffer's output at SS in the flow's view,
the wire to it on the clock layers included. r12 had no split and met the port skew (48.6 ps), but its far pins read
140 ps of clock slew. In series (r13, r15) or in parallel (r14), a buffer at the sinks of such a leaf costs either a
stage and its wire, or the same wire one level up. So the fix belongs to the tree stage: the free taps' leaf buffers
placed at their sink clusters. That needs a new tree and a new route, 3 h 30 min of detailed routing at this size.

The hold miss sits on another split leaf (``clknet_2_2__leaf_clknet_free_14``'s far group, 41.8 ps from the leaf
buffer at FF). The repair timed that new leaf from placement with the 8 ps margin, and the routed leaf came out later.
A hold round on the routed and extracted layout, as its own stage after route repair, would close it. Each such round
costs another route, unless the route holds the kept wires (``flow/route_held.tcl``), which is the ECO's route now.

Hand-off views of r15
---------------------

``make views`` on r15's final database (LEF, netlist, SPEF at slow, typical and fast, a Liberty for each corner,
each in a session of its own, and the SDC of both modes) took 8 minutes, 08:28 to 08:36, into ``build/tsu/views/``.
Each view was then checked once with ``scripts/check_views.tcl`` (the sessions that ``make views-check`` runs, called
one by one): the LEF has no difference over 1,102 pins, the netlist none over 109,111 instances and 395,433 pins, and
each Liberty none over 2,897 arc values within 1.0 ps at its corner.
