// Flop FIFO with a head read through the read pointer and registered occupancy flags.
module tsu_flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       not_empty,
  output logic                       not_full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]           storage [DEPTH];
  logic [POINTER_WIDTH-1:0]   write_pointer;
  logic [POINTER_WIDTH-1:0]   read_pointer;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [$clog2(DEPTH+1)-1:0] count_next;

  assign head_data = storage[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // POINTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      not_full <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      not_empty <= count_next != '0;
      not_full <= count_next != DEPTH[$clog2(DEPTH+1)-1:0];
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

endmodule
