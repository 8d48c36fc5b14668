// Single-port 64x28 SRAM, one access a cycle, read data one cycle after the access.
module tsu_sram_64x28 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
