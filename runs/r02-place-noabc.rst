r02: placement of the r01 netlist
=================================

The r01 netlist was placed on the designed floorplan (17 macros in lane columns, pins by edge, 52% utilization) with the
flow's own stages through detailed placement, timing repair at the slow and fast corners, and ideal clocks with 320 ps of
insertion.

From the flow's stage report::

  STAGE placed
    setup WNS 96.7 ps, TNS 0.0 ps (slow); hold WNS -16.4 ps (fast)
    155888 cells (6456 buffers, 29186 flops), 22543.8 um2, utilization 51.5% with macros
    sram_read           601.0 ps  10 cells  clk -> lanes[0].u_lane.merge.head[158]$_DFFE_PP_/D

Setup met with margin, but global placement of 156,000 cells took 48 minutes on four threads, too long for a CI step that
aims at 20 minutes, and the hold figure before the clock tree means little. The run decided that timing did not need
``-noabc``, so the cell count could come down (run r03).
