r09: placed clock trunk, global and detailed routing
=====================================================

The r08 placement was copied into its own build folder, and the committed flow ran from the clock-tree stage on
(``make cts global-route``, then ``make gds``), with ``flow/cts.tcl`` building its own trunk from the ``clk`` pin. The stage
is the second attempt at the insertion cap. Its layout is given in the specification, section Clock tree.

``scripts/insertion_delay.tcl`` on the tree stage, placement parasitics::

  clk    register  24908    208.8    353.9  lanes[3].u_lane.merge.out_entry[30]$_DFF_P_/CLK
  clk    sram         17    200.0    353.5  lanes[3].u_lane.refetch.buffer.macro/clk
  clk    gate        272     60.5    232.8  _163721_/CLK
  port registers on clk: 1083, latest arrival 248.3 to 347.3 ps, skew 99.0 ps
  FAIL: latest insertion on clk 353.9 ps exceeds 350 ps

=================================  ==============  ==============
Figure                             r08 tree stage  r09 tree stage
=================================  ==============  ==============
latest arrival, registers (SS)     490.8 ps        353.9 ps
latest arrival, SRAMs (SS)         496.0 ps        353.5 ps
earliest arrival, registers (SS)   206.5 ps        208.8 ps
hold endpoints before repair       6,406           3,949
hold buffers                       17,872          9,596
setup WNS after repair (SS)        +64.9 ps        +120.2 ps
hold WNS after repair (FF)         +7.9 ps         +7.6 ps
cells after repair                 118,658         110,141
utilization after repair           57.1%           56.0%
=================================  ==============  ==============

Global route had no overflow on any layer (21.1% of the resources, 1,046,322 um of wire). After repair on its parasitics,
setup WNS is +88.9 ps at SS and hold WNS +8.3 ps at FF, with 111,077 cells at 56.1%. The merge recurrence keeps +318.5 ps,
and the worst path is the merge's head-to-output register path (+88.9 ps, 16 cells).

The detailed router, on 8 threads, took 14 minutes for pin access and 35 minutes for its first pass, which left 44,278
markers at a peak of 37.9 GB. Later passes left 5,997 and then 4,132 markers, about 40 minutes each. A first trial of the
same stage on the r08 database, run beside it on 6 threads, was stopped by the machine's memory limit.
Later passes needed fewer: 104 markers after the fourth, 2 after the fifth, and none after the sixth. Detailed routing
took 2 hours 22 minutes in all, with 840,300 um of signal wire and 1,238,225 vias. Fill and the final views took 3 minutes
and the GDS 13 seconds.

Sign-off
--------

``signoff run signoff/tsu.toml -j 12 --record`` on the final database and GDS took 27 minutes::

  SIGNOFF FAIL tsu (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical, sdc;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC (0 markers beyond the stock ones), LVS, placement, macros, grid, crossings, equivalence with the synthesized
netlist, gate-level simulation, power (84.89 mW at SS on the workload), mutants, coverage and the goals passed. Every
failing item is in ``signoff/pending``:

=============  ==========================================================  ================================================
Check          Item and figure                                             Cause
=============  ==========================================================  ================================================
slack          hold at FF, func and shift: -5.45 ps on 8 of 52,140         skew between two gated branches (85 ps at FF)
               endpoints
electrical     slew at SS: 10 pins over 320 ps, worst 359.6 ps             long scan-in and repair wires
electrical     port buffers: the 16 scan outputs and 4 more                stitching connects them after repair
clocks         clock slew at TT: 77.7 ps against 60 on 32 pins             one lane 3 leaf
ir             6.54% on VDD and 5.77% on VSS against 3%                    the mesh between the 50 um feed points
sdc            scan_in and scan_out have port delays in func               the test ports have no func budget
rtl            1,328 registers, axi_bready, 4 SRAM inputs                  flops renamed by synthesis's memory passes
=============  ==========================================================  ================================================

Setup slack at SS is +111.7 ps in func. The mean clock arrival on ``clk`` at SS is 276.2 ps, and the port registers lie
within 51.3 ps of it (limit 62.5 ps). The drop is a broad bowl over the middle rows, from 0.621 V near the top and bottom
edges to 0.589 V at the lane 1 run directory, so the grid between the feed points, not one macro's connection, is short.

With those rows in place, a second run (``signoff run signoff/tsu.toml -j 12``, 35 minutes beside a CI trial) reads::

  SIGNOFF OPEN tsu (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical, sdc;
  not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed there, on the figures that the first run wrote.

The flow's own final report extracts the layout without via resistance, which sign-off gives, and read setup +261.7 ps
and hold -42.1 ps. Its figures are not used. ``scripts/insertion_delay.tcl`` now reads the sign-off run's slow-corner SPEF.
