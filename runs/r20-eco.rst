ECO of r20: the kit update on the signed-off frozen block
=========================================================

The kit-update ECO (``eco/``, ``doc/eco.rst``) on r20's final database, the layout that ``SIGNOFF PASS`` signs off
(``runs/r20-rtl-52a358a.rst``), with the flow of commit 75658e3. The updated kit was ``build/kit/`` from ``make kit``.

First repair
------------

``make signoff`` started the ECO's repair beside r20's sign-off run, with the flow of commit 2188a1d. With the updated
rules it read r20 at setup +109.5 ps at the slow corner and hold +7.3 ps at the fast one, and 11 pins over the 320 ps
slew limit, all on ``net7092``: a BUFx10 with 57 loads spread over 36 um, its far loads at up to 323.5 ps (sign-off
had read 296.6 ps at SS and 314.2 ps at FF there with the installed kit). ``repair_design`` counted one net repaired
and changed no cell, since it times a net that it repairs from placement, and the session added only 2 hold buffers.
Its route was stopped ten minutes in, since the ECO's sign-off would have read those pins over the limit at every
corner.

Repair
------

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

Route
-----

``eco/eco_route.tcl`` (14 threads) routed the 34 nets incrementally over the whole die in 1 h 6 min at a peak of
45.8 GB: 469 markers after the first pass, 4, then 0. The ECO's own report then read setup +109.8 ps, hold +7.3 ps,
latest ``clk`` arrival 320.0 ps, and 4 slew misses, all at the inputs of the 4 buffers behind the TIELO
(``slew_split_1619998`` to ``slew_split_1920001``, 0.71 to 2.21 ns). The GDS took 4 minutes.

Sign-off run
------------

``make eco-signoff-run`` (``signoff run signoff/tsu_eco.toml -j 8 --record``), 36 minutes::

    SIGNOFF FAIL tsu_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===================================================  ==============================
Item                            ECO of r20                                           r20 (installed kit)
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
input. Its repair session on r20 (into ``build/tsu_eco_fix``, 18 minutes) splits the other 9 nets with 16 buffers,
repairs hold as before with 2 buffers, and adds 18 cells with 29 nets to route. That ECO has not been routed or signed
off; the miss stands in ``signoff/pending`` as the ECO's rows until it is.

Own checks and views
--------------------

- ``scripts/banned_cells.py`` on the ECO netlist: no banned cell and no sub-1x cell. ``scripts/slvt_share.py``: 108
  SLVT cells of 108,562, 0.10%.
- The ECO's views (LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC of both modes) were built into
  ``build/tsu_eco/views/`` beside the sign-off run (``make eco-views``, 11 minutes).
- The view checks, the changed-cell script and the insertion delay on the sign-off SPEF did not run. A
  ``make eco-views-check`` given ``-o`` for the ECO databases started the ECO's repair again in ``build/tsu_eco``,
  since its recursive make does not take the flag; the repair deletes its outputs first, and it was stopped, but the
  ECO's database was gone. The sign-off run, already reading it, finished. The changed-cell share stands as the
  ECO's own count (22 of 108,540, 0.02%) and sign-off's ``frozen`` check; the latest clock arrival as the ECO's own
  report (320.0 ps with the updated rules).
