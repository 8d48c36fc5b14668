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
   every frozen cell's wires held aside, swaps any banned cell for its allowed twin, repairs slew and capacitance,
   buffers clock leaf nets whose far pins miss the clock slew limit, repairs setup and hold in func, and hold again in
   scan shift. Only new and resized cells move: every other cell is locked around legalization. Nets that gained, lost
   or moved a pin lose their wires; every other net keeps its frozen wires.
2. ``eco/eco_route.tcl`` routes those nets again, fills the gaps, extracts the ECO database with the updated rules and
   reports it. The route holds every kept net's wires: for the router they become special wires, which it keeps and
   routes around, and each net gets its own wires back afterwards (``flow/route_held.tcl``). A kept net with a shape on
   M1 or M2 over a cell that has a net to route is routed again as well. Only where that route leaves markers does the
   stage route incrementally over the whole die, where kept wires may move, as route repair does.

The SRAMs and pins stay where they are. ``make eco-signoff`` then runs ``signoff run signoff/tsu_eco.toml`` (the same
locked limits, the updated extraction rules at every corner, and a ``[frozen]`` table that keeps the frozen start's
logic, ports, pins, pin order, outline and placement), the changed-instance share, the insertion delay, the cell checks
and the ECO's hand-off views.

Figures
-------

The ECO has not yet run to a routed database on ``tsu``, so this note has no figure after it. Before it:

=========================  ======================================  ========================================
Figure                     frozen block, installed kit             frozen block, updated kit
=========================  ======================================  ========================================
setup slack, func, SS      +78.1 ps (sign-off run of r13)          +65.9 ps (ECO's extraction, slow corner)
hold slack, func, FF       -2.26 ps (sign-off run of r13)          -3.0 ps (ECO's extraction, fast corner)
latest clock arrival, clk  340.3 ps (insertion-delay script, r13)  346.2 ps (ECO's extraction)
=========================  ======================================  ========================================

The right-hand column comes from ``eco/eco.tcl``'s own extraction of r13 with the updated rules and the kit's
per-cut via resistance, before any repair (``build/tsu_eco/reports/eco_before.txt``); the flow's extraction agreed with
sign-off's within 0.1 ps on r12. Its repair session on r13 then added 20 cells and resized none (0.02% of the 108,897
frozen standard cells; the limit is 8%): 4 buffers on the 3 clock leaf nets that the higher capacitance took over the
slew limit, hold buffers for func, and hold buffers for shift (-7.1 ps before, +5.0 ps after, in the flow's view);
39 nets were to be routed again. The ECO's route, its sign-off run, its changed-instance share from that run and its
insertion delay on the sign-off SPEF are still to come.
