// Insertion sorter that builds sorted runs of eight entries and writes them to a bank.
module tsu_insertion_sorter (
  input  logic        clk,
  input  logic        reset_n,

  // ENTRIES
  input  logic        entry_valid,
  input  logic [63:0] entry,
  input  logic        entry_end,          // last entry of the segment
  output logic        entry_ready,

  // BANK WRITES
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_entry,

  // RUN RECORDS
  output logic        record_valid,
  output logic [4:0]  record_index,
  output logic [7:0]  record_start,
  output logic [3:0]  record_length,

  // SEGMENT
  output logic        segment_done,
  output logic [5:0]  segment_runs,
  output logic        busy
);

  logic [7:0][63:0] run;
  logic [2:0]       run_count;           // entries held, 0 to 7
  logic [7:0][63:0] drain;               // finished run, written one entry a cycle
  logic [3:0]       drain_count;         // entries still to write
  logic             drain_end;
  logic [7:0]       drain_address;
  logic [7:0]       segment_address;     // start of the run being filled
  logic [4:0]       run_index;

  logic [7:0]       ahead;
  logic [7:0]       ahead_below;
  logic [7:0][63:0] inserted;
  logic             closing;
  logic             accept;
  logic             complete;

  // PLACE THE NEW ENTRY
  // An entry goes behind every held entry of equal depth, so a held entry stays ahead unless the new depth is lower.
  always_comb begin
    for (int k = 0; k < 8; k++)
      ahead[k] = 3'(k) < run_count && !(entry[23:0] < run[k][23:0]);

    ahead_below = {ahead[6:0], 1'b1};

    for (int k = 0; k < 8; k++) begin
      if (ahead[k])
        inserted[k] = run[k];
      else if (ahead_below[k])
        inserted[k] = entry;
      else
        inserted[k] = run[(k + 7) % 8];
    end
  end

  // RUN COMPLETION
  // A finished run needs the drain register, which must have written all but its last entry by then.
  assign closing = run_count == 3'd7 || entry_end;
  assign entry_ready = !(closing && drain_count > 4'd1);
  assign accept = entry_valid && entry_ready;
  assign complete = accept && closing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_count <= '0;
      drain_count <= '0;
      drain_end <= 1'b0;
      drain_address <= '0;
      segment_address <= '0;
      run_index <= '0;
      record_valid <= 1'b0;
      record_index <= '0;
      record_start <= '0;
      record_length <= '0;
      segment_done <= 1'b0;
      segment_runs <= '0;
    end else begin
      record_valid <= complete;
      segment_done <= drain_count == 4'd1 && drain_end;

      if (complete) begin
        run_count <= '0;
        drain_count <= {1'b0, run_count} + 4'd1;
        drain_end <= entry_end;
        drain_address <= segment_address;
        record_index <= run_index;
        record_start <= segment_address;
        record_length <= {1'b0, run_count} + 4'd1;
        segment_address <= entry_end ? 8'd0 : segment_address + 8'd8;
        run_index <= entry_end ? 5'd0 : run_index + 5'd1;
        if (entry_end)
          segment_runs <= {1'b0, run_index} + 6'd1;
      end else begin
        if (accept)
          run_count <= run_count + 3'd1;
        if (drain_count != 4'd0) begin
          drain_count <= drain_count - 4'd1;
          drain_address <= drain_address + 8'd1;
        end
      end
    end
  end

  // RUN AND DRAIN REGISTERS
  always_ff @(posedge clk) begin
    if (accept && !complete)
      run <= inserted;

    if (complete)
      drain <= inserted;
    else if (drain_count != 4'd0)
      drain <= {drain[7], drain[7:1]};
  end

  assign write_valid = drain_count != 4'd0;
  assign write_address = drain_address;
  assign write_entry = drain[0];
  assign busy = run_count != 3'd0 || drain_count != 4'd0 || segment_done;

endmodule
