r07: first clock-tree stage on a copy of r05
============================================

``flow/cts.tcl`` was tried in three variants on a copy of the r05 placement, each judged by its own report. The kept
variant takes the 17 SRAM clock pins off before the tree, builds it on M5 with LVT buffers (BUFx4 to BUFx16f) and without
the builder's balancing delay buffers, gives each SRAM its own BUFx16f leaf fed from the net above the nearest register
leaf, and adds a BUFx16f at the ``clk`` pin. It then reads the constraints again with ``::clock_tree_built`` set, propagates
the clocks and repairs setup and hold at both corners. The clock gates stay on the register tree (992 sinks together),
unlike r06's separate tree for them.

``scripts/insertion_delay.tcl`` on the result::

  FAIL: latest insertion on clk 496.0 ps exceeds 350 ps

=================================  ===========  ===========  ===========
Figure at SS                       r06 (stock)  r07 tree     r07 repaired
=================================  ===========  ===========  ===========
latest arrival, registers (ps)     498          491          491
latest arrival, SRAM clock (ps)    n/a          496          496
mean arrival, registers (ps)       n/a          377          377
setup WNS (ps)                     -364.2       +64.9        +64.9
hold WNS at FF (ps)                -523.7       -145.2       +7.8
cells                              n/a          100,786      119,390
=================================  ===========  ===========  ===========

Against the specification's stage budget, on the latest path (lane 3's refetch SRAM):

=============  ==========  ===========
Stage          Built (ps)  Budget (ps)
=============  ==========  ===========
port buffer    32          30
trunk to gate  207         100
gate           33          50
distribution   80          80
leaf           144         40
total          496         320
=============  ==========  ===========

The trunk and the leaf miss their budgets. The builder puts its root buffer at the middle of the sinks, about 100 um from
the pin, and four levels follow before the lane gate; the last net under each lane gate drives 16 loads of 80 fF. Without
balancing buffers the free and gated registers spread by about 285 ps, which cost 18,604 hold buffers and took utilization
from 54.8% to 57.2%. The other two variants (SRAMs on the nearest existing leaf: 535 ps to a refetch SRAM 70 um from its
leaf; every clock gate fed from the net above its leaf: 504 ps before repair) did no better.

The insertion cap stays open. The next attempt is the plan's own trunk, with placed buffers from the middle of the south
edge, a branch to each lane's gates and ``-clk_nets`` naming the tap and gated nets. SRAM figures rest on typical-only
views and are estimates. Not run: routing, and the clock nets' double width and spacing.
