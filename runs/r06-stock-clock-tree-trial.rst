r06: trial of the stock clock tree on r05
=========================================

A trial, outside the committed flow, of what OpenROAD's clock tree builder does unaided with the r05 placement: LVT
buffers (BUFx4, BUFx8, BUFx12f root), clock wires estimated on M5, sink clustering, then propagated clocks and no repair.

The builder treats the 273 clock gates as macro sinks and builds a separate tree for them, then balances the 720 register
sinks of ``clk_regs`` against it::

  [INFO CTS-0011]  Clock net "clk" for macros has 273 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 720 sinks.
  [INFO CTS-0036]  inserted 207 delay buffers

  Clock clk
    497.8 source latency u_core_reset.stage2$_DFF_PN0_/CLK ^
   -199.8 target latency lanes[3].u_lane.lane_gate.gate/CLK ^
    338.0 setup skew

  worst slack max -364.2
  tns max -3337.7

A register at the end of the delay chain sees 498 ps of insertion, against the cap of 350 ps and the 320 ps held at freeze,
and the skew to a lane gate breaks setup by 364 ps. The stock tree cannot serve this design. The next step follows the plan:
our own trunk from the middle of the south edge with a branch to each lane's gates, clock gates and SRAM clock pins taken
off the macro tree and hung on the register tree, and timing repair after the tree.
