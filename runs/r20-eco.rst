ECO of r20: the kit update on the signed-off frozen block
=========================================================

The kit-update ECO (``eco/``, ``doc/eco.rst``) on r20's final database, the layout that ``SIGNOFF PASS`` signs off
(``runs/r20-rtl-52a358a.rst``). The updated kit was ``build/kit/`` from ``make kit``. The ECO of the flow of commit
4024543 is signed off: ``SIGNOFF PASS``, 29 checks passed. The ECO of commit 75658e3 before it failed one check; it
is recorded below, under Earlier runs.

Signed-off ECO, commit 4024543
------------------------------

Repair
~~~~~~

``eco/eco.tcl`` (4 threads, 13 minutes with its extraction session). With the updated rules it read r20 at setup
+109.5 ps at the slow corner, hold +7.3 ps at the fast one, 11 pins over the 320 ps slew limit, all on ``net7092``,
and a latest ``clk`` arrival of 320.0 ps. It then:

- split 9 nets with 16 buffers (``eco/slew_split.tcl``, loads beyond 15 um grouped within 20 um boxes, each group
  behind a BUFx4): ``net7092`` (323.5 ps) into groups of 38 and 9 loads, ``net10639`` (291.4 ps) into 6 groups,
  ``_088303_`` into 2, and 6 nets of 295.4 to 314.8 ps with one far load each;
- left ``_089774_`` as it is, a TIELO net to 40 SRAM write-data pins read at 1,297.7 ps from no drive, since its driver
  has no input;
- found nothing for ``repair_design`` or setup repair, and no clock leaf over 60 ps;
- repaired hold on 10 endpoints from -21.5 ps (``lanes[0].u_lane.merge.slot[666]``'s scan input, behind a split net
  now timed from placement) to +8.0 ps with 2 buffers; shift hold stood at +8.0 ps;
- added 18 cells and moved, resized or removed no frozen cell, leaving 29 nets to route (0 clock nets).

Route
~~~~~

``eco/eco_route.tcl`` (14 threads) routed the 29 nets incrementally over the whole die: detailed route 1 h 16 min at a
peak of 45.0 GB, 339 markers after the first pass, then 10, 3 and 0; the session with fill, extraction and report took
1 h 27 min. The ECO's own report then read setup +109.7 ps, hold +7.3 ps, 0 slew, capacitance or fanout violations,
latest ``clk`` arrival 320.0 ps and latest ``pclk`` arrival 135.1 ps. The GDS (``make eco-gds``) took 1 minute.

Sign-off run
~~~~~~~~~~~~

``make eco-signoff-run`` (``signoff run signoff/tsu_eco.toml -j 8 --record``), 44 minutes, with ``signoff/pending``
empty::

    SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start of the same run, with the pending row of the ECO of commit 75658e3 still listed, failed ``electrical``
on that row alone (``nothing fails under the pending row tsu_eco:electrical:slew/*: remove the row``) and was stopped
after 11 minutes; the row was removed and the run started again.

==============================  ===================================================  ==============================
Item                            ECO of r20, commit 4024543                           r20 (installed kit)
==============================  ===================================================  ==============================
setup at SS, func               +109.7 ps                                            +125.9 ps
hold at FF, func and shift      +7.29 ps                                             +6.32 ps
port-register skew, clk         48.2 / 39.9 / 35.4 ps at SS / TT / FF, mean          47.3 / 39.0 / 34.7 ps, mean
                                247.0 ps at SS, 0 of 1,056 over                      244.3 ps
clock slew, TT                  49.4 ps, 0 of 24,955 pins over                       47.2 ps
signal slew                     none over; worst 287.1 ps at SS                      worst 314.2 ps at FF, none over
                                (``lanes[2].u_lane.merge.head[201]``'s scan input)
frozen (logic, ports, pins,     pass; 18 cells added, 0 removed, resized or moved,   n/a
pin order, outline, placement)  0.02% of the frozen ones
routing, DRC, LVS               pass; 82,042 deck markers in rules that stock        pass
                                blocks break too
IR, equiv, gatesim, rtl, sdc    pass; IR 2.42% (15.3 mV) on VDD, 2.30% on VSS         pass
power, wire, cell area          84.93 mW, 833,527 um, 17,624.7 um2                   84.68 mW, 833,320 um, 17,622.9
==============================  ===================================================  ==============================

Own checks and views
~~~~~~~~~~~~~~~~~~~~

Each ``make`` step of ``make eco-signoff``, run one by one beside and after the sign-off run:

- ``make eco-changed-cells``: 18 added, 0 removed, 0 resized of 108,540 placed standard cells in r20's DEF, 0.02%,
  within 8%.
- ``make eco-insertion-delay`` on the sign-off run's SS parasitics: latest ``clk`` arrival 320.0 ps
  (``u_axi_master.beat_data[979]``), within the 350 ps cap; the port registers lie between 214.9 and 307.7 ps.
- ``make eco-check-cells``: no banned and no sub-1x cell; 108 SLVT cells of 108,558, 0.10%; the counter-wrap check
  passes.
- ``make eco-scan-shift``: the scan shift simulation on the ECO netlist passes all 16 chains, every ``scan_out`` stays
  low in functional cycles, and all 24,949 flops end equal with ``scan_in`` held, toggled and inverted.
- ``make eco-views`` built the LEF, netlist, SPEF and Liberty at slow, typical and fast and the SDC of both modes into
  ``build/tsu_eco/views/`` (13 minutes); ``make eco-views-check`` passes: LEF 1,102 pins, netlist 108,575 instances,
  Liberty 2,897 arc values at each corner within 1 ps.

Earlier runs
------------

First repair, flow of commit 2188a1d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` started the ECO's repair beside r20's sign-off run, with the flow of commit 2188a1d. With the updated
rules it read r20 at setup +109.5 ps at the slow corner and hold +7.3 ps at the fast one, and 11 pins over the 320 ps
slew limit, all on ``net7092``: a BUFx10 with 57 loads spread over 36 um, its far loads at up to 323.5 ps (sign-off
had read 296.6 ps at SS and 314.2 ps at FF there with the installed kit). ``repair_design`` counted one net repaired
and changed no cell, since it times a net that it repairs from placement, and the session added only 2 hold buffers.
Its route was stopped ten minutes in, since the ECO's sign-off would have read those pins over the limit at every
corner.

ECO of commit 75658e3: repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 75658e3 adds ``eco/slew_split.tcl`` ahead of ``repair_design``: each signal net with a load over 288 ps on its
extracted wires, at either corner, has its loads beyond 15 um from the driver grouped within 20 um boxes, each group
behind a BUFx4 halfway from the driver. ``eco/eco.tcl`` (4 threads, 18 minutes with its extraction session) then:

- split 10 nets with 20 buffers: ``net7092`` (323.5 ps) into groups of 38 and 9 loads; ``_089774_`` (1,297.7 ps), the
  output of a TIELO cell to 10 write-data pins of each of four SRAMs 28 um apart, whose slew the timer gives from no
  arc and which sign-off's slew check does not list: its 4 buffers serve nothing, and the split should skip nets
  driven by tie cells; 8 nets of 291 to 315 ps,
  most with one far load;
- found nothing more for ``repair_design`` or setup repair, and no clock leaf over 60 ps;
- repaired hold on 10 endpoints from -21.5 ps (``lanes[0].u_lane.merge.slot[666]``'s scan input, behind a split net
  now timed from placement) to +8.0 ps with 2 buffers; shift hold stood at +8.0 ps;
- added 22 cells and moved, resized or removed none, leaving 34 nets to route.

ECO of commit 75658e3: route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/eco_route.tcl`` (14 threads) routed the 34 nets incrementally over the whole die in 1 h 6 min at a peak of
45.8 GB: 469 markers after the first pass, 4, then 0. The ECO's own report then read setup +109.8 ps, hold +7.3 ps,
latest ``clk`` arrival 320.0 ps, and 4 slew misses, all at the inputs of the 4 buffers behind the TIELO
(``slew_split_1619998`` to ``slew_split_1920001``, 0.71 to 2.21 ns). The GDS took 4 minutes.

ECO of commit 75658e3: sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff-run`` (``signoff run signoff/tsu_eco.toml -j 8 --record``), 36 minutes::

    SIGNOFF FAIL tsu_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===================================================  ==============================
Item                            ECO of r20, commit 75658e3                           r20 (installed kit)
==============================  ===================================================  ==============================
setup at SS, func               +109.8 ps                                            +125.9 ps
hold at FF, func and shift      +7.33 ps                                             +6.32 ps
port-register skew, clk         48.2 / 39.9 / 35.4 ps at SS / TT / FF, mean          47.3 / 39.0 / 34.7 ps, mean
                                247.0 ps at SS, 0 of 1,056 over                      244.3 ps
clock slew, TT                  49.4 ps                                              47.2 ps
signal slew                     **4 pins over in every mode and corner**,            worst 314.2 ps at FF, none over
                                the 4 buffers' inputs at 2.21, 1.84, 1.27 and
                                0.71 ns at FF
frozen (logic, ports, pins,     pass; 22 cells added, 0 removed, resized or moved,   n/a
pin order, outline, placement)  0.02% of the frozen ones
routing, DRC, LVS               pass; 82,058 deck markers in rules that stock         pass
                                blocks break too
IR, equiv, gatesim, rtl, sdc    pass; IR 2.42% (15.3 mV) on VDD                      pass
power, wire, cell area          84.93 mW, 833,852 um, 17,625.1 um2                   84.68 mW, 833,320 um, 17,622.9
==============================  ===================================================  ==============================

The miss is the ECO script's: the four buffers turned a net that the timer reads with no drive, and whose SRAM loads
no check lists, into four listed buffer inputs. Commit 4024543 makes the split leave any net whose driver has no
input. Its repair session on r20 (into a build folder of its own, then taken as ``build/tsu_eco``) splits the other
9 nets with 16 buffers, repairs hold as before with 2 buffers, and adds 18 cells with 29 nets to route: the ECO signed
off above.

ECO of commit 75658e3: own checks and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scripts/banned_cells.py`` on the ECO netlist: no banned cell and no sub-1x cell. ``scripts/slvt_share.py``: 108
  SLVT cells of 108,562, 0.10%.
- The ECO's views (LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC of both modes) were built into
  ``build/tsu_eco/views/`` beside the sign-off run (``make eco-views``, 11 minutes).
- The view checks, the changed-cell script and the insertion delay on the sign-off SPEF did not run. A
  ``make eco-views-check`` given ``-o`` for the ECO databases started the ECO's repair again in ``build/tsu_eco``,
  since its recursive make does not take the flag; the repair deletes its outputs first, and it was stopped, but the
  ECO's database was gone. The sign-off run, already reading it, finished. The changed-cell share stands as the
  ECO's own count (22 of 108,540, 0.02%) and sign-off's ``frozen`` check; the latest clock arrival as the ECO's own
  report (320.0 ps with the updated rules). Since commit 2486f8c the view steps' inner make has no rule for the ECO's
  databases, so it cannot start the ECO again.
