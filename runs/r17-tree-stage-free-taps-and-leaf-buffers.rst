r17: a clean rebuild with free taps of at most 50 um and leaf buffers at their registers
======================================================================================

r17 is the first layout built by make from an empty build folder since the constraints changed after r12's route
(commit b96cd05): ``make BUILD=build/r17 build/r17/final/tsu.gds`` at commit 1c99278, then the sign-off run. Its tree
stage differs from r12's in two ways (``flow/cts.tcl``, FREE REGISTER TAPS and LEAF BUFFERS AT THEIR REGISTERS), and
its detailed routes run on 14 threads in place of 8.

Cause taken up
--------------

r15's port-register skew miss and its latest clock arrival sat on ``u_axi_master.fetch_data_valid[3]``, under a leaf of
the free register tap ``clknet_free_16``. Measured on r12's tree (``build/tsu/cts.odb``): the 16 free taps, grouped by
count alone, took about 44 registers each, and four of them spread over 96 to 139 um. The tree builder put the leaf
buffers of three of those subtrees 63 to 66 um from the middle of their registers, up to 78 um from the farthest one.
A leaf net reaches registers, so the global router gives it the signal layers, and at global route 95 register clock
pins read over 60 ps of slew at SS (up to 181.7 ps). Route repair then split those leaves behind one more buffer, and
that stage and its wire made the late register.

The tree stage now splits the free registers into taps of at most 64 registers and at most 50 um across, as the clock
gates' clones are, without splitting below 21 registers (one more than the tree builder's cluster), and moves each
leaf buffer that stands more than 15 um from the middle of its registers to that middle.

Trials on r12's placement
-------------------------

Both trees were built by the tree stage and taken through the global-route stage from r12's ``placed.odb``, side by
side on 4 threads each. The figures from the global route are from a session that reads the repaired database,
estimates from the global routes and times at SS (arrival at a clock pin midway between early and late, as the
constraints' mean counts it; port registers as route repair's port window finds them).

=====================================  ========================  ========================
Item                                   r12's tree stage          span of 50 um, no minimum
=====================================  ========================  ========================
free taps                              16 (43 to 45 registers)   53 (1 to 44 registers)
leaf buffers moved                     none                      32 (15.2 to 35.4 um)
setup / hold after the tree's repair   +61.9 / +9.6 ps           +64.2 / +8.4 ps
setup / hold at global route           +57.8 / +7.9 ps           +31.0 / +10.0 ps
clock pins over 60 ps of slew, SS      95, up to 181.7 ps        6, up to 76.0 ps
port registers from the mean           -50.0 to +38.5 ps         -75.4 to +37.4 ps
latest register clock arrival          303.3 ps                  303.1 ps
=====================================  ========================  ========================

Split by span alone, nine taps held a single register, and port registers on such taps came up to 75.4 ps before the
mean. The minimum of 21 registers went into r17 without a further trial (commit 1c99278).

The run
-------

Flow stages, each on 4 threads except the detailed routes on 14. The trials above ran beside global placement, and the
placement trials of ``runs/ci-time.rst`` beside the tree stage and global route; nothing else ran beside the routes.

==================================  ============  ==================================================================
Stage                               Time          Result
==================================  ============  ==================================================================
synthesis                           2 min 33 s    the netlist of the frozen RTL
floorplan and power grid            1 min 57 s    the fixed outline, the grid of r12, its supply check
global placement                    17 min 52 s   setup +125.2 ps, hold -18.9 ps at the stage's report
placement, scan stitching           4 min 10 s    setup +111.1 ps, hold -15.8 ps
tree stage                          3 min 47 s    32 leaf buffers moved; setup +30.2 ps, hold +7.0 ps after repair
global route and repair             21 min 33 s   no overflow; setup +59.0 ps, hold +7.4 ps
detailed route                      1 h 50 min    36,939 markers after the first pass, 4,365, 2,960, then 0; peak 44.5 GB
route extraction and repair         7 min 26 s    routed: setup +72.8 ps, hold -7.6 ps at FF, 5 electrical misses
==================================  ============  ==================================================================

The detailed route's passes took 28, 35, 24 and 17 minutes, against 47, 63, 42 and 29 on 8 threads for r12's layout.
At its peak the router held 44.5 GB of the machine's 47, so a 16 GB swap file stood by from the second pass on; the
swap held nothing when checked during the later passes.

At global route, by the same session as the trials: port registers from -46.5 to +34.9 ps about the mean of 247.5 ps,
37 register clock pins over 60 ps of slew at SS (up to 102.7 ps, on nine leaf nets, three of them leaves of free taps
whose registers lie apart), and the latest register clock arrival 295.1 ps (r12: 303.3 ps).

Route repair: no port register more than 50 ps from the mean, so none got a delay buffer; seven leaf nets over 60 ps
split behind 20 buffers; 73 hold buffers in func (287 endpoints under the 8 ps margin) and 636 in scan shift (425
endpoints, shift hold -63.7 ps before; r15 took 44 for 33); 972 cells added or resized, none removed, 1,817 nets
routed again.

Route after repair: stopped
---------------------------

The incremental route of those 1,817 nets ran from 18:31. Its first two passes over the die took 23 and 25 minutes and
left 5,025 and 1,161 markers; the third stopped with DRT-1231 on ``u_axi_master.pack_entries[594]``'s D pin, which a
new cell beside it had left without an access point. ``route_incremental`` removed that net's wires and ran the router
again, as it is written to: pin access and two more passes over the die (24 minutes each, 6,108 and 2,254 markers),
then 2,070, 1,867, 1,801 and 1,779 markers in passes of under two minutes each. At 20:26, with the markers falling by
1% to 3% a pass, the run was stopped; peak 45.6 GB.

Of the 1,801 markers after the fourth pass of the second round, 1,623 lie in one window at the west edge, x under
20 um and y from 100 to 120 um, where the binner's input pins enter: 821 shorts, 572 end-of-line keep-outs, 172 metal
spacing, most on M2 and M3. In the 20 x 20 um window around y = 104 um the route repair's placement holds 2,305 cells,
963 of them hold buffers of all stages. The shift-mode hold repair put 636 buffers into the design at once, for 425
endpoints (r15: 44 for 33), the worst the scan input of ``u_distributor.buffer_data[2][2]`` at -63.7 ps. The new free
taps changed which registers' clocks the scan hops join; which hops take the buffers, and how many of them went into
that window, has not been measured. Global route and its repair saw none of them, since the flow repairs hold in scan
shift only after routing.

Status and next step
--------------------

r17 is not signed off, and r15 stays the frozen block's best layout. r17's detailed route itself (``route.odb``, 0
markers) and the tree behind it are sound: port registers within -46.5 and +34.9 ps of the mean at global route, and
the latest register clock arrival 8 ps earlier than r12's. The next run repairs hold in scan shift at global route as
well, where its buffers are placed and routed with the rest, so that route repair is left with the few that the
extracted parasitics add.

A first trial of that (t19, not committed): r17's ``cts.odb`` through the global-route stage on 8 threads with
``repair_shift_hold constraints/tsu.sdc 10`` after the functional hold repair. Before repair it read r17's figures
(setup +6.3 ps, hold -5.6 ps); the functional repair then added 414 hold buffers, and scan shift read -52.1 ps on 315
endpoints and took 351 more. A new session on its database read setup +59.0 ps and hold +7.4 ps in func, r17's own
figures, so the shift buffers cost the functional mode nothing there. The stage's own last report, taken after the
functional constraints were read over the shift ones, read setup -3,221 ps, since reading constraints again does not
undo the other mode's; so the change needs its report in a session of its own, or before the shift repair, before it
lands.
