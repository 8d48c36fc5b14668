// Fragment egress: follows the tile order across the lane FIFOs and packs two entries a beat.
module tsu_egress #(
  parameter int NUM_LANES       = 4,
  parameter int OUT_DEPTH       = 8,
  parameter int LOOKAHEAD_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic [NUM_LANES-1:0]        lane_out_valid,
  input  logic [NUM_LANES-1:0][63:0]  lane_out_entry,
  input  logic [NUM_LANES-1:0]        lane_out_last,
  input  logic [NUM_LANES-1:0]        lane_out_error,
  output logic [NUM_LANES-1:0]        lane_out_credit,

  input  logic                        order_valid,
  input  logic [2:0]                  order_lane,
  input  logic [15:0]                 order_tile,
  input  logic                        order_descending,
  input  logic                        order_empty,
  output logic                        order_ready,

  output logic                        frag_valid,
  input  logic                        frag_ready,
  output logic [127:0]                frag_data,
  output logic [1:0]                  frag_keep,
  output logic                        frag_last,
  output logic [15:0]                 frag_tile,
  output logic                        frag_error,

  output logic                        event_tile_out,
  output logic                        idle
);

  localparam int RECORD_WIDTH = 21;
  localparam int COUNT_WIDTH = $clog2(LOOKAHEAD_DEPTH + 1);

  // LANE FIFOS
  logic [NUM_LANES-1:0]       fifo_not_empty;
  logic [NUM_LANES-1:0][65:0] fifo_head;
  logic [NUM_LANES-1:0]       fifo_pop;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lane_fifos
    tsu_flop_fifo #(
      .WIDTH (66),
      .DEPTH (OUT_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (lane_out_valid[lane]),
      .push_data ({lane_out_error[lane], lane_out_last[lane], lane_out_entry[lane]}),
      .pop       (fifo_pop[lane]),
      .head_data (fifo_head[lane]),
      .not_empty (fifo_not_empty[lane]),
      .not_full  ()
    );
  end

  // ORDER LOOKAHEAD
  // Slot 0 is the tile being sent, and the next tiles wait behind it so a lane change costs no cycle.
  logic [RECORD_WIDTH-1:0] record       [LOOKAHEAD_DEPTH];
  logic                    record_valid [LOOKAHEAD_DEPTH];
  logic [COUNT_WIDTH-1:0]  record_count;
  logic [COUNT_WIDTH-1:0]  record_count_kept;
  logic [COUNT_WIDTH-1:0]  record_count_next;
  logic                    record_push;
  logic                    record_pop;
  logic [2:0]              current_lane;
  logic [15:0]             current_tile;
  logic                    current_descending;
  logic                    current_empty;

  assign {current_lane, current_tile, current_descending, current_empty} = record[0];
  assign record_push = order_valid && order_ready;
  assign record_count_kept = record_count - COUNT_WIDTH'(record_pop);
  assign record_count_next = record_count_kept + COUNT_WIDTH'(record_push);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LOOKAHEAD_DEPTH; slot++) begin
      if (record_push && (record_count_kept == COUNT_WIDTH'(slot))) begin
        record[slot] <= {order_lane, order_tile, order_descending, order_empty};
      end else if (record_pop && (slot < LOOKAHEAD_DEPTH - 1)) begin
        record[slot] <= record[(slot + 1) % LOOKAHEAD_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_count <= '0;
      order_ready <= 1'b0;
      for (int slot = 0; slot < LOOKAHEAD_DEPTH; slot++) begin
        record_valid[slot] <= 1'b0;
      end
    end else begin
      record_count <= record_count_next;
      order_ready <= record_count_next != COUNT_WIDTH'(LOOKAHEAD_DEPTH);
      for (int slot = 0; slot < LOOKAHEAD_DEPTH; slot++) begin
        record_valid[slot] <= record_count_next > COUNT_WIDTH'(slot);
      end
    end
  end

  // ENTRY SELECT
  logic        held_valid;
  logic        half_valid;
  logic [63:0] half_entry;
  logic        held_empty;
  logic [63:0] held_entry;
  logic        held_last;
  logic        held_error;
  logic [15:0] held_tile;
  logic        held_needs_beat;
  logic        held_advance;
  logic        held_free;
  logic        beat_space;
  logic [65:0] head;
  logic        pop_entry;
  logic        take_empty;

  assign head = fifo_head[current_lane];
  assign held_needs_beat = held_empty || half_valid || held_last;
  assign held_advance = held_valid && (!held_needs_beat || beat_space);
  assign held_free = !held_valid || held_advance;
  assign pop_entry = record_valid[0] && !current_empty && fifo_not_empty[current_lane] && held_free;
  assign take_empty = record_valid[0] && current_empty && held_free;
  assign record_pop = take_empty || (pop_entry && head[64]);

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      fifo_pop[lane] = pop_entry && (current_lane == 3'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      lane_out_credit <= '0;
    end else begin
      lane_out_credit <= fifo_pop;
      if (held_free) begin
        held_valid <= pop_entry || take_empty;
      end
    end
  end

  // Descending tiles had their depth complemented at ingress; this restores it.
  always_ff @(posedge clk) begin
    if (held_free && (pop_entry || take_empty)) begin
      held_empty <= take_empty;
      held_entry <= {head[63:24], head[23:0] ^ {24{current_descending}}};
      held_last <= take_empty || head[64];
      held_error <= !take_empty && head[64] && head[65];
      held_tile <= current_tile;
    end
  end

  // BEAT PACKING
  logic [147:0] beat;
  logic         beat_push;

  assign beat_push = held_advance && held_needs_beat;

  always_comb begin
    if (held_empty) begin
      beat = {held_tile, 1'b0, 1'b1, 2'b00, 128'd0};
    end else if (half_valid) begin
      beat = {held_tile, held_error, held_last, 2'b11, held_entry, half_entry};
    end else begin
      beat = {held_tile, held_error, 1'b1, 2'b01, 64'd0, held_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else if (held_advance) begin
      half_valid <= !held_needs_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (held_advance && !held_needs_beat) begin
      half_entry <= held_entry;
    end
  end

  // OUTPUT SKID BUFFER
  logic         skid_valid;
  logic [147:0] skid_beat;

  tsu_skid_buffer #(
    .WIDTH (148)
  ) u_frag_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (beat_push),
    .in_data   (beat),
    .in_enable (1'b1),
    .in_ready  (beat_space),
    .out_valid (skid_valid),
    .out_data  (skid_beat),
    .out_ready (frag_ready)
  );

  assign frag_valid = skid_valid && reset_n;
  assign frag_data = skid_beat[127:0];
  assign frag_keep = skid_beat[129:128];
  assign frag_last = skid_beat[130];
  assign frag_error = skid_beat[131];
  assign frag_tile = skid_beat[147:132];

  // EVENTS AND IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_tile_out <= 1'b0;
      idle <= 1'b0;
    end else begin
      event_tile_out <= frag_valid && frag_ready && frag_last;
      idle <= !record_valid[0]
           && (fifo_not_empty == '0)
           && !held_valid
           && !half_valid
           && !skid_valid
           && beat_space;
    end
  end

endmodule
