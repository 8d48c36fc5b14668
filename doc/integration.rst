================================
Asahikawa-TSU integration notes
================================

``tsu`` is delivered as one hard block with the binner interface on its west edge, the fragment front end on its east edge,
the AXI master to the parameter buffer on its north edge, and APB, clocks, resets and test on its south edge. These notes
give what the chip must provide around it. Ports and registers are specified in the Asahikawa-TSU interface document, and
every figure quoted below by section is in the Asahikawa-TSU specification.


Clocks
======

- ``clk`` is the command clock of the LPDDR5X channels. The parameter buffer runs on it, so the AXI link needs no crossing.
- The binner and the fragment front end share ``clk`` with the block and have no deskew. The three blocks stay balanced
  because the block's insertion delay is held under the cap given in the specification, section Clock tree. The chip's tree
  should deliver ``clk`` to the block's pin in step with the clock pins of the binner and the fragment front end.
- The latency to balance against is the mean arrival at the port registers. On run r20's layout, with sign-off's
  extraction at SS, the mean clock arrival at the 1,056 port registers on ``clk`` is 244.3 ps, the earliest of them
  lies 47.3 ps before it (``u_axi_master.spill_response_valid[2]``, within the 62.5 ps that the block holds them to),
  and the latest arrival at any clock pin is 315.7 ps. On the signed-off ECO database, with the updated kit's
  extraction at SS, the mean is 247.0 ps, the same register lies 48.2 ps before it, and the latest arrival is
  320.0 ps. Each new layout changes these figures, and
  the Liberty view of the delivered database carries its own in every clock-to-output and setup arc.
- ``pclk`` is asynchronous to ``clk``. The block crosses every APB access itself.
- In ``shift`` both clocks run at 100 MHz from the tester.

Port budgets are given in the specification, section Timing budgets. Every port is registered inside the block, so the
neighbours see one flop and the wire to the edge.


Resets
======

- ``rst_n`` must also reset the far end of the AXI link, the binner and the fragment front end, asserted together with the
  block. AXI cannot abandon an accepted burst, and a neighbour that ran on across a core reset would be out of step with the
  block by a part of a tile.
- The release order among these four is free, because the block accepts no tile and issues no AXI request until software
  sets ``CTRL.ENABLE``.
- ``presetn`` also resets the APB master. A ``presetn`` alone leaves the ``clk`` domain sorting, with its registers intact,
  and leaves ``RESET_STATUS.CORE_RESET_SEEN`` as it was.
- Each reset must be held for its minimum length, given in the specification, section Resets. The two resets may assert and
  release in any order.
- After leaving test mode, both resets must be applied.


Bring-up and enable
===================

After power-up, with both resets applied:

1. Wait until ``RESET_STATUS.CORE_IN_RESET`` reads 0.
2. Clear ``RESET_STATUS.CORE_RESET_SEEN`` by writing 1 to it.
3. Program ``SPILL_BASE_L`` for every lane.
4. Write ``CTRL`` with ENABLE set, and DESCENDING as needed.

After any core reset, the clk registers hold their reset values and ENABLE is 0, so ``bin_ready`` stays low. Software sees
the reset as ``CORE_RESET_SEEN`` set, whichever reset was released first, or as an access answered with PSLVERR. It
then repeats steps 1 to 4. Tiles that were in flight are lost, and the binner and the fragment front end start again
from their own reset.

DESCENDING may be changed at any time and applies from the next tile. To move the spill regions, software holds the binner
between tiles, waits until ``STATUS.IDLE`` reads 1 and then writes the bases. Clearing ENABLE instead would stop a tile half
way, and ``STATUS.IDLE`` would then never read 1.


Spill regions
=============

Each lane spills up to three runs of 2 KB for a tile of more than 256 entries. Software gives each lane a region that
follows these rules:

- 6 KB long, starting on a 2 KB boundary
- no overlap with another lane's region or with any other user's memory
- ending at or below 2^40, so ``SPILL_BASE_L`` is at most 2^29 - 3

The regions may be packed. For example, four lanes at 0x8000_0000, 0x8000_1800, 0x8000_3000 and 0x8000_4800 take 24 KB,
with ``SPILL_BASE_L`` values 0x0010_0000, 0x0010_0003, 0x0010_0006 and 0x0010_0009.

The AXI master has no lock, cache, protection, QoS, region or user signals. The interconnect ties them to the values that it
uses for other parameter-buffer traffic. The block uses IDs 0 to ``NUM_LANES`` - 1.


Error flags
===========

A tile with more than 1024 entries, or with an AXI error response, still leaves the block in order, with ``frag_error`` on
its last beat. The fragment front end discards flagged tiles. ``STATUS`` and the counters tell software which error it was
and how often it happened.


Scan and test mode
==================

- In ``func``, ``test_mode`` and ``scan_en`` are 0, and the chip holds every ``scan_in`` still (at any value): the block's
  functional-mode timing takes them as constants.
- ``scan_out`` follows the last flop of its chain while ``scan_en`` is 1 and is held at 0 while it is 0, in ``func`` and
  in capture: each is gated by ``scan_en`` ahead of its port buffer. The chip reads no ``scan_out`` outside shift.
- In ``shift``, both are 1. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``.
- In capture, ``test_mode`` is 1 and ``scan_en`` is 0. ``test_mode`` passes ``rst_n`` and ``presetn`` straight to the
  flops, so the tester controls the resets.
- Every chain inverts, because ASAP7's scan flop has only an inverted output. The chain order and inversion count of each
  chain are handed over with the netlist.


Power
=====

The block's supply pins are its M9 straps, 1.92 um wide, one VDD and one VSS strap every 6 um, running north to south. Its
static IR drop is held to 3% per rail at SS with the feed below, and the chip must give the block at least that feed:

=========================  ===================================================================================
Item                       Requirement
=========================  ===================================================================================
bump pitch                 50 um in x and y for each rail
VDD and VSS arrays         VSS offset from VDD by 25 um in x, so the rails alternate every 25 um along a row
array origin               a VDD column through the die's centre line in x, rows 25 um off its centre line in y
pad                        16 um, joining every M9 strap of its rail that it covers
pads over the block        20 VDD, 24 VSS
=========================  ===================================================================================

The analysis feeds each strap under a pad at four points 4 um apart along it (224 points on VDD, 256 on VSS), which
stands for the pad's via array. ``scripts/feed_points.tcl`` writes them from the final database. The drop in the bumps,
the package and the chip's own grid comes on top of the block's, so the chip must budget its share above it. A sparser
feed, such as a bump pitch over 50 um or one via a bump, needs the block's analysis run again, because the M9 straps
then carry each bump's current along their length before it spreads.

Hand-off views
==============

``make views`` writes every view into ``build/tsu/views/`` from the final database, each Liberty and SPEF corner in an
OpenROAD session of its own. ``make views-check`` then holds the LEF to the database's pins, each Liberty
to the block's own timing at its corner within 1 ps, and the netlist to the final database. ``make eco-views`` and
``make eco-views-check`` do the same for the ECO database into ``build/tsu_eco/views/``, its SPEF extracted with the
updated kit's rules and its GDS from ``make eco-gds``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Target
     - Notes
   * - GDS
     - ``make views-gds``
     - routed and filled block, streamed with the platform's layer map; the SRAMs are empty cells
   * - LEF
     - ``make views-lef``
     - abstract with its pins by edge and the M9 supply straps; M2 to M9 are blocked over the whole block
   * - Liberty
     - ``make views-liberty``
     - SS, TT and FF, each with only that corner loaded, without the driving cell on the inputs or the 5 fF load on the
       outputs, which would otherwise
       be counted into every arc. The model carries no OCV derate and no SRAM derate, so the chip applies its own.
   * - netlist
     - ``make views-netlist``
     - with scan flops and clock gates; taps, fill and decap cells left out. ``build/tsu/scan_chains.txt`` gives the
       chain order.
   * - SPEF
     - ``make views-spef``
     - one for each corner, extracted with the kit's rules and its resistance per via cut, as sign-off extracts. The
       kit has one set of extraction rules, so the three files are the same.
   * - SDC
     - ``make views-sdc``
     - ``tsu_func.sdc`` and ``tsu_shift.sdc``, each mode on the built tree, as the timer holds it with the slow
       corner's parasitics

The SRAM views are typical only. Every timing or power figure that rests on them is an estimate.
