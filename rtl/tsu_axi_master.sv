// AXI4 master for the lanes' spill writes and refetch reads, with the ID equal to the lane index.
module tsu_axi_master #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic [NUM_LANES-1:0]        spill_request_valid,
  input  logic [NUM_LANES-1:0][39:0]  spill_request_address,
  output logic [NUM_LANES-1:0]        spill_request_ready,
  input  logic [NUM_LANES-1:0]        spill_valid,
  input  logic [NUM_LANES-1:0][63:0]  spill_entry,
  output logic [NUM_LANES-1:0]        spill_ready,
  output logic [NUM_LANES-1:0]        spill_response_valid,
  output logic                        spill_response_error,

  input  logic [NUM_LANES-1:0]        fetch_request_valid,
  input  logic [NUM_LANES-1:0][39:0]  fetch_request_address,
  output logic [NUM_LANES-1:0]        fetch_request_ready,
  output logic [NUM_LANES-1:0]        fetch_data_valid,
  output logic [255:0]                fetch_data,
  output logic                        fetch_data_error,
  output logic                        fetch_data_last,

  output logic [3:0]                  axi_awid,
  output logic [39:0]                 axi_awaddr,
  output logic [7:0]                  axi_awlen,
  output logic [2:0]                  axi_awsize,
  output logic [1:0]                  axi_awburst,
  output logic                        axi_awvalid,
  input  logic                        axi_awready,
  output logic [255:0]                axi_wdata,
  output logic [31:0]                 axi_wstrb,
  output logic                        axi_wlast,
  output logic                        axi_wvalid,
  input  logic                        axi_wready,
  input  logic [3:0]                  axi_bid,
  input  logic [1:0]                  axi_bresp,
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  output logic [3:0]                  axi_arid,
  output logic [39:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  input  logic [3:0]                  axi_rid,
  input  logic [255:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,

  output logic                        event_spill,
  output logic [1:0]                  event_axi_error,
  output logic                        idle
);

  localparam logic [7:0] SPILL_LENGTH = 8'd63;    // 64 beats, one run of 256 entries
  localparam logic [7:0] FETCH_LENGTH = 8'd7;     // 8 beats, 32 entries
  localparam logic [2:0] BEAT_SIZE = 3'd5;        // 32 bytes
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam int W_ORDER_DEPTH = 4;

  // REQUEST REGISTERS
  logic [NUM_LANES-1:0]       write_pending;
  logic [NUM_LANES-1:0][39:0] write_address;
  logic [NUM_LANES-1:0]       read_pending;
  logic [NUM_LANES-1:0][39:0] read_address;
  logic [NUM_LANES-1:0]       write_grant;
  logic [NUM_LANES-1:0]       read_grant;
  logic [NUM_LANES-1:0]       write_pending_next;
  logic [NUM_LANES-1:0]       read_pending_next;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      write_pending_next[lane] = (write_pending[lane] && !write_grant[lane])
                               || (spill_request_valid[lane] && spill_request_ready[lane]);
      read_pending_next[lane] = (read_pending[lane] && !read_grant[lane])
                              || (fetch_request_valid[lane] && fetch_request_ready[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= '0;
      read_pending <= '0;
      spill_request_ready <= '0;
      fetch_request_ready <= '0;
    end else begin
      write_pending <= write_pending_next;
      read_pending <= read_pending_next;
      spill_request_ready <= ~write_pending_next;
      fetch_request_ready <= ~read_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (spill_request_valid[lane] && spill_request_ready[lane]) begin
        write_address[lane] <= spill_request_address[lane];
      end
      if (fetch_request_valid[lane] && fetch_request_ready[lane]) begin
        read_address[lane] <= fetch_request_address[lane];
      end
    end
  end

  // ROUND-ROBIN ARBITERS
  logic [2:0] write_last_lane;
  logic [2:0] read_last_lane;
  logic [2:0] write_lane;
  logic [2:0] read_lane;
  logic       write_found;
  logic       read_found;
  logic       write_accept;
  logic       read_accept;
  logic       aw_space;
  logic       ar_space;
  logic       w_order_space;

  always_comb begin
    write_found = 1'b0;
    write_lane = '0;
    read_found = 1'b0;
    read_lane = '0;
    for (int offset = NUM_LANES; offset >= 1; offset--) begin
      logic [3:0] write_candidate;
      logic [3:0] read_candidate;
      write_candidate = {1'b0, write_last_lane} + 4'(offset);
      read_candidate = {1'b0, read_last_lane} + 4'(offset);
      if (write_candidate >= 4'(NUM_LANES)) begin
        write_candidate = write_candidate - 4'(NUM_LANES);
      end
      if (read_candidate >= 4'(NUM_LANES)) begin
        read_candidate = read_candidate - 4'(NUM_LANES);
      end
      if (write_pending[write_candidate[2:0]]) begin
        write_found = 1'b1;
        write_lane = write_candidate[2:0];
      end
      if (read_pending[read_candidate[2:0]]) begin
        read_found = 1'b1;
        read_lane = read_candidate[2:0];
      end
    end
  end

  assign write_accept = write_found && aw_space && w_order_space;
  assign read_accept = read_found && ar_space;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      write_grant[lane] = write_accept && (write_lane == 3'(lane));
      read_grant[lane] = read_accept && (read_lane == 3'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_last_lane <= 3'(NUM_LANES - 1);
      read_last_lane <= 3'(NUM_LANES - 1);
    end else begin
      if (write_accept) begin
        write_last_lane <= write_lane;
      end
      if (read_accept) begin
        read_last_lane <= read_lane;
      end
    end
  end

  // ADDRESS CHANNELS
  logic        aw_valid;
  logic [43:0] aw_fields;
  logic        ar_valid;
  logic [43:0] ar_fields;

  tsu_skid_buffer #(
    .WIDTH (44)
  ) u_aw_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (write_accept),
    .in_data   ({1'b0, write_lane, write_address[write_lane]}),
    .in_enable (1'b1),
    .in_ready  (aw_space),
    .out_valid (aw_valid),
    .out_data  (aw_fields),
    .out_ready (axi_awready)
  );

  tsu_skid_buffer #(
    .WIDTH (44)
  ) u_ar_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (read_accept),
    .in_data   ({1'b0, read_lane, read_address[read_lane]}),
    .in_enable (1'b1),
    .in_ready  (ar_space),
    .out_valid (ar_valid),
    .out_data  (ar_fields),
    .out_ready (axi_arready)
  );

  assign axi_awvalid = aw_valid && reset_n;
  assign axi_awid = aw_fields[43:40];
  assign axi_awaddr = aw_fields[39:0];
  assign axi_awlen = SPILL_LENGTH;
  assign axi_awsize = BEAT_SIZE;
  assign axi_awburst = BURST_INCR;

  assign axi_arvalid = ar_valid && reset_n;
  assign axi_arid = ar_fields[43:40];
  assign axi_araddr = ar_fields[39:0];
  assign axi_arlen = FETCH_LENGTH;
  assign axi_arsize = BEAT_SIZE;
  assign axi_arburst = BURST_INCR;

  // SPILL PACKERS
  // Four entries make a beat, the first entry in the lowest bits.
  logic [NUM_LANES-1:0][2:0][63:0] pack_entries;
  logic [NUM_LANES-1:0][1:0]       pack_count;
  logic [NUM_LANES-1:0]            beat_valid;
  logic [NUM_LANES-1:0][255:0]     beat_data;
  logic [NUM_LANES-1:0]            beat_take;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : packers
    logic       accept;
    logic [1:0] count_next;
    logic       beat_valid_next;

    assign accept = spill_valid[lane] && spill_ready[lane];
    assign count_next = accept ? pack_count[lane] + 2'd1 : pack_count[lane];
    assign beat_valid_next = (accept && (pack_count[lane] == 2'd3)) || (beat_valid[lane] && !beat_take[lane]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pack_count[lane] <= '0;
        beat_valid[lane] <= 1'b0;
        spill_ready[lane] <= 1'b0;
      end else begin
        pack_count[lane] <= count_next;
        beat_valid[lane] <= beat_valid_next;
        spill_ready[lane] <= !((count_next == 2'd3) && beat_valid_next);
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        if (pack_count[lane] == 2'd3) begin
          beat_data[lane] <= {spill_entry[lane], pack_entries[lane][2], pack_entries[lane][1], pack_entries[lane][0]};
        end else begin
          pack_entries[lane][pack_count[lane]] <= spill_entry[lane];
        end
      end
    end
  end

  // WRITE DATA CHANNEL
  // Beats go out whole burst by whole burst, in the order in which the addresses were granted.
  logic [2:0] w_lane;
  logic       w_order_not_empty;
  logic       w_space;
  logic       w_push;
  logic [5:0] w_beat;
  logic       w_last;
  logic       w_valid;
  logic [256:0] w_fields;

  tsu_flop_fifo #(
    .WIDTH (3),
    .DEPTH (W_ORDER_DEPTH)
  ) u_w_order (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (write_accept),
    .push_data (write_lane),
    .pop       (w_push && w_last),
    .head_data (w_lane),
    .not_empty (w_order_not_empty),
    .not_full  (w_order_space)
  );

  assign w_push = w_order_not_empty && beat_valid[w_lane] && w_space;
  assign w_last = w_beat == 6'd63;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      beat_take[lane] = w_push && (w_lane == 3'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_beat <= '0;
    end else if (w_push) begin
      w_beat <= w_beat + 6'd1;
    end
  end

  tsu_skid_buffer #(
    .WIDTH (257)
  ) u_w_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (w_push),
    .in_data   ({w_last, beat_data[w_lane]}),
    .in_enable (1'b1),
    .in_ready  (w_space),
    .out_valid (w_valid),
    .out_data  (w_fields),
    .out_ready (axi_wready)
  );

  assign axi_wvalid = w_valid && reset_n;
  assign axi_wdata = w_fields[255:0];
  assign axi_wlast = w_fields[256];
  assign axi_wstrb = '1;

  // RESPONSE AND READ DATA REGISTERS
  logic bready;
  logic rready;

  assign axi_bready = bready && reset_n;
  assign axi_rready = rready && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bready <= 1'b0;
      rready <= 1'b0;
      spill_response_valid <= '0;
      fetch_data_valid <= '0;
      event_spill <= 1'b0;
      event_axi_error <= '0;
    end else begin
      bready <= 1'b1;
      rready <= 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        spill_response_valid[lane] <= axi_bvalid && bready && (axi_bid == 4'(lane));
        fetch_data_valid[lane] <= axi_rvalid && rready && (axi_rid == 4'(lane));
      end
      event_spill <= axi_awvalid && axi_awready;
      event_axi_error[0] <= axi_bvalid && bready && (axi_bresp != 2'b00);
      event_axi_error[1] <= axi_rvalid && rready && (axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      spill_response_error <= axi_bresp != 2'b00;
    end
    if (axi_rvalid) begin
      fetch_data <= axi_rdata;
      fetch_data_error <= axi_rresp != 2'b00;
      fetch_data_last <= axi_rlast;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (write_pending == '0)
           && (read_pending == '0)
           && (beat_valid == '0)
           && (pack_count == '0)
           && !w_order_not_empty
           && !aw_valid
           && !ar_valid
           && !w_valid
           && aw_space
           && ar_space
           && w_space;
    end
  end

endmodule
