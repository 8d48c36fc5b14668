ECO of r15: the kit update on the frozen block's best layout
=============================================================

The kit-update ECO (``eco/``, ``doc/eco.rst``) on r15's final database, with the flow of commit e2044e3. r15's final
database was first written again from its route-repaired layout (``flow/final.tcl``). Its netlist came out the same,
byte for byte, as the one that r15's hand-off views hold. The updated kit was ``build/kit/`` from ``make kit``.

Repair and route
----------------

``eco/eco.tcl`` (4 threads, 11 minutes) read r15 with the updated rules. Before repair it read setup +65.8 ps at the
slow corner, hold -1.5 ps at the fast one, no slew, capacitance or fanout miss, and the latest ``clk`` arrival at
345.4 ps (``u_axi_master.fetch_data_valid[3]``). It added 67 cells and resized and removed none, leaving 124 nets to
route. ``eco/eco_route.tcl`` (8 threads) routed them incrementally over the whole die in 1 h 41 min at a peak of
45.1 GB. The router reported 192 markers after its first pass, then 10, 14 and 0. The ECO's own report then read
setup +65.8 ps, hold +3.8 ps, and no electrical miss.

Sign-off run
------------

``signoff run signoff/tsu_eco.toml -j 8 --record``, 30 minutes::

    SIGNOFF FAIL tsu_eco (not signed off): 28 passed; failed: clocks

==============================  ===================================================  ==============================
Item                            ECO of r15                                           r15 (installed kit)
==============================  ===================================================  ==============================
setup at SS, func               +65.8 ps                                             +78.0 ps
hold at FF, func and shift      +3.84 ps, pass                                       -1.69 ps on 1 endpoint
port-register skew, SS          75.1 ps (limit 62.5), ``fetch_data_valid[3]`` at     72.1 ps
                                320.0 ps against the mean of 244.9, 2 registers
                                over
port-register skew, TT / FF     69.5 / 66.3 ps                                       66.7 / 63.8 ps
frozen (logic, ports, pins,     pass; changed cells 0.06% of the frozen ones         n/a
pin order, outline, placement)
electrical, routing, DRC, LVS   pass; 0 DRC beyond stock                             pass
IR, equiv, sdc, rtl, gatesim    pass                                                 pass
power, wire, cell area          84.89 mW, 841,610 um, 17,648.3 um2                   84.59 mW, 841,486 um, 17,641.2
==============================  ===================================================  ==============================

The three port-skew misses now stand in ``signoff/pending`` as the ECO's rows. A second run of the same command,
with them in place, 29 minutes::

    SIGNOFF OPEN tsu_eco (not signed off): 28 passed; open: clocks

Its figures equal the first run's. Clock slew reads 56.1 ps at TT, and the static IR drop 2.42% (15.3 mV) on VDD and
2.29% on VSS.

Own checks on the ECO
---------------------

- ``scripts/changed_cells.py`` (``make eco-changed-cells``): 67 added, 0 removed, 0 resized, 67 of 109,094 placed
  standard cells of the frozen DEF, 0.06%, within 8%.
- ``scripts/insertion_delay.tcl`` on the ECO sign-off SPEF (``make eco-insertion-delay``): latest ``clk`` arrival
  345.4 ps at ``fetch_data_valid[3]``, within the 350 ps cap. The SRAMs' latest is 285.0 ps and the clock gates'
  193.2 ps; the latest ``pclk`` arrival is 134.5 ps.
- ``scripts/banned_cells.py``: no banned cell and no sub-1x cell. ``scripts/slvt_share.py``: 104 SLVT cells of 109,161,
  0.10%.

Hand-off views
--------------

The ECO's views (LEF, netlist, SPEF and Liberty at slow, typical and fast, each in a session of its own with the
updated kit's rules, and the SDC of both modes) were built in 9 minutes into ``build/tsu_eco/views/``. Each was then
checked once with ``scripts/check_views.tcl`` against the ECO database (the sessions of ``make eco-views-check``, called
one by one). The LEF showed no difference over 1,102 pins, and the netlist none over 109,178 instances and 395,567 pins.
Each Liberty showed none over 2,897 arc values within 1.0 ps at its corner (slow, typical, fast).
