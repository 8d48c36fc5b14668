r14: route repair of r12 with the slow clock leaves split in parallel
=====================================================================

r14 is r12's routed layout (``build/tsu/route.odb``, routed at commit 155fcdf, and its extraction) taken through route
repair a third time, with the flow of commit f0a6347. Everything before detailed routing is r12's. It tried the fix
that r13's record named for its three misses, which all came from the clock leaf split's buffers in series.

Changes against r13
-------------------

- **Leaf split in parallel.** Each group of far sinks on a slow clock leaf got a new buffer of the leaf driver's master
  on the driver's own input net, at the group's centre, so that the far sinks stayed at the driver's depth in the tree.
  A driver left without sinks was removed (5 of the 10 split leaves).
- **Parasitics of changed nets.** The nets that gained or lost a pin before timing repair (gates, the port-delay buffer,
  the split) were dropped from the routed SPEF and estimated from placement (``flow/spef_filter.tcl``): 67 nets, 30 of
  them in the SPEF. r13 had timed a split leaf with the wires of the sinks it had lost.
- **Hold margin** 8 ps in place of 5, in func and in shift: sign-off read up to about 7 ps less than the repair on the
  nets that the repair touched (r12: +0.03 ps at FF with 5 ps; r13: -2.26 ps).
- Route repair sets back to PLACED only the cells that it locked (commit 4779955), so the macros stay locked.

Route repair
------------

The repair session on r12's as-routed extraction (setup +78.1 ps, hold -18.0 ps): 16 scan-out gates, one port-delay
buffer, 10 clock leaf nets over 60 ps at the slow corner with 20 new buffers, 3 buffers and 1 resize for slew, no setup
miss, 324 hold endpoints short in func (95 buffers), and hold in shift from -81.8 ps to +8.0 ps (64 buffers). In all
431 cells added or resized and 5 removed; 835 nets were routed again, 14 of them clock nets.

``flow/route_repair_route.tcl`` on 8 threads, from 03:48 to 05:28: pin access 7 minutes; first pass 43 minutes, 1,928
markers; second pass 44 minutes, 184; third to fifth passes 2 minutes in all, 109, 12 and 0 markers. No pin lost its
access point, so the route did not begin again (r13: 3 h 20 min). Peak 42.4 GB; 841,670 um of wire.

Sign-off run
------------

``signoff run signoff/tsu.toml -j 8 --record`` on r14's final database and GDS, 28 minutes::

    SIGNOFF OPEN tsu (not signed off): 26 passed; open: slack, clocks

Both open checks fail on items that signoff/pending lists (from r13), so the verdict is OPEN, not PASS.

==============================  =========================================  =========================================
Item                            r14                                        r13
==============================  =========================================  =========================================
setup at SS, func               +77.9 ps                                   +78.1 ps
hold at FF, func and shift      -27.5 ps, 24 endpoints (421.4 ps in all)   -2.26 ps, 2 endpoints
worst hold endpoint             ``u_egress.lane_fifos[1].u_fifo``          ``u_axi_master.beat_valid[3]``'s scan
                                ``.count[2]``                              input
port-register skew, SS          80.3 ps (limit 62.5),                      72.8 ps, ``fetch_data_valid[3]``
                                ``u_axi_master.spill_response_valid[3]``
                                at 322.5 ps against the mean of 242.2
port-register skew, TT / FF     75.9 / 74.5 ps                             67.2 / 64.1 ps
clock slew at TT                pass                                       57.2 ps, pass
DRC beyond stock, routing, LVS  0, pass, clean; router 0 markers           0, pass, clean; router 36 markers
power, wire                     84.55 mW, 841,670 um                       84.56 mW, 840,892 um
==============================  =========================================  =========================================

Cause
-----

The flow's final report read hold -27.5 ps at the fast corner, as sign-off did. The capture clock of the worst path
reaches ``u_egress.lane_fifos[1].u_fifo.count[2]`` at 266.7 ps at FF, and its launch flop at 135.2 ps. Its leaf,
``clknet_2_0_0_clknet_free_16``, was one of the five whose driver lost every sink, and its new buffer
``clock_leaf_split_14`` takes 100.5 ps at FF from its input, most of it wire: the input net,
``clknet_0_clknet_free_16``, the root of that free tap's subtree, now drives 10 new buffers and 3 of the old ones over
x = 129 to 232 um and y = 63 to 188 um, with 430 um of wire (190 on M5, 106 on M4, 78 on M6, 32 on M7 and 25 on M2 and
M3) and 91.1 fF. The tree builder had placed that subtree's leaf buffers near its root, 45 to 60 um from their sinks;
the parallel buffers moved each leaf's fan-out to its sinks and so carried the root's net across the die. The late
port registers of the AXI master hang on split leaves of the same kind.

So neither placement of the split buffers serves: in series (r13) the leaf net still reached its near sinks and ran on
M2 and M3 to the far buffers; in parallel (r14) the long wire moved up one level. The next attempt, r15, keeps the
series buffers and gives the near sinks a buffer of their own too, so that the leaf reaches only buffers and routes
on M4 to M7.

The ECO's repair session on r14's final database stopped at its clock leaf split, whose first buffer name the frozen
layout already held; names now take the first free number. Before repair it read, with the updated kit, setup
+65.7 ps, hold -29.9 ps and a latest clock arrival of 363.9 ps at ``u_egress.lane_fifos[0].u_fifo.count[3]``.

Views on r13
------------

The frozen block's hand-off views ran for the first time, on r13's final database (commit 7d87eb9), into a scratch
folder: LEF, netlist, SPEF at slow, typical and fast, Liberty at each of the three corners (each in a session of its
own) and the SDC of both modes, 10 minutes in all. Each view then passed its check once: the LEF with no difference
over 1,102 pins, the netlist over 108,914 instances and 395,039 pins, and each Liberty with no difference over 2,897
arc values within 1.0 ps at its corner. These views are of r13's layout, which r14 replaced, so they are not the
hand-off set.
