// Lane FIFO whose oldest item waits in an output register.
module tsu_lane_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,             // items held, output register included
  parameter int POINTER_BITS = 2       // wide enough to index DEPTH - 1 stored items
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int STORED = DEPTH - 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(STORED - 1);

  logic [WIDTH-1:0]        memory [STORED];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  logic load_output;
  logic from_memory;
  logic to_memory;

  assign load_output = !out_valid || pop;
  assign from_memory = load_output && count != '0;
  assign to_memory = push && !(load_output && count == '0);
  assign empty = !out_valid && count == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (load_output)
        out_valid <= count != '0 || push;

      if (from_memory)
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;

      if (to_memory)
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;

      count <= count + (POINTER_BITS + 1)'(to_memory) - (POINTER_BITS + 1)'(from_memory);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load_output)
      out_data <= from_memory ? memory[read_pointer] : push_data;

    if (to_memory)
      memory[write_pointer] <= push_data;
  end

endmodule
