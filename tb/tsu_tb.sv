`timescale 1ns/1ps

module tsu_tb;

  // CASE FORMAT
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_TILES = 256;
  localparam int MAX_PLAN = 64;
  localparam logic [31:0] CASE_MAGIC = 32'h5453_5531;
  localparam logic [31:0] POINTER_MULTIPLIER = 32'h9E37_79B1;
  localparam logic [31:0] POINTER_INVERSE = 32'h0E8B_2F51;

  localparam int LAST_KEEP_10 = 2;
  localparam int ACTION_TOGGLE = 1;
  localparam int ACTION_GAP = 2;
  localparam int ACTION_DRAIN = 3;
  localparam int ERROR_WRITE = 1;
  localparam int ERROR_READ = 2;

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RESET_STATUS = 12'h008;
  localparam logic [11:0] ID = 12'h00C;
  localparam logic [11:0] SPILL_BASE = 12'h010;
  localparam logic [11:0] TILES_IN = 12'h040;
  localparam logic [11:0] TILES_OUT = 12'h044;
  localparam logic [11:0] DROPPED = 12'h048;
  localparam logic [11:0] AXI_ERRORS = 12'h04C;
  localparam logic [11:0] SPILLS = 12'h050;

  localparam int RUN_ENTRIES = 256;
  localparam int MAX_ENTRIES = 1024;

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is asynchronous to clk: its edges sit at an odd offset from clk's.
  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // PORTS
  logic         bin_valid;
  logic         bin_ready;
  logic [127:0] bin_data;
  logic [1:0]   bin_keep;
  logic         bin_last;
  logic [15:0]  bin_tile;
  logic         frag_valid;
  logic         frag_ready;
  logic [127:0] frag_data;
  logic [1:0]   frag_keep;
  logic         frag_last;
  logic [15:0]  frag_tile;
  logic         frag_error;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tsu dut (.*);

  tsu_tb_parameter_buffer memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // VERDICT
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  int    errors = 0;
  bit    finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns, test %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("%s: %0d tiles accepted, %0d delivered, %0d lost in a core reset (%0d of them cut at the binner), %0d spill bursts, %0d refetch bursts, %0d errors",
             test_name, tiles_accepted, tiles_delivered, tiles_lost, tiles_cut, memory.spill_count, memory.read_bursts,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CASE DATA
  logic [31:0] case_word [0:CASE_WORDS-1];
  int          tile_count;
  int          plan_count;
  logic [31:0] plan [0:MAX_PLAN-1];
  int          header_at [0:MAX_TILES-1];
  int          case_end;

  task automatic load_case(string name);
    string path;
    int    position;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_word);
    if (case_word[0] !== CASE_MAGIC) begin
      fail($sformatf("case file %s could not be read", path));
      finish_bench();
    end
    tile_count = int'(case_word[1]);
    plan_count = int'(case_word[2]);
    for (int number = 0; number < plan_count; number++)
      plan[number] = case_word[3 + number];
    position = 3 + plan_count;
    for (int serial = 0; serial < tile_count; serial++) begin
      header_at[serial] = position;
      position += 3 + int'(case_word[position + 1][31:16]) + (int'(case_word[position + 1][15:0]) + 1) / 2;
    end
    case_end = position;
  endtask

  function automatic logic [15:0] tile_index(int serial);
    return case_word[header_at[serial]][31:16];
  endfunction

  function automatic bit tile_descending(int serial);
    return case_word[header_at[serial]][15];
  endfunction

  function automatic bit tile_error(int serial);
    return case_word[header_at[serial]][14];
  endfunction

  function automatic int tile_form(int serial);
    return int'(case_word[header_at[serial]][13:12]);
  endfunction

  function automatic int tile_action(int serial);
    return int'(case_word[header_at[serial]][11:8]);
  endfunction

  function automatic int tile_inputs(int serial);
    return int'(case_word[header_at[serial] + 1][31:16]);
  endfunction

  function automatic int tile_outputs(int serial);
    return int'(case_word[header_at[serial] + 1][15:0]);
  endfunction

  function automatic int tile_parameter(int serial);
    return int'(case_word[header_at[serial] + 2]);
  endfunction

  function automatic int tile_spills(int serial);
    int accepted;
    accepted = tile_inputs(serial) < MAX_ENTRIES ? tile_inputs(serial) : MAX_ENTRIES;
    if (accepted <= RUN_ENTRIES)
      return 0;
    return (accepted - 1) / RUN_ENTRIES < 3 ? (accepted - 1) / RUN_ENTRIES : 3;
  endfunction

  function automatic logic [31:0] pointer(int serial, int arrival);
    logic [31:0] plain;
    plain = {serial[15:0], arrival[15:0]};
    return plain * POINTER_MULTIPLIER;
  endfunction

  function automatic logic [31:0] decode_pointer(logic [31:0] value);
    return value * POINTER_INVERSE;
  endfunction

  function automatic logic [63:0] input_entry(int serial, int arrival);
    logic [31:0] word;
    word = case_word[header_at[serial] + 3 + arrival];
    return {pointer(serial, arrival), word[7:0], word[31:8]};
  endfunction

  function automatic logic [63:0] expected_entry(int serial, int position);
    logic [31:0] word;
    logic [15:0] code;
    logic [63:0] entry;
    word = case_word[header_at[serial] + 3 + tile_inputs(serial) + position / 2];
    code = position % 2 == 0 ? word[15:0] : word[31:16];
    entry = input_entry(serial, int'(code[14:0]));
    if (code[15])
      entry[63:32] = ~entry[63:32];
    return entry;
  endfunction

  function automatic int binner_beats(int serial);
    int entries;
    entries = tile_inputs(serial);
    if (entries == 0)
      return 1;
    if (entries % 2 == 0 && tile_form(serial) != 0)
      return entries / 2 + 1;
    return (entries + 1) / 2;
  endfunction

  function automatic int egress_beats(int serial);
    return tile_outputs(serial) == 0 ? 1 : (tile_outputs(serial) + 1) / 2;
  endfunction

  // TILES MADE BY THE BENCH
  // Depths rise with arrival, so an ascending tile leaves in arrival order and a descending one in reverse.
  function automatic void set_direction(int serial, bit descending);
    int entries;
    int arrival;
    entries = tile_inputs(serial);
    case_word[header_at[serial]][15] = descending;
    for (int position = 0; position < entries; position++) begin
      arrival = descending ? entries - 1 - position : position;
      case_word[header_at[serial] + 3 + entries + position / 2][16 * (position % 2) +: 16] = 16'(arrival);
    end
  endfunction

  function automatic void add_tile(int entries);
    int          serial;
    logic [23:0] depth;
    serial = tile_count;
    if (serial == MAX_TILES || case_end + 3 + 2 * entries > CASE_WORDS) begin
      fail($sformatf("no room for bench tile %0d", serial));
      return;
    end
    header_at[serial] = case_end;
    case_word[case_end] = {16'hB000 | 16'(serial), 16'h0};
    case_word[case_end + 1] = {16'(entries), 16'(entries)};
    case_word[case_end + 2] = 0;
    depth = 24'(next_random() % 24'h40_0000);
    for (int arrival = 0; arrival < entries; arrival++) begin
      case_word[case_end + 3 + arrival] = {depth, 8'(next_random())};
      depth += 24'(1 + next_random() % 24'h1_0000);
    end
    for (int word = 0; word < (entries + 1) / 2; word++)
      case_word[case_end + 3 + entries + word] = 0;
    tile_count++;
    case_end += 3 + entries + (entries + 1) / 2;
    set_direction(serial, 0);
  endfunction

  // AXI ERROR PLAN
  function automatic bit write_error_planned(int serial, int run);
    for (int number = 0; number < plan_count; number++)
      if (plan[number][31:28] == ERROR_WRITE && int'(plan[number][15:0]) == serial && int'(plan[number][27:26]) == run)
        return 1;
    return 0;
  endfunction

  function automatic bit read_error_planned(logic [63:0] first, int run, int burst);
    logic [31:0] plain;
    plain = decode_pointer(first[63:32]);
    for (int number = 0; number < plan_count; number++)
      if (plan[number][31:28] == ERROR_READ && plan[number][15:0] == plain[31:16] &&
          int'(plan[number][27:26]) == run && int'(plan[number][25:23]) == burst)
        return 1;
    return 0;
  endfunction

  // Every planned error response must have been given, or the run did not test what its case file says.
  task automatic check_plan_fired(input string what);
    int writes;
    int reads;
    writes = 0;
    reads = 0;
    for (int number = 0; number < plan_count; number++)
      if (plan[number][31:28] == ERROR_WRITE)
        writes++;
      else
        reads++;
    if (memory.write_error_count != writes || memory.read_error_beats != 8 * reads)
      fail($sformatf("%s: %0d write and %0d read error responses given, the case plans %0d and %0d", what,
                     memory.write_error_count, memory.read_error_beats, writes, 8 * reads));
  endtask

  // SPILLED RUN CONTENT
  int spills_seen [0:MAX_TILES-1];
  int lane_of [0:MAX_TILES-1];
  int lane_expected [0:MAX_TILES-1];
  int lane_turn = 0;

  // A spilled run holds its tile's entries 256*run to 256*run+255, stable-sorted on the stored depth,
  // which is complemented for a descending tile. Returns whether the plan fails this write.
  function automatic bit check_spill(int lane, int run, logic [63:0] entries [0:255]);
    logic [31:0] plain;
    int          serial;
    int          arrival;
    int          previous;
    logic [63:0] stored;
    bit          seen [0:255];
    plain = decode_pointer(entries[0][63:32]);
    serial = int'(plain[31:16]);
    if (serial >= tile_count) begin
      fail($sformatf("spill of lane %0d run %0d carries an entry of no tile (%016h)", lane, run, entries[0]));
      return 0;
    end
    spills_seen[serial]++;
    lane_of[serial] = lane;
    if (lane != lane_expected[serial])
      fail($sformatf("tile %0d spilled from lane %0d; strict turn among lanes gives lane %0d", serial, lane,
                     lane_expected[serial]));
    foreach (seen[slot])
      seen[slot] = 0;
    previous = -1;
    for (int position = 0; position < RUN_ENTRIES; position++) begin
      plain = decode_pointer(entries[position][63:32]);
      arrival = int'(plain[15:0]);
      if (int'(plain[31:16]) != serial || arrival / RUN_ENTRIES != run || seen[arrival % RUN_ENTRIES]) begin
        fail($sformatf("spill of tile %0d run %0d, lane %0d: position %0d holds tile %0d entry %0d", serial, run,
                       lane, position, plain[31:16], arrival));
        return write_error_planned(serial, run);
      end
      seen[arrival % RUN_ENTRIES] = 1;
      stored = input_entry(serial, arrival);
      if (tile_descending(serial))
        stored[23:0] = ~stored[23:0];
      if (entries[position] !== stored) begin
        fail($sformatf("spill of tile %0d run %0d: entry %0d stored as %016h, expected %016h", serial, run,
                       arrival, entries[position], stored));
        return write_error_planned(serial, run);
      end
      if (previous >= 0 && (entries[position][23:0] < entries[position - 1][23:0] ||
                            (entries[position][23:0] == entries[position - 1][23:0] && arrival < previous))) begin
        fail($sformatf("spill of tile %0d run %0d is not a stable sorted run at position %0d", serial, run, position));
        return write_error_planned(serial, run);
      end
      previous = arrival;
    end
    return write_error_planned(serial, run);
  endfunction

  // SHARED STATE
  longint cycle = 0;
  int     tiles_accepted = 0;
  int     tiles_delivered = 0;
  int     tiles_cut = 0;
  int     tiles_lost = 0;
  int     expected[$];
  int     spilled_delivered [0:7];
  bit     ctrl_descending = 0;
  bit     enable_issued = 0;
  longint first_in_cycle [0:MAX_TILES-1];
  longint first_out_cycle [0:MAX_TILES-1];
  longint last_out_cycle [0:MAX_TILES-1];
  real    first_out_time [0:MAX_TILES-1];
  bit     mismatched [0:MAX_TILES-1];

  // counts since the last core reset, for the counters
  int     beats_accepted = 0;
  int     accepted_mark = 0;
  int     count_tiles_in = 0;
  int     count_tiles_out = 0;
  int     count_dropped = 0;
  int     spill_mark = 0;
  int     error_mark = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // BINNER DRIVER
  int  send_seq = 0;
  int  send_limit = 0;
  int  beat_number = 0;
  bit  tile_started = 0;
  bit  prelude_done = 0;
  bit  gap_loaded = 0;
  int  gap_cycles = 0;
  bit  toggle_done = 0;
  int  bin_idle_percent = 0;
  bit  service_request = 0;
  bit  service_value = 0;
  int  gate_serial = -1;         // from beat gate_from_beat of this tile on, a beat waits for beat_gate
  int  gate_from_beat = 0;
  int  beat_gate = 0;
  longint last_accept_cycle = 0;

  function automatic logic [127:0] beat_data(int serial, int beat);
    logic [127:0] data;
    data = {next_random(), next_random(), next_random(), next_random()};
    if (2 * beat < tile_inputs(serial))
      data[63:0] = input_entry(serial, 2 * beat);
    if (2 * beat + 1 < tile_inputs(serial))
      data[127:64] = input_entry(serial, 2 * beat + 1);
    return data;
  endfunction

  function automatic logic [1:0] beat_keep(int serial, int beat);
    int entries;
    entries = tile_inputs(serial);
    if (2 * beat + 1 < entries)
      return 2'b11;
    if (2 * beat < entries)
      return 2'b01;
    if (entries > 0 && tile_form(serial) == LAST_KEEP_10)
      return 2'b10;
    return 2'b00;
  endfunction

  // Actions before a tile cost no cycle when there is nothing to do, so the workload stays back to back.
  function automatic bit prelude(int serial);
    if (gap_cycles > 0) begin
      gap_cycles--;
      return 0;
    end
    if (!gap_loaded) begin
      if (tile_action(serial) == ACTION_DRAIN && expected.size() != 0)
        return 0;
      gap_loaded = 1;
      if (tile_action(serial) == ACTION_GAP || tile_action(serial) == ACTION_DRAIN) begin
        gap_cycles = tile_parameter(serial);
        return 0;
      end
    end
    if (tile_descending(serial) != ctrl_descending) begin
      service_value = tile_descending(serial);
      service_request = 1;
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      if (tile_started) begin
        tiles_cut++;
        send_seq++;
      end
      tile_started = 0;
      beat_number = 0;
      prelude_done = 0;
      gap_loaded = 0;
      gap_cycles = 0;
      toggle_done = 0;
    end else begin
      if (bin_valid && bin_ready) begin
        beats_accepted++;
        last_accept_cycle = cycle;
        if (beat_number == 0) begin
          expected.push_back(send_seq);
          first_in_cycle[send_seq] = cycle;
          if (tile_inputs(send_seq) > 0) begin
            lane_expected[send_seq] = lane_turn % lanes;
            lane_turn++;
          end
          tiles_accepted++;
          count_tiles_in++;
          tile_started = 1;
        end
        if (bin_last) begin
          if (tile_inputs(send_seq) > MAX_ENTRIES)
            count_dropped += tile_inputs(send_seq) - MAX_ENTRIES;
          send_seq++;
          beat_number = 0;
          tile_started = 0;
          prelude_done = 0;
          gap_loaded = 0;
          toggle_done = 0;
        end else begin
          beat_number++;
        end
      end
      if (!bin_valid || bin_ready) begin
        bit present;
        present = 0;
        if (send_seq < tile_count && send_seq < send_limit && !service_request) begin
          if (beat_number == 0 && !prelude_done)
            prelude_done = prelude(send_seq);
          if (!prelude_done) begin
            present = 0;
          end else if (tile_action(send_seq) == ACTION_TOGGLE && beat_number == tile_parameter(send_seq) &&
                       !toggle_done) begin
            toggle_done = 1;
            service_value = !ctrl_descending;
            service_request = 1;
          end else if (send_seq == gate_serial && beat_number >= gate_from_beat) begin
            present = beat_gate > 0;
            if (present)
              beat_gate--;
          end else begin
            present = between(0, 99) >= bin_idle_percent;
          end
        end
        bin_valid <= present;
        bin_data <= present ? beat_data(send_seq, beat_number) : {next_random(), next_random(), next_random(), next_random()};
        bin_keep <= present ? beat_keep(send_seq, beat_number) : 2'(next_random());
        bin_last <= present ? beat_number == binner_beats(send_seq) - 1 : 1'(next_random());
        bin_tile <= present ? tile_index(send_seq) : 16'(next_random());
      end
    end
  end

  // FRAGMENT SINK AND SCOREBOARD
  int  ready_mode = 0;          // 0 always, 1 random, 2 on and off periods
  int  ready_percent = 100;
  int  ready_on = 1;
  int  ready_off = 0;
  int  ready_phase = 0;
  bit  frag_hold = 0;
  int  out_beat = 0;

  function automatic string describe(logic [63:0] entry);
    logic [31:0] plain;
    plain = decode_pointer(entry[63:32]);
    return $sformatf("%016h (tile %0d entry %0d)", entry, plain[31:16], plain[15:0]);
  endfunction

  task automatic check_beat();
    int          serial;
    int          beats;
    int          outputs;
    logic [1:0]  keep;
    bit          last;
    if (expected.size() == 0) begin
      fail($sformatf("egress beat of tile %04h with no tile outstanding", frag_tile));
      return;
    end
    serial = expected[0];
    outputs = tile_outputs(serial);
    beats = egress_beats(serial);
    if (out_beat == 0) begin
      first_out_cycle[serial] = cycle;
      first_out_time[serial] = $realtime;
    end
    keep = outputs == 0 ? 2'b00 : 2 * out_beat + 1 < outputs ? 2'b11 : 2'b01;
    last = out_beat == beats - 1;
    if (frag_tile !== tile_index(serial))
      fail($sformatf("tile %0d beat %0d: frag_tile %04h, expected %04h", serial, out_beat, frag_tile,
                     tile_index(serial)));
    if (frag_keep !== keep || frag_last !== last)
      fail($sformatf("tile %0d (%0d entries) beat %0d: keep %b last %b, expected keep %b last %b", serial, outputs,
                     out_beat, frag_keep, frag_last, keep, last));
    for (int slot = 0; slot < 2; slot++)
      if (keep[slot] && frag_data[slot * 64 +: 64] !== expected_entry(serial, 2 * out_beat + slot)) begin
        mismatched[serial] = 1;
        fail($sformatf("tile %0d entry %0d of %0d: got %s, expected %s", serial, 2 * out_beat + slot, outputs,
                       describe(frag_data[slot * 64 +: 64]), describe(expected_entry(serial, 2 * out_beat + slot))));
      end
    if (frag_last && frag_error !== tile_error(serial))
      fail($sformatf("tile %0d: frag_error %b on the last beat, expected %b", serial, frag_error, tile_error(serial)));
    if (frag_last || last) begin
      last_out_cycle[serial] = cycle;
      if (spills_seen[serial] != tile_spills(serial))
        fail($sformatf("tile %0d of %0d entries spilled %0d runs, expected %0d", serial, tile_inputs(serial),
                       spills_seen[serial], tile_spills(serial)));
      if (tile_spills(serial) > 0)
        spilled_delivered[lane_expected[serial]]++;
      void'(expected.pop_front());
      tiles_delivered++;
      count_tiles_out++;
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_ready <= 1'b0;
      tiles_lost += expected.size();
      expected.delete();
      out_beat = 0;
    end else begin
      bit ready;
      if (frag_valid && frag_ready)
        check_beat();
      case (ready_mode)
        1: ready = between(0, 99) < ready_percent;
        2: begin
          ready_phase = (ready_phase + 1) % (ready_on + ready_off);
          ready = ready_phase < ready_on;
        end
        default: ready = 1;
      endcase
      frag_ready <= ready && !frag_hold;
    end
  end

  // PORT PROTOCOL
  logic         frag_stalled;
  logic [146:0] frag_payload;
  logic         aw_stalled;
  logic [56:0]  aw_payload;
  logic         w_stalled;
  logic [288:0] w_payload;
  logic         ar_stalled;
  logic [56:0]  ar_payload;

  function automatic logic [146:0] frag_now();
    return {frag_data, frag_keep, frag_last, frag_tile, frag_error};
  endfunction

  function automatic logic [56:0] aw_now();
    return {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
  endfunction

  function automatic logic [288:0] w_now();
    return {axi_wdata, axi_wstrb, axi_wlast};
  endfunction

  function automatic logic [56:0] ar_now();
    return {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_stalled <= 1'b0;
      aw_stalled <= 1'b0;
      w_stalled <= 1'b0;
      ar_stalled <= 1'b0;
    end else begin
      if (frag_stalled && (!frag_valid || frag_now() !== frag_payload))
        fail("frag_valid fell or the beat changed while frag_ready was low");
      if (aw_stalled && (!axi_awvalid || aw_now() !== aw_payload))
        fail("axi_awvalid fell or the address changed before axi_awready");
      if (w_stalled && (!axi_wvalid || w_now() !== w_payload))
        fail("axi_wvalid fell or the data changed before axi_wready");
      if (ar_stalled && (!axi_arvalid || ar_now() !== ar_payload))
        fail("axi_arvalid fell or the address changed before axi_arready");
      frag_stalled <= frag_valid && !frag_ready;
      frag_payload <= frag_now();
      aw_stalled <= axi_awvalid && !axi_awready;
      aw_payload <= aw_now();
      w_stalled <= axi_wvalid && !axi_wready;
      w_payload <= w_now();
      ar_stalled <= axi_arvalid && !axi_arready;
      ar_payload <= ar_now();
    end
  end

  // HANDSHAKES IN CORE RESET
  function automatic void check_quiet(string when);
    if (bin_ready || frag_valid || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
      fail($sformatf("%s: bin_ready %b frag_valid %b awvalid %b wvalid %b arvalid %b bready %b rready %b", when,
                     bin_ready, frag_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    check_quiet("1 ps after rst_n fell");
  end

  always @(posedge clk) begin
    if (!rst_n)
      check_quiet("at a clk edge in core reset");
    else if (bin_ready && !enable_issued)
      fail("bin_ready is high before software has set CTRL.ENABLE since the core reset");
  end

  // Bases return to reset values with the core, so the model holds no region until software writes one.
  always @(negedge rst_n) begin
    for (int lane = 0; lane < 8; lane++) begin
      memory.base[lane] = 40'hFF_FFFF_F800;
      memory.base_pending[lane] = 0;
    end
    enable_issued = 0;
    ctrl_descending = 0;
    lane_turn = 0;
    count_tiles_in = 0;
    count_tiles_out = 0;
    count_dropped = 0;
    spill_mark = memory.spill_count;
    error_mark = memory.write_error_count + memory.read_error_beats;
  end

  // PROGRESS WATCHDOG
  int stalled_cycles = 0;
  int stall_limit = 20000;

  always @(posedge clk) begin
    if ((bin_valid && bin_ready) || (frag_valid && frag_ready) || (expected.size() == 0 && !bin_valid) || !rst_n)
      stalled_cycles <= 0;
    else
      stalled_cycles <= stalled_cycles + 1;
    if (stalled_cycles == stall_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d tiles outstanding, head tile %0d at egress beat %0d, binner at tile %0d beat %0d",
                     stall_limit, expected.size(), expected.size() > 0 ? expected[0] : -1, out_beat, send_seq,
                     beat_number));
      finish_bench();
    end
  end

  // APB MASTER

  // The master drives its outputs shortly after the pclk edge. Nonblocking writes from a task resumed at an edge
  // can reach the design's flops at that same edge in Verilator, so they would race with its sampling.
  localparam real DRIVE_DELAY = 0.2;

  bit apb_busy = 0;
  real access_started;

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // The first pclk edge is skipped: before it, a flop with a synchronous reset still holds its power-up value.
  int pclk_edges = 0;
  int edges_in_reset = 0;

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    edges_in_reset <= presetn ? 0 : edges_in_reset + 1;
    if (pclk_edges > 0 && !presetn && (apb_pready || apb_pslverr || apb_prdata != 0))
      fail($sformatf("APB outputs at pclk edge %0d of APB reset: pready %b pslverr %b prdata %08h", edges_in_reset + 1,
                     apb_pready, apb_pslverr, apb_prdata));
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit done);
    int waited;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    done = 0;
    error = 0;
    read_data = '0;
    @(posedge pclk);
    #DRIVE_DELAY;
    if (presetn) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : next_random();
      access_started = $realtime;
      if (write && address == CTRL && data[0])
        enable_issued = 1;
      @(posedge pclk or negedge presetn);
      #DRIVE_DELAY;
      if (presetn)
        apb_penable = 1'b1;
      waited = 0;
      while (presetn && !done) begin
        @(posedge pclk or negedge presetn);
        if (!presetn)
          break;
        if (apb_pready) begin
          done = 1;
          error = apb_pslverr;
          read_data = apb_prdata;
          if (error && apb_prdata !== '0)
            fail($sformatf("APB access to %03h answered PSLVERR with PRDATA %08h, expected 0", address, apb_prdata));
        end else if (++waited == 400) begin
          fail($sformatf("APB access to %03h has no PREADY after 400 pclk cycles", address));
          break;
        end
      end
      #DRIVE_DELAY;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          done;
    apb_access(1, address, data, ignored, error, done);
    if (!done || error)
      fail($sformatf("APB write of %08h to %03h: done %b, PSLVERR %b", data, address, done, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(0, address, 0, data, error, done);
    if (!done || error)
      fail($sformatf("APB read of %03h: done %b, PSLVERR %b", address, done, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, done);
    if (!done || !error || data !== '0)
      fail($sformatf("%s: access to %03h gave done %b PSLVERR %b PRDATA %08h, expected PSLVERR", what, address, done,
                     error, data));
  endtask

  // Holds presetn low for the given number of pclk edges, with a read driven on the port before it rises. The read
  // must wait and then be served.
  task automatic apb_read_across_reset(input logic [11:0] address, input int edges, output logic [31:0] read_data,
                                       output bit error);
    int waited;
    apb_busy = 1;
    read_data = '0;
    error = 0;
    presetn = 1'b0;
    repeat (edges - 2) @(posedge pclk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = next_random();
    access_started = $realtime;
    @(posedge pclk);
    #DRIVE_DELAY apb_penable = 1'b1;
    @(posedge pclk);
    #0.41 presetn = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 400);
    if (apb_pready) begin
      read_data = apb_prdata;
      error = apb_pslverr;
    end else begin
      fail($sformatf("APB read of %03h started in APB reset has no PREADY after 400 pclk cycles", address));
    end
    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  // Direction changes that the binner asks for, written while it holds its next beat back.
  initial begin
    forever begin
      wait (service_request);
      apb_write(CTRL, {30'b0, service_value, 1'b1});
      ctrl_descending = service_value;
      service_request = 0;
    end
  end

  // SEQUENCES
  int lanes = 4;

  // Both resets fall after time zero, so that their asynchronous assertion acts before the first clock edge.
  task automatic release_resets();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #0.41 presetn = 1'b1;
    repeat (24) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic read_identity();
    logic [31:0] identity;
    apb_read(ID, identity);
    if (identity[31:8] !== 24'h54_5301 || identity[7:0] < 3 || identity[7:0] > 5)
      fail($sformatf("ID reads %08h, expected 545301 and a lane count of 3 to 5", identity));
    else
      lanes = int'(identity[7:0]);
    memory.lanes = lanes;
  endtask

  task automatic wait_core_running(output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      apb_read(RESET_STATUS, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[1])
      fail("RESET_STATUS.CORE_IN_RESET stays set after rst_n was released");
  endtask

  task automatic program_bases(input logic [39:0] first, input logic [39:0] stride);
    for (int lane = 0; lane < lanes; lane++) begin
      logic [39:0] base;
      base = first + stride * lane;
      memory.base[lane] = base;
      apb_write(SPILL_BASE + 12'(4 * lane), {3'b0, base[39:11]});
      apb_expect(SPILL_BASE + 12'(4 * lane), {3'b0, base[39:11]}, "spill base read back");
    end
  endtask

  task automatic enable_core(input bit descending);
    apb_write(CTRL, {30'b0, descending, 1'b1});
    ctrl_descending = descending;
  endtask

  task automatic wait_delivered(input int limit);
    send_limit = limit;
    while (send_seq < (limit < tile_count ? limit : tile_count) || expected.size() != 0 || tile_started ||
           errors > 100)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_spills(input int count);
    while (memory.spill_count < count)
      @(posedge clk);
  endtask

  task automatic check_counters(input string what);
    apb_expect(TILES_IN, count_tiles_in, {what, ": TILES_IN"});
    apb_expect(TILES_OUT, count_tiles_out, {what, ": TILES_OUT"});
    apb_expect(DROPPED, count_dropped, {what, ": DROPPED"});
    apb_expect(SPILLS, memory.spill_count - spill_mark, {what, ": SPILLS"});
    apb_expect(AXI_ERRORS, memory.write_error_count + memory.read_error_beats - error_mark, {what, ": AXI_ERRORS"});
  endtask

  task automatic check_idle_status(input bit drop, input bit axi, input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
    end while (!data[2] && polls < 20);
    if (data !== {29'b0, 1'b1, axi, drop})
      fail($sformatf("%s: STATUS reads %08h, expected idle %b, AXI error %b, drop error %b", what, data, 1'b1, axi, drop));
  endtask

  task automatic configure_memory(input int ready, input int b_max, input int r_min, input int r_max, input int gap,
                                  input bit interleave);
    memory.aw_ready_percent = ready;
    memory.w_ready_percent = ready;
    memory.ar_ready_percent = ready;
    memory.b_latency_min = 0;
    memory.b_latency_max = b_max;
    memory.r_latency_min = r_min;
    memory.r_latency_max = r_max;
    memory.r_gap_percent = gap;
    memory.interleave = interleave;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int     first;
    int     last;
    longint entries;
    longint beats;
    longint handover;
    real    rate;
    release_resets();
    read_identity();
    program_bases(40'h00_8000_0000, 40'h2000);
    enable_core(0);
    wait_delivered(tile_count);
    check_counters("workload");

    // The window runs from tile 8 to tile N-4 and leaves the pipeline's fill and drain out.
    first = 8;
    last = tile_count - 4;
    entries = 0;
    beats = 0;
    handover = 0;
    for (int serial = first; serial < last; serial++) begin
      entries += tile_outputs(serial);
      beats += binner_beats(serial);
      if (first_out_cycle[serial + 1] - last_out_cycle[serial] > 2) begin
        handover += first_out_cycle[serial + 1] - last_out_cycle[serial] - 2;
        $display("workload: %0d idle cycles at the hand-over from tile %0d to tile %0d",
                 first_out_cycle[serial + 1] - last_out_cycle[serial] - 2, serial, serial + 1);
      end
    end
    rate = real'(entries) / real'(first_out_cycle[last] - first_out_cycle[first]);
    $display("workload: %0d entries of tiles %0d to %0d in %0d cycles", entries, first, last - 1,
             first_out_cycle[last] - first_out_cycle[first]);
    $display("FIGURE egress_rate %0.5f", rate);
    $display("FIGURE staging_idle_cycles %0d", (first_in_cycle[last] - first_in_cycle[first]) - 2 * beats);
    $display("FIGURE handover_idle_cycles %0d", handover);
    $display("FIGURE steady_start_ns %0.3f", first_out_time[first]);
    $display("FIGURE steady_end_ns %0.3f", first_out_time[last]);
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    release_resets();
    read_identity();
    bin_idle_percent = 15;
    if (seed % 2 == 1) begin
      ready_mode = 1;
      ready_percent = 70;
      configure_memory(70, 40, 0, 150, 20, 1);
      program_bases(40'h00_8000_0000, 40'h1800);
    end else begin
      ready_mode = 2;
      ready_on = 37;
      ready_off = 23;
      configure_memory(50, 80, 20, 300, 10, 1);
      program_bases(40'hFF_FFFF_A000, 40'h1800);
    end
    enable_core(0);
    wait_delivered(tile_count);
    check_counters("random traffic");
    check_plan_fired("random traffic");
    check_idle_status(count_dropped > 0, memory.write_error_count + memory.read_error_beats > 0, "random traffic");
    $display("random traffic: %0d read beats interleaved between lanes, at most %0d reads open", memory.interleaved_beats,
             memory.max_reads_open);
  endtask

  // SPILL BASE REWRITTEN IN MID-TILE
  // The tile in the lane keeps the base that it latched at its first spill, and the lane's next spilled tile starts at
  // the new one. The parameter buffer model checks both sides of the change.
  int base_rewrites = 0;

  task automatic rewrite_base_in_tile(input int lane, input int spill, input logic [39:0] base);
    while (memory.spills_of_lane[lane] < spill)
      @(posedge clk);
    memory.next_base[lane] = base;
    memory.base_pending[lane] = 1;
    apb_write(SPILL_BASE + 12'(4 * lane), {3'b0, base[39:11]});
    apb_expect(SPILL_BASE + 12'(4 * lane), {3'b0, base[39:11]}, "spill base rewritten in mid-tile");
    base_rewrites++;
  endtask

  // COUNTER READ AND STICKY CLEAR IN THE CYCLE OF A DROP
  // Past its 1024th entry the tile's beats are let through one at a time, each a chosen number of clk cycles after
  // PSEL of a DROPPED read or of a W1C write of DROP_ERROR. A beat of two dropped entries adds 2 to DROPPED and sets
  // DROP_ERROR in one cycle, and stepping it a cycle at a time moves that cycle across the access's execute cycle.
  // Neither the execute cycle nor the delay from a beat to its count is specified, so the two outcomes are checked
  // against each other. Both accesses cross the same handshake at the same pclk phase and execute at the same offset,
  // so the read must return the count from before the drop at exactly the offsets where the clear loses to the drop.
  localparam int SWEEP_STEPS = 60;

  task automatic access_with_drop(input bit write, input int offset, output logic [31:0] data, output longint delay);
    bit     error;
    bit     done;
    int     mark;
    longint selected;
    repeat (4) @(posedge pclk);
    mark = beats_accepted;
    fork
      apb_access(write, write ? STATUS : DROPPED, 32'h1, data, error, done);
      begin
        wait (apb_psel);
        selected = cycle;
        repeat (offset) @(posedge clk);
        #0.1 beat_gate = 1;
        while (beats_accepted == mark)
          @(posedge clk);
        delay = last_accept_cycle - selected;
      end
    join
    if (!done || error)
      fail($sformatf("%s in the drop sweep: done %b, PSLVERR %b", write ? "STATUS write" : "DROPPED read", done, error));
  endtask

  task automatic run_drop_sweep(input int serial);
    logic [31:0] data;
    longint      read_delay;
    longint      write_delay;
    int          count;
    int          switch_offset;
    bit          read_before;
    gate_serial = serial;
    gate_from_beat = MAX_ENTRIES / 2;
    beat_gate = 0;
    send_limit = serial + 1;
    while (send_seq != serial || beat_number != gate_from_beat)
      @(posedge clk);
    repeat (50) @(posedge clk);
    count = count_dropped;
    apb_expect(DROPPED, count, "DROPPED before the drop sweep");
    switch_offset = -1;
    for (int offset = 0; offset < SWEEP_STEPS; offset++) begin
      access_with_drop(0, offset, data, read_delay);
      if (data !== count && data !== count + 2)
        fail($sformatf("DROPPED read with a drop %0d cycles after PSEL returned %0d, expected %0d or %0d", read_delay,
                       data, count, count + 2));
      read_before = data === count;
      count += 2;
      access_with_drop(1, offset, data, write_delay);
      if (write_delay != read_delay)
        fail($sformatf("drop sweep step %0d: the beat came %0d cycles after PSEL of the read and %0d of the write",
                       offset, read_delay, write_delay));
      count += 2;
      apb_read(STATUS, data);
      if (data[0] !== read_before)
        fail($sformatf("drop %0d cycles after PSEL: the DROPPED read returned the count from %0s the drop, but the W1C write %0s DROP_ERROR",
                       read_delay, read_before ? "before" : "after", data[0] ? "lost to the drop and left" : "cleared"));
      if (read_before && switch_offset < 0)
        switch_offset = offset;
      if (!read_before && switch_offset >= 0)
        fail($sformatf("drop sweep step %0d: the DROPPED read returned the count from after the drop, step %0d from before",
                       offset, switch_offset));
    end
    if (switch_offset <= 0)
      fail($sformatf("the drop sweep did not reach both outcomes (first count from before the drop at step %0d)",
                     switch_offset));
    $display("drop sweep: reads and W1C writes see the drop as later than their execute cycle from step %0d of %0d",
             switch_offset, SWEEP_STEPS);
    apb_expect(DROPPED, count, "DROPPED after the drop sweep");
    gate_serial = -1;
  endtask

  // BINNER STALLED BY HELD EGRESS
  // The bench's tiles are offered back to back until bin_ready has stayed low for 400 cycles, and the binner is then
  // held after the tile it has started. boundary is the first tile whose first beat has not transferred.
  task automatic fill_until_stalled(input int count, input int entries, output int boundary);
    int low;
    frag_hold = 1;
    for (int number = 0; number < count; number++)
      add_tile(entries);
    send_limit = tile_count;
    low = 0;
    while (low < 400) begin
      @(posedge clk);
      low = bin_ready ? 0 : low + 1;
    end
    boundary = beat_number == 0 ? send_seq : send_seq + 1;
    send_limit = (bin_valid || beat_number > 0) ? send_seq + 1 : send_seq;
    if (boundary >= tile_count)
      fail($sformatf("all %0d tiles of %0d entries were accepted with egress held", count, entries));
  endtask

  // A tile counts in TILES_IN when its first beat transfers, also while that beat waits in the skid buffer.
  task automatic tiles_in_while_stalled();
    logic [31:0] data;
    int          boundary;
    fill_until_stalled(48, 2, boundary);
    repeat (2000) @(posedge clk);
    apb_read(TILES_IN, data);
    $display("registers: TILES_IN reads %0d with the binner stalled, %0d first beats transferred", data, count_tiles_in);
    if (data !== count_tiles_in)
      fail($sformatf("TILES_IN reads %0d with the binner stalled, but %0d first beats have transferred", data,
                     count_tiles_in));
    frag_hold = 0;
    send_limit = tile_count;
    wait_delivered(tile_count);
  endtask

  // DESCENDING is written while accepted tiles wait at ingress. Tiles whose first beat transferred before the write
  // stay ascending, and tiles whose first beat transfers after it are descending. No beat may transfer during the
  // write, so that the bench knows which side of the execute cycle each tile is on.
  task automatic direction_while_stalled();
    int     first;
    int     boundary;
    int     mark;
    int     ascending;
    int     descending;
    longint write_start;
    longint write_end;
    first = tile_count;
    fill_until_stalled(40, 4, boundary);
    for (int serial = boundary; serial < tile_count; serial++)
      set_direction(serial, 1);
    mark = beats_accepted;
    write_start = cycle;
    apb_write(CTRL, 32'h3);
    write_end = cycle;
    ctrl_descending = 1;
    if (beats_accepted != mark)
      fail($sformatf("%0d beats transferred at the binner during the CTRL write", beats_accepted - mark));
    for (int number = 0; number < 8; number++) begin
      add_tile(4);
      set_direction(tile_count - 1, 1);
    end
    send_limit = tile_count;
    frag_hold = 0;
    wait_delivered(tile_count);

    ascending = 0;
    descending = 0;
    for (int serial = first; serial < tile_count; serial++) begin
      if (serial < boundary ? first_in_cycle[serial] >= write_start : first_in_cycle[serial] <= write_end)
        fail($sformatf("tile %0d took its first beat at cycle %0d, on the wrong side of the CTRL write (cycles %0d to %0d)",
                       serial, first_in_cycle[serial], write_start, write_end));
      if (!mismatched[serial] && serial < boundary)
        ascending++;
      if (!mismatched[serial] && serial >= boundary)
        descending++;
    end
    $display("registers: tiles %0d to %0d took their first beat before the CTRL write, %0d of them left ascending; tiles %0d to %0d after it, %0d left descending",
             first, boundary - 1, ascending, boundary, tile_count - 1, descending);
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    release_resets();
    read_identity();

    // reset values
    apb_expect(CTRL, 0, "CTRL after reset");
    apb_expect(RESET_STATUS, 32'h1, "RESET_STATUS after both resets");
    for (int lane = 0; lane < lanes; lane++)
      apb_expect(SPILL_BASE + 12'(4 * lane), 0, "SPILL_BASE after reset");
    check_counters("after reset");
    check_idle_status(0, 0, "after reset");

    // unmapped addresses answer PSLVERR and change nothing
    apb_expect_error(0, SPILL_BASE + 12'(4 * lanes), "read past the last spill base");
    apb_expect_error(1, SPILL_BASE + 12'(4 * lanes), "write past the last spill base");
    apb_expect_error(0, 12'h054, "read of 054");
    apb_expect_error(1, 12'h080, "write of 080");
    apb_expect_error(1, 12'h400, "write of 400");
    apb_expect_error(1, 12'h810, "write of 810");
    apb_expect_error(0, 12'hFFC, "read of FFC");
    apb_expect(CTRL, 0, "CTRL after unmapped writes");
    apb_expect(SPILL_BASE, 0, "SPILL_BASE_0 after unmapped writes");

    // fields, read-only bits and W1C
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'h2, "CTRL bits above DESCENDING");
    apb_write(CTRL, 0);
    apb_expect(CTRL, 0, "CTRL cleared");
    for (int lane = 0; lane < lanes; lane++) begin
      apb_write(SPILL_BASE + 12'(4 * lane), 32'hFFFF_FFFF);
      apb_expect(SPILL_BASE + 12'(4 * lane), 32'h1FFF_FFFF, "SPILL_BASE width");
    end
    for (int lane = 0; lane < lanes; lane++)
      apb_write(SPILL_BASE + 12'(4 * lane), 32'h0AAA_5550 ^ lane);
    for (int lane = 0; lane < lanes; lane++)
      apb_expect(SPILL_BASE + 12'(4 * lane), 32'h0AAA_5550 ^ lane, "SPILL_BASE of each lane apart");
    apb_write(TILES_IN, 32'hFFFF_FFFF);
    apb_write(TILES_OUT, 32'hFFFF_FFFF);
    apb_write(DROPPED, 32'hFFFF_FFFF);
    apb_write(AXI_ERRORS, 32'hFFFF_FFFF);
    apb_write(SPILLS, 32'hFFFF_FFFF);
    check_counters("after writes to counters");
    apb_write(STATUS, 32'hFFFF_FFFF);
    check_idle_status(0, 0, "after a write to STATUS");
    apb_write(ID, 32'h0);
    apb_expect(ID, 32'h5453_0100 | lanes, "ID after a write");
    apb_write(RESET_STATUS, 32'h2);
    apb_expect(RESET_STATUS, 32'h1, "RESET_STATUS after writing the read-only bit");
    apb_write(RESET_STATUS, 32'h1);
    apb_expect(RESET_STATUS, 32'h0, "RESET_STATUS after W1C");

    // Regions packed at 6 KB, so lane 1 starts on an odd 2 KB boundary (address bit 11 set).
    program_bases(40'h00_8000_0000, 40'h1800);
    configure_memory(60, 30, 0, 80, 10, 1);
    ready_mode = 1;
    ready_percent = 80;
    frag_hold = 1;
    enable_core(0);
    apb_expect(CTRL, 1, "CTRL enabled");

    // Lane 0 is rewritten after the first spill of tile 0 and of tile 4, and lane 2 after the first spill of tile 2.
    fork
      begin
        rewrite_base_in_tile(0, 1, 40'h00_9000_0000);
        rewrite_base_in_tile(0, 4, 40'h00_9000_1800);
      end
      rewrite_base_in_tile(2, 1, 40'h00_9000_3000);
    join_none

    // counters and IDLE while a tile is held in mid-stream
    send_limit = 2;
    while (send_seq != 1 || beat_number < 200)
      @(posedge clk);
    send_limit = 1;
    repeat (200) @(posedge clk);
    apb_read(STATUS, data);
    if (data[2])
      fail("STATUS.IDLE is set while a tile is held in mid-stream");
    apb_expect(TILES_IN, 2, "TILES_IN with tile 1 in mid-stream");
    apb_expect(TILES_OUT, 0, "TILES_OUT with egress held");
    frag_hold = 0;

    // ENABLE cleared in mid-tile stops the binner within a few cycles, and the tile goes on when it is set again
    send_limit = 2;
    while (send_seq != 1 || beat_number < 300)
      @(posedge clk);
    apb_write(CTRL, 32'h0);
    repeat (16) @(posedge clk);
    accepted_mark = beats_accepted;
    repeat (400) @(posedge clk);
    if (beats_accepted != accepted_mark)
      fail($sformatf("%0d beats accepted more than 16 cycles after ENABLE was cleared", beats_accepted - accepted_mark));
    enable_core(0);
    wait_delivered(tile_count - 1);
    check_counters("register traffic");
    check_plan_fired("register traffic");
    check_idle_status(1, 1, "register traffic");
    if (base_rewrites != 3)
      fail($sformatf("%0d of 3 spill base rewrites done by the end of the traffic", base_rewrites));
    for (int lane = 0; lane < lanes; lane++)
      if (memory.base_pending[lane])
        fail($sformatf("the spill base rewritten on lane %0d in mid-tile was used by no later tile", lane));

    // sticky bits clear only by writing ones
    apb_write(STATUS, 32'h0);
    check_idle_status(1, 1, "STATUS after writing zero");
    apb_write(STATUS, 32'h1);
    check_idle_status(0, 1, "STATUS after clearing DROP_ERROR");
    apb_write(STATUS, 32'h2);
    check_idle_status(0, 0, "STATUS after clearing AXI_ERROR");
    apb_expect(RESET_STATUS, 32'h0, "RESET_STATUS after traffic");

    run_drop_sweep(tile_count - 1);
    wait_delivered(tile_count);
    check_counters("after the drop sweep");
    check_idle_status(1, 0, "after the drop sweep");

    tiles_in_while_stalled();
    direction_while_stalled();
    check_counters("after the stalled binner");
    check_idle_status(1, 0, "after the stalled binner");
  endtask

  // CORE RESET ALONE
  int  reset_cycles = 32;

  // After a core reset the binner offers a 600-entry tile at once. It must wait for ENABLE and spill to the new bases.
  task automatic next_tile_of(input int entries);
    int serial;
    serial = send_seq;
    while (serial < tile_count && tile_inputs(serial) != entries)
      serial++;
    if (serial == tile_count)
      fail($sformatf("the case has no %0d-entry tile left to offer after a reset", entries));
    send_seq = serial;
  endtask

  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0));
    $display("core reset at %0.3f ns: %0d tiles outstanding, %0d write bursts and %0d reads open on AXI", $realtime,
             expected.size(), memory.write_addresses.size() + memory.responses.size(), memory.reads.size());
    rst_n = 1'b0;
    #0.001;
    next_tile_of(600);
    #(period_ns * length - 0.001);
    rst_n = 1'b1;
  endtask

  task automatic restart_core(input logic [39:0] first, input string what);
    logic [31:0] data;
    wait_core_running(data);
    $display("%s: RESET_STATUS 0x%0h when CORE_IN_RESET reads 0", what, data);
    if (data !== 32'h1)
      fail($sformatf("%s: RESET_STATUS reads %08h once the core runs, expected CORE_RESET_SEEN alone", what, data));
    apb_write(RESET_STATUS, 32'h1);
    apb_expect(RESET_STATUS, 0, {what, ": RESET_STATUS cleared"});
    apb_expect(CTRL, 0, {what, ": CTRL"});
    for (int lane = 0; lane < lanes; lane++)
      apb_expect(SPILL_BASE + 12'(4 * lane), 0, {what, ": SPILL_BASE"});
    check_counters(what);
    if (!bin_valid)
      fail($sformatf("%s: the binner is not offering a tile before ENABLE", what));
    program_bases(first, 40'h1800);
    enable_core(0);
  endtask

  task automatic first_access_after_core_reset(input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_access(0, SPILL_BASE, 0, data, error, done);
    if (!done || (!error && data !== 0))
      fail($sformatf("%s: first read of SPILL_BASE_0 gave done %b PSLVERR %b data %08h", what, done, error, data));
  endtask

  // A reset while a refetched tile of the lane leaves, with the fragment side holding a beat and one in the skid
  // buffer behind it. Neither beat may appear after the reset, and the lane's next refetch starts clean.
  task automatic reset_in_refetch(input int lane);
    int held;
    while (expected.size() == 0 || lane_expected[expected[0]] != lane || tile_spills(expected[0]) == 0 ||
           out_beat < 20)
      @(posedge clk);
    frag_hold = 1;
    held = 0;
    while (held < 8) begin
      @(posedge clk);
      held = frag_valid && !frag_ready ? held + 1 : 0;
    end
    fork
      pulse_core_reset(reset_cycles);
      begin
        wait (!rst_n);
        frag_hold = 0;
      end
    join
  endtask

  task automatic run_core_reset();
    release_resets();
    read_identity();
    configure_memory(60, 30, 0, 120, 10, 1);
    ready_mode = 1;
    ready_percent = 85;
    program_bases(40'h00_4000_0000, 40'h1800);
    enable_core(0);
    send_limit = tile_count;
    for (int round = 0; round < 3; round++) begin
      int spills;
      int refetched;
      spills = memory.spill_count;
      refetched = spilled_delivered[lanes - 1];
      if (round == 0) begin
        reset_in_refetch(lanes - 1);
      end else if (round == 1) begin
        wait_spills(spills + 3 + round);
        repeat (between(20, 400)) @(posedge clk);

        // a long reset, with APB accesses on both sides of the crossing while it is held
        fork
          pulse_core_reset(400);
          begin
            repeat (3) @(posedge pclk);
            apb_expect_error(0, CTRL, "CTRL read in core reset");
            apb_expect_error(1, SPILL_BASE, "SPILL_BASE write in core reset");
            apb_expect(ID, 32'h5453_0100 | lanes, "ID in core reset");
            apb_expect(RESET_STATUS, 32'h3, "RESET_STATUS in core reset");
            apb_write(RESET_STATUS, 32'h1);
            apb_expect(RESET_STATUS, 32'h3, "RESET_STATUS after W1C in core reset");
          end
        join
      end else begin
        wait_spills(spills + 3 + round);
        repeat (between(20, 400)) @(posedge clk);
        pulse_core_reset(reset_cycles);
      end
      first_access_after_core_reset($sformatf("core reset %0d", round));
      restart_core(40'h00_4000_0000 + 40'h10_0000 * (round + 1), $sformatf("core reset %0d", round));

      // The binner stops after the next two turns of the lanes, which give the last lane a spilled tile again, so
      // that large tiles are left for the later rounds.
      if (round == 0) begin
        send_limit = send_seq + 2 * lanes + 1;
        while (spilled_delivered[lanes - 1] == refetched && (send_seq < send_limit || expected.size() != 0))
          @(posedge clk);
        if (spilled_delivered[lanes - 1] == refetched)
          fail($sformatf("lane %0d delivered no refetched tile after core reset 0", lanes - 1));
        send_limit = tile_count;
      end
    end
    wait_delivered(tile_count);
    check_counters("after the core resets");
    if (tiles_cut == 0)
      fail("no core reset cut a tile in mid-stream");
  endtask

  // APB RESET ALONE
  task automatic pulse_apb_reset(input real delay);
    #delay;
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;
    bit          done;
    release_resets();
    read_identity();
    configure_memory(70, 20, 0, 100, 10, 1);
    ready_mode = 1;
    ready_percent = 90;
    program_bases(40'h01_0000_0000, 40'h2000);
    enable_core(0);
    send_limit = tile_count;

    // CORE_RESET_SEEN stays set from power-up through rounds 0 to 3 and is cleared before round 4
    for (int round = 0; round < 8; round++) begin
      if (round == 4)
        apb_write(RESET_STATUS, 32'h1);
      repeat (between(100, 1500)) @(posedge clk);
      fork
        pulse_apb_reset(real'(between(0, 60)) + 0.173);
        case (round % 4)
          0: apb_access(1, CTRL, 32'h1, data, error, done);
          1: apb_access(1, SPILL_BASE + 12'(4 * (round % lanes)), {3'b0, memory.base[round % lanes][39:11]}, data,
                        error, done);
          2: apb_access(0, TILES_IN, 0, data, error, done);
          default: apb_access(1, STATUS, 32'h0, data, error, done);
        endcase
      join
      if (done && error)
        fail($sformatf("APB reset %0d: an access with the core running answered PSLVERR", round));
      wait (presetn);
      apb_expect(ID, 32'h5453_0100 | lanes, $sformatf("first access after APB reset %0d", round));
      apb_expect(RESET_STATUS, round < 4 ? 32'h1 : 32'h0, $sformatf("RESET_STATUS after APB reset %0d", round));
      apb_expect(CTRL, 1, $sformatf("CTRL after APB reset %0d", round));
      for (int lane = 0; lane < lanes; lane++)
        apb_expect(SPILL_BASE + 12'(4 * lane), {3'b0, memory.base[lane][39:11]},
                   $sformatf("SPILL_BASE after APB reset %0d", round));
    end
    wait_delivered(tile_count);
    check_counters("after the APB resets");
  endtask

  // BOTH RESETS
  // CORE_RESET_SEEN reads 1 from the first access after presetn in every round, whichever reset is released first.
  task automatic run_both_resets();
    release_resets();
    read_identity();
    configure_memory(60, 30, 0, 120, 10, 1);
    ready_mode = 1;
    ready_percent = 85;
    program_bases(40'h00_2000_0000, 40'h1800);
    enable_core(0);
    send_limit = tile_count;
    for (int round = 0; round < 6; round++) begin
      real         core_start;
      real         core_length;
      real         apb_start;
      real         apb_length;
      logic [31:0] status;
      logic [31:0] wanted;
      bit          error;
      repeat (between(300, 3000)) @(posedge clk);
      #(real'(between(0, 99)) * 0.0173);
      case (round)
        0: begin             // same instant, each at its minimum length
          core_start = 0.0;
          apb_start = 0.0;
          core_length = period_ns * reset_cycles;
          apb_length = 40.0;
        end
        1: begin             // core first, APB released first while the core is still in reset
          core_start = 0.0;
          apb_start = 13.3;
          core_length = 300.0;
          apb_length = 40.0;
        end
        2: begin             // APB first, core released long before the APB side
          core_start = 7.1;
          apb_start = 0.0;
          core_length = period_ns * reset_cycles;
          apb_length = 200.0;
        end
        default: begin       // random order and lengths
          core_start = real'(between(0, 400)) * 0.1;
          apb_start = real'(between(0, 400)) * 0.1;
          core_length = period_ns * real'(between(reset_cycles, 40));
          apb_length = 10.0 * real'(between(4, 12));
        end
      endcase
      while (apb_busy)
        @(posedge pclk);
      $display("both_resets round %0d at %0.3f ns: binner at tile %0d of %0d", round, $realtime, send_seq, tile_count);
      if (round < 4) begin
        fork
          begin
            #core_start rst_n = 1'b0;
            #0.001;
            next_tile_of(600);
            #(core_length - 0.001) rst_n = 1'b1;
          end
          begin
            #apb_start presetn = 1'b0;
            #apb_length presetn = 1'b1;
            apb_read(RESET_STATUS, status);
          end
        join
      end else begin

        // Power-up cases counted in edges: round 4 releases presetn after the core view has ended, and round 5 has
        // a read waiting on the APB port when presetn rises, with the core still in reset. The binner goes on with
        // its next tile, because the case has six 600-entry tiles and the earlier rounds use them up.
        fork
          begin
            rst_n = 1'b0;
            repeat (round == 4 ? reset_cycles : 200) @(posedge clk);
            #0.3 rst_n = 1'b1;
          end
          begin
            if (round == 4) begin
              presetn = 1'b0;
              repeat (10) @(posedge pclk);
              #0.41 presetn = 1'b1;
              apb_read(RESET_STATUS, status);
            end else begin
              apb_read_across_reset(RESET_STATUS, 4, status, error);
              if (error)
                fail("RESET_STATUS read waiting across presetn answered PSLVERR");
            end
          end
        join
      end
      $display("both_resets round %0d: RESET_STATUS 0x%0h at first access", round, status);

      // CORE_IN_RESET is free in rounds 0 and 3
      wanted = {30'b0, status[1] === 1'b1, 1'b1};
      if (round == 1 || round == 5)
        wanted[1] = 1'b1;
      if (round == 2 || round == 4)
        wanted[1] = 1'b0;
      if (status !== wanted)
        fail($sformatf("both resets, round %0d: RESET_STATUS reads %08h at the first access after presetn, expected %s",
                       round, status, (round == 0 || round == 3) ? "CORE_RESET_SEEN" : $sformatf("%08h", wanted)));
      if (round == 1)
        apb_expect_error(0, CTRL, "CTRL read, core still in reset after presetn");
      restart_core(40'h00_2000_0000 + 40'h10_0000 * (round + 1), $sformatf("both resets, round %0d", round));
    end
    wait_delivered(tile_count);
    check_counters("after both resets");
  endtask

  // RESETS ACROSS AN APB ACCESS
  task automatic run_reset_sweep();
    logic [31:0] data;
    bit          error;
    bit          done;
    real         span;
    int          okay;
    int          refused;
    int          steps;
    bit          seen;
    string       outcome;
    release_resets();
    read_identity();

    // length of an undisturbed access
    apb_write(SPILL_BASE, 32'h0123_4567);
    apb_read(SPILL_BASE, data);
    span = $realtime - access_started;
    $display("reset sweep: an undisturbed access to a clk register takes %0.3f ns from PSEL to its PREADY edge", span);
    okay = 0;
    refused = 0;

    // core reset at every clk cycle of a read and of a write, in steps of a cycle plus a quarter phase
    for (int step = 0; step < 2 * int'(span / period_ns) + 8; step++) begin
      bit write;
      real delay;
      write = step % 2 == 1;
      delay = real'(step / 2) * period_ns + real'(step % 4) * period_ns / 4.0 + 0.05;
      apb_write(SPILL_BASE, 32'h0123_4567);
      fork
        apb_access(write, SPILL_BASE, 32'h0765_4321, data, error, done);
        begin
          wait (apb_psel);
          #delay rst_n = 1'b0;
          #(period_ns * reset_cycles) rst_n = 1'b1;
        end
      join
      if (!done)
        fail($sformatf("sweep step %0d: the access never completed", step));
      else if (error)
        refused++;
      else
        okay++;
      if (!write && done && !error && data !== 32'h0123_4567)
        fail($sformatf("sweep step %0d: read with rst_n falling %0.3f ns after PSEL answered OKAY with %08h, expected 01234567",
                       step, delay, data));
      outcome = $sformatf("%s with rst_n falling %0.3f ns after PSEL, answered %s", write ? "write" : "read", delay,
                          !done ? "nothing" : error ? "PSLVERR" : "OKAY");
      wait (rst_n);
      apb_access(0, SPILL_BASE, 0, data, error, done);
      if (!done || data !== 0)
        fail($sformatf("sweep step %0d (%s): first access after the reset gave done %b PSLVERR %b data %08h", step,
                       outcome, done, error, data));
      wait_core_running(data);
      apb_expect(SPILL_BASE, 0, $sformatf("sweep step %0d (%s): SPILL_BASE_0 after the core reset", step, outcome));
    end
    $display("core reset sweep: %0d accesses answered OKAY, %0d PSLVERR", okay, refused);
    if (okay == 0 || refused == 0)
      fail("the core reset sweep did not reach both outcomes");

    // APB reset at every pclk quarter of a write: it executes once or not at all, and never as a phantom
    // CORE_RESET_SEEN, left set by the core resets, is cleared half way and must keep its value across each presetn.
    okay = 0;
    steps = 4 * int'(span / 10.0) + 8;
    seen = 1;
    for (int step = 0; step < steps; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h0100_0000 + step;
      new_value = 32'h0200_0000 + step;
      if (step == steps / 2) begin
        apb_write(RESET_STATUS, 32'h1);
        seen = 0;
      end
      apb_write(SPILL_BASE + 12'h4, old_value);
      apb_write(CTRL, 32'h2);
      fork
        apb_access(1, SPILL_BASE + 12'h4, new_value, data, error, done);
        begin
          wait (apb_psel);
          #(real'(step) * 2.5 + 0.21) presetn = 1'b0;
          #40.0 presetn = 1'b1;
        end
      join
      wait (presetn);
      apb_read(SPILL_BASE + 12'h4, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("APB reset sweep step %0d: SPILL_BASE_1 reads %08h, expected %08h or %08h", step, data, old_value,
                       new_value));
      if (data === new_value)
        okay++;
      if (done && !error && data !== new_value)
        fail($sformatf("APB reset sweep step %0d: a write answered OKAY did not execute", step));
      apb_expect(CTRL, 32'h2, $sformatf("APB reset sweep step %0d: CTRL, no phantom access", step));
      apb_expect(SPILL_BASE, 0, $sformatf("APB reset sweep step %0d: SPILL_BASE_0, no phantom access", step));
      apb_expect(RESET_STATUS, 32'(seen), $sformatf("APB reset sweep step %0d: RESET_STATUS after presetn", step));
    end
    $display("APB reset sweep: %0d writes executed, RESET_STATUS read after %0d presetn pulses with CORE_RESET_SEEN set and %0d with it clear",
             okay, steps / 2, steps - steps / 2);
  endtask

  // DIRECTED TILES
  task automatic run_directed();
    release_resets();
    read_identity();
    configure_memory(80, 20, 0, 60, 5, 1);
    ready_mode = 1;
    ready_percent = 90;
    program_bases(40'h00_0800_0000, 40'h1800);
    enable_core(0);
    wait_delivered(tile_count);
    check_counters("directed tiles");
    check_idle_status(1, 0, "directed tiles");
  endtask

  task automatic run_spill();
    release_resets();
    read_identity();
    configure_memory(100, 10, 0, 40, 0, 1);
    program_bases(40'h00_0080_0000, 40'h1800);
    enable_core(0);

    // Neighbouring lanes refetch at once, with read data interleaved beat by beat. Egress is held until the next
    // lane issues its first refetch read, so that the lane ahead resumes its own refetch while those reads are open.
    configure_memory(100, 10, 40, 200, 0, 1);
    frag_hold = 1;
    send_limit = 4;
    for (int lane = 1; lane < 4; lane++) begin
      int waited;
      waited = 0;
      while (memory.reads_of_lane[lane] == 0 && waited < 15000) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 15000)
        fail($sformatf("lane %0d issued no refetch read while it waited for its egress turn", lane));
      frag_hold = 0;
      repeat (300) @(posedge clk);
      frag_hold = lane < 3;
    end
    wait_delivered(4);
    $display("spill: lanes of the back-to-back full tiles %0d %0d %0d %0d, %0d read beats interleaved, at most %0d reads open",
             lane_of[0], lane_of[1], lane_of[2], lane_of[3], memory.interleaved_beats, memory.max_reads_open);
    if (memory.interleaved_beats == 0)
      fail("the back-to-back full tiles never had their read data interleaved, so no two lanes refetched at once");

    // long read latency while the fragment side stalls on and off
    configure_memory(100, 10, 500, 500, 0, 0);
    ready_mode = 2;
    ready_on = 5;
    ready_off = 3;
    wait_delivered(8);

    // full tiles back to back, with the parameter buffer answering within 4 cycles and the fragment side always ready
    configure_memory(100, 2, 4, 4, 0, 1);
    ready_mode = 0;
    wait_delivered(tile_count);
    measure_spilled_stream(12, tile_count - 2);
    check_counters("spilled tiles");
  endtask

  // Rates over tiles FIRST to LAST-1, each counted from the first transfer of tile FIRST to that of tile LAST: entries
  // accepted from the binner, entries delivered, and the slowest final pass of one tile at egress. The specification
  // states a rate for 256-entry tiles only, so these are printed and not held to a limit.
  task automatic measure_spilled_stream(input int first, input int last);
    longint inputs;
    longint outputs;
    real    input_rate;
    real    output_rate;
    real    pass_rate;
    real    slowest;
    inputs = 0;
    outputs = 0;
    slowest = 2.0;
    for (int serial = first; serial < last; serial++) begin
      inputs += tile_inputs(serial);
      outputs += tile_outputs(serial);
      pass_rate = real'(tile_outputs(serial)) / real'(last_out_cycle[serial] - first_out_cycle[serial] + 1);
      if (pass_rate < slowest)
        slowest = pass_rate;
    end
    input_rate = real'(inputs) / real'(first_in_cycle[last] - first_in_cycle[first]);
    output_rate = real'(outputs) / real'(first_out_cycle[last] - first_out_cycle[first]);
    $display("spill: tiles %0d to %0d of 1024 entries, %0d entries in %0d cycles at the binner and %0d cycles at egress",
             first, last - 1, inputs, first_in_cycle[last] - first_in_cycle[first],
             first_out_cycle[last] - first_out_cycle[first]);
    $display("FIGURE spill_input_rate %0.5f", input_rate);
    $display("FIGURE spill_egress_rate %0.5f", output_rate);
    $display("FIGURE spill_final_pass_rate %0.5f", slowest);
  endtask

  // SUSTAINED ONE-PASS TILES
  // Tiles of 40 entries take one merge pass, and each lane gets one every 160 cycles. In a stream of equal tiles
  // every lane's final pass is ready before its turn, so egress hands over between lanes with no idle cycle.
  task automatic run_steady();
    int handover;
    release_resets();
    read_identity();
    program_bases(40'h00_0200_0000, 40'h1800);
    enable_core(0);
    wait_delivered(tile_count);
    handover = 0;
    for (int serial = 8; serial < tile_count - 5; serial++)
      if (first_out_cycle[serial + 1] - last_out_cycle[serial] > 2) begin
        handover += first_out_cycle[serial + 1] - last_out_cycle[serial] - 2;
        fail($sformatf("%0d idle cycles at the egress hand-over from tile %0d to tile %0d",
                       first_out_cycle[serial + 1] - last_out_cycle[serial] - 2, serial, serial + 1));
      end
    $display("steady: %0d entries of tiles 8 to %0d in %0d cycles, %0d idle hand-over cycles",
             (tile_count - 12) * tile_inputs(8), tile_count - 5, first_out_cycle[tile_count - 4] - first_out_cycle[8],
             handover);
    check_counters("steady tiles");
    check_idle_status(0, 0, "steady tiles");
  endtask

  task automatic run_sparse();
    release_resets();
    read_identity();
    configure_memory(100, 4, 4, 20, 0, 0);
    ready_mode = 2;
    ready_on = 40;
    ready_off = 90;
    program_bases(40'h00_0001_0000, 40'h1800);
    enable_core(0);
    wait_delivered(tile_count);
    check_counters("sparse tiles");
    check_idle_status(0, 0, "sparse tiles");
  endtask

  // MAIN
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "core_reset", "apb_reset", "both_resets", "reset_sweep": case_name = "resets";
        default: case_name = test_name;
      endcase
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    memory.seed = 32'h1357_9BDF ^ (32'(seed) * 32'h85EB_CA6B);
    foreach (spills_seen[serial])
      spills_seen[serial] = 0;
    foreach (mismatched[serial])
      mismatched[serial] = 0;
    foreach (spilled_delivered[lane])
      spilled_delivered[lane] = 0;
    load_case(case_name);
    limit_ns = 2_000_000.0;
    fork
      begin
        #limit_ns;
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      "directed": run_directed();
      "spill": run_spill();
      "sparse": run_sparse();
      "steady": run_steady();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
