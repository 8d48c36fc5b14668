// Netlist with cells that the kit update bans: a 0.33x NAND, an SLVT flop and an SLVT latch.
module banned_cells (input a, input b, input clk, output y, output q, output l);
  wire n;
  NAND2xp33_ASAP7_75t_L weak (.A(a), .B(b), .Y(n));
  DFFHQNx1_ASAP7_75t_SL flop (.CLK(clk), .D(n), .QN(q));
  DHLx1_ASAP7_75t_SL latch (.CLK(clk), .D(a), .Q(l));
  INVx1_ASAP7_75t_L inverter (.A(n), .Y(y));
endmodule
