Kit-update ECO
==============

After the RTL and the layout of ``tsu`` were frozen, the ASAP7 kit's late update lands. This note gives what the
update changes, how the ECO carries the frozen block through it, and its figures.

The update
----------

As the requirements state it, and as ``eco/kit_update.py`` derives it from the installed kit into ``build/kit/`` at
build time (``make kit``; the installed kit stays as it is, so the frozen block still rebuilds):

- Every 0.33x-drive cell is banned, and every SLVT flop, latch and clock gate: 166 cells in all (120 of 0.33x drive,
  26 SLVT flops, 6 SLVT latches, 10 SLVT clock gates and 4 SLVT clocked cells that have a LEF view only).
- Wire capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7, in the layer RC that placement and repair estimate
  with and in the extraction rules: 185 to 562 capacitance values a layer scaled, the resistance tables kept, M8, M9
  and the pad layer unchanged.

The frozen block holds none of the banned cells (``scripts/banned_cells.py`` on every stage's netlist), so the ECO
swaps nothing, and the update reaches the block through its wires.

The ECO
-------

``make eco`` runs two OpenROAD sessions on the frozen final database, which it only reads:

1. ``eco/eco.tcl`` extracts the frozen layout with the updated rules in a session of its own and times it, then, with
   every frozen cell's wires held aside, swaps any banned cell for its allowed twin, buffers the far loads of signal
   nets whose extracted slew is over 288 ps at either corner (``eco/slew_split.tcl``: the resizer times a net it
   repairs from placement, and so left r20's worst net at 323.5 ps against 320), repairs slew and capacitance,
   buffers clock leaf nets whose far pins miss the clock slew limit, repairs setup and hold in func, and hold again in
   scan shift. Only new and resized cells move: every other cell is locked around legalization. Nets that gained, lost
   or moved a pin lose their wires; every other net keeps its frozen wires.
2. ``eco/eco_route.tcl`` routes those nets again (incrementally, over the whole die, as route repair does), fills the
   gaps, extracts the ECO database with the updated rules and reports it.

The SRAMs and pins stay where they are. ``make eco-signoff`` then runs ``signoff run signoff/tsu_eco.toml`` (the same
locked limits, the updated extraction rules at every corner, and a ``[frozen]`` table that keeps the frozen start's
logic, ports, pins, pin order, outline and placement), the changed-instance share, the insertion delay, the cell checks
and the ECO's hand-off views.

Figures
-------

The ECO ran on r15, the best routed layout of the frozen block (``runs/r15-route-repair-leaf-split-near-buffered.rst``),
with the flow of commit e2044e3; its record is ``runs/r15-eco.rst``.

==========================  ===================================  ===================================  ==================================
Figure                      frozen block, installed kit          frozen block, updated kit, before    ECO database, updated kit, after
==========================  ===================================  ===================================  ==================================
setup slack, func, SS       +78.0 ps (sign-off run of r15)       +65.8 ps (ECO's extraction, slow)    +65.8 ps (ECO sign-off run)
hold slack, func, FF        -1.69 ps (sign-off run of r15)       -1.5 ps (ECO's extraction, fast)     +3.84 ps (ECO sign-off run)
latest clock arrival, clk   339.5 ps (insertion-delay script,    345.4 ps (ECO's extraction)          345.4 ps (insertion-delay script
                            r15's sign-off SPEF)                                                      on the ECO sign-off SPEF)
changed standard cells      n/a                                  n/a                                  67 of 109,094, 0.06% (limit 8%)
==========================  ===================================  ===================================  ==================================

The middle column comes from ``eco/eco.tcl``'s own extraction of r15 with the updated rules and the kit's per-cut via
resistance, before any repair (``build/tsu_eco/reports/eco_before.txt``). The repair session added 67 cells and resized
and removed none. Its log names 9 buffers on the 4 clock leaf nets that the higher capacitance took over the slew
limit, 12 hold buffers for func and 5 for shift (shift hold -0.7 ps before, +8.0 ps after, in the flow's view), and no
slew repair; it does not itemize the other 41 cells. 124 nets were routed again, incrementally over the whole die, in
1 h 41 min at a peak of 45.1 GB: 192 markers after the first pass, then 10, 14 and 0. The flow's report after the
ECO reads setup +65.8 ps at the slow corner and hold +3.8 ps at the fast one. The changed-instance share is
``scripts/changed_cells.py`` on the ECO sign-off run's report against the frozen DEF (``make eco-changed-cells``), and
sign-off's own ``frozen`` check reads the same 0.06%.

The ECO's sign-off run (``signoff run signoff/tsu_eco.toml -j 8 --record``) passes 28 checks, the ``frozen`` check among
them, and fails ``clocks``: the frozen block's port-register skew, carried through the kit update, reads 75.1, 69.5 and
66.3 ps at SS, TT and FF against 62.5, with ``u_axi_master.fetch_data_valid[3]`` at 320.0 ps against the mean of
244.9 ps at SS (r15: 314.3 and 242.2). The ECO sizes and buffers and leaves the frozen clock tree as it is, so the
fix is the frozen block's. With those misses in ``signoff/pending``, a second run ends in ``SIGNOFF OPEN`` (28 passed;
open: clocks). The insertion delay, 345.4 ps, stays under the 350 ps cap by 4.6 ps;
the 320 ps target at freeze was meant to leave a wider margin.
