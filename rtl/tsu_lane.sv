// Sort lane: insertion into runs of eight, merge passes between two banks, spills, refetch and egress.
module tsu_lane #(
  parameter int IN_DEPTH  = 8,
  parameter int OUT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [28:0]  spill_base,
  output logic         lane_idle,

  // DISTRIBUTOR
  input  logic         lane_wake,
  input  logic         lane_in_valid,
  input  logic [63:0]  lane_in_entry,
  input  logic         lane_in_last,
  input  logic         lane_in_error,
  output logic         lane_in_credit,

  // EGRESS
  output logic         lane_out_valid,
  output logic [63:0]  lane_out_entry,
  output logic         lane_out_last,
  output logic         lane_out_error,
  input  logic         lane_out_credit,

  // SPILL WRITES
  output logic         spill_request_valid,
  output logic [39:0]  spill_request_address,
  input  logic         spill_request_ready,
  output logic         spill_valid,
  output logic [63:0]  spill_entry,
  input  logic         spill_ready,
  input  logic         spill_response_valid,
  input  logic         spill_response_error,

  // REFETCH READS
  output logic         fetch_request_valid,
  output logic [39:0]  fetch_request_address,
  input  logic         fetch_request_ready,
  input  logic         fetch_data_valid,
  input  logic [255:0] fetch_data,
  input  logic         fetch_data_error,
  input  logic         fetch_data_last
);

  localparam logic [1:0] JOB_PASS = 2'd0;      // one merge group between the banks
  localparam logic [1:0] JOB_STREAM = 2'd1;    // final group to egress or to a spill
  localparam logic [1:0] JOB_GATHER = 2'd2;    // spill records placed ahead of the resident run

  localparam logic [2:0] SPILL_DEPTH = 3'd4;

  // LANE CLOCK GATE
  logic gated_clk;

  tsu_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_wake || !lane_idle || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT FIFO
  logic        in_valid;
  logic [65:0] in_item;
  logic        in_empty;
  logic        in_pop;

  tsu_lane_fifo #(
    .WIDTH        (66),
    .DEPTH        (IN_DEPTH),
    .POINTER_BITS ($clog2(IN_DEPTH - 1))
  ) input_fifo (
    .clk       (gated_clk),
    .reset_n   (reset_n),
    .push      (lane_in_valid),
    .push_data ({lane_in_error, lane_in_last, lane_in_entry}),
    .pop       (in_pop),
    .out_valid (in_valid),
    .out_data  (in_item),
    .empty     (in_empty)
  );

  // INSERTION SORTER
  logic        sorter_ready;
  logic        sorter_write_valid;
  logic [7:0]  sorter_write_address;
  logic [63:0] sorter_write_entry;
  logic        record_valid;
  logic [4:0]  record_index;
  logic [7:0]  record_start;
  logic [3:0]  record_length;
  logic        segment_done;
  logic [5:0]  segment_runs;
  logic        sorter_busy;

  logic       insert_active;               // a segment is being inserted
  logic       insert_closing;              // its last run is still being written
  logic       insert_bank;
  logic [7:0] insert_count;
  logic [1:0] tile_spills;                 // spills so far of the tile being inserted
  logic       insert_start;
  logic       insert_go;
  logic       entry_end;

  logic       job_valid;
  logic       pending_valid;
  logic       stream_bank;

  // A new segment waits until the previous one has reached its final stream, and goes into the other bank.
  assign insert_start = !insert_active && !insert_closing && !pending_valid && !job_valid;
  assign insert_go = insert_active || insert_start;
  assign entry_end = in_item[64] || insert_count == 8'd255;
  assign in_pop = in_valid && insert_go && sorter_ready;

  tsu_insertion_sorter sorter (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .entry_valid   (in_valid && insert_go),
    .entry         (in_item[63:0]),
    .entry_end     (entry_end),
    .entry_ready   (sorter_ready),
    .write_valid   (sorter_write_valid),
    .write_address (sorter_write_address),
    .write_entry   (sorter_write_entry),
    .record_valid  (record_valid),
    .record_index  (record_index),
    .record_start  (record_start),
    .record_length (record_length),
    .segment_done  (segment_done),
    .segment_runs  (segment_runs),
    .busy          (sorter_busy)
  );

  // SEGMENT HAND-OVER
  logic       closing_last;
  logic       closing_error;
  logic [1:0] closing_spills;
  logic       pending_bank;
  logic [5:0] pending_runs;
  logic       pending_last;
  logic       pending_error;
  logic [1:0] pending_spills;
  logic       take_segment;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      lane_in_credit <= 1'b0;
      insert_active <= 1'b0;
      insert_closing <= 1'b0;
      insert_bank <= 1'b0;
      insert_count <= '0;
      tile_spills <= '0;
      closing_last <= 1'b0;
      closing_error <= 1'b0;
      closing_spills <= '0;
      pending_valid <= 1'b0;
      pending_bank <= 1'b0;
      pending_runs <= '0;
      pending_last <= 1'b0;
      pending_error <= 1'b0;
      pending_spills <= '0;
    end else begin
      lane_in_credit <= in_pop;

      if (in_pop) begin
        if (!insert_active)
          insert_bank <= !stream_bank;
        insert_active <= !entry_end;
        insert_count <= entry_end ? 8'd0 : insert_count + 8'd1;
        if (entry_end) begin
          insert_closing <= 1'b1;
          closing_last <= in_item[64];
          closing_error <= in_item[65];
          closing_spills <= tile_spills;
          tile_spills <= in_item[64] ? 2'd0 : tile_spills + 2'd1;
        end
      end

      if (segment_done) begin
        insert_closing <= 1'b0;
        pending_valid <= 1'b1;
        pending_bank <= insert_bank;
        pending_runs <= segment_runs;
        pending_last <= closing_last;
        pending_error <= closing_error;
        pending_spills <= closing_spills;
      end else if (take_segment) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // RUN DIRECTORY
  logic       directory_request;
  logic       directory_write;
  logic [5:0] directory_address;
  logic [7:0] directory_start;
  logic [8:0] directory_length;
  logic       directory_spilled;
  logic       directory_ready;
  logic [7:0] read_start;
  logic [8:0] read_length;
  logic       read_spilled;

  tsu_run_directory directory (
    .clk             (gated_clk),
    .insert_valid    (record_valid),
    .insert_address  ({insert_bank, record_index}),
    .insert_start    (record_start),
    .insert_length   ({5'd0, record_length}),
    .request_valid   (directory_request),
    .request_write   (directory_write),
    .request_address (directory_address),
    .request_start   (directory_start),
    .request_length  (directory_length),
    .request_spilled (directory_spilled),
    .request_ready   (directory_ready),
    .read_start      (read_start),
    .read_length     (read_length),
    .read_spilled    (read_spilled)
  );

  // MERGE JOBS
  // A segment is merged in passes of groups of four runs until at most four remain (or one, for the
  // resident part of a spilled tile), and its final stream goes to egress or to a spill.
  logic [1:0] job_kind;
  logic       job_bank;                    // bank read by the job
  logic [5:0] job_runs;                    // runs in that bank
  logic [2:0] job_group;
  logic       segment_spill;               // the segment ends in a spill
  logic       segment_resident;            // last segment of a spilled tile
  logic [1:0] segment_spills;              // spill run index, or spills of the tile
  logic       segment_error;

  function automatic logic [1:0] first_job(input logic [5:0] runs, input logic resident);
    if (resident)
      first_job = runs == 6'd1 ? JOB_GATHER : JOB_PASS;
    else
      first_job = runs <= 6'd4 ? JOB_STREAM : JOB_PASS;
  endfunction

  logic [5:0] pass_groups;
  logic       pass_continues;

  assign pass_groups = (job_runs + 6'd3) >> 2;
  assign pass_continues = {3'd0, job_group} + 6'd1 < pass_groups;

  // RECORD FETCH
  logic [3:0][7:0] record_starts;
  logic [3:0][8:0] record_lengths;
  logic [3:0]      record_spilled;
  logic            records_ready;
  logic            fetch_active;
  logic [2:0]      fetch_issued;
  logic [2:0]      fetch_total;
  logic            fetch_return;
  logic [1:0]      fetch_return_slot;
  logic [5:0]      fetch_remaining_runs;
  logic            fetch_last_return;

  assign fetch_remaining_runs = job_runs - {1'b0, job_group, 2'b00};
  assign fetch_total = fetch_remaining_runs > 6'd4 ? 3'd4 : fetch_remaining_runs[2:0];

  // OUTPUT RECORD OF A PASS GROUP
  logic       output_record_valid;
  logic [5:0] output_record_address;
  logic [7:0] output_record_start;
  logic [8:0] output_record_length;

  // GATHER
  logic       gather_active;
  logic [2:0] gather_step;
  logic [7:0] resident_start;
  logic [8:0] resident_length;

  // SPILL STATE
  logic [28:0] spill_base_latched;
  logic [1:0]  spill_responses;
  logic [2:0]  spill_failed;
  logic [1:0]  spill_writes_open;

  // DIRECTORY REQUESTS
  // The output record of a group is written before the next group's records are read, since a
  // first group of the next pass may include it.
  logic fetch_request;
  logic gather_request;
  logic gather_write;
  logic [5:0] gather_address;
  logic [7:0] gather_start;
  logic [8:0] gather_length;
  logic       gather_spilled;

  assign fetch_request = fetch_active && fetch_issued != fetch_total;
  assign gather_request = gather_active && gather_step != 3'd1;
  assign gather_write = gather_step != 3'd0;

  // Step 0 reads the resident record, step 2 writes it behind the spills, steps 3 to 5 write spill records.
  logic [1:0] gather_spill;

  assign gather_spill = gather_step[1:0] - 2'd3;

  always_comb begin
    gather_address = {job_bank, 3'd0, gather_spill};
    gather_start = {6'd0, gather_spill};
    gather_length = spill_failed[gather_spill] ? 9'd0 : 9'd256;
    gather_spilled = 1'b1;
    if (gather_step == 3'd0) begin
      gather_address = {job_bank, 5'd0};
    end else if (gather_step == 3'd2) begin
      gather_address = {job_bank, 3'd0, segment_spills};
      gather_start = resident_start;
      gather_length = resident_length;
      gather_spilled = 1'b0;
    end
  end

  always_comb begin
    directory_request = output_record_valid || gather_request || fetch_request;
    directory_write = 1'b1;
    directory_address = output_record_address;
    directory_start = output_record_start;
    directory_length = output_record_length;
    directory_spilled = 1'b0;
    if (!output_record_valid && gather_request) begin
      directory_write = gather_write;
      directory_address = gather_address;
      directory_start = gather_start;
      directory_length = gather_length;
      directory_spilled = gather_spilled;
    end else if (!output_record_valid) begin
      directory_write = 1'b0;
      directory_address = {job_bank, job_group, 2'b00} + {3'd0, fetch_issued};
    end
  end

  // MERGE UNIT
  logic             merge_load;
  logic             merge_idle;
  logic             merge_early;
  logic             merge_finishing;
  logic             egress_room;
  logic             spill_room;
  logic             merge_read_valid;
  logic             merge_read_bank;
  logic [7:0]       merge_read_address;
  logic [63:0]      bank_read_data;
  logic [3:0]       merge_supply_valid;
  logic [3:0][63:0] merge_supply_entry;
  logic [3:0]       merge_consumed;
  logic             merge_advance;
  logic             advance_egress;
  logic             advance_spill;
  logic             out_write_valid;
  logic             out_write_bank;
  logic [7:0]       out_write_address;
  logic             out_spill_valid;
  logic [63:0]      out_entry;
  logic [3:0][8:0]  load_lengths;
  logic [3:0]       load_spilled;

  logic load_stream;
  logic load_final;
  logic load_spill;
  logic stream_hold;                       // final stream waits for its scheduled cycle

  // Within a pass the next group's records go to ways as they empty, and the groups switch in the
  // cycle of the last entry. A new pass or stream starts only after the last write of the previous one.
  assign merge_early = job_valid && job_kind == JOB_PASS && records_ready && job_bank == merge_read_bank
                       && !output_record_valid;
  assign merge_load = job_valid && job_kind != JOB_GATHER && records_ready && !output_record_valid
                      && (merge_idle || (merge_finishing && merge_early))
                      && !(job_kind == JOB_STREAM && stream_hold);
  assign load_stream = merge_load && job_kind == JOB_STREAM;
  assign load_final = load_stream && !segment_spill;
  assign load_spill = load_stream && segment_spill;
  assign take_segment = pending_valid && !job_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      load_lengths[w] = 3'(w) < fetch_total ? record_lengths[w] : 9'd0;
      load_spilled[w] = 3'(w) < fetch_total && record_spilled[w];
    end
  end

  tsu_merge merge (
    .clk                (gated_clk),
    .reset_n            (reset_n),
    .load               (merge_load),
    .load_to_egress     (job_kind == JOB_STREAM && !segment_spill),
    .load_to_spill      (job_kind == JOB_STREAM && segment_spill),
    .load_read_bank     (job_bank),
    .load_write_bank    (!job_bank),
    .load_write_address (record_starts[0]),
    .load_spilled       (load_spilled),
    .load_start         (record_starts),
    .load_length        (load_lengths),
    .early              (merge_early),
    .idle               (merge_idle),
    .finishing          (merge_finishing),
    .egress_room        (egress_room),
    .spill_room         (spill_room),
    .read_valid         (merge_read_valid),
    .read_bank          (merge_read_bank),
    .read_address       (merge_read_address),
    .read_data          (bank_read_data),
    .supply_valid       (merge_supply_valid),
    .supply_entry       (merge_supply_entry),
    .consumed           (merge_consumed),
    .advance            (merge_advance),
    .advance_egress     (advance_egress),
    .advance_spill      (advance_spill),
    .out_write_valid    (out_write_valid),
    .out_write_bank     (out_write_bank),
    .out_write_address  (out_write_address),
    .out_egress_valid   (lane_out_valid),
    .out_spill_valid    (out_spill_valid),
    .out_last           (lane_out_last),
    .out_entry          (out_entry)
  );

  assign lane_out_entry = out_entry;

  // FINAL STREAM SCHEDULE
  // A tile merged in passes starts its final stream a fixed number of cycles after its first group loads,
  // so its egress timing does not depend on its depths. The count allows every group of both passes its
  // length plus 12 cycles, the most that any order of winning ways costs, and one cycle at each pass end.
  logic       stream_timed;
  logic       stream_armed;                // waiting for the tile's first group
  logic [9:0] stream_wait;                 // cycles left before the final stream may load
  logic [3:0] first_groups;
  logic [1:0] second_groups;
  logic [9:0] first_pass_cycles;
  logic [9:0] second_pass_cycles;
  logic [9:0] stream_budget;

  assign stream_timed = pending_last && pending_spills == 2'd0 && pending_runs > 6'd4;
  assign first_groups = 4'((pending_runs + 6'd3) >> 2);
  assign second_groups = 2'((first_groups + 4'd3) >> 2);
  assign first_pass_cycles = {1'b0, pending_runs, 3'd0} + 10'd12 * 10'(first_groups) + 10'd1;
  assign second_pass_cycles = {1'b0, pending_runs, 3'd0} + 10'd12 * 10'(second_groups) + 10'd1;
  assign stream_budget = first_pass_cycles + (pending_runs > 6'd16 ? second_pass_cycles : 10'd0) - 10'd1;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stream_armed <= 1'b0;
      stream_hold <= 1'b0;
      stream_wait <= '0;
    end else if (take_segment) begin
      stream_armed <= stream_timed;
      stream_hold <= stream_timed;
      stream_wait <= stream_timed ? stream_budget : 10'd0;
    end else if (stream_armed) begin
      if (merge_load)
        stream_armed <= 1'b0;
    end else if (stream_wait != 10'd0) begin
      stream_wait <= stream_wait - 10'd1;
      if (stream_wait == 10'd1)
        stream_hold <= 1'b0;
    end
  end

  // JOB SEQUENCING
  logic [8:0] group_length;

  assign group_length = load_lengths[0] + load_lengths[1] + load_lengths[2] + load_lengths[3];
  assign fetch_last_return = fetch_return && fetch_issued == fetch_total;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
      job_kind <= JOB_PASS;
      job_bank <= 1'b0;
      job_runs <= '0;
      job_group <= '0;
      segment_spill <= 1'b0;
      segment_resident <= 1'b0;
      segment_spills <= '0;
      segment_error <= 1'b0;
      stream_bank <= 1'b1;
      records_ready <= 1'b0;
      fetch_active <= 1'b0;
      fetch_issued <= '0;
      fetch_return <= 1'b0;
      fetch_return_slot <= '0;
      output_record_valid <= 1'b0;
      output_record_address <= '0;
      output_record_start <= '0;
      output_record_length <= '0;
      gather_active <= 1'b0;
      gather_step <= '0;
      resident_start <= '0;
      resident_length <= '0;
    end else begin
      // Record reads
      fetch_return <= fetch_request && !output_record_valid && directory_ready;
      fetch_return_slot <= fetch_issued[1:0];
      if (fetch_request && !output_record_valid && directory_ready)
        fetch_issued <= fetch_issued + 3'd1;
      if (fetch_last_return) begin
        fetch_active <= 1'b0;
        records_ready <= 1'b1;
      end

      if (output_record_valid && directory_ready)
        output_record_valid <= 1'b0;

      // New segment
      if (take_segment) begin
        job_valid <= 1'b1;
        job_bank <= pending_bank;
        job_runs <= pending_runs;
        job_group <= '0;
        job_kind <= first_job(pending_runs, pending_last && pending_spills != 2'd0);
        segment_spill <= !pending_last;
        segment_resident <= pending_last && pending_spills != 2'd0;
        segment_spills <= pending_spills;
        segment_error <= pending_error;
        records_ready <= 1'b0;
        fetch_active <= first_job(pending_runs, pending_last && pending_spills != 2'd0) != JOB_GATHER;
        fetch_issued <= '0;
      end

      // Group load
      if (merge_load) begin
        records_ready <= 1'b0;
        fetch_issued <= '0;
        if (job_kind == JOB_PASS) begin
          output_record_valid <= 1'b1;
          output_record_address <= {!job_bank, 2'd0, job_group};
          output_record_start <= record_starts[0];
          output_record_length <= group_length;
          if (pass_continues) begin
            job_group <= job_group + 3'd1;
            fetch_active <= 1'b1;
          end else begin
            job_bank <= !job_bank;
            job_runs <= pass_groups;
            job_group <= '0;
            job_kind <= first_job(pass_groups, segment_resident);
            fetch_active <= first_job(pass_groups, segment_resident) != JOB_GATHER;
          end
        end else begin
          job_valid <= 1'b0;
          stream_bank <= job_bank;
        end
      end

      // Gather: resident record moved behind the spill records
      if (job_valid && job_kind == JOB_GATHER && !gather_active && !output_record_valid
          && spill_responses == segment_spills) begin
        gather_active <= 1'b1;
        gather_step <= '0;
      end

      if (gather_active) begin
        if (gather_step == 3'd1) begin
          resident_start <= read_start;
          resident_length <= read_length;
          gather_step <= 3'd2;
        end else if (!output_record_valid && directory_ready) begin
          if (gather_step == 3'd2 + {1'b0, segment_spills}) begin
            gather_active <= 1'b0;
            job_kind <= JOB_STREAM;
            job_runs <= {4'd0, segment_spills} + 6'd1;
            fetch_active <= 1'b1;
            fetch_issued <= '0;
          end
          gather_step <= gather_step + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_return) begin
      record_starts[fetch_return_slot] <= read_start;
      record_lengths[fetch_return_slot] <= read_length;
      record_spilled[fetch_return_slot] <= read_spilled;
    end
  end

  // BANKS
  // A pass reads one bank and writes the other, and insertion only writes the bank that the final
  // stream does not read, so each bank has at most one user in a cycle.
  logic [1:0]       bank_merge_write;
  logic [1:0]       bank_insert_write;
  logic [1:0]       bank_read;
  logic [1:0][63:0] bank_data;
  logic             return_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    assign bank_merge_write[bank] = out_write_valid && out_write_bank == 1'(bank);
    assign bank_insert_write[bank] = sorter_write_valid && insert_bank == 1'(bank);
    assign bank_read[bank] = merge_read_valid && merge_read_bank == 1'(bank);

    tsu_sram_256x64 entries (
      .clk        (gated_clk),
      .enable     (bank_merge_write[bank] || bank_insert_write[bank] || bank_read[bank]),
      .write      (bank_merge_write[bank] || bank_insert_write[bank]),
      .address    (bank_merge_write[bank] ? out_write_address
                   : (bank_insert_write[bank] ? sorter_write_address : merge_read_address)),
      .write_data (bank_merge_write[bank] ? out_entry : sorter_write_entry),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (merge_read_valid)
      return_bank <= merge_read_bank;
  end

  assign bank_read_data = bank_data[return_bank];

  // EGRESS CREDITS
  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  logic [CREDIT_BITS-1:0] egress_credits;
  logic                   egress_credit_returned;
  logic [CREDIT_BITS:0]   egress_after;

  assign egress_after = {1'b0, egress_credits} + (CREDIT_BITS + 1)'(egress_credit_returned)
                        - (CREDIT_BITS + 1)'(advance_egress);
  assign egress_room = egress_after != '0;

  // SPILL OUTPUT
  logic       spill_empty;
  logic [2:0] spill_credits;
  logic       spill_credit_returned;
  logic [3:0] spill_after;

  tsu_lane_fifo #(
    .WIDTH        (64),
    .DEPTH        (4),
    .POINTER_BITS (2)
  ) spill_fifo (
    .clk       (gated_clk),
    .reset_n   (reset_n),
    .push      (out_spill_valid),
    .push_data (out_entry),
    .pop       (spill_ready),
    .out_valid (spill_valid),
    .out_data  (spill_entry),
    .empty     (spill_empty)
  );

  assign spill_after = {1'b0, spill_credits} + 4'(spill_credit_returned) - 4'(advance_spill);
  assign spill_room = spill_after != 4'd0;

  // REFETCH
  logic [2:0] refetch_active;
  logic [2:0] refetch_supply_valid;
  logic [2:0][63:0] refetch_supply_entry;
  logic       refetch_error;
  logic       refetch_busy;
  logic [2:0][1:0] refetch_run;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      refetch_active[w] = load_spilled[w] && load_lengths[w] != 9'd0;
      refetch_run[w] = record_starts[w][1:0];
    end
  end

  tsu_refetch refetch (
    .clk                   (gated_clk),
    .reset_n               (reset_n),
    .load                  (load_final),
    .load_active           (refetch_active),
    .load_run              (refetch_run),
    .base                  (spill_base_latched),
    .fetch_request_valid   (fetch_request_valid),
    .fetch_request_address (fetch_request_address),
    .fetch_request_ready   (fetch_request_ready),
    .fetch_data_valid      (fetch_data_valid),
    .fetch_data            (fetch_data),
    .fetch_data_error      (fetch_data_error),
    .fetch_data_last       (fetch_data_last),
    .consumed              (merge_consumed[2:0]),
    .supply_valid          (refetch_supply_valid),
    .supply_entry          (refetch_supply_entry),
    .error                 (refetch_error),
    .busy                  (refetch_busy)
  );

  assign merge_supply_valid = {1'b0, refetch_supply_valid};
  assign merge_supply_entry = {64'd0, refetch_supply_entry};

  // SPILLS, CREDITS AND TILE FLAGS
  logic [28:0] spill_run_base;
  logic        final_error;
  logic        refetch_error_seen;

  assign spill_run_base = segment_spills == 2'd0 ? spill_base : spill_base_latched;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      egress_credits <= CREDIT_BITS'(OUT_DEPTH);
      egress_credit_returned <= 1'b0;
      spill_credits <= SPILL_DEPTH;
      spill_credit_returned <= 1'b0;
      spill_request_valid <= 1'b0;
      spill_request_address <= '0;
      spill_base_latched <= '0;
      spill_responses <= '0;
      spill_failed <= '0;
      spill_writes_open <= '0;
      final_error <= 1'b0;
      refetch_error_seen <= 1'b0;
      lane_out_error <= 1'b0;
    end else begin
      egress_credit_returned <= lane_out_credit;
      egress_credits <= egress_after[CREDIT_BITS-1:0];
      spill_credit_returned <= spill_valid && spill_ready;
      spill_credits <= spill_after[2:0];

      if (load_spill) begin
        spill_request_valid <= 1'b1;
        spill_request_address <= {spill_run_base + 29'(segment_spills), 11'd0};
        spill_base_latched <= spill_run_base;
      end else if (spill_request_ready) begin
        spill_request_valid <= 1'b0;
      end

      spill_writes_open <= spill_writes_open + 2'(spill_request_valid && spill_request_ready)
                           - 2'(spill_response_valid);

      if (load_spill && segment_spills == 2'd0) begin
        spill_responses <= '0;
        spill_failed <= '0;
      end else if (spill_response_valid) begin
        spill_responses <= spill_responses + 2'd1;
        if (spill_response_error)
          spill_failed[spill_responses] <= 1'b1;
      end

      if (load_final) begin
        final_error <= segment_error || (segment_resident && spill_failed != 3'd0);
        refetch_error_seen <= 1'b0;
      end else if (refetch_error) begin
        refetch_error_seen <= 1'b1;
      end

      if (advance_egress)
        lane_out_error <= final_error || refetch_error_seen;
    end
  end

  // IDLE
  // The lane clock may stop only when nothing is held, no credit or response is in flight and every
  // output register is empty, so no state change is lost while the gate is shut.
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      lane_idle <= 1'b1;
    else
      lane_idle <= in_empty && !lane_in_credit && !insert_active && !insert_closing && !sorter_busy
                   && !pending_valid && !job_valid && merge_idle && !merge_advance
                   && !out_write_valid && !lane_out_valid && !out_spill_valid
                   && !fetch_active && !output_record_valid && !gather_active
                   && egress_credits == CREDIT_BITS'(OUT_DEPTH) && !egress_credit_returned
                   && spill_empty && spill_credits == SPILL_DEPTH && !spill_credit_returned
                   && !spill_request_valid && spill_writes_open == 2'd0 && !refetch_busy;
  end

endmodule
