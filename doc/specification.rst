=============================
Asahikawa-TSU specification
=============================

Asahikawa-TSU sorts the translucent primitive references of one geometry front end into depth order, one screen tile at a
time. The binner delivers each tile's entries on the west edge. The block sorts every tile in one of four sort lanes and
sends the sorted tiles to the fragment front end on the east edge, in the order in which they arrived. Tiles of more than
256 entries are sorted with help from the parameter buffer, which the block reaches through a 256-bit AXI4 master on the
north edge. APB on the south edge carries configuration, status and counters. The GPU has two of these blocks, one for each
geometry front end.

The block is one flat level, ``tsu``, on ASAP7 at 800 MHz. It holds about 50,000 standard cells and 17 SRAM macros at four
lanes. The ports, registers and transfer rules are specified in the Asahikawa-TSU interface document.


Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 42 16

   * - Unit
     - Module
     - Function
     - Macros
   * - distributor
     - ``tsu_distributor``
     - binner skid buffer, depth complement, staging, tile table, lane assignment, order queue
     - 1 x 256x128
   * - sort lane
     - ``tsu_lane``
     - lane control, pass sequencing, input FIFO, lane clock gate
     -
   * - insertion sorter
     - ``tsu_insertion_sorter``
     - one entry a cycle into a sorted register run of 8, written to a bank
     -
   * - merge unit
     - ``tsu_merge``
     - 4-way merge with run-head FIFOs, one entry a cycle
     - 2 x 256x64
   * - run directory
     - ``tsu_run_directory``
     - start, length and spilled flag of every run
     - 1 x 64x28
   * - refetch buffer
     - ``tsu_refetch``
     - prefetch of spilled runs for the final pass
     - 1 x 64x256
   * - AXI master
     - ``tsu_axi_master``
     - spill writes and refetch reads of all lanes, one spill packer per lane
     -
   * - egress
     - ``tsu_egress``
     - egress FIFO per lane, order queue follower, depth restore, packing, skid buffer
     -
   * - registers
     - ``tsu_regs``
     - APB slave on ``pclk``, crossing into ``clk``, configuration, status, counters
     -
   * - wrappers
     - ``tsu_sram_*``, ``tsu_clock_gate``, ``tsu_sync``, ``tsu_reset_sync``
     - every SRAM, clock gate and synchronizer
     -

The sort lane holds the insertion sorter, the merge unit, the run directory and the refetch buffer. The lane count is the
parameter ``NUM_LANES`` (3 to 5, default 4), and it moves the size most. The block has 1 + 4 x ``NUM_LANES`` macros, so 17 at
four lanes.

We count logic cells (buffers and ties aside) at the first synthesis at four lanes. ``NUM_LANES`` is then set to the value in
range whose count comes nearest 50,000, and the floorplan is derived from that netlist. If the count is still far off, the
planned size is corrected here. No logic is added to reach a size and no function is cut.

The first synthesis with register clock gates (run r03 in the run records) gave these figures at four lanes:

==========================================  ==========
Item                                        Value
==========================================  ==========
cells                                       98,350
logic cells, buffers and ties aside         90,443
flops                                       24,988
register clock gates                        273
standard-cell area, scan flops counted      15,667 um2
macros                                      17
==========================================  ==========

The count is far above 50,000. Three lanes would come nearer, but a lane needs 906 cycles for a 256-entry tile and three
lanes give it only 768, so the egress rate of one entry a cycle would be lost. ``NUM_LANES`` therefore stays at 4, and the
planned size is corrected to about 90,000 logic cells. Most of the difference is storage that the function needs: each lane
holds about 4,300 flops (two run register sets of the insertion sorter, four head FIFOs, the input FIFO and the refetch
unpack registers), and egress, the AXI master, the distributor and the registers hold about 7,800 more.

Data path
---------

An entry passes these stages in order:

- the binner skid buffer, behind ``bin_ready``
- the distributor, which complements the depth of a descending tile and writes the beat to the staging SRAM
- the staging SRAM, read back one word (two entries) at a time
- the lane's input FIFO, fed across the die on a credited link
- the insertion sorter, which writes sorted runs of 8 into one of the lane's two banks
- merge passes between the banks, and for large tiles spill writes and refetch reads through the AXI master
- the final pass into the lane's egress FIFO, again on a credited link
- egress, which follows the order queue, restores the depth of a descending tile and packs two entries a beat
- the fragment skid buffer, behind ``frag_valid``

Every signal that passes between units leaves a flop. Every port is registered at the block edge, so no combinational path
runs from port to port.


Entries and beats
=================

An entry is 64 bits.

=======  =================  =================
Bits     Field              Use
=======  =================  =================
[23:0]   depth              sort key
[31:24]  layer tag          carried unchanged
[63:32]  primitive pointer  carried unchanged
=======  =================  =================

A beat on the binner and fragment links is 128 bits and carries two entries.

==================  ============================
Signal              Meaning
==================  ============================
data [63:0]         entry 0
data [127:64]       entry 1
keep [0], keep [1]  entry 0 valid, entry 1 valid
last                last beat of the tile
tile [15:0]         tile index
==================  ============================

We keep these rules for a tile:

- A tile holds 0 to 1024 entries. Entries past the 1024th are an error of the binner, which is handled as described under
  Errors.
- ``keep`` is 11 on every beat but a tile's last, which may carry 11, 01 or 00. The distributor treats 10 as 00.
- An empty tile is one beat with ``keep`` 00 and ``last`` set, and it leaves the block as such a beat.
- The tile index is sampled on a tile's first beat and leaves on every beat of that tile.

Order
-----

Within a tile the entries are sorted by depth alone, and entries of equal depth keep their arrival order. Tiles leave in
arrival order.

``CTRL.DESCENDING`` selects descending depth. It is sampled on a tile's first beat as the beat transfers at the binner
port, and travels with the beat through the binner skid buffer and then with the tile in the tile table and the order
queue. For a descending tile the distributor stores the complement of the depth, so the comparators always sort
ascending, and egress complements it back with the tile's own copy of the bit. A descending tile therefore leaves in
descending depth order, stable, with its depths unchanged.


Distributor
===========

The distributor takes each tile's first beat, assigns the tile to a lane and streams its entries to that lane through the
staging SRAM. A tile never has to fit in staging. Tiles go to the lanes in strict turn, starting at lane 0 after reset. An
empty tile goes to no lane, takes no turn and only enters the order queue.

- Each accepted beat is written as one staging word, and each tile starts on a new word. A half-valid last word is therefore
  never shared between tiles.
- Writes and reads share the staging SRAM's single port as set out in the Asahikawa-TSU interface document, section Shared
  resources.
- The order queue holds 16 tiles. It records each tile's lane, index, direction and whether it is empty. ``bin_ready`` falls
  while the order queue, the tile table or staging is full.
- Tiles that egress has taken from the order queue, and beats waiting in the binner skid buffer, come on top of the
  queue's 16 tiles, so the number of tiles in the block is not fixed by the queue.
- The input link to each lane is credited, as described under Lane FIFOs, wake and idle.
- The distributor raises a lane's wake signal at least one cycle before the first entry of a tile reaches that lane, and
  holds it until the tile's last entry is sent and every credit is back.
- The distributor counts each tile's entries, saturating at 1025, and drops every entry past the 1024th before the lane
  sees it.


Lane operation
==============

A lane owns two banks of 256 entries. A tile of up to 256 entries goes through these steps:

1. The insertion sorter takes one entry a cycle and writes runs of 8 (the last one shorter) into one bank. A new entry goes
   behind every held entry of equal depth. Each run is recorded in the run directory.
2. Merge passes alternate between the banks, four runs into one, until at most four runs remain.
3. The final pass merges the remaining runs into the lane's egress FIFO.
4. The lane takes its next tile into the bank that this tile's final pass does not read, so insertion of the next tile
   overlaps the final pass.

The bank that the final pass reads depends on the number of passes, so it is recorded for each tile.

==========  ========  ======  ==================
Entries     Runs      Passes  Final pass reads
==========  ========  ======  ==================
1 to 32     1 to 4    0       the insertion bank
33 to 128   5 to 16   1       the other bank
129 to 256  17 to 32  2       the insertion bank
==========  ========  ======  ==================

Merge unit
----------

The merge recurrence is one cycle. Four head registers are compared on depth, with the lower way winning a tie, and the
winning way reloads its head from its FIFO in the same cycle. The bank read for the way just consumed is issued in the next
cycle. Each head FIFO holds 3 or 4 entries, enough to cover the bank's read latency. The merge output is registered.

Runs take ways in submission order in every merge group, so the tie rule keeps arrival order. In the final pass of a spilled
tile the oldest spilled run is on way 0 and the resident run comes last.

The next group's directory records and first heads are fetched while the current group drains. The bank's reads for the
current group end a few cycles before its output does, because the last entries already sit in the head FIFOs, and those
free cycles fetch the next group's heads.

Lane FIFOs, wake and idle
-------------------------

Each lane has an input FIFO of 8 entries and, in egress, an egress FIFO of 8 entries. Both links are credited with one
credit for each FIFO entry. Each credit loop is 5 flops long (sender register, receiver FIFO flag, credit register, returned
credit register and the sender's decision), so a depth of 5 carries one entry a cycle and 8 leaves 3 cycles for repeater
flops across the die. A depth of 4 gave an egress rate of 0.80251 in the workload, which is 4/5 and confirms the loop length.
The final pass runs ahead into the egress FIFO while the lane waits for its turn, so egress switches lanes with no idle cycle.

A lane's clock gate is enabled while its wake signal is high, while the lane is not idle, and while the core is in reset. A
lane is idle only when all of these hold:

- it holds no tile and its input FIFO is empty
- no credit pulse is pending in either direction
- all its egress credits are back in the lane
- its output registers are empty
- no AXI transaction is open (no spill write awaiting its response, no refetch read outstanding)


Throughput
==========

At four lanes on 256-entry tiles, egress sustains one entry a cycle. Egress serves one lane at a time, since tiles leave
in order and a lane emits one entry a cycle, so one entry a cycle is also the most that egress can reach.

Three resources run at 100% at this rate and must lose no cycle:

- the staging SRAM's single port, since every entry is written once and read once at two entries a word, so one write and
  one read fill every two cycles
- the insertion sorter of the lane that is taking a tile, with no gap between runs of 8
- the egress hand-over between lanes

Lane cycle budget
-----------------

At one entry a cycle a 256-entry tile arrives every 256 cycles, so each of four lanes receives a tile every 1,024 cycles.
Insertion of the next tile overlaps the final pass. What the lane must fit into 1,024 cycles is therefore its three passes of
256 cycles (pass 1, pass 2 and the final pass) and the merge groups that they start.

A 256-entry tile starts 11 merge groups: 8 in pass 1 (32 runs to 8), 2 in pass 2 (8 runs to 2) and 1 in the final pass. A
group start that is not overlapped fills four head FIFOs and reads four directory records, which costs about 24 cycles. Eleven
of those would give 768 + 11 x 24 = 1,032 cycles, over the 1,024 available.

Inside a pass, a way whose run ends takes its run of the next group at once and fills from bank cycles that the current
group leaves free, and the next group's directory records are read while the current group drains. The first group of a pass
follows a bank turnaround (the bank it reads was written up to the previous cycle) and cannot be prefetched.

The start of the final pass is fixed rather than data dependent. A group may end later than its length by a number of cycles
that depends on which ways win, and egress loses a cycle each time a tile's latency exceeds every earlier one. A tile merged in
passes therefore starts its final pass a fixed time after its first merge group loads, counted for each pass as

    8r + 12g + 1

cycles, where r is the number of runs of the tile (8r entries pass through) and g the number of groups the pass starts. 12 cycles is the longest a group
can run past its length. An exhaustive search of the merge control during design, over every order of winning ways for
runs of 8, 12 and 16 entries, cold or partly prefetched, found no longer overrun. Runs of 32 were not searched. A final pass
that started before the passes ended would read entries not yet written, which the testbench's content checks would show.

===========================================  ======================  ======
Item (256-entry tile)                        Formula                 Cycles
===========================================  ======================  ======
insertion, one entry a cycle                                         256
last entry inserted to first group load                              16
pass 1, 32 runs in 8 groups                  8 x 32 + 12 x 8 + 1     353
pass 2, 32 runs in 2 groups                  8 x 32 + 12 x 2 + 1     281
lane time per tile, final pass overlapped                            906
===========================================  ======================  ======

The final pass (256 cycles) overlaps the insertion of the lane's next tile.

A lane fed back to back takes exactly 906 cycles for each 256-entry tile, which leaves 118 cycles (11.5%) of the 1,024
that four lanes give it. The delay from a tile's last entry into the lane to its first entry out is fixed for each run
count and follows the formula above, so it grows with the tile. At 256 entries it is 658 cycles, and about 670 cycles from the
tile's last beat at the binner to its first beat at egress. Spilled tiles and tiles of at most four runs go straight to
their final pass.

Three lanes would give each lane 768 cycles a tile, less than the 906 it needs, so four is the smallest lane count that
reaches one entry a cycle.

Egress rate figure
------------------

The testbench's sustained workload prints ``FIGURE egress_rate R`` with at least five decimals. It runs N >= 40 tiles of 256
entries with the binner always valid and the fragment front end always ready. R is the number of entries in tiles 8 to N-5
divided by the cycles from the first transfer of tile 8 to the first transfer of tile N-4. A design that loses no cycle gives
exactly 1.0, and we require R >= 1.0. The workload also reports the idle cycles of the staging port and of the egress
hand-over.


Large tiles
===========

When a tile's 257th entry arrives, and again at its 513th and 769th, the lane stops insertion, merges its bank down to one
run of 256 and writes that run's final pass to the parameter buffer as a spill. A tile therefore spills at most three runs.

- Each lane has its own spill region of three 2 KB runs. Its ``SPILL_BASE`` register holds address bits [39:11], so a
  region may start on any 2 KB boundary and regions packed at a 6 KB stride stay apart. The lane latches the base at the
  tile's first spill.
- Each spilled run is one write burst of 64 beats. The lane awaits the write response of a run before it refetches that run.
- After the tile's last entry the resident part is merged down to one run, and the final pass merges it with the spilled
  runs. The bank alternation of Lane operation applies to the resident merges too.
- Spilled runs are refetched through the lane's 64x256 buffer, which holds a region for each spilled way and refills it by
  8-beat bursts while the merge consumes it.
- A refetch read is issued only when its whole burst has room in the buffer, and read data has priority on the buffer's
  port. The read channel is shared by all lanes, so one lane's refetch can never block another's.
- A way whose run is not finished but whose head is empty stalls the merge. The stall condition is registered, so the
  recurrence stays one cycle.

The AXI addresses and burst attributes are given in the Asahikawa-TSU interface document. The rules that software follows
when it places the spill regions are in the Asahikawa-TSU integration notes.

Errors
------

A tile of more than 1024 entries is a binner error.

- Entries past the 1024th are dropped before any spill decision, so a fourth spill never starts. ``STATUS.DROP_ERROR`` and
  the ``DROPPED`` counter record them.
- The last flag of a dropped beat is kept and the tile's entry count saturates, so an oversized tile still ends.
- The tile's last beat at egress carries ``frag_error``.

An AXI error response sets ``STATUS.AXI_ERROR`` and counts in ``AXI_ERRORS``. The tile is still delivered, with
``frag_error`` set, and its content is defined:

- A run whose spill write failed is not refetched, and its 256 entries are dropped.
- A refetch read with an error response delivers the data returned. If that data came back altered, the tile may leave
  its entries out of order.

The fragment front end discards flagged tiles.


Clocks, resets and modes
========================

Clocks
------

========  =========  ======================================================
Clock     Frequency  Use
========  =========  ======================================================
``clk``   800 MHz    everything but the APB slave, including the AXI master
``pclk``  100 MHz    APB slave, asynchronous to ``clk``
========  =========  ======================================================

``clk`` is the command clock of the LPDDR5X-6400 channels, so parameter-buffer traffic needs no crossing.

APB crossing
------------

Every access to a ``clk`` register crosses from ``pclk`` by a four-phase request and acknowledge handshake through two-flop
synchronizers. The ``pclk`` side holds address, write flag and write data stable from the rise of the request until the
acknowledge, and the ``clk`` side holds read data and error stable from the rise of the acknowledge until the request falls.
Four rules keep it correct under a reset of either domain alone:

- The ``pclk`` side captures ``rst_n`` in its own reset synchronizer, which asserts asynchronously. That output then passes
  two further plain ``pclk`` flops without asynchronous reset before any APB logic uses it, because an asynchronous change
  would otherwise reach the ``PREADY`` and ``PSLVERR`` flops inside their setup window.
- That view is ORed with the synchronized core reset state, and it wins over the acknowledge. An access that waits while the
  view is asserted completes with ``PSLVERR``, and its request is dropped.
- The ``clk`` side's request synchronizer resets to 1, and a request is taken only after it has been seen low. The
  ``pclk`` request flop resets to 0.
- The APB slave starts an access on ``PSEL`` and ``PENABLE`` and executes it once for each ``PREADY``.

The core reset state is a listed crossing in the sign-off configuration.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a synchronizer in their own domain. Every
other flop has a synchronous reset or none, so that every flop can become a scan flop. The synchronized ``clk`` reset
may pass a reset pipeline of up to two registers on its way to the lanes, to keep its fan-out across the die within a
cycle. Every clock gate is enabled while its domain is in reset, so that every flop behind it sees the reset.

``rst_n`` is also the reset of the AXI link's far end, of the binner and of the fragment front end. AXI cannot abandon an
accepted burst, and a binner or fragment front end that ran on across a core reset would deliver the rest of a cut tile as a
whole one. The testbench resets its parameter-buffer model, binner driver and fragment sink with ``rst_n``.

Each minimum length counts the edges of the reset's own clock while the reset is held. It covers the synchronizer, any reset
pipeline and clock gate, and two further edges for registers whose reset follows from another register. ``rst_n`` must also
be seen by the APB slave before the ``clk`` domain leaves reset. The ``pclk`` view of the core reset asserts at once and then
passes two plain ``pclk`` flops, so it reaches the slave up to two ``pclk`` periods (20 ns) after ``rst_n`` falls. A shorter
core reset can end unseen, and a request raised in that window would execute after the reset yet be answered ``PSLVERR``.
That term sets the length of ``rst_n``.

================================================  =========================  ============================
Stage                                             ``rst_n`` (``clk`` edges)  ``presetn`` (``pclk`` edges)
================================================  =========================  ============================
reset synchronizer, two stages                    2                          2
reset pipeline, up to two registers               2                          0
clock gate, enable register, first gated edge     2                          0
two further edges                                 2                          2
``pclk`` view of the core reset, two periods       16 (20 ns)                 n/a
margin of one ``pclk`` period                     8 (10 ns)                  n/a
minimum length                                    32 (40 ns)                 4 (40 ns)
================================================  =========================  ============================

The ``pclk`` domain has no reset pipeline and no clock gate. The two resets may assert and release in any order.

While the ``clk`` domain is in reset, ``bin_ready``, ``frag_valid`` and every AXI valid and ready are low. Each of these
outputs is its flop ANDed with the synchronized reset, which asserts asynchronously, so the output drops when the reset
asserts and not one edge later.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Every tile in flight is lost. Registers, counters and status return to their reset values, so ``CTRL.ENABLE`` is 0.
     - Keeps running. ``RESET_STATUS.CORE_RESET_SEEN`` is set and ``CORE_IN_RESET`` reads 1. Accesses to ``clk`` registers,
       and any access that the reset cuts while it crosses, complete with ``PSLVERR``.
   * - ``presetn`` alone
     - Keeps sorting and keeps every register. It finishes its half of an open handshake and executes no new access.
     - The APB slave returns to idle and abandons a half-done access. ``CORE_RESET_SEEN`` keeps its value.

Enable
------

``CTRL.ENABLE`` resets to 0, and ``bin_ready`` stays low until software sets it. Software programs the spill bases first,
so that no tile can spill to a base left at its reset value. The sticky bit ``RESET_STATUS.CORE_RESET_SEEN`` in the ``pclk``
domain tells software that the core was reset and needs this sequence again. Only a software write clears it, so it
records a core reset whatever the order in which the two resets are released.

Modes
-----

=========  =============  ===========  =================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =================================
``func``   0              0            ``clk`` 800 MHz, ``pclk`` 100 MHz
``shift``  1              1            both at 100 MHz from the tester
=========  =============  ===========  =================================

``test_mode`` selects ``rst_n`` and ``presetn`` directly in place of the synchronizer outputs, so both resets are
controllable in capture. Both resets must be applied after leaving test mode.

Clock gating
------------

Each lane is gated when idle, and synthesis adds register-level gates. No register is behind two gates in series. Inside a
lane the idle term is part of every register-level gate's enable, and registers with no enable of their own sit behind the
lane gate.

Every gate takes ``scan_en`` on its test enable. Synthesis and the platform's gate map tie that pin low, so a netlist step
connects it.


Scan
====

Every flop but the reset synchronizers is a scan flop. There are 16 chains:

- chains 0 to 14 on ``clk``, balanced in length (1,660 or 1,661 flops each at four lanes)
- chain 15 on ``pclk``, with the 82 flops of that domain

Chains are stitched by placement. No chain crosses a clock domain or ends on a synchronizer's first stage. ASAP7's scan flop
has only an inverted output, so chains invert, and each chain's inversion count is recorded with its order. The Liberty has
no scan-cell groups, so scan flops are swapped and stitched by our own odb script. The ``clk`` flops are cut west to east
into 15 groups of equal count, and each chain runs north through the west half of its group and back south through the east
half, row by row. A synchronizer's first stage is always followed directly by its second. A project script shifts a pattern
through every chain of the placed netlist in simulation and checks it at ``scan_out`` with the chain's inversions.
``scan_out`` is tied low in the RTL until stitching connects it. Route repair then drives each ``scan_out`` through an
AND with ``scan_en`` ahead of its port buffer, so that it stays low in functional mode, where the scan ports have no
timing budget.


Floorplan
=========

Outline
-------

The core is a rectangle of width 1.4 x height at 52% starting utilization, where utilization is the standard-cell area of the
synthesized netlist with scan flops plus the macro area, over the core area. With a logic area A, the core is

- area C = (A + 13,598 um2) / 0.52
- width W = sqrt(1.4 x C)
- height H = W / 1.4

The outline is recomputed from the first synthesis run and fixed at RTL freeze.

====================  ==========  ==========================
Quantity              Estimate    First synthesis (run r03)
====================  ==========  ==========================
standard-cell area A  8,000 um2   15,667 um2
core area C           41,535 um2  56,321 um2
core width W          241.1 um    280.7 um
core height H         172.2 um    200.6 um
====================  ==========  ==========================

The floorplan script computes the outline from the netlist it reads, so it followed every synthesis until RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 52a358a, the last change to ``rtl/``. From there on an RTL change needs a reason from a
report, a review finding or a failing test, and the change names it. The outline is fixed with the freeze:

==========  =====================  ==========================
Outline     Size (um)              Lower left corner (um)
==========  =====================  ==========================
die         282.906 x 202.770      0, 0
core        280.746 x 200.610      1.08, 1.08
==========  =====================  ==========================

The sign-off configuration holds the die's width and height as goals, so a run on any other outline fails.

Macros
------

Sizes are taken from the macros' LEF views.

===================  ===============  =====  ============  ==========
Macro                Use              Count  Size (um)     Area (um2)
===================  ===============  =====  ============  ==========
``fakeram_256x128``  staging          1      16.72 x 84.0  1,404.5
``fakeram_256x64``   banks            8      16.72 x 42.0  5,617.9
``fakeram7_64x256``  refetch buffers  4      33.25 x 46.8  6,224.4
``fakeram7_64x28``   run directories  4      14.63 x 6.0   351.1
total                                 17                   13,598
===================  ===============  =====  ============  ==========

Every macro has its signal pins on one vertical edge (M4), the west edge in R0 and the east edge in MY. Orientations are
R0 or MY, chosen so that the pins face the logic that uses them. Macros keep a 2 um halo, and channels between macros
are either 0 or at least 15 um wide so that rows get taps.

Placement
---------

- The staging SRAM stands against the west edge in the southern half of the west strip, in MY so that its pins face east.
  The binner pins sit on the west edge beside it, not behind it.
- Four lane columns follow, lane 0 westmost. In each column the refetch macro sits at the top under the north band. Bank X
  (MY) stands on the column's west side and bank Y (R0) on its east side, with their pins facing each other across the merge
  unit. The run directory stands beside the lane control. Banks of neighbouring lanes stand back to back.
- The north band, at least 15 um deep, holds the AXI channel registers, one spill packer per lane (64-bit entries in,
  256-bit beats out) and the 256-bit refetch bus to the four refetch macros.
- The east strip holds the egress packer and the fragment skid buffer at the fragment pins. The four lane FIFOs of
  egress sit between the lanes whose final passes they take (run r11).
- The south band holds the APB slave, the synchronizers, the counters, the reset synchronizers and the clock entry point.

The width is set by the columns:

==============================================  ==========
Item                                            Width (um)
==============================================  ==========
staging SRAM                                    16.72
channel to lane 0                               15
four lanes of bank X, merge channel and bank Y  4 x 48.44
channel at the east edge                        15
total                                           240.5
==============================================  ==========

At the estimate the core is 241.1 um wide, so the columns fit with 0.6 um to spare. They fit as long as the first synthesis
gives at least 7,882 um2 of logic. Below that, lane 3's bank Y stands against the east edge, with the egress logic above or
below it, which saves the last channel and brings the need down to 225.5 um, or 5,286 um2 of logic. The merge unit spreads
above and below its banks. Five lanes need 288.9 um and do not fit in columns, so they would need another arrangement.

The height at the estimate holds each column's stack:

============================================================  ===========
Item, north to south                                          Height (um)
============================================================  ===========
north band                                                    15
refetch macro                                                 46.8
channel for merge logic                                       15
banks                                                         42
lane control, insertion sorter, run directory and south band  53.4
total                                                         172.2
============================================================  ===========

Pins
----

=====  =========================  ====  =================
Edge   Interface                  Pins  Edge length (um)
=====  =========================  ====  =================
west   binner                     149   88 beside staging
east   fragment front end         150   172.2
north  AXI                        682   241.1
south  APB, clocks, resets, test  119   241.1
=====  =========================  ====  =================

The north edge is the densest, at one pin each 0.35 um. The north band carries about 700 AXI wires. The write-data and
address buses are chained through the lane packers, read data runs on M6 over the refetch row, and the band is widened
toward 30 um if global routing overflows there.


Clock tree
==========

The clock enters at the middle of the south edge. A trunk runs north in a channel between macros, never over them, where no
buffer can stand. It is routed on M4 to M7 at the default width with double spacing, and it branches to each lane's clock gates at the
centre of its column and to the distributor, the north band and the east strip. SRAM clock pins join the register tree.
The tree uses LVT buffers and clock gates of x4 drive or more.

Insertion delay on ``clk`` is at most 350 ps at SS, to every clock pin, macros included. We hold it to 320 ps at RTL freeze
to leave 30 ps for the kit update. With two gates in series the path to a lane 3 flop came to about 415 ps in RVT and 322 ps
in LVT, which is why no register sits behind two gates. The budget below allows one gate on every path.

=============  ======================================================================  ===========
Stage          Reach                                                                   Budget (ps)
=============  ======================================================================  ===========
port buffer    ``clk`` pin to the trunk root                                           30
trunk          south edge to a lane's gates, about 120 um, with its buffers            100
gate           one lane gate or register-level gate                                    50
distribution   gate output across the column, about 120 um to the refetch macro's pin  80
leaf           last buffer and wire to flop and SRAM clock pins                        40
reserve                                                                                20
at RTL freeze                                                                          320
=============  ======================================================================  ===========

Registers outside the lanes have no lane gate, and a register-level gate or a buffer takes that stage's place. The budget is
compared stage by stage with the first built tree. A project script measures insertion delay and skew at SS to every clock
pin, macros included, because the sign-off figure counts registers only and is a mean.

Built tree
----------

The tree is placed by our own script before the tree builder runs, and the builder only makes the local trees below it.

- An SLVT BUFx16f at the ``clk`` pin drives a hub about 35 um north of it. Trunk buffers join the taps in groups of four,
  and each trunk buffer stands most of the way back toward its driver, so the run from the pin to a gate makes no detour.
  Port, hub, trunk and tap nets route at the default width with twice the spacing. Every routing layer takes rectangles
  only, and double-width trunk wires left L and T shapes at the default via pads that the router did not clear (run r12).
- Each tap drives the clock gates and free-register taps within 40 um. A free-register tap is one BUFx16f over up to 64
  registers without a gate, and it takes the place of the gate delay on their path. Taps, free-register taps and SRAM
  feeds are SLVT as well; every flop, latch and gate stays LVT.
- A gate whose registers spread over more than 150 um, as each lane gate's do, is cloned once for each part of at most
  50 um across, and each clone sits in the middle of its part. Every other gate is moved to the middle of its registers.
- SRAM clock pins are taken off before the builder runs. Each SRAM then gets its own buffer halfway from the nearest tree
  buffer under its gate or any clone of it, fed one level above that buffer.
- Registers on port paths must arrive within 62.5 ps of the mean arrival at the registers. After routing, on the
  extracted layout, a port register more than 50 ps before the mean gets a BUFx2 of its own in front of its clock pin.
  At the tree stage of run r12 one register, the egress tile-out event, stood 56.8 ps before the mean of 254.4 ps, and
  such a buffer moved it 18.4 ps later.

On the latest register path at SS (tree-stage trial 6 of run r10, capture path, early) the stages compare with the
budget as follows:

=============  ==========  ===========
Stage          Built (ps)  Budget (ps)
=============  ==========  ===========
port buffer    21.5        30
trunk          162.8       100
gate           48.7        50
distribution   62.9        80
leaf           2.6         40
=============  ==========  ===========

The trunk's four levels are over budget and the distribution under it. At the tree stage of run r11 the latest arrival
with the late derate is 326.6 ps. Cloning the lane gates alone gave 360.3 ps and the SLVT trunk took 30 ps off (run r10).


Power grid
==========

===========  ===========================================================================================
Layer        Straps
===========  ===========================================================================================
M1, M2       standard-cell rails, 0.018 um, one pair a row
M5           0.12 um, a pair every 5.4 um, over the whole core and the macros, joining the macros' M4 supply pins
M6           0.288 um, a pair every 5.4 um
M7           0.544 um, a pair every 21.6 um
M8, M9       1.92 um, a pair every 6 um, 1.08 um apart; power only
===========  ===========================================================================================

Signals route on M2 to M7. Every macro must be crossed by at least one M5 strap of each rail, so the M5 strap pitch is held
below the 14.63 um width of the narrowest macro, the run directory. M8 and M9 carry no signal, so their straps take nearly
the deck's 2 um maximum width, with the 1 um that wide metal needs between them. Each rail then covers a third of both
layers. The block's supply pins are its M9 straps.

Static IR drop is at most 3% per rail at SS, which is 18.9 mV at 0.63 V. For this analysis each 256x128, 256x64 and 64x256
macro draws 2 mW and each 64x28 macro 0.4 mW, so the macros draw 27.6 mW, or 43.8 mA on each rail. The standard-cell power
comes from the activity of the testbench's sustained workload.

The block is fed from the chip's power bumps. Each rail's bumps stand 50 um apart in both directions, and the VSS array is
offset from the VDD array by 25 um in x, so the two rails alternate every 25 um along a row. Each bump sits on a 16 um pad
that joins every M9 strap of its rail under it. Over the die this gives 20 VDD and 24 VSS pads. The analysis feeds each
strap under a pad at four points 4 um apart, 224 points on VDD and 256 on VSS. A single point per bump, as the first
analysis assumed, pushed each bump's current along one strap before it could spread and read 6.54% on VDD (run r09).
The grid was sized on PDNSim probes of the placement, given in run r10: the M8 and M9 mesh took the drop from 2.33% to
1.90%, and M7 straps every 10.8 um took it to 1.55%. Those denser M7 straps, with their M6 to M7 and M7 to M8 via arrays
on the top routing layer, came with detailed routing passes two to three times as long as r09's (run r11), so M7 stays at
21.6 um and the grid keeps the 1.90% probe's layers.


Timing budgets
==============

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. The setup uncertainty is 40 ps and the hold
uncertainty 8 ps. Port delays count from the mean clock arrival at the registers.

==================  ========  ============  =============================
Interface           Clock     Outside (ps)  Inside, less uncertainty (ps)
==================  ========  ============  =============================
binner              ``clk``   440           770
fragment front end  ``clk``   500           710
AXI                 ``clk``   625           585
APB                 ``pclk``  4,000         5,960
==================  ========  ============  =============================

The inside figure holds the port register's clock to output or setup and the wire to the edge. Crossings between ``clk`` and
``pclk`` are bounded at one ``clk`` period of 1.25 ns, without clock latency.

SRAMs
-----

The SRAM Liberty views are typical only, with 218 ps clock to output and 50 ps setup, so they carry a 10% derate, and every
figure that rests on them is an estimate. A read therefore leaves 1,250 - 240 - 40 = 970 ps for the logic and wire behind it.

The SRAMs need 50 ps of hold (55 ps with the derate) at every corner, while an LVT scan flop at FF launches in about 31 ps.
Each SRAM input therefore takes 1 to 3 delay cells. There are 138 + 8 x 74 + 4 x 264 + 4 x 36 = 1,930 such inputs at four
lanes, and about 3,600 further cells go to scan hold. The cell and area estimates include both.

Threshold voltages
------------------

- LVT is the base threshold voltage. The platform's RVT default misses the merge recurrence.
- Flops, latches and clock gates are LVT.
- SLVT is at most 25% of cells and goes to the merge recurrence first.

Merge recurrence
----------------

The recurrence is the critical path. The winner select drives about 330 loads, so it is duplicated for each group of data
bits, and the lane's advance signal is a local register. We keep at least 25 ps of setup margin at RTL freeze for the kit
update's added capacitance.


Kit update and ECO
==================

After RTL freeze the kit's late update bans every 0.33x-drive cell and every SLVT flop and latch. It raises wire capacitance
by 10% on M1 to M3 and by 6% on M4 to M7, in both the layer RC and the extraction rules. A script applies it to the installed
kit at build time.

The ECO must leave no banned instance and change at most 8% of standard-cell instances, about 4,000 at 50,000 cells. It keeps
the SRAMs and pins in place and meets every target above under the new capacitance, the insertion cap included.

The frozen design is built so that the update finds nothing to remove:

- Scan flops and clock gates are freed by rewriting the platform's list of barred cells. The rewritten list keeps the bar on
  drive strengths below 1x. Left to ABC, 0.33x cells took 61% of a trial merge unit, far past the ECO's budget.
- No SLVT flop, latch or clock gate is used.
- A project script counts the instances that the update would ban at every stage, and the count must be 0.
- The setup margin and the clock reserve of Timing budgets and Clock tree absorb the added capacitance.

The ECO leaves the frozen RTL and scripts as they are, so make rebuilds the frozen database. It is a script on that database,
which re-extracts with the updated rules, repairs setup and hold by sizing and buffering in place, and reroutes the nets it
touched. Any RTL or test change is a patch that make applies to a copy. The ECO has its own sign-off configuration,
``tsu_eco``, with the same limits and a table of the frozen design's figures. The changed-instance share is the cells added,
removed and resized over the placed standard cells. The hand-off note gives that share and the insertion delay before and
after the ECO, both from the ECO's sign-off run.
