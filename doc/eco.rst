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
2. ``eco/eco_route.tcl`` routes those nets again (incrementally, over the whole die, as route repair does), fills the
   gaps, extracts the ECO database with the updated rules and reports it.

The SRAMs and pins stay where they are. ``make eco-signoff`` then runs ``signoff run signoff/tsu_eco.toml`` (the same
locked limits, the updated extraction rules at every corner, and a ``[frozen]`` table that keeps the frozen start's
logic, ports, pins, pin order, outline and placement), the changed-instance share, the insertion delay, the cell checks
and the ECO's hand-off views.

Figures
-------

The ECO has not yet run to a routed database on ``tsu``, so this note has no figure after it. Before it, on r15, the
best routed layout of the frozen block (``runs/r15-route-repair-leaf-split-near-buffered.rst``):

=========================  ======================================  ========================================
Figure                     frozen block, installed kit             frozen block, updated kit
=========================  ======================================  ========================================
setup slack, func, SS      +78.0 ps (sign-off run of r15)          +65.8 ps (ECO's extraction, slow corner)
hold slack, func, FF       -1.69 ps (sign-off run of r15)          -1.5 ps (ECO's extraction, fast corner)
latest clock arrival, clk  339.5 ps (insertion-delay script, r15)  345.4 ps (ECO's extraction)
=========================  ======================================  ========================================

The right-hand column comes from ``eco/eco.tcl``'s own extraction of r15 with the updated rules and the kit's per-cut
via resistance, before any repair (``build/tsu_eco/reports/eco_before.txt``). Its repair session on r15 then added 67
cells and resized and removed none: 67 of the 109,094 frozen standard cells, 0.06% against the 8% limit. Its log names 9
buffers on the 4 clock leaf nets that the higher capacitance took over the slew limit, 12 hold buffers for func and 5
for shift (shift hold -0.7 ps before, +8.0 ps after, in the flow's view), and no slew repair; it does not itemize the
other 41 cells. 124 nets were to be routed again.

The first repair session on r15 read the SRAMs' 3,500 nets from placement, since it took every net of a cell outside
its standard-cell list for a changed one, and added 118 cells; the session now drops from the SPEF only the nets of
cells it made. The route of the 124 nets with every other wire held (``flow/route_held.tcl``) reached no marker in
24 minutes, after two attempts that stopped on stale guides (DRT-0218) and left four M2 shorts between new nets and
held ones, and then crashed writing its result into the database; the stage routes incrementally over the whole die
instead, which takes about 1 h 40 min and did not fit the session. The ECO's route, its sign-off run, its
changed-instance share from that run and its insertion delay on the sign-off SPEF are still to come.
