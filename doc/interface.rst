===========================
Asahikawa-TSU interface
===========================

This document gives what is seen at the ports and registers of ``tsu``. Every port is synchronous to ``clk`` except the APB
ports, which are synchronous to ``pclk``. The entry and beat formats, the sort order and the tile rules are given in the
Asahikawa-TSU specification, section Entries and beats. ``NUM_LANES`` (3 to 5, default 4) is the only parameter, and a lane
index is 3 bits wide wherever it appears.


Ports
=====

Clocks and resets
-----------------

============  =====  =====  ==============================================================
Port          Dir    Width  Description
============  =====  =====  ==============================================================
``clk``       in     1      core clock, 800 MHz
``rst_n``     in     1      core reset, active low, asserted asynchronously
``pclk``      in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``   in     1      APB reset, active low, asserted asynchronously
============  =====  =====  ==============================================================

Binner, west edge
-----------------

==============  =====  =====  ==============================================================
Port            Dir    Width  Description
==============  =====  =====  ==============================================================
``bin_valid``   in     1      beat valid
``bin_ready``   out    1      beat accepted when ``bin_valid`` is also 1
``bin_data``    in     128    entry 0 in [63:0], entry 1 in [127:64]
``bin_keep``    in     2      entry valid flags, bit 0 for entry 0
``bin_last``    in     1      last beat of the tile
``bin_tile``    in     16     tile index, sampled on the tile's first beat
==============  =====  =====  ==============================================================

Fragment front end, east edge
-----------------------------

===============  =====  =====  ==============================================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================================
``frag_valid``   out    1      beat valid
``frag_ready``   in     1      beat taken when ``frag_valid`` is also 1
``frag_data``    out    128    entry 0 in [63:0], entry 1 in [127:64]
``frag_keep``    out    2      entry valid flags, bit 0 for entry 0
``frag_last``    out    1      last beat of the tile
``frag_tile``    out    16     tile index, on every beat of the tile
``frag_error``   out    1      tile flagged, meaningful only with ``frag_last``
===============  =====  =====  ==============================================================

Parameter buffer, north edge
----------------------------

The AXI4 master has an ID of 4 bits, an address of 40 bits and data of 256 bits. It has no lock, cache, protection, QoS,
region or user signals.

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
``axi_awid``       out    4      lane index
``axi_awaddr``     out    40     spill run address
``axi_awlen``      out    8      63
``axi_awsize``     out    3      5 (32 bytes)
``axi_awburst``    out    2      1 (INCR)
``axi_awvalid``    out    1
``axi_awready``    in     1
``axi_wdata``      out    256    four entries, the lowest address in [63:0]
``axi_wstrb``      out    32     all ones
``axi_wlast``      out    1      on the 64th beat
``axi_wvalid``     out    1
``axi_wready``     in     1
``axi_bid``        in     4      lane index
``axi_bresp``      in     2      any value but OKAY is an error
``axi_bvalid``     in     1
``axi_bready``     out    1      1 whenever the core is out of reset
``axi_arid``       out    4      lane index
``axi_araddr``     out    40     refetch burst address
``axi_arlen``      out    8      7
``axi_arsize``     out    3      5 (32 bytes)
``axi_arburst``    out    2      1 (INCR)
``axi_arvalid``    out    1
``axi_arready``    in     1
``axi_rid``        in     4      lane index
``axi_rdata``      in     256    four entries, the lowest address in [63:0]
``axi_rresp``      in     2      any value but OKAY is an error
``axi_rlast``      in     1      on the 8th beat
``axi_rvalid``     in     1
``axi_rready``     out    1      1 whenever the core is out of reset
=================  =====  =====  ==============================================================

Configuration, south edge
-------------------------

All on ``pclk``.

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
``apb_psel``       in     1
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12     byte address, word aligned, bits [1:0] not decoded
``apb_pwdata``     in     32
``apb_prdata``     out    32     valid with ``apb_pready``
``apb_pready``     out    1      from a flop
``apb_pslverr``    out    1      valid with ``apb_pready``
=================  =====  =====  ==============================================================

Test, south edge
----------------

================  =====  =====  ==============================================================
Port              Dir    Width  Description
================  =====  =====  ==============================================================
``test_mode``     in     1      0 in ``func``, 1 in ``shift`` and capture
``scan_en``       in     1      0 in ``func``, 1 in ``shift``
``scan_in``       in     16     chains 0 to 14 on ``clk``, chain 15 on ``pclk``
``scan_out``      out    16     tied low in the RTL; after layout, each chain's end gated by ``scan_en``
================  =====  =====  ==============================================================


Rules for every port
====================

- Every output is driven from a flop, and every input is registered before use. The binner ports and ``frag_ready`` pass a
  skid buffer behind each ready. No combinational path runs from port to port.
- While the ``clk`` domain is in reset, ``bin_ready``, ``frag_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
  ``axi_bready`` and ``axi_rready`` are 0. Each is its flop ANDed with the synchronized reset, which asserts
  asynchronously, so each falls when ``rst_n`` falls.
- Other outputs carry no meaning while their valid is 0.
- No port accepts a transfer while the logic behind it is in reset.
- ``rst_n`` also resets the binner, the fragment front end and the AXI slave. A transfer that a core reset cuts is
  abandoned on both sides.


Binner transfers
================

- A beat transfers at a rising edge of ``clk`` at which ``bin_valid`` and ``bin_ready`` are both 1.
- Once ``bin_valid`` is 1, the binner holds it and the beat stable until the beat transfers.
- ``bin_ready`` does not depend on ``bin_valid`` in the same cycle. It may fall without a transfer.
- ``bin_ready`` is 0 while the core is in reset, while ``CTRL.ENABLE`` is 0, and while the order queue, the tile table or
  staging is full.
- A tile's first beat is the first beat after reset or after a beat with ``bin_last`` set. ``bin_tile`` is sampled on it
  and ignored on the tile's other beats. The tile takes ``CTRL.DESCENDING`` as it is in the cycle in which this beat
  transfers, and counts in ``TILES_IN`` at that transfer.
- ``bin_keep`` is 11 on every beat but a tile's last, which may carry 11, 01 or 00. The value 10 is taken as 00. A beat
  with ``bin_keep`` other than 11 and ``bin_last`` clear is not allowed, and the block's response to it is not specified.
- Entries past the 1024th of a tile are dropped, and a beat that carries only dropped entries is still accepted. Its
  ``bin_last`` still ends the tile.
- The link carries up to two entries a cycle. The block sustains one entry a cycle on 256-entry tiles. Larger tiles
  spill, and back to back at 1024 entries the block takes about 0.36 entries a cycle (testbench run ``spill``).


Fragment front end transfers
============================

- A beat transfers at a rising edge of ``clk`` at which ``frag_valid`` and ``frag_ready`` are both 1.
- Once ``frag_valid`` is 1, the block holds it and the beat stable until the beat transfers, except that a core reset
  drops it.
- Tiles leave in the order of their first beats at the binner. The entries of a tile leave in sorted order.
- Every beat but a tile's last has ``frag_keep`` 11. The last beat has 11 after an even count of delivered entries and 01
  after an odd count. An empty tile leaves as one beat with ``frag_keep`` 00, ``frag_last`` 1 and ``frag_error`` 0.
- ``frag_tile`` carries the tile index on every beat of the tile.
- ``frag_error`` is 1 with ``frag_last`` when entries of the tile were dropped past the 1024th, or when an AXI response for
  the tile was not OKAY.
- A descending tile leaves with its depths as they arrived.


AXI transfers
=============

Addresses
---------

Lane L's spill region starts at ``SPILL_BASE_L`` x 2048, that is, the register's 29 bits are address bits [39:11]. Within a
tile the lane writes its spilled runs in spill order as runs 0, 1 and 2.

- run address = region start + run x 2048
- entry j of a run lies at run address + 8 x j, so a 256-bit beat holds four consecutive entries, the lowest address in
  bits [63:0]
- a spill is one write burst at the run address, 64 beats, all bytes written
- a refetch read k of a run (k = 0 to 7) is one burst of 8 beats at run address + 256 x k, and the reads of a run are
  issued in rising address order

Runs are 2 KB aligned, so no burst crosses a 4 KB boundary.

Order and arbitration
---------------------

- Write addresses are granted to lanes per burst, in turn among the lanes that have a spill pending.
- Write data follows the order of the write addresses, one whole burst at a time with no interleaving. A burst's first W
  beat may come before, with or after its AW handshake, as AXI4 allows, and the slave must accept each case.
- Read addresses are granted to lanes per burst, in turn among the lanes that have a refetch pending.
- Write responses and read data are routed to the lane given by their ID. Each lane uses one ID, so its responses come back
  in the order of its requests. Read data of different lanes may interleave beat by beat.
- ``axi_bready`` and ``axi_rready`` are 1 whenever the core is out of reset, from the third ``clk`` edge after ``rst_n``
  rises. A lane issues a read address only when its refetch buffer has room for all 8 beats, so read data is never
  stalled.
- A lane reads a run only after that run's write response has arrived. Lanes with regions placed by the rules of the
  Asahikawa-TSU integration notes never share an address, so the order of their requests is free.
- There are no exclusive accesses.

Error responses
---------------

- A write response other than OKAY flags the tile. That run is not read back, and its 256 entries are dropped.
- A read beat with a response other than OKAY flags the tile, and its data is delivered as returned.
- Each such response sets ``STATUS.AXI_ERROR`` and counts once in ``AXI_ERRORS``.


APB transfers
=============

- An access starts at a ``pclk`` edge at which ``apb_psel`` and ``apb_penable`` are both 1. The master holds address,
  write flag and write data until ``apb_pready`` is 1.
- ``apb_pready`` is a flop, so every access has at least one wait state. Accesses to ``clk`` registers cross into ``clk``
  and back, and take several ``pclk`` cycles. The master must not assume a count.
- ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is 1. ``apb_prdata`` is 0 on a read
  answered with ``apb_pslverr`` and carries no meaning on a write.
- Each access executes at most once, and once for each ``apb_pready``.
- An access to an unmapped address completes with ``apb_pslverr`` 1 and has no effect.
- A write to a read-only register or field is ignored and completes with OKAY. Reads of unused bits return 0, and writes
  to them are ignored.

Core reset
----------

The ``pclk`` side holds its own view of the core reset, which ``RESET_STATUS.CORE_IN_RESET`` shows.

- An access to a ``clk`` register that waits for ``apb_pready`` at any ``pclk`` edge at which that view is asserted
  completes with ``apb_pslverr`` 1. This covers an access started while the core is in reset and an access that a core
  reset cuts while it crosses.
- After ``rst_n`` rises, accesses to ``clk`` registers keep answering ``apb_pslverr`` until ``CORE_IN_RESET`` reads 0.
  The view ends at the fourth ``pclk`` edge after ``rst_n`` rises, so an access that starts at the fifth edge or later
  reads ``CORE_IN_RESET`` 0.
- ``RESET_STATUS`` and ``ID`` answer normally throughout.
- An access answered OKAY executed exactly once in the ``clk`` domain. An access answered with ``apb_pslverr`` either did
  not execute or was wiped by the reset, and in both cases the ``clk`` registers hold their reset values afterwards.

APB reset
---------

- While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0.
- An access in progress when ``presetn`` falls is abandoned. If its request had already reached the ``clk`` side, it
  executes there once, so an abandoned write may or may not have landed. No access executes that the master did not
  start.
- An access that starts before the APB slave has left reset waits with ``apb_pready`` low and is then served normally.
- ``presetn`` leaves ``RESET_STATUS.CORE_RESET_SEEN`` as it was.


Registers
=========

Registers are 32 bits wide at byte addresses. The domain column gives the clock of the register's flops.

.. list-table::
   :header-rows: 1
   :widths: 11 17 10 8 16 38

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
     - Fields
   * - 0x000
     - CTRL
     - RW
     - ``clk``
     - 0x0000_0000
     - [0] ENABLE, [1] DESCENDING
   * - 0x004
     - STATUS
     - W1C, RO
     - ``clk``
     - 0x0000_0004
     - [0] DROP_ERROR (W1C), [1] AXI_ERROR (W1C), [2] IDLE (RO)
   * - 0x008
     - RESET_STATUS
     - W1C, RO
     - ``pclk``
     - 0x0000_0001 once both resets end
     - [0] CORE_RESET_SEEN (W1C), [1] CORE_IN_RESET (RO)
   * - 0x00C
     - ID
     - RO
     - ``pclk``
     - 0x5453_0104 at four lanes
     - [31:8] 0x545301, [7:0] ``NUM_LANES``
   * - 0x010 + 4 x L
     - SPILL_BASE_L
     - RW
     - ``clk``
     - 0x0000_0000
     - [28:0] spill region address bits [39:11]
   * - 0x040
     - TILES_IN
     - RO
     - ``clk``
     - 0x0000_0000
     - [31:0] tiles accepted
   * - 0x044
     - TILES_OUT
     - RO
     - ``clk``
     - 0x0000_0000
     - [31:0] tiles delivered
   * - 0x048
     - DROPPED
     - RO
     - ``clk``
     - 0x0000_0000
     - [31:0] entries dropped past the 1024th of a tile
   * - 0x04C
     - AXI_ERRORS
     - RO
     - ``clk``
     - 0x0000_0000
     - [31:0] responses other than OKAY
   * - 0x050
     - SPILLS
     - RO
     - ``clk``
     - 0x0000_0000
     - [31:0] spill runs written

SPILL_BASE_L exists for L = 0 to ``NUM_LANES`` - 1, so at four lanes 0x010 to 0x01C are mapped and 0x020 to 0x03C are not.
Every address not in the table is unmapped.

Fields
------

=================  ==========================================================================================
Field              Meaning
=================  ==========================================================================================
ENABLE             While 0, ``bin_ready`` is 0.
DESCENDING         The tiles that follow are sorted in descending depth.
DROP_ERROR         Set when an entry is dropped past the 1024th of a tile.
AXI_ERROR          Set on a write response or read beat other than OKAY.
IDLE               1 when no tile is held anywhere in the block and every lane is idle. It reads 0 from the third
                   cycle after a tile's first beat transfers, and 1 from the third cycle after the last transfer
                   at any port, which is a tile's last beat at egress.
CORE_RESET_SEEN    Set at the ``pclk`` edge after the one at which CORE_IN_RESET rises, and cleared only by
                   writing 1 to it while the core is out of reset. ``presetn`` leaves it, so it records every
                   core reset whatever the order of the resets, and reads 1 after a power-up with both resets.
CORE_IN_RESET      The ``pclk`` side's live view of the core reset.
TILES_IN           Counts when a tile's first beat transfers at the binner.
TILES_OUT          Counts when a tile's last beat transfers at egress.
DROPPED            Counts dropped entries, up to two in a cycle.
AXI_ERRORS         Counts each write response and each read beat other than OKAY, up to two in a cycle.
SPILLS             Counts when a spill's write address is accepted.
=================  ==========================================================================================

Counters are 32 bits wide. They wrap, are cleared by the core reset and ignore writes.

Same-cycle and mid-tile outcomes
--------------------------------

A ``clk`` register access executes in one ``clk`` cycle, the execute cycle, which lies between the access's start and
its ``apb_pready``. A read includes an event at a port when its execute cycle comes two or more cycles after the cycle
of the transfer for ``TILES_IN``, ``TILES_OUT``, ``SPILLS``, ``AXI_ERRORS`` and ``AXI_ERROR``. ``DROPPED`` and
``DROP_ERROR`` take a dropped entry when its beat leaves the binner skid buffer, three or more cycles after its transfer.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a counter read whose execute cycle also increments the counter
     - returns the value before the increment of that cycle
   * - a W1C write of a sticky bit whose execute cycle also sets it
     - the event wins and the bit stays set
   * - a W1C write of CORE_RESET_SEEN while the core is in reset
     - the bit stays set
   * - DESCENDING written while a tile is arriving
     - applies from the next tile whose first beat is accepted after the execute cycle
   * - ENABLE cleared while a tile is arriving
     - ``bin_ready`` is 0 from the second cycle after the execute cycle, in mid-tile too. Beats already accepted are
       sorted as usual, and the tile continues when ENABLE is set again.
   * - ENABLE set
     - ``bin_ready`` may rise from the second cycle after the execute cycle
   * - SPILL_BASE_L written while lane L holds a tile
     - the tile keeps the base that the lane latched at its first spill, and the new value applies from the next tile's
       first spill


Shared resources
================

These resources inside the block can be requested by two users in one cycle. The outcome decides what a bench sees in
ordering and throughput.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Users
     - Outcome
   * - staging SRAM port
     - write of an accepted beat, read of a word for a lane
     - When both are pending they alternate, the one that did not have the previous cycle going first. A single pending
       request takes the cycle. A word is read only after it was written.
   * - bank port
     - insertion writes, merge pass reads and writes, final pass reads, spill reads
     - A bank has one user at a time. Insertion writes the insertion bank, a merge pass reads one bank and writes the other,
       and the final pass reads the bank that the next tile's insertion does not write. The per-tile bank record keeps two
       users from meeting on a bank, and an assertion fails if they do.
   * - run directory port
     - insertion record writes, merge record reads and writes
     - The insertion sorter's write goes first and the merge access waits one cycle. Insertion writes at most one record in
       eight cycles, so a merge access waits at most one cycle.
   * - refetch buffer port
     - read data from AXI, merge reads of spilled heads
     - Read data goes first. The merge read waits, and a way whose head is empty stalls the merge until it arrives.
   * - AXI write address and data
     - spill bursts of all lanes
     - per burst, in turn among lanes, data in address order
   * - AXI read address
     - refetch bursts of all lanes
     - per burst, in turn among lanes
   * - egress
     - egress FIFOs of all lanes
     - one lane at a time, in the order of the order queue, with no idle cycle at a hand-over
   * - ``clk`` registers
     - APB access, counter and status events
     - as in Same-cycle and mid-tile outcomes
