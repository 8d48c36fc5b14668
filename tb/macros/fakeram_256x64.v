// Simulation model of the fakeram_256x64 macro: plain writes, read data one cycle after the access, unknown after a cycle without access.
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [63:0]     wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
