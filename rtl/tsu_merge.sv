// Four-way merge of sorted runs, with one head compare and winner reload each cycle.
module tsu_merge (
  input  logic             clk,
  input  logic             reset_n,

  // GROUP LOAD
  input  logic             load,
  input  logic             load_to_egress,
  input  logic             load_to_spill,
  input  logic             load_read_bank,
  input  logic             load_write_bank,
  input  logic [7:0]       load_write_address,
  input  logic [3:0]       load_spilled,
  input  logic [3:0][7:0]  load_start,
  input  logic [3:0][8:0]  load_length,
  input  logic             early,              // the loaded records continue this pass
  output logic             idle,
  output logic             finishing,          // last entry of the group leaves in this cycle

  // SINK ROOM FOR AN ENTRY IN THE NEXT CYCLE
  input  logic             egress_room,
  input  logic             spill_room,

  // BANK READS
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [63:0]      read_data,          // data of the read issued in the previous cycle

  // REFETCHED ENTRIES
  input  logic [3:0]       supply_valid,
  input  logic [3:0][63:0] supply_entry,
  output logic [3:0]       consumed,           // way popped in the previous cycle

  // OUTPUT
  output logic             advance,
  output logic             advance_egress,
  output logic             advance_spill,
  output logic             out_write_valid,
  output logic             out_write_bank,
  output logic [7:0]       out_write_address,
  output logic             out_egress_valid,
  output logic             out_spill_valid,
  output logic             out_last,
  output logic [63:0]      out_entry
);

  localparam int WAYS = 4;
  localparam int SLOTS = 3;
  localparam int COPIES = 8;                   // winner select copies, one per 8 data bits
  localparam int GROUP_BITS = 64 / COPIES;

  // WAY STATE
  logic [WAYS-1:0][63:0]            head;
  logic [WAYS-1:0]                  head_valid;
  logic [WAYS-1:0][SLOTS-1:0][63:0] slot;
  logic [WAYS-1:0][1:0]             slot_read;
  logic [WAYS-1:0][1:0]             slot_write;
  logic [WAYS-1:0][1:0]             slot_count;
  logic [WAYS-1:0][8:0]             undelivered;  // entries not yet pushed into the way
  logic [WAYS-1:0][8:0]             unrequested;  // entries not yet read from the bank
  logic [WAYS-1:0][7:0]             address;
  logic [WAYS-1:0][2:0]             credit;       // free places not yet requested
  logic [WAYS-1:0]                  spilled;
  logic [WAYS-1:0]                  next;         // holds its run of the next group
  logic [WAYS-1:0]                  compare_valid;

  // GROUP STATE
  logic        active;
  logic [10:0] remaining;
  logic        to_egress;
  logic        to_spill;
  logic        write_bank;
  logic [7:0]  write_cursor;
  logic        return_valid;
  logic [1:0]  return_way;

  // HEAD COMPARE
  function automatic logic beats(input logic valid_a, input logic [23:0] key_a,
                                 input logic valid_b, input logic [23:0] key_b);
    beats = valid_a && (!valid_b || key_a <= key_b);
  endfunction

  function automatic logic [3:0] decode(input logic [5:0] lower);
    decode[0] = lower[0] & lower[1] & lower[2];
    decode[1] = !lower[0] & lower[3] & lower[4];
    decode[2] = !lower[1] & !lower[3] & lower[5];
    decode[3] = !lower[2] & !lower[4] & !lower[5];
  endfunction

  // Pairs 01, 02, 03, 12, 13 and 23; the lower way wins a tie.
  logic [5:0] lower_wins;

  assign lower_wins[0] = beats(compare_valid[0], head[0][23:0], compare_valid[1], head[1][23:0]);
  assign lower_wins[1] = beats(compare_valid[0], head[0][23:0], compare_valid[2], head[2][23:0]);
  assign lower_wins[2] = beats(compare_valid[0], head[0][23:0], compare_valid[3], head[3][23:0]);
  assign lower_wins[3] = beats(compare_valid[1], head[1][23:0], compare_valid[2], head[2][23:0]);
  assign lower_wins[4] = beats(compare_valid[1], head[1][23:0], compare_valid[3], head[3][23:0]);
  assign lower_wins[5] = beats(compare_valid[2], head[2][23:0], compare_valid[3], head[3][23:0]);

  // WINNER SELECT COPIES
  // The select drives every head and output bit, so each group of data bits gets its own copy.
  (* keep *) logic [COPIES-1:0][WAYS-1:0] select;
  (* keep *) logic [WAYS-1:0]             pop;

  for (genvar copy = 0; copy < COPIES; copy++) begin : select_copies
    assign select[copy] = decode(lower_wins) & {WAYS{advance}};
  end

  assign pop = decode(lower_wins) & {WAYS{advance}};

  // WAY INPUTS
  logic [WAYS-1:0]       push;
  logic [WAYS-1:0][63:0] push_entry;
  logic [WAYS-1:0]       has_slot;
  logic [WAYS-1:0][63:0] source;
  logic [WAYS-1:0]       replace;
  logic [WAYS-1:0]       take;
  logic [WAYS-1:0]       way_ready;
  logic [WAYS-1:0][2:0]  credit_available;
  logic [WAYS-1:0]       eligible;
  logic [WAYS-1:0]       candidate;
  logic [WAYS-1:0]       finished;
  logic [WAYS-1:0]       take_early;
  logic [WAYS-1:0]       renew;
  logic [WAYS-1:0]       head_valid_next;
  logic [WAYS-1:0]       next_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      push[w] = spilled[w] ? supply_valid[w] : return_valid && return_way == 2'(w);
      push_entry[w] = spilled[w] ? supply_entry[w] : read_data;
      has_slot[w] = slot_count[w] != 2'd0;
      source[w] = has_slot[w] ? slot[w][slot_read[w]] : push_entry[w];
      replace[w] = pop[w] || !head_valid[w];
      take[w] = replace[w] && (has_slot[w] || push[w]);

      // Registered stall: every unfinished way must still hold an entry after any pop of this cycle.
      way_ready[w] = 3'(head_valid[w]) + 3'(slot_count[w]) + 3'(push[w]) >= 3'd2
                     || undelivered[w] == 9'(push[w]) || next[w];

      credit_available[w] = credit[w] + 3'(consumed[w]);
      eligible[w] = !spilled[w] && unrequested[w] != 9'd0 && credit_available[w] != 3'd0;

      // An exhausted way takes its run of the next group while the others drain.
      finished[w] = !head_valid[w] && slot_count[w] == 2'd0 && undelivered[w] == 9'd0;
      take_early[w] = early && active && !next[w] && finished[w] && !load;
      renew[w] = take_early[w] || (load && !next[w]);
      next_next[w] = take_early[w] || (next[w] && !load);
      head_valid_next[w] = renew[w] ? 1'b0 : (replace[w] ? has_slot[w] || push[w] : head_valid[w]);
    end

    // The current group has the bank port first, so the next group only fills the gaps.
    candidate = eligible & ~next;
    if (candidate == '0)
      candidate = eligible;
  end

  // BANK READ SCHEDULE
  // The emptiest eligible way is read first, so a group start fills all heads in turn.
  function automatic logic prefer(input logic eligible_a, input logic [2:0] credit_a,
                                  input logic eligible_b, input logic [2:0] credit_b);
    prefer = eligible_a && (!eligible_b || credit_a >= credit_b);
  endfunction

  logic [1:0] best_low;
  logic [1:0] best_high;
  logic [1:0] chosen;

  assign best_low = prefer(candidate[0], credit_available[0], candidate[1], credit_available[1]) ? 2'd0 : 2'd1;
  assign best_high = prefer(candidate[2], credit_available[2], candidate[3], credit_available[3]) ? 2'd2 : 2'd3;
  assign chosen = prefer(candidate[best_low], credit_available[best_low],
                         candidate[best_high], credit_available[best_high]) ? best_low : best_high;

  assign read_valid = |candidate;
  assign read_address = address[chosen];

  // ADVANCE
  logic [10:0] total;
  logic        more;
  logic        room;

  assign total = 11'(load_length[0]) + 11'(load_length[1]) + 11'(load_length[2]) + 11'(load_length[3]);
  assign more = remaining > 11'd1 || (remaining == 11'd1 && !advance);
  assign room = to_egress ? egress_room : (to_spill ? spill_room : 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      remaining <= '0;
      to_egress <= 1'b0;
      to_spill <= 1'b0;
      read_bank <= 1'b0;
      write_bank <= 1'b0;
      write_cursor <= '0;
      advance <= 1'b0;
      consumed <= '0;
      return_valid <= 1'b0;
      return_way <= '0;
      out_write_valid <= 1'b0;
      out_write_bank <= 1'b0;
      out_write_address <= '0;
      out_egress_valid <= 1'b0;
      out_spill_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (load) begin
        active <= total != 11'd0;
        remaining <= total;
        to_egress <= load_to_egress;
        to_spill <= load_to_spill;
        read_bank <= load_read_bank;
        write_bank <= load_write_bank;
        write_cursor <= load_write_address;
      end else if (advance) begin
        remaining <= remaining - 11'd1;
        write_cursor <= write_cursor + 8'd1;
        if (remaining == 11'd1)
          active <= 1'b0;
      end

      advance <= active && more && &way_ready && room && !load;
      consumed <= load ? '0 : pop;
      return_valid <= read_valid;
      return_way <= chosen;

      out_write_valid <= advance && !to_egress && !to_spill;
      out_write_bank <= write_bank;
      out_write_address <= write_cursor;
      out_egress_valid <= advance && to_egress;
      out_spill_valid <= advance && to_spill;
      out_last <= advance && remaining == 11'd1;
    end
  end

  assign advance_egress = advance && to_egress;
  assign advance_spill = advance && to_spill;
  assign idle = !active;
  assign finishing = advance && remaining == 11'd1;

  // WAY CONTROL
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!reset_n) begin
        head_valid[w] <= 1'b0;
        compare_valid[w] <= 1'b0;
        next[w] <= 1'b0;
        slot_read[w] <= '0;
        slot_write[w] <= '0;
        slot_count[w] <= '0;
        undelivered[w] <= '0;
        unrequested[w] <= '0;
        address[w] <= '0;
        credit[w] <= 3'd4;
        spilled[w] <= 1'b0;
      end else begin
        head_valid[w] <= head_valid_next[w];
        compare_valid[w] <= head_valid_next[w] && !next_next[w];
        next[w] <= next_next[w];

        if (renew[w]) begin
          slot_read[w] <= '0;
          slot_write[w] <= '0;
          slot_count[w] <= '0;
          undelivered[w] <= load_length[w];
          unrequested[w] <= load_spilled[w] ? 9'd0 : load_length[w];
          address[w] <= load_start[w];
          credit[w] <= 3'd4;
          spilled[w] <= load_spilled[w];
        end else begin
          if (take[w])
            slot_read[w] <= slot_read[w] == 2'd2 ? 2'd0 : slot_read[w] + 2'd1;

          if (push[w]) begin
            slot_write[w] <= slot_write[w] == 2'd2 ? 2'd0 : slot_write[w] + 2'd1;
            undelivered[w] <= undelivered[w] - 9'd1;
          end

          slot_count[w] <= slot_count[w] + 2'(push[w]) - 2'(take[w]);

          if (read_valid && chosen == 2'(w)) begin
            unrequested[w] <= unrequested[w] - 9'd1;
            address[w] <= address[w] + 8'd1;
            credit[w] <= credit_available[w] - 3'd1;
          end else begin
            credit[w] <= credit_available[w];
          end
        end
      end
    end
  end

  // WAY DATA
  // A pushed entry always lands in the slot FIFO, and is taken in the same cycle when the head needs it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++)
      if (push[w])
        slot[w][slot_write[w]] <= push_entry[w];

    for (int copy = 0; copy < COPIES; copy++) begin
      for (int w = 0; w < WAYS; w++)
        if (select[copy][w] || !head_valid[w])
          head[w][copy*GROUP_BITS +: GROUP_BITS] <= source[w][copy*GROUP_BITS +: GROUP_BITS];

      out_entry[copy*GROUP_BITS +: GROUP_BITS] <=
          ({GROUP_BITS{select[copy][0]}} & head[0][copy*GROUP_BITS +: GROUP_BITS])
        | ({GROUP_BITS{select[copy][1]}} & head[1][copy*GROUP_BITS +: GROUP_BITS])
        | ({GROUP_BITS{select[copy][2]}} & head[2][copy*GROUP_BITS +: GROUP_BITS])
        | ({GROUP_BITS{select[copy][3]}} & head[3][copy*GROUP_BITS +: GROUP_BITS]);
    end
  end

endmodule
