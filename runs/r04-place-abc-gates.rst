r04: placement of the r03 netlist
=================================

Same floorplan, grid and placement stages as r02, on the r03 netlist.

From the flow's stage report::

  STAGE placed
    setup WNS 151.5 ps, TNS 0.0 ps (slow); hold WNS -19.2 ps (fast)
    94839 cells (4238 buffers, 24994 flops), 15453.0 um2, utilization 51.9% with macros
    merge               237.6 ps  17 cells  lanes[2].u_lane.merge.spilled[0]$_SDFFE_PN0P_/CLK -> lanes[2].u_lane.merge.address[2]$_SDFFE_PN0P_/D
    sram_read           656.2 ps   5 cells  lanes[1].u_lane.banks[0].entries.macro/clk -> lanes[1].u_lane.merge.head[2]$_DFFE_PP_/D
    sram_write          250.3 ps  17 cells  lanes[1].u_lane.merge.consumed[2]$_SDFF_PP0_/CLK -> lanes[1].u_lane.banks[1].entries.macro/addr_in[6]
    input_port          195.9 ps   6 cells  axi_rid[2] -> u_axi_master.fetch_data_valid[3]$_SDFF_PN0_/D
    output_port         151.5 ps   5 cells  u_core_reset.stage2$_DFF_PN0_/CLK -> axi_rready

Global placement took 17 minutes on four threads against 48 for r02. Setup is met at SS with 5% OCV, 40 ps uncertainty and
320 ps of ideal insertion; the worst path is a port path, and the merge group keeps 238 ps. Hold at FF before the clock tree
is not a result.

The picture (``r04-placed.png``, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``) colours each
unit's flops: lanes 0 to 3 in blue, orange, green and red, the distributor in purple, egress in pink, the AXI master in cyan
and the registers in olive; other cells are grey and macros hatched.

It shows what is still open in the floorplan:

- egress flops sit in the middle of the die, between lanes 1 and 3, rather than in the east strip, because each egress FIFO
  takes data from its own lane; a fence would move them east at the cost of longer lane-to-egress wires
- lane logic spills out of its column into the south half, which is empty of macros
- the AXI master gathers in the north band as planned, and the distributor stays west beside the staging SRAM

Not yet run: scan stitching, clock tree, global routing (no overflow figure yet) and detailed routing.
