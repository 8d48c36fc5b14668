// Asahikawa-TSU translucent tile sorter: distributor, sort lanes, AXI master, egress and registers.
module tsu #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [127:0] bin_data,
  input  logic [1:0]   bin_keep,
  input  logic         bin_last,
  input  logic [15:0]  bin_tile,

  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [127:0] frag_data,
  output logic [1:0]   frag_keep,
  output logic         frag_last,
  output logic         frag_error,
  output logic [15:0]  frag_tile,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LINK DEPTHS
  // Each credited link around a lane has a five-cycle credit loop (sender register, receiver FIFO flag,
  // credit register, returned-credit register, sender decision), so eight entries keep one entry a cycle
  // with three cycles to spare for repeater flops across the die.
  localparam int IN_DEPTH = 8;
  localparam int OUT_DEPTH = 8;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  tsu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  tsu_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION AND EVENTS
  logic                       cfg_enable;
  logic                       cfg_descending;
  logic [NUM_LANES-1:0][28:0] cfg_spill_base;
  logic                       event_tile_in;
  logic                       event_tile_out;
  logic [1:0]                 event_drop;
  logic [1:0]                 event_axi_error;
  logic                       event_spill;
  logic                       distributor_idle;
  logic                       egress_idle;
  logic                       axi_idle;
  logic [NUM_LANES-1:0]       lane_idle;
  logic                       core_idle;

  assign core_idle = distributor_idle && egress_idle && axi_idle && (lane_idle == '1);

  // DISTRIBUTOR
  logic [NUM_LANES-1:0] lane_in_valid;
  logic [63:0]          lane_in_entry;
  logic                 lane_in_last;
  logic                 lane_in_error;
  logic [NUM_LANES-1:0] lane_in_credit;
  logic [NUM_LANES-1:0] lane_wake;
  logic                 order_valid;
  logic [2:0]           order_lane;
  logic [15:0]          order_tile;
  logic                 order_descending;
  logic                 order_empty;
  logic                 order_ready;

  tsu_distributor #(
    .NUM_LANES (NUM_LANES),
    .IN_DEPTH  (IN_DEPTH)
  ) u_distributor (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_descending   (cfg_descending),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_data         (bin_data),
    .bin_keep         (bin_keep),
    .bin_last         (bin_last),
    .bin_tile         (bin_tile),
    .lane_in_valid    (lane_in_valid),
    .lane_in_entry    (lane_in_entry),
    .lane_in_last     (lane_in_last),
    .lane_in_error    (lane_in_error),
    .lane_in_credit   (lane_in_credit),
    .lane_wake        (lane_wake),
    .order_valid      (order_valid),
    .order_lane       (order_lane),
    .order_tile       (order_tile),
    .order_descending (order_descending),
    .order_empty      (order_empty),
    .order_ready      (order_ready),
    .event_tile_in    (event_tile_in),
    .event_drop       (event_drop),
    .idle             (distributor_idle)
  );

  // SORT LANES
  logic [NUM_LANES-1:0]       lane_out_valid;
  logic [NUM_LANES-1:0][63:0] lane_out_entry;
  logic [NUM_LANES-1:0]       lane_out_last;
  logic [NUM_LANES-1:0]       lane_out_error;
  logic [NUM_LANES-1:0]       lane_out_credit;
  logic [NUM_LANES-1:0]       spill_request_valid;
  logic [NUM_LANES-1:0][39:0] spill_request_address;
  logic [NUM_LANES-1:0]       spill_request_ready;
  logic [NUM_LANES-1:0]       spill_valid;
  logic [NUM_LANES-1:0][63:0] spill_entry;
  logic [NUM_LANES-1:0]       spill_ready;
  logic [NUM_LANES-1:0]       spill_response_valid;
  logic                       spill_response_error;
  logic [NUM_LANES-1:0]       fetch_request_valid;
  logic [NUM_LANES-1:0][39:0] fetch_request_address;
  logic [NUM_LANES-1:0]       fetch_request_ready;
  logic [NUM_LANES-1:0]       fetch_data_valid;
  logic [255:0]               fetch_data;
  logic                       fetch_data_error;
  logic                       fetch_data_last;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    tsu_lane #(
      .IN_DEPTH  (IN_DEPTH),
      .OUT_DEPTH (OUT_DEPTH)
    ) u_lane (
      .clk                   (clk),
      .reset_n               (core_reset_n),
      .scan_en               (scan_en),
      .spill_base            (cfg_spill_base[lane]),
      .lane_idle             (lane_idle[lane]),
      .lane_wake             (lane_wake[lane]),
      .lane_in_valid         (lane_in_valid[lane]),
      .lane_in_entry         (lane_in_entry),
      .lane_in_last          (lane_in_last),
      .lane_in_error         (lane_in_error),
      .lane_in_credit        (lane_in_credit[lane]),
      .lane_out_valid        (lane_out_valid[lane]),
      .lane_out_entry        (lane_out_entry[lane]),
      .lane_out_last         (lane_out_last[lane]),
      .lane_out_error        (lane_out_error[lane]),
      .lane_out_credit       (lane_out_credit[lane]),
      .spill_request_valid   (spill_request_valid[lane]),
      .spill_request_address (spill_request_address[lane]),
      .spill_request_ready   (spill_request_ready[lane]),
      .spill_valid           (spill_valid[lane]),
      .spill_entry           (spill_entry[lane]),
      .spill_ready           (spill_ready[lane]),
      .spill_response_valid  (spill_response_valid[lane]),
      .spill_response_error  (spill_response_error),
      .fetch_request_valid   (fetch_request_valid[lane]),
      .fetch_request_address (fetch_request_address[lane]),
      .fetch_request_ready   (fetch_request_ready[lane]),
      .fetch_data_valid      (fetch_data_valid[lane]),
      .fetch_data            (fetch_data),
      .fetch_data_error      (fetch_data_error),
      .fetch_data_last       (fetch_data_last)
    );
  end

  // AXI MASTER
  tsu_axi_master #(
    .NUM_LANES (NUM_LANES)
  ) u_axi_master (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .spill_request_valid   (spill_request_valid),
    .spill_request_address (spill_request_address),
    .spill_request_ready   (spill_request_ready),
    .spill_valid           (spill_valid),
    .spill_entry           (spill_entry),
    .spill_ready           (spill_ready),
    .spill_response_valid  (spill_response_valid),
    .spill_response_error  (spill_response_error),
    .fetch_request_valid   (fetch_request_valid),
    .fetch_request_address (fetch_request_address),
    .fetch_request_ready   (fetch_request_ready),
    .fetch_data_valid      (fetch_data_valid),
    .fetch_data            (fetch_data),
    .fetch_data_error      (fetch_data_error),
    .fetch_data_last       (fetch_data_last),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .event_spill           (event_spill),
    .event_axi_error       (event_axi_error),
    .idle                  (axi_idle)
  );

  // EGRESS
  tsu_egress #(
    .NUM_LANES (NUM_LANES),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_egress (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .lane_out_valid   (lane_out_valid),
    .lane_out_entry   (lane_out_entry),
    .lane_out_last    (lane_out_last),
    .lane_out_error   (lane_out_error),
    .lane_out_credit  (lane_out_credit),
    .order_valid      (order_valid),
    .order_lane       (order_lane),
    .order_tile       (order_tile),
    .order_descending (order_descending),
    .order_empty      (order_empty),
    .order_ready      (order_ready),
    .frag_valid       (frag_valid),
    .frag_ready       (frag_ready),
    .frag_data        (frag_data),
    .frag_keep        (frag_keep),
    .frag_last        (frag_last),
    .frag_tile        (frag_tile),
    .frag_error       (frag_error),
    .event_tile_out   (event_tile_out),
    .idle             (egress_idle)
  );

  // REGISTERS
  tsu_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .cfg_enable      (cfg_enable),
    .cfg_descending  (cfg_descending),
    .cfg_spill_base  (cfg_spill_base),
    .event_tile_in   (event_tile_in),
    .event_tile_out  (event_tile_out),
    .event_drop      (event_drop),
    .event_axi_error (event_axi_error),
    .event_spill     (event_spill),
    .core_idle       (core_idle)
  );

endmodule
