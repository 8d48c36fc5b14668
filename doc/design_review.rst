============================
Asahikawa-TSU design review
============================

Before design work the plan was reviewed against the requirements by reviewers who had no part in it. They worked
concrete cases through it and recomputed its budgets, and every finding below comes with the case that fails. Cases DR-1
to DR-28 come from that review. Cases R2-1 to R2-4 come from a second review of the plan, read in the same way, with
nothing run. Every fix is written into the Asahikawa-TSU specification or interface document. The last column names the
testbench run or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 64-entry tile takes one pass and its final pass reads bank Y, while swapping banks every tile writes the next tile
       into Y.
     - high
     - The next tile goes into the bank that the final pass does not read, recorded per tile.
     - ``test=directed``
   * - DR-2
     - Descending depths left the block complemented, and a direction write in mid-tile mixed keys.
     - high
     - Direction sampled at a tile's first beat and carried with it, depth restored at egress, spill base latched per tile.
     - ``test=random``, ``test=directed``
   * - DR-3
     - Lane gates closed at the first reset edge, so the lanes kept their power-up state.
     - high
     - Every gate is open while its domain is in reset, and the minimum reset length counts the edges needed.
     - ``test=core_reset``, ``test=both_resets``
   * - DR-4
     - Handshakes stayed live one edge into reset, taking a beat and an AW that were then lost.
     - high
     - Handshake outputs are ANDed with the synchronized reset, and ``rst_n`` also resets the AXI far end.
     - ``test=core_reset``, ``test=both_resets``
   * - DR-5
     - After a core reset a 600-entry tile spilled to the reset-value base before software could rewrite it.
     - high
     - ``CTRL.ENABLE`` resets to 0 and holds ``bin_ready`` low, and a sticky bit records the core reset.
     - ``test=core_reset``, ``test=both_resets``
   * - DR-6
     - Two gates in series put a lane 3 flop at about 415 ps in RVT and 322 ps in LVT.
     - high
     - One gate per register, LVT tree cells and gates of x4 or more, and a stage-by-stage budget.
     - run r03 (156 register gates moved off the lane gates); runs r07 and r09 (``make insertion-delay``: 496 ps, then
       353.9 ps with the placed trunk; still open)
   * - DR-7
     - A 300-entry tile of equal depths with the resident run on way 0 emitted entries 256 to 299 first.
     - high
     - Runs take ways in submission order, oldest spilled run on way 0 and the resident run last.
     - ``test=random``, ``test=directed``
   * - DR-8
     - Handing egress from one lane to the next lost at least a cycle per tile.
     - medium
     - Credited input and egress FIFOs, with the final pass running ahead into the egress FIFO.
     - ``test=workload``, ``test=steady``
   * - DR-9
     - Eleven unoverlapped group starts of about 24 cycles give 1,032 cycles against 1,024.
     - medium
     - The next group is fetched while the current one drains, and each group start has a cycle budget.
     - ``test=workload``
   * - DR-10
     - Counting all entries, or from first to last beat, let a slow design reach 1.0.
     - medium
     - A measurement window from tile 8 to tile N-4, five decimals, and idle counts of staging port and hand-over.
     - ``test=workload``
   * - DR-11
     - Eight equal entries left the insertion sorter in the order 7 to 0.
     - medium
     - A new entry goes behind every held entry of equal depth.
     - ``test=directed``
   * - DR-12
     - One lane's read data, issued without buffer room, held the read channel while the lane that had to finish first waited.
     - medium
     - A read is issued only with room for the whole burst, and read data has priority on the buffer port.
     - ``test=spill``
   * - DR-13
     - A tile over 512 entries could never be complete in staging, so handing over whole tiles deadlocked.
     - medium
     - A tile is assigned on its first beat and streamed through staging.
     - ``test=random``, ``test=registers``, ``test=directed``
   * - DR-14
     - Entry 1025 started a fourth spill, an unaligned base crossed 4 KB, empty tiles overfilled the tile table, and a
       half-valid word had no place.
     - low
     - Drops before the spill decision, aligned bases, back-pressure from the tile table and order queue, the ``bin_keep``
       rule, and a new staging word per tile.
     - ``test=random``, ``test=directed``
   * - DR-15
     - The cell limit of 100,000 is twice the planned size, so it passes a netlist far larger than planned.
     - medium
     - None to the limit, which is a ceiling because synthesis settings alone move the count by half. The size is held by
       our own count against 50,000 and the lane-count rule.
     - placement run (cell count at synthesis)
   * - DR-16
     - The 350 ps cap is not among the limits, and the sign-off figure is a mean over registers only.
     - medium
     - None to the limits. Our own script measures the latest arrival at every clock pin, macros included, on both databases.
     - sign-off run (insertion-delay script)
   * - DR-17
     - With 0.33x cells allowed, ABC put 61% of a trial merge unit on cells that the update bans.
     - high
     - The rewritten barred-cell list keeps sub-1x cells out, LVT base, no SLVT sequential cells, banned count at every stage.
     - placement run, sign-off run
   * - DR-18
     - The columns need 240.5 um against a 241.1 um core, and five lanes need 288.9 um.
     - medium
     - The outline is derived from the column geometry, lane 3's bank Y may stand at the east edge, five lanes need another
       arrangement.
     - floorplan run
   * - DR-19
     - A 15 um north band holds about 460 wires against about 690 AXI wires.
     - medium
     - Buses chained through the lane packers, read data on M6 over the refetch row, band widened toward 30 um on overflow.
     - placement run, sign-off run
   * - DR-20
     - About 1,930 SRAM inputs need 50 ps of hold, which no flop gives at FF.
     - medium
     - Delay cells on SRAM inputs and for scan hold, counted in the cell and area estimates.
     - sign-off run
   * - DR-21
     - The merge recurrence missed in RVT, and a trunk on the centre line ran 89 um over macros.
     - high
     - LVT base, duplicated winner select, local advance register, 25 ps margin, trunk in a channel on M5 to M7.
     - placement run, sign-off run
   * - DR-22
     - The crossings and the ECO's 8% are not locked.
     - low
     - None to the limits. The crossings are listed in our sign-off configuration, and the ECO share is a goal of the ECO's.
     - sign-off run
   * - DR-23
     - Under a reset of one domain, APB writes were lost while answered OKAY, executed twice, or appeared from nowhere.
     - high
     - A four-phase handshake with the rules of the specification, the core reset state listed as a crossing, and
       minimum reset lengths.
     - ``test=reset_sweep``, ``test=core_reset``, ``test=apb_reset``, ``test=both_resets``
   * - DR-24
     - A refetched way with an empty head and an unfinished run was taken as finished, and the tile left out of order.
     - medium
     - The merge stalls on such a way, with the stall condition registered.
     - ``test=spill``
   * - DR-25
     - An entry written as the lane gate opened was lost, and a lane that slept with an unpopped entry sent it twice.
     - medium
     - The lane wakes one cycle ahead and sleeps only when fully idle.
     - ``test=sparse``
   * - DR-26
     - A failed spill refetched an older tile's run, a base written in two halves was torn, and a count of 3000 wrapped.
     - medium
     - Failed runs are dropped, error data is delivered as returned, flagged tiles are discarded, one base register, a
       saturating count.
     - ``test=random``, ``test=registers``
   * - DR-27
     - The tools tie every clock gate's test pin low and find no scan cell in the Liberty.
     - medium
     - A netlist step ties the test pins to ``scan_en``, and our odb script swaps and stitches scan flops.
     - ``make scan-shift`` (all 16 chains pass on the placed netlist; a broken chain fails)
   * - DR-28
     - ``test_mode`` had no function, so synchronous resets could not be controlled in capture.
     - low
     - ``test_mode`` passes both resets straight through, and both resets follow test mode.
     - sign-off run (scan shift simulation)
   * - R2-1
     - With bases holding bits [39:12], lane 1 at 0x8000_1800 lost bit 11 and overwrote lane 0's third run.
     - high
     - The base register holds address bits [39:11].
     - ``test=registers``, ``test=random``
   * - R2-2
     - The ``pclk`` view of ``rst_n`` asserts asynchronously into the APB logic, so a lost write could be answered OKAY.
     - high
     - That view passes two further plain ``pclk`` flops before any APB logic uses it.
     - sign-off run (crossing check), ``test=reset_sweep``
   * - R2-3
     - A lane gated with egress credits still returning lost them, and after eight sparse tiles the block hung.
     - high
     - A lane is idle only with every egress credit back and no credit pulse pending in either direction.
     - ``test=sparse``
   * - R2-4
     - A core reset in mid-tile let the binner continue the cut tile as a whole one and left the fragment front end with a
       tile that never ended.
     - medium
     - ``rst_n`` also resets the binner and the fragment front end, and the testbench resets its models with it.
     - every run (the binner, fragment and AXI models reset with ``rst_n``), ``test=core_reset``
