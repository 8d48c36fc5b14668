// Two-entry register slice with a registered ready upstream and registered valid and data downstream.
module tsu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,      // a transfer, taken only while in_ready is high
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_enable,     // folded into in_ready
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_take;
  logic             main_free;
  logic             skid_valid_next;

  assign out_take = out_valid && out_ready;
  assign main_free = !out_valid || out_take;
  assign skid_valid_next = !main_free && (skid_valid || in_valid);

  // MAIN REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next && in_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid && in_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
