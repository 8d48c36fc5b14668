`timescale 1ns/1ps

module xprop_tb;

  // CLOCKS
  // pclk is offset from clk so that the two never share an edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // PORTS
  // Every input starts unknown. Resets, valids and readies become known when rst_n or presetn asserts,
  // because both resets also reset the far end of each link, and payloads stay unknown while their valid is low.
  logic         rst_n;
  logic         presetn;
  logic         bin_valid;
  wire          bin_ready;
  logic [127:0] bin_data;
  logic [1:0]   bin_keep;
  logic         bin_last;
  logic [15:0]  bin_tile;
  wire          frag_valid;
  logic         frag_ready;
  wire  [127:0] frag_data;
  wire  [1:0]   frag_keep;
  wire          frag_last;
  wire          frag_error;
  wire  [15:0]  frag_tile;
  wire  [3:0]   axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awvalid;
  logic         axi_awready;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  wire          axi_bready;
  wire  [3:0]   axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  wire          axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  tsu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_data    (bin_data),
    .bin_keep    (bin_keep),
    .bin_last    (bin_last),
    .bin_tile    (bin_tile),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data),
    .frag_keep   (frag_keep),
    .frag_last   (frag_last),
    .frag_error  (frag_error),
    .frag_tile   (frag_tile),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKED OUTPUTS
  // Each output counts from the assertion of its own domain's reset on, at both edges of its clock.
  // Payloads count only while their valid is high, and each entry of frag_data only with its keep bit.
  localparam int BIN_READY = 0;
  localparam int FRAG_VALID = 1;
  localparam int AXI_AWVALID = 2;
  localparam int AXI_WVALID = 3;
  localparam int AXI_ARVALID = 4;
  localparam int AXI_BREADY = 5;
  localparam int AXI_RREADY = 6;
  localparam int SCAN_OUT = 7;
  localparam int FRAG_LAST = 8;
  localparam int FRAG_KEEP = 9;
  localparam int FRAG_ERROR = 10;
  localparam int FRAG_TILE = 11;
  localparam int FRAG_DATA = 12;
  localparam int AXI_AW_FIELDS = 13;
  localparam int AXI_WLAST = 14;
  localparam int AXI_W_FIELDS = 15;
  localparam int AXI_AR_FIELDS = 16;
  localparam int APB_PREADY = 17;
  localparam int APB_PSLVERR = 18;
  localparam int APB_PRDATA = 19;
  localparam int SIGNALS = 20;

  string names [SIGNALS];
  int    samples [SIGNALS];
  int    unknowns [SIGNALS];
  bit    core_reset_seen = 1'b0;
  bit    apb_reset_seen = 1'b0;
  bit    reading = 1'b0;

  initial begin
    names[BIN_READY] = "bin_ready";
    names[FRAG_VALID] = "frag_valid";
    names[AXI_AWVALID] = "axi_awvalid";
    names[AXI_WVALID] = "axi_wvalid";
    names[AXI_ARVALID] = "axi_arvalid";
    names[AXI_BREADY] = "axi_bready";
    names[AXI_RREADY] = "axi_rready";
    names[SCAN_OUT] = "scan_out";
    names[FRAG_LAST] = "frag_last";
    names[FRAG_KEEP] = "frag_keep";
    names[FRAG_ERROR] = "frag_error";
    names[FRAG_TILE] = "frag_tile";
    names[FRAG_DATA] = "frag_data";
    names[AXI_AW_FIELDS] = "axi_aw_fields";
    names[AXI_WLAST] = "axi_wlast";
    names[AXI_W_FIELDS] = "axi_w_fields";
    names[AXI_AR_FIELDS] = "axi_ar_fields";
    names[APB_PREADY] = "apb_pready";
    names[APB_PSLVERR] = "apb_pslverr";
    names[APB_PRDATA] = "apb_prdata";
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
    end
  end

  task automatic check(input int index, input bit unknown);
    samples[index]++;
    if (unknown) begin
      unknowns[index]++;
      if (unknowns[index] <= 3)
        $display("XPROP UNKNOWN %s at %0.3f ns", names[index], $realtime);
    end
  endtask

  task automatic check_core();
    if (!core_reset_seen)
      return;
    check(BIN_READY, $isunknown(bin_ready));
    check(FRAG_VALID, $isunknown(frag_valid));
    check(AXI_AWVALID, $isunknown(axi_awvalid));
    check(AXI_WVALID, $isunknown(axi_wvalid));
    check(AXI_ARVALID, $isunknown(axi_arvalid));
    check(AXI_BREADY, $isunknown(axi_bready));
    check(AXI_RREADY, $isunknown(axi_rready));
    check(SCAN_OUT, $isunknown(scan_out));
    if (frag_valid === 1'b1) begin
      check(FRAG_LAST, $isunknown(frag_last));
      check(FRAG_KEEP, $isunknown(frag_keep));
      check(FRAG_TILE, $isunknown(frag_tile));
      if (frag_keep[0] === 1'b1)
        check(FRAG_DATA, $isunknown(frag_data[63:0]));
      if (frag_keep[1] === 1'b1)
        check(FRAG_DATA, $isunknown(frag_data[127:64]));
      if (frag_last === 1'b1)
        check(FRAG_ERROR, $isunknown(frag_error));
    end
    if (axi_awvalid === 1'b1)
      check(AXI_AW_FIELDS, $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}));
    if (axi_wvalid === 1'b1) begin
      check(AXI_WLAST, $isunknown(axi_wlast));
      check(AXI_W_FIELDS, $isunknown({axi_wdata, axi_wstrb}));
    end
    if (axi_arvalid === 1'b1)
      check(AXI_AR_FIELDS, $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}));
  endtask

  // While presetn is low the three APB outputs are 0, and afterwards PSLVERR and PRDATA count with PREADY.
  task automatic check_apb();
    if (!apb_reset_seen)
      return;
    check(APB_PREADY, $isunknown(apb_pready));
    if (presetn === 1'b0 || apb_pready === 1'b1)
      check(APB_PSLVERR, $isunknown(apb_pslverr));
    if (presetn === 1'b0 || (apb_pready === 1'b1 && reading))
      check(APB_PRDATA, $isunknown(apb_prdata));
  endtask

  always @(posedge clk or negedge clk)
    check_core();

  always @(posedge pclk or negedge pclk)
    check_apb();

  // RESETS
  // Each reset is held for exactly its minimum length in edges of its own clock.
  localparam int CORE_RESET_EDGES = 32;
  localparam int APB_RESET_EDGES = 4;

  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  initial begin
    #2;
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    bin_valid = 1'b0;
    frag_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #2;
    presetn = 1'b0;
    apb_reset_seen = 1'b1;
    apb_psel = 1'b0;
    repeat (APB_RESET_EDGES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // RANDOM READIES
  int unsigned seed = 1;

  initial
    void'($value$plusargs("seed=%d", seed));

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      frag_ready = next_random() % 4 != 0;
      axi_awready = next_random() % 2 == 0;
      axi_wready = next_random() % 4 != 0;
      axi_arready = next_random() % 2 == 0;
    end
  end

  // PARAMETER BUFFER
  // A minimal AXI slave: whole write bursts are stored, answered OKAY, and read back in order of request.
  localparam int SPILL_STRIDE = 8192;
  localparam int BEATS = 4 * SPILL_STRIDE / 32;

  logic [255:0] memory [BEATS];
  logic [39:0]  write_addresses [$];
  logic [3:0]   write_ids [$];
  logic [255:0] write_beats [$];
  logic [3:0]   response_ids [$];
  logic [39:0]  read_addresses [$];
  logic [3:0]   read_ids [$];
  int           read_beat = 0;
  int           bursts_complete = 0;
  int           spills = 0;
  int           refetches = 0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n === 1'b0) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bid <= 'x;
      axi_bresp <= 'x;
      axi_rid <= 'x;
      axi_rdata <= 'x;
      axi_rresp <= 'x;
      axi_rlast <= 'x;
      write_addresses.delete();
      write_ids.delete();
      write_beats.delete();
      response_ids.delete();
      read_addresses.delete();
      read_ids.delete();
      read_beat = 0;
      bursts_complete = 0;
    end else if (rst_n === 1'b1) begin

      // write address and data
      if (axi_awvalid && axi_awready) begin
        write_addresses.push_back(axi_awaddr);
        write_ids.push_back(axi_awid);
      end
      if (axi_wvalid && axi_wready) begin
        write_beats.push_back(axi_wdata);
        if (axi_wlast)
          bursts_complete++;
      end
      if (bursts_complete > 0 && write_addresses.size() > 0) begin
        logic [39:0] address;
        address = write_addresses.pop_front();
        for (int beat = 0; beat < 64; beat++)
          memory[(address[14:0] >> 5) + beat] = write_beats.pop_front();
        response_ids.push_back(write_ids.pop_front());
        bursts_complete--;
        spills++;
      end

      // write response
      if (!axi_bvalid || axi_bready) begin
        if (response_ids.size() > 0) begin
          axi_bvalid <= 1'b1;
          axi_bid <= response_ids.pop_front();
          axi_bresp <= 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bid <= 'x;
          axi_bresp <= 'x;
        end
      end

      // read address and data
      if (axi_arvalid && axi_arready) begin
        read_addresses.push_back(axi_araddr);
        read_ids.push_back(axi_arid);
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_addresses.size() > 0) begin
          logic [39:0] address;
          address = read_addresses[0];
          axi_rvalid <= 1'b1;
          axi_rid <= read_ids[0];
          axi_rdata <= memory[(address[14:0] >> 5) + read_beat];
          axi_rresp <= 2'b00;
          axi_rlast <= read_beat == 7;
          if (read_beat == 7) begin
            void'(read_addresses.pop_front());
            void'(read_ids.pop_front());
            read_beat = 0;
            refetches++;
          end else begin
            read_beat++;
          end
        end else begin
          axi_rvalid <= 1'b0;
          axi_rid <= 'x;
          axi_rdata <= 'x;
          axi_rresp <= 'x;
          axi_rlast <= 'x;
        end
      end
    end
  end

  // APB MASTER
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RESET_STATUS = 12'h008;
  localparam logic [11:0] ID = 12'h00C;
  localparam logic [11:0] SPILL_BASE = 12'h010;
  localparam logic [11:0] TILES_OUT = 12'h044;
  localparam logic [11:0] SPILLS = 12'h050;

  int apb_accesses = 0;
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    reading = !write;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    read_data = apb_prdata;
    apb_accesses++;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      apb_errors++;
      $display("XPROP APB %s of %03h: PREADY %b PSLVERR %b", write ? "write" : "read", address, apb_pready, apb_pslverr);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 'x;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    reading = 1'b0;
  endtask

  // BINNER
  // Beats go back to back while bin_ready allows, and the payload is unknown outside a tile.
  task automatic send_beat(input logic [127:0] data, input logic [1:0] keep, input bit last,
                           input logic [15:0] tile);
    @(negedge clk);
    bin_valid = 1'b1;
    bin_data = data;
    bin_keep = keep;
    bin_last = last;
    bin_tile = tile;
    do
      @(posedge clk);
    while (bin_ready !== 1'b1);
  endtask

  // A tile of COUNT entries with falling depths, so it leaves reversed. The tile index is unknown after the first beat.
  task automatic send_tile(input int count, input logic [15:0] tile);
    logic [63:0] first;
    logic [63:0] second;
    int sent;
    sent = 0;
    if (count == 0)
      send_beat('x, 2'b00, 1'b1, tile);
    while (sent < count) begin
      first = {32'(tile) << 16 | 32'(sent), 8'd0, 24'(count - sent)};
      second = {32'(tile) << 16 | 32'(sent + 1), 8'd0, 24'(count - sent - 1)};
      if (count - sent == 1)
        send_beat({64'bx, first}, 2'b01, 1'b1, sent == 0 ? tile : 16'bx);
      else
        send_beat({second, first}, 2'b11, count - sent == 2, sent == 0 ? tile : 16'bx);
      sent += 2;
    end
    @(negedge clk);
    bin_valid = 1'b0;
    bin_data = 'x;
    bin_keep = 'x;
    bin_last = 'x;
    bin_tile = 'x;
  endtask

  // FRAGMENT SINK
  int beats_out = 0;
  int tiles_out = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frag_valid === 1'b1 && frag_ready === 1'b1) begin
      beats_out++;
      if (frag_last === 1'b1)
        tiles_out++;
    end
  end

  // SEQUENCE
  // Idle cycles after both releases, then configuration, then a short, an empty and a spilled tile.
  localparam int IDLE_CYCLES = 300;
  localparam int TILES = 3;
  localparam int SPILLED_ENTRIES = 300;

  logic [31:0] value;
  int          polls;

  initial begin
    wait (core_released && apb_released);
    repeat (IDLE_CYCLES) @(posedge clk);

    apb_access(1'b0, ID, 'x, value);
    polls = 0;
    do begin
      apb_access(1'b0, RESET_STATUS, 'x, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 20);
    for (int lane = 0; lane < 4; lane++)
      apb_access(1'b1, SPILL_BASE + 12'(4 * lane), 32'(lane * SPILL_STRIDE / 2048), value);
    apb_access(1'b1, CTRL, 32'h1, value);
    apb_access(1'b0, STATUS, 'x, value);

    send_tile(3, 16'd5);
    send_tile(0, 16'd6);
    send_tile(SPILLED_ENTRIES, 16'd7);
    wait (tiles_out == TILES);
    apb_access(1'b0, TILES_OUT, 'x, value);
    apb_access(1'b0, SPILLS, 'x, value);
    repeat (IDLE_CYCLES) @(posedge clk);

    finish();
  end

  // REPORT
  // The driver script judges the counts, and takes a run without the end line as failed.
  task automatic report();
    for (int index = 0; index < SIGNALS; index++)
      $display("XPROP CHECKED %s %0d UNKNOWN %0d", names[index], samples[index], unknowns[index]);
    $display("XPROP TRAFFIC apb %0d errors %0d tiles %0d beats %0d spills %0d refetches %0d", apb_accesses,
             apb_errors, tiles_out, beats_out, spills, refetches);
  endtask

  task automatic finish();
    report();
    $display("XPROP END at %0.3f ns", $realtime);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #10000;
    report();
    $display("XPROP WATCHDOG at %0.3f ns: tiles %0d of %0d", $realtime, tiles_out, TILES);
    $finish;
  end

endmodule
