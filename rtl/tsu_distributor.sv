// Binner ingress: stages each tile in the staging SRAM, assigns it a lane and streams it there in order.
module tsu_distributor #(
  parameter int NUM_LANES   = 4,
  parameter int IN_DEPTH    = 8,
  parameter int ORDER_DEPTH = 16,
  parameter int TABLE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 cfg_enable,
  input  logic                 cfg_descending,

  input  logic                 bin_valid,
  output logic                 bin_ready,
  input  logic [127:0]         bin_data,
  input  logic [1:0]           bin_keep,
  input  logic                 bin_last,
  input  logic [15:0]          bin_tile,

  output logic [NUM_LANES-1:0] lane_in_valid,
  output logic [63:0]          lane_in_entry,
  output logic                 lane_in_last,
  output logic                 lane_in_error,
  input  logic [NUM_LANES-1:0] lane_in_credit,
  output logic [NUM_LANES-1:0] lane_wake,

  output logic                 order_valid,
  output logic [2:0]           order_lane,
  output logic [15:0]          order_tile,
  output logic                 order_descending,
  output logic                 order_empty,
  input  logic                 order_ready,

  output logic                 event_tile_in,
  output logic [1:0]           event_drop,
  output logic                 idle
);

  localparam int TABLE_POINTER_WIDTH = $clog2(TABLE_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(IN_DEPTH + 1);
  localparam int BUFFER_DEPTH = 3;          // covers the four cycles from read decision to the second entry leaving
  localparam int ORDER_WIDTH = 21;
  localparam logic [10:0] SATURATED_COUNT = 11'd1025;

  // BINNER SKID BUFFER
  // Each beat carries the direction as it was when the beat transferred at the port, so a tile waiting here keeps the
  // direction of its first beat's transfer.
  logic         skid_ready;
  logic         bin_transfer;
  logic         port_tile_open;
  logic         beat_valid;
  logic [147:0] beat;
  logic [127:0] beat_data;
  logic [1:0]   beat_keep;
  logic         beat_last;
  logic [15:0]  beat_tile;
  logic         beat_descending;
  logic         advance;

  assign bin_ready = skid_ready && reset_n;
  assign bin_transfer = bin_valid && bin_ready;

  tsu_skid_buffer #(
    .WIDTH (148)
  ) u_bin_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (bin_transfer),
    .in_data   ({cfg_descending, bin_tile, bin_last, bin_keep, bin_data}),
    .in_enable (cfg_enable),
    .in_ready  (skid_ready),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_ready (advance)
  );

  assign beat_data = beat[127:0];
  assign beat_keep = beat[129:128];
  assign beat_last = beat[130];
  assign beat_tile = beat[146:131];
  assign beat_descending = beat[147];

  // A tile is accepted, and counted, when its first beat transfers at the port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_tile_open <= 1'b0;
    end else if (bin_transfer) begin
      port_tile_open <= !bin_last;
    end
  end

  // INGRESS STATE
  logic                           tile_open;
  logic [10:0]                    entry_count;         // saturates at 1025 once an entry is dropped
  logic [9:0]                     word_count;          // words of the open tile already written
  logic                           held;                // newest word of the open tile waits for its successor
  logic [TABLE_POINTER_WIDTH-1:0] open_slot;
  logic                           open_descending;
  logic [2:0]                     next_lane;
  logic [TABLE_POINTER_WIDTH-1:0] table_write_pointer;

  // BEAT CLASSIFICATION
  logic [1:0] keep_count;
  logic       first;
  logic       dropped;
  logic [1:0] entries;
  logic       empty_tile;
  logic       needs_table;
  logic       needs_port;
  logic       completes;
  logic       saturated;
  logic       descending_now;

  // Non-last beats always carry two entries, so each tile's words are full up to its last.
  always_comb begin
    keep_count = 2'd2;
    if (beat_last) begin
      case (beat_keep)
        2'b11:   keep_count = 2'd2;
        2'b01:   keep_count = 2'd1;
        default: keep_count = 2'd0;
      endcase
    end
  end

  assign first = !tile_open;
  assign dropped = entry_count[10];
  assign entries = dropped ? 2'd0 : keep_count;
  assign empty_tile = first && beat_last && (keep_count == 2'd0);
  assign needs_table = first && !empty_tile;
  assign needs_port = entries != 2'd0;
  assign completes = beat_last && !empty_tile;
  assign saturated = (entry_count == SATURATED_COUNT) || (dropped && (keep_count != 2'd0));
  assign descending_now = first ? beat_descending : open_descending;

  // PORT ARBITRATION
  logic                           order_space;
  logic                           table_space;
  logic                           staging_space;
  logic                           ready_nonzero;
  logic                           reserve_space;
  logic                           last_was_write;
  logic                           order_ok;
  logic                           table_ok;
  logic                           write_want;
  logic                           read_want;
  logic                           grant_write;
  logic                           grant_read;

  assign order_ok = !first || order_space;
  assign table_ok = !needs_table || table_space;
  assign write_want = beat_valid && needs_port && order_ok && table_ok && staging_space;
  assign read_want = ready_nonzero && reserve_space;
  assign grant_write = write_want && (!read_want || !last_was_write);
  assign grant_read = read_want && !grant_write;
  assign advance = beat_valid && order_ok && table_ok && (!needs_port || grant_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_was_write <= 1'b0;
    end else if (grant_write || grant_read) begin
      last_was_write <= grant_write;
    end
  end

  // INGRESS UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_open <= 1'b0;
      entry_count <= '0;
      word_count <= '0;
      held <= 1'b0;
      open_slot <= '0;
      open_descending <= 1'b0;
      next_lane <= '0;
    end else if (advance) begin
      tile_open <= !beat_last;
      if (beat_last) begin
        entry_count <= '0;
        word_count <= '0;
        held <= 1'b0;
      end else begin
        entry_count <= dropped ? SATURATED_COUNT : entry_count + 11'd2;
        if (needs_port) begin
          word_count <= word_count + 10'd1;
          held <= 1'b1;
        end
      end
      if (first) begin
        open_descending <= beat_descending;
      end
      if (needs_table) begin
        open_slot <= table_write_pointer;
        next_lane <= (next_lane == 3'(NUM_LANES - 1)) ? 3'd0 : next_lane + 3'd1;
      end
    end
  end

  // STAGING PORT COMMAND
  // The SRAM is driven from this register so that the port decision has a whole cycle.
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;
  logic [127:0] read_data;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   used_words;
  logic [8:0]   used_words_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      port_enable <= grant_write || grant_read;
      port_write <= grant_write;
      port_address <= grant_write ? write_pointer : read_pointer;
      if (grant_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (grant_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      port_data[127:88] <= beat_data[127:88];
      port_data[87:64] <= beat_data[87:64] ^ {24{descending_now}};
      port_data[63:24] <= beat_data[63:24];
      port_data[23:0] <= beat_data[23:0] ^ {24{descending_now}};
    end
  end

  tsu_sram_256x128 u_staging (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  always_comb begin
    used_words_next = used_words;
    if (grant_write && !grant_read) begin
      used_words_next = used_words + 9'd1;
    end else if (grant_read && !grant_write) begin
      used_words_next = used_words - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_words <= '0;
      staging_space <= 1'b1;
    end else begin
      used_words <= used_words_next;
      staging_space <= used_words_next != 9'd256;
    end
  end

  // FORWARDABLE WORDS
  // A word may leave only when a later word of its tile exists or its tile is complete, so the last entry is known.
  logic [8:0] ready_words;
  logic [8:0] ready_words_next;
  logic       held_release;
  logic       last_word_ready;

  assign held_release = advance && held && (needs_port || beat_last);
  assign last_word_ready = advance && needs_port && beat_last;

  always_comb begin
    ready_words_next = ready_words + {8'd0, held_release} + {8'd0, last_word_ready} - {8'd0, grant_read};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_words <= '0;
      ready_nonzero <= 1'b0;
    end else begin
      ready_words <= ready_words_next;
      ready_nonzero <= ready_words_next != 9'd0;
    end
  end

  // TILE TABLE
  logic [2:0]                     table_lane     [TABLE_DEPTH];
  logic                           table_complete [TABLE_DEPTH];
  logic [9:0]                     table_total    [TABLE_DEPTH];
  logic                           table_odd      [TABLE_DEPTH];
  logic                           table_error    [TABLE_DEPTH];
  logic [TABLE_POINTER_WIDTH-1:0] table_read_pointer;
  logic [TABLE_POINTER_WIDTH:0]   table_count;
  logic [TABLE_POINTER_WIDTH:0]   table_count_next;
  logic [TABLE_POINTER_WIDTH-1:0] complete_slot;
  logic                           allocate;
  logic                           release_tile;
  logic [9:0]                     head_words_plus_one;   // words of the head tile already read, plus one
  logic                           head_last_word;

  assign allocate = advance && needs_table;
  assign complete_slot = first ? table_write_pointer : open_slot;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TABLE_DEPTH; slot++) begin
      if (allocate && (table_write_pointer == TABLE_POINTER_WIDTH'(slot))) begin
        table_lane[slot] <= next_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slot = 0; slot < TABLE_DEPTH; slot++) begin
        table_complete[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < TABLE_DEPTH; slot++) begin
        if (allocate && (table_write_pointer == TABLE_POINTER_WIDTH'(slot))) begin
          table_complete[slot] <= completes;
        end else if (advance && completes && (open_slot == TABLE_POINTER_WIDTH'(slot))) begin
          table_complete[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TABLE_DEPTH; slot++) begin
      if (advance && completes && (complete_slot == TABLE_POINTER_WIDTH'(slot))) begin
        table_total[slot] <= word_count + {9'd0, needs_port};
        table_odd[slot] <= entries == 2'd1;
        table_error[slot] <= saturated;
      end
    end
  end

  assign head_last_word = table_complete[table_read_pointer] && (head_words_plus_one == table_total[table_read_pointer]);
  assign release_tile = grant_read && head_last_word;

  always_comb begin
    table_count_next = table_count;
    if (allocate && !release_tile) begin
      table_count_next = table_count + 1'b1;
    end else if (release_tile && !allocate) begin
      table_count_next = table_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write_pointer <= '0;
      table_read_pointer <= '0;
      table_count <= '0;
      table_space <= 1'b1;
      head_words_plus_one <= 10'd1;
    end else begin
      if (allocate) begin
        table_write_pointer <= table_write_pointer + 1'b1;
      end
      table_count <= table_count_next;
      table_space <= table_count_next != (TABLE_POINTER_WIDTH+1)'(TABLE_DEPTH);
      if (release_tile) begin
        table_read_pointer <= table_read_pointer + 1'b1;
        head_words_plus_one <= 10'd1;
      end else if (grant_read) begin
        head_words_plus_one <= head_words_plus_one + 10'd1;
      end
    end
  end

  // READ PIPELINE
  // Word information travels beside the SRAM access: lane, tile's last word, one entry only, drop error.
  logic       stage1_valid;
  logic [5:0] stage1_info;
  logic       stage2_valid;
  logic [5:0] stage2_info;
  logic [5:0] read_info;

  assign read_info = {table_lane[table_read_pointer],
                      head_last_word,
                      head_last_word && table_odd[table_read_pointer],
                      head_last_word && table_error[table_read_pointer]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= grant_read;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_info <= read_info;
    stage2_info <= stage1_info;
  end

  // READ BUFFER
  logic [127:0] buffer_data  [BUFFER_DEPTH];
  logic [5:0]   buffer_info  [BUFFER_DEPTH];
  logic         buffer_valid [BUFFER_DEPTH];
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_kept;
  logic [1:0]   buffer_count_next;
  logic [1:0]   reserved;
  logic [1:0]   reserved_next;
  logic         entry_select;
  logic         send;
  logic         pop_word;
  logic [2:0]   head_lane;
  logic         head_last;
  logic         head_odd;
  logic         head_error;
  logic         last_entry;
  logic [NUM_LANES-1:0] credit_nonzero;

  assign head_lane = buffer_info[0][5:3];
  assign head_last = buffer_info[0][2];
  assign head_odd = buffer_info[0][1];
  assign head_error = buffer_info[0][0];
  assign send = buffer_valid[0] && credit_nonzero[head_lane];
  assign last_entry = head_last && (entry_select || head_odd);
  assign pop_word = send && (entry_select || head_odd);
  assign buffer_count_kept = buffer_count - {1'b0, pop_word};
  assign buffer_count_next = buffer_count_kept + {1'b0, stage2_valid};
  assign reserved_next = reserved + {1'b0, grant_read} - {1'b0, pop_word};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (stage2_valid && (buffer_count_kept == 2'(slot))) begin
        buffer_data[slot] <= read_data;
        buffer_info[slot] <= stage2_info;
      end else if (pop_word && (slot < BUFFER_DEPTH - 1)) begin
        buffer_data[slot] <= buffer_data[(slot + 1) % BUFFER_DEPTH];
        buffer_info[slot] <= buffer_info[(slot + 1) % BUFFER_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= '0;
      reserved <= '0;
      reserve_space <= 1'b1;
      entry_select <= 1'b0;
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        buffer_valid[slot] <= 1'b0;
      end
    end else begin
      buffer_count <= buffer_count_next;
      reserved <= reserved_next;
      reserve_space <= reserved_next != 2'(BUFFER_DEPTH);
      if (pop_word) begin
        entry_select <= 1'b0;
      end else if (send) begin
        entry_select <= 1'b1;
      end
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        buffer_valid[slot] <= buffer_count_next > 2'(slot);
      end
    end
  end

  // LANE OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_in_valid <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_in_valid[lane] <= send && (head_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lane_in_entry <= entry_select ? buffer_data[0][127:64] : buffer_data[0][63:0];
      lane_in_last <= last_entry;
      lane_in_error <= last_entry && head_error;
    end
  end

  // CREDITS AND WAKE
  logic [NUM_LANES-1:0]    credit_return;
  logic [CREDIT_WIDTH-1:0] credit_count      [NUM_LANES];
  logic [CREDIT_WIDTH-1:0] credit_count_next [NUM_LANES];
  logic [4:0]              lane_tiles        [NUM_LANES];
  logic [4:0]              lane_tiles_next   [NUM_LANES];
  logic                    credits_home;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credit_count_next[lane] = credit_count[lane]
                              + CREDIT_WIDTH'(credit_return[lane])
                              - CREDIT_WIDTH'(send && (head_lane == 3'(lane)));
      lane_tiles_next[lane] = lane_tiles[lane]
                            + 5'(allocate && (next_lane == 3'(lane)))
                            - 5'(send && last_entry && (head_lane == 3'(lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      credit_nonzero <= '1;
      lane_wake <= '0;
      credits_home <= 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit_count[lane] <= CREDIT_WIDTH'(IN_DEPTH);
        lane_tiles[lane] <= '0;
      end
    end else begin
      credit_return <= lane_in_credit;
      credits_home <= 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        credit_count[lane] <= credit_count_next[lane];
        credit_nonzero[lane] <= credit_count_next[lane] != '0;
        lane_tiles[lane] <= lane_tiles_next[lane];
        lane_wake[lane] <= (lane_tiles_next[lane] != '0) || (credit_count_next[lane] != CREDIT_WIDTH'(IN_DEPTH));
        if (credit_count_next[lane] != CREDIT_WIDTH'(IN_DEPTH)) begin
          credits_home <= 1'b0;
        end
      end
    end
  end

  // ORDER QUEUE
  logic                   order_push;
  logic [ORDER_WIDTH-1:0] order_push_data;
  logic [ORDER_WIDTH-1:0] order_head;
  logic                   order_fifo_not_empty;
  logic                   order_take;
  logic                   order_load;
  logic                   order_bypass;

  assign order_push = advance && first;
  assign order_push_data = {next_lane, beat_tile, beat_descending, empty_tile};
  assign order_take = order_valid && order_ready;
  assign order_load = !order_valid || order_take;
  assign order_bypass = order_load && !order_fifo_not_empty && order_push;

  tsu_flop_fifo #(
    .WIDTH (ORDER_WIDTH),
    .DEPTH (ORDER_DEPTH)
  ) u_order_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (order_push && !order_bypass),
    .push_data (order_push_data),
    .pop       (order_load && order_fifo_not_empty),
    .head_data (order_head),
    .not_empty (order_fifo_not_empty),
    .not_full  (order_space)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_valid <= 1'b0;
    end else if (order_load) begin
      order_valid <= order_fifo_not_empty || order_push;
    end
  end

  always_ff @(posedge clk) begin
    if (order_load) begin
      if (order_fifo_not_empty) begin
        {order_lane, order_tile, order_descending, order_empty} <= order_head;
      end else if (order_push) begin
        {order_lane, order_tile, order_descending, order_empty} <= order_push_data;
      end
    end
  end

  // EVENTS AND IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_tile_in <= 1'b0;
      event_drop <= '0;
      idle <= 1'b0;
    end else begin
      event_tile_in <= bin_transfer && !port_tile_open;
      event_drop <= (advance && dropped) ? keep_count : 2'd0;
      idle <= !beat_valid
           && !tile_open
           && (table_count == '0)
           && !order_valid
           && !order_fifo_not_empty
           && (reserved == '0)
           && !port_enable
           && (lane_in_valid == '0)
           && credits_home;
    end
  end

endmodule
