r05: the committed flow from synthesis to detailed placement
============================================================

``make place`` from the committed files, with the synthesis script of r03 wired into the ORFS configuration, the clock
gate step in the floorplan, and one fix found on the r04 database.

A static timing session on r04 read setup WNS +151.5 ps, as the flow had reported, but also 25,264 slew and capacitance
violations::

  scan_en                               320.00 122015.05 -121695.05 (VIOLATED)

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so ``repair_design`` left their nets, which reach all 24,988
scan flops and 273 clock gates, without a single buffer. ``flow/place.tcl`` now lifts the case analysis for the electrical
repair alone and reads the constraints again before timing repair. On the r04 database that inserted 1,171 buffers and left
no slew or capacitance violation, with WNS unchanged.

From the flow's stage report::

  STAGE placed
    setup WNS 122.3 ps, TNS 0.0 ps (slow); hold WNS -18.6 ps (fast)
    96003 cells (5402 buffers, 24994 flops), 15821.6 um2, utilization 52.6% with macros
    merge_heads         458.7 ps  13 cells  lanes[2].u_lane.merge.head[11]$_DFFE_PP_/CLK -> lanes[2].u_lane.merge.head_valid[2]$_SDFF_PN0_/D
    merge_unit          275.1 ps  18 cells  lanes[2].u_lane.merge.spilled[1]$_SDFFE_PN0P_/CLK -> lanes[2].u_lane.merge.address[2]$_SDFFE_PN0P_/D
    sram_read           644.8 ps   5 cells  lanes[1].u_lane.banks[0].entries.macro/clk -> lanes[1].u_lane.merge.head[1]$_DFFE_PP_/D
    sram_write          250.3 ps  17 cells  lanes[1].u_lane.merge.consumed[2]$_SDFF_PP0_/CLK -> lanes[1].u_lane.banks[1].entries.macro/addr_in[0]
    input_port          221.3 ps   6 cells  axi_rid[2] -> u_axi_master.fetch_data_valid[3]$_SDFF_PN0_/D
    output_port         122.3 ps   6 cells  u_core_reset.stage2$_DFF_PN0_/CLK -> axi_wvalid
    refetch_fanout      549.0 ps  11 cells  lanes[2].u_lane.merge.consumed[1]$_SDFF_PP0_/CLK -> lanes[2].u_lane.refetch.buffer.macro/addr_in[3]

The merge recurrence (head registers through the four-way compare back to the heads) keeps 459 ps. The worst path is the
reset-qualified AXI write valid, a port path with the 625 ps budget. A separate timing session on the placed database agreed
(setup 122.3 ps, TNS 0) and found no slew or capacitance violation. The two hold misses at FF, an SRAM input at -18.6 ps and
an APB input at -0.2 ps, are for hold repair after the clock tree.

``signoff run --early`` on the r04 global placement, with the same constraints, passed lock, placement taps, sdc,
constrained and exceptions (55,349 timed endpoints, 8 exceptions). The power grid step warns 233 times that no M4 to M5 via
fits at a macro pin edge (PDN-0110), but ``check_power_grid`` finds every shape of VDD and VSS connected.

Not run: scan stitching, clock tree, routing.
