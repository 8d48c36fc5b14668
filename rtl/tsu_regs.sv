// APB register block on pclk, with a four-phase request and acknowledge into the core clock domain.
module tsu_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic                       pclk,
  input  logic                       apb_reset_n,     // synchronized presetn
  input  logic                       rst_n,           // raw core reset, for the pclk view of it
  input  logic                       test_mode,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic                       clk,
  input  logic                       core_reset_n,    // synchronized rst_n

  output logic                       cfg_enable,
  output logic                       cfg_descending,
  output logic [NUM_LANES-1:0][28:0] cfg_spill_base,

  input  logic                       event_tile_in,
  input  logic                       event_tile_out,
  input  logic [1:0]                 event_drop,
  input  logic [1:0]                 event_axi_error,
  input  logic                       event_spill,
  input  logic                       core_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5453_0100 | 32'(NUM_LANES);

  localparam logic [9:0] WORD_CTRL         = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_RESET_STATUS = 10'h002;
  localparam logic [9:0] WORD_ID           = 10'h003;
  localparam logic [9:0] WORD_SPILL_BASE   = 10'h004;
  localparam logic [9:0] WORD_TILES_IN     = 10'h010;
  localparam logic [9:0] WORD_TILES_OUT    = 10'h011;
  localparam logic [9:0] WORD_DROPPED      = 10'h012;
  localparam logic [9:0] WORD_AXI_ERRORS   = 10'h013;
  localparam logic [9:0] WORD_SPILLS       = 10'h014;

  // CORE RESET VIEW IN PCLK
  // The captured reset asserts asynchronously, so it passes two plain flops before the APB logic samples it.
  logic core_reset_capture_n;
  logic core_reset_retimed_n;
  logic core_state_in_reset;
  logic core_in_reset;
  logic acknowledge;
  logic acknowledge_seen;

  tsu_reset_sync u_core_reset_capture (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_capture_n)
  );

  tsu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_retime (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (core_reset_capture_n),
    .q       (core_reset_retimed_n)
  );

  tsu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (!core_reset_n),
    .q       (core_state_in_reset)
  );

  tsu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  assign core_in_reset = !core_reset_retimed_n || core_state_in_reset;

  // APB DECODE
  logic [9:0] word;
  logic       word_reset_status;
  logic       word_id;
  logic       word_core;

  assign word = apb_paddr[11:2];
  assign word_reset_status = word == WORD_RESET_STATUS;
  assign word_id = word == WORD_ID;

  always_comb begin
    word_core = (word == WORD_CTRL)
             || (word == WORD_STATUS)
             || ((word >= WORD_TILES_IN) && (word <= WORD_SPILLS));
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (word == WORD_SPILL_BASE + 10'(lane)) begin
        word_core = 1'b1;
      end
    end
  end

  // APB SLAVE
  // An access starts on PSEL and PENABLE and runs once per PREADY. The view of the core reset wins over the acknowledge.
  logic        pready;
  logic        slave_error;
  logic [31:0] slave_read_data;
  logic        request;
  logic        reset_seen;
  logic [9:0]  hold_word;                // stable from request rise to acknowledge
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic [31:0] core_read_data;
  logic        start;
  logic [31:0] local_read_data;

  assign start = apb_psel && apb_penable && !pready && !request;
  assign apb_pready = pready && apb_reset_n;
  assign apb_pslverr = slave_error && apb_reset_n;
  assign apb_prdata = slave_read_data & {32{apb_reset_n}};
  assign local_read_data = word_id ? ID_VALUE : {30'd0, core_in_reset, reset_seen};

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready <= 1'b0;
      slave_error <= 1'b0;
      slave_read_data <= '0;
      request <= 1'b0;
    end else begin
      pready <= 1'b0;
      slave_error <= 1'b0;
      slave_read_data <= '0;

      if (start) begin
        if (!word_core) begin
          pready <= 1'b1;
          slave_error <= !(word_reset_status || word_id);
          if (!apb_pwrite && (word_reset_status || word_id)) begin
            slave_read_data <= local_read_data;
          end
        end else if (core_in_reset) begin
          pready <= 1'b1;
          slave_error <= 1'b1;
        end else if (!acknowledge_seen) begin
          request <= 1'b1;
        end
      end else if (request) begin
        if (core_in_reset) begin
          pready <= 1'b1;
          slave_error <= 1'b1;
          request <= 1'b0;
        end else if (acknowledge_seen) begin
          pready <= 1'b1;
          slave_read_data <= core_read_data;
          request <= 1'b0;
        end
      end
    end
  end

  // CORE_RESET_SEEN is set by the view of the core reset and cleared only by software, never by presetn, so a core reset
  // is recorded whichever reset is released first and is seen from the first access after presetn.
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      reset_seen <= 1'b1;
    end else if (apb_reset_n && start && apb_pwrite && word_reset_status && apb_pwdata[0]) begin
      reset_seen <= 1'b0;
    end
  end

  // Held fields have no reset: a request cut by presetn may still run on the core side, and must see its own fields.
  always_ff @(posedge pclk) begin
    if (start && word_core && !core_in_reset && !acknowledge_seen) begin
      hold_word <= word;
      hold_write <= apb_pwrite;
      hold_write_data <= apb_pwdata;
    end
  end

  // CORE SIDE HANDSHAKE
  // The request synchronizer resets to 1, so a request left high across a core reset is taken only after it falls.
  logic request_seen;
  logic armed;
  logic execute;

  tsu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (request),
    .q       (request_seen)
  );

  assign execute = armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CORE REGISTERS
  logic        write_access;
  logic        drop_error;
  logic        axi_error;
  logic        status_idle;
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic [31:0] dropped;
  logic [31:0] axi_errors;
  logic [31:0] spills;
  logic [31:0] read_value;

  assign write_access = execute && hold_write;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_enable <= 1'b0;
      cfg_descending <= 1'b0;
      cfg_spill_base <= '0;
    end else if (write_access) begin
      if (hold_word == WORD_CTRL) begin
        cfg_enable <= hold_write_data[0];
        cfg_descending <= hold_write_data[1];
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (hold_word == WORD_SPILL_BASE + 10'(lane)) begin
          cfg_spill_base[lane] <= hold_write_data[28:0];
        end
      end
    end
  end

  // Events set the sticky bits even in the cycle of a clearing write.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      drop_error <= 1'b0;
      axi_error <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_idle <= core_idle;
      if (event_drop != 2'd0) begin
        drop_error <= 1'b1;
      end else if (write_access && (hold_word == WORD_STATUS) && hold_write_data[0]) begin
        drop_error <= 1'b0;
      end
      if (event_axi_error != 2'd0) begin
        axi_error <= 1'b1;
      end else if (write_access && (hold_word == WORD_STATUS) && hold_write_data[1]) begin
        axi_error <= 1'b0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tiles_in <= '0;
      tiles_out <= '0;
      dropped <= '0;
      axi_errors <= '0;
      spills <= '0;
    end else begin
      tiles_in <= tiles_in + 32'(event_tile_in);
      tiles_out <= tiles_out + 32'(event_tile_out);
      dropped <= dropped + 32'(event_drop);
      axi_errors <= axi_errors + 32'(event_axi_error[0]) + 32'(event_axi_error[1]);
      spills <= spills + 32'(event_spill);
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (hold_word)
      WORD_CTRL:       read_value = {30'd0, cfg_descending, cfg_enable};
      WORD_STATUS:     read_value = {29'd0, status_idle, axi_error, drop_error};
      WORD_TILES_IN:   read_value = tiles_in;
      WORD_TILES_OUT:  read_value = tiles_out;
      WORD_DROPPED:    read_value = dropped;
      WORD_AXI_ERRORS: read_value = axi_errors;
      WORD_SPILLS:     read_value = spills;
      default:         read_value = '0;
    endcase
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (hold_word == WORD_SPILL_BASE + 10'(lane)) begin
        read_value = {3'd0, cfg_spill_base[lane]};
      end
    end
  end

  // Read data has no reset. A read that executed just before a core reset can still be acknowledged, and must
  // return the value it read rather than the cleared one.
  always_ff @(posedge clk) begin
    if (execute) begin
      core_read_data <= hold_write ? 32'd0 : read_value;
    end
  end

endmodule
