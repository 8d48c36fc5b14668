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
logic, ports, pins, pin order, outline and placement), the changed-instance share, the insertion delay, the cell checks,
the scan shift simulation on the ECO netlist and the ECO's hand-off views.

Figures
-------

The ECO ran on r20, the signed-off layout of the frozen block (``runs/r20-rtl-52a358a.rst``), with the ECO scripts of
commit 4024543; its record is ``runs/r20-eco.rst``. Its sign-off run ends in ``SIGNOFF PASS``, 29 checks passed.

==========================  ===================================  ===================================  ==================================
Figure                      frozen block, installed kit          frozen block, updated kit, before    ECO database, updated kit, after
==========================  ===================================  ===================================  ==================================
setup slack, func, SS       +125.9 ps (sign-off run of r20)      +109.5 ps (ECO's extraction, slow)   +109.7 ps (ECO sign-off run)
hold slack, func, FF        +6.32 ps (sign-off run of r20)       +7.3 ps (ECO's extraction, fast)     +7.29 ps (ECO sign-off run)
latest clock arrival, clk   315.7 ps (insertion-delay script,    320.0 ps (ECO's extraction)          320.0 ps (insertion-delay script,
                            r20's sign-off SPEF)                                                      ECO's sign-off SPEF)
worst signal slew           314.2 ps at FF (sign-off run)        323.5 ps at slow, 11 pins of one     287.1 ps at SS, none over (ECO
                                                                 net (ECO's extraction)               sign-off run)
changed standard cells      n/a                                  n/a                                  18 of 108,540, 0.02% (limit 8%)
==========================  ===================================  ===================================  ==================================

The middle column comes from ``eco/eco.tcl``'s own extraction of r20 with the updated rules and the kit's per-cut via
resistance, before any repair (``build/tsu_eco/reports/eco_before.txt``). The kit update takes 16.1 ps of setup slack
and puts the far loads of ``net7092``, a BUFx10 with 57 loads over 36 um, 3.5 ps over the 320 ps slew limit; the
resizer, which times a net it repairs from placement, changes nothing there. The slew split buffered it and 8 other
nets over 288 ps with 16 buffers, and hold repair added 2 buffers for 10 endpoints that the split had moved under the
8 ps margin. The split leaves any net whose driver has no input, such as the TIELO net to 40 SRAM write-data pins,
whose slew the timer takes from no drive and which sign-off's slew check does not list. The port registers lie within 48.2 ps of their mean of 247.0 ps at SS (r20: 47.3 and 244.3),
the clock slew reads 49.4 ps at TT, and the latest clock arrival stays 30 ps under the 350 ps cap.
