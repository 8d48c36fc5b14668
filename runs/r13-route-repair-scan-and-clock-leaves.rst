r13: route repair of r12 with scan outputs gated, clock leaves split and hold repaired in shift
================================================================================================

r13 is r12's routed layout (``build/tsu/route.odb``, routed at commit 155fcdf) taken through route repair again, with
three changes made for the three sign-off misses that r12's repaired layout left (commit b96cd05). Everything before
detailed routing is r12's.

Causes
------

**Clock slew at TT.** r12's 66 clock pins over 60 ps sat on a few leaf nets of the free register taps. On the worst,
``clknet_2_3_0_clknet_free_8`` (a BUFx16f driving 13 flops 45 to 60 um away), the driver's own output slew was 13 ps
and the far pins read 140 ps: the net ran 26 um on M2 and 41 um on M3 besides 63 um on M4 and M5, and its driver saw
about 1.6 kOhm between its near 2 fF and its far 17 fF (the timer's pi model). The flow sets
``set_routing_layers -clock M4-M7``, but the global router applies the clock layers only to clock nets that reach no
register, so every leaf routes on the signal layers: over all clock nets, 15.2 mm of wire lay on M2 and 26.9 mm on M3,
against 23.8 mm on M4, 9.5 on M5 and 2.6 on M6. The slew there is the wires', so the slow corner reads about what TT
does (141.6 against 140.0 ps on the worst pin).

Route repair now takes each clock net with a register clock pin over 60 ps at the slow corner and drives its sinks
beyond 15 um from the driver by new buffers of the driver's master, one for each group of sinks within 20 um of each
other, at the group's centre (``flow/clock_leaf_split.tcl``). The net from the driver to the new buffers then reaches
no register and routes on M4 to M7.

**Hold in shift from scan_in[10].** The flow repaired hold in func only, where case analysis on ``scan_en`` cuts every
scan input. Route repair now reads the shift constraints over the functional ones and repairs hold again
(``flow/shift_hold.tcl``). In a first trial on r12's final database the path from ``scan_in[10]`` was unconstrained in
that view: the platform's Liberty gives the clock gate's clock arc the condition ``ENA + !ENA * SE``, and OpenSTA
passes no edge through a gate whose SE or ENA is held at 1, which ``test_mode`` and ``scan_en`` do in shift (sign-off
reads the gate without the condition). With ``test_mode`` at 0 alone the path stayed unconstrained; with ``scan_en``
left free as well it read -71.6 ps at the fast corner (sign-off: -56.5 ps at FF; the flow's reference register for the
port delay is chosen over both corners). The repair holds ``test_mode`` at 0 and leaves ``scan_en`` free.

**Scan ports in func.** Two early sign-off runs on r12's placed database (``signoff run --early``, each about 5
minutes) tried the constraints. Case analysis on ``scan_in`` in func passes ``constrained`` and ``exceptions`` (the
false path it replaces matched no path). For ``scan_out``, an output delay fails ``sdc`` ("no [[timing.port]] gives
output_ns"), and an output without one fails ``constrained``; disabling the arcs of the scan-out port buffers in func
left the same 16 outputs without a delay. No constraint alone serves, since ``scan_out`` toggles in func. Route repair
now drives each ``scan_out`` through an AND2 with ``scan_en`` ahead of its port buffer (``flow/scan_out_gate.tcl``):
it follows its chain in shift and is constant in func. The SDC holds ``scan_in`` constant in func.

Route repair
------------

The repair session (``flow/route_repair.tcl``) on r12's as-routed layout and its extraction (setup +78.1 ps, hold
-18.0 ps, 4 slew misses): 16 scan-out gates; the early port register's clock buffer; 10 clock leaf nets over 60 ps at
the slow corner, 20 buffers (two of them on SRAM clock pins, of the SRAM feed's SLVT master); no setup miss; hold in
func found 121 endpoints short; hold in shift read -71.9 ps before its repair, 38 hold buffers, and +5.0 ps after. In
all 200 cells were added or resized and 382 nets lost their wires, 12 of them clock nets.

A first attempt at the session stopped on EST-0104 (inconsistent parasitics state) after the gates, which are made in
the database, beside the estimator; the parasitics are now estimated and read again after them.
A second attempt was stopped once the trial above showed that its shift view left the gated registers unclocked; the
third is the one below.

Route after repair
------------------

``flow/route_repair_route.tcl`` on 8 threads, from 23:02 (the stage's make target had first been skipped, since make
was told to take the repaired database as up to date, and the final stage then ran on r12's repaired route; that final
database was discarded):

=======================  ===============================================================
Step                     r13
=======================  ===============================================================
round 1                  pin access 8 min; first pass 44 min, 733 markers; second pass
                         36 markers; the third pass stopped on DRT-1231 at
                         ``u_egress.lane_fifos[0].u_fifo.storage[7][13]``'s SI pin, so
                         its net (``_025946_``) lost its wires and the route began again
round 2                  first pass 769 markers; second pass 36 markers; the next 58
                         iterations took no time and left the same 36
whole stage              3 h 20 min, peak 42.8 GB; 840,892 um of wire
=======================  ===============================================================

The 36 markers left (``build/tsu/reports/route_repair_drc.rpt``): 17 shorts (11 on M2, 3 on M3, 3 on M4), 7
end-of-line keep-out, 3 end-of-line spacing, 2 metal spacing, 2 recheck and 5 cut spacing on V3 and V4. They sit in
clusters: 9 at the west edge near y = 108 um among the binner's port nets, 4 at the south edge among the scan ports, 14
around x = 115 um from y = 147 to 190 um, where the free-tap leaves were split, and the rest alone. 13 of the nets in
them are nets that this repair made. After the second pass the router's later iterations left them as they were, so
the layout is not clean: an incremental route that clears the wires of these markers' nets and routes them again is
the next step, and the stage does not yet do it.

The final stage on this layout reads setup +78.1 ps at the slow corner and hold -2.3 ps at the fast one in func
(``flow/final.tcl``, its own extraction).

Sign-off run
------------

``signoff run signoff/tsu.toml -j 10 --record`` on r13's final database and GDS, with the flow and constraints of
commit b96cd05 and the pending list of r12, took 26 minutes::

    SIGNOFF FAIL tsu (not signed off): 24 passed; failed: slack, clocks, constrained, exceptions

``constrained`` and ``exceptions`` failed only on pending rows that now match nothing (the scan ports in func), and
slack and clocks partly so; the pending list of the commit that records this run holds what is left.

==============================  ===========================================  ===========================================
Item                            r13                                          r12 after route repair
==============================  ===========================================  ===========================================
setup at SS, func               +78.1 ps                                     +78.1 ps
hold, func, SS / TT / FF        +17.0 / +5.6 / -2.26 ps (2 endpoints)        +0.03 ps at FF
hold, shift, SS / TT / FF       +17.0 / +5.6 / -2.26 ps (2 endpoints)        -51.7 / -54.7 / -56.5 ps, from scan_in[10]
worst hold endpoint             u_axi_master.beat_valid[0] into              scan_in[10] into
                                beat_valid[3]'s scan input                   u_distributor.buffer_data[1][2]
clock slew at TT                57.2 ps, no pin over 60                      140.0 ps on 66 pins
port-register skew, SS          72.8 ps (limit 62.5), 2 registers over       48.6 ps
scan ports in func              constrained and exceptions pass              16 inputs and 16 outputs unconstrained
electrical, sdc                 pass                                         pass
routing, DRC beyond stock, LVS  pass, 0, clean (router figure 0)             pass, 0, clean
static IR drop                  2.42%                                        2.42%
power at SS on the workload     84.56 mW                                     84.43 mW
wire                            840,892 um, 1,192,291 vias                   840,607 um
==============================  ===========================================  ===========================================

Sign-off's own routing check, its DRC and its LVS find nothing in the layout where the router's last report names 36
markers; which of the two is right about those 36 places has not been traced.

Both new misses come from the clock leaf split. The split buffers sit in series on the free-tap leaves, so the
registers behind them are clocked later: ``u_axi_master.fetch_data_valid[3]``, a port register, at 315.0 ps against the
mean of 242.2 ps at SS, and the latest clock arrival of the block (``scripts/insertion_delay.tcl`` on the sign-off SPEF)
rose from 325.1 to 340.3 ps, still under the 350 ps cap. Hold repair after the split timed the new leaves on placement
estimates and kept a 5 ps margin that the routed leaves did not: ``u_axi_master.beat_valid[0]`` into
``beat_valid[3]``'s scan input, both on a split leaf, reads -2.26 ps at FF in both modes, as the flow's own final
report read -2.3 ps. Splitting by a clone of the leaf's buffer on the buffer's own input net, in parallel, keeps the
stage count and should meet the slew limit without the delay; the hold repair belongs on the routed parasitics.

Own checks on r13: the scan shift simulation on the final netlist (Verilator, built in 304 s) passes all 16 chains in
its three runs, every ``scan_out`` stays low through the 64 functional cycles, and no flop differs with ``scan_in``
held, toggled or inverted.
On a copy of the final netlist with one scan-out gate's ``scan_en`` input tied high, the same check fails as it should
("scan_out not low in 2 of 64 functional cycles"; ``make scan-shift-sees-ungated``). The banned-cell check finds 0, and
the SLVT share is 104 of 108,897 cells (0.10%). The floorplan check fails on all 17 macros, whose placement status is
PLACED where it must be locked: route repair locked every placed cell around legalization and then set every locked
instance back to PLACED, the macros among them. This was so in r12's repair too, whose final database was not checked
after repair. The stage now sets back only the cells that it locked; that change has not run yet.

Open after r13: the 36 router markers; hold at FF on two scan hops of a split leaf; the port-register skew and the
latest clock arrival that the series split buffers cause; the macros' placement status.
