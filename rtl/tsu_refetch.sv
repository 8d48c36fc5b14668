// Refetch of spilled runs through a buffer region per way, handed to the merge one entry at a time.
module tsu_refetch (
  input  logic             clk,
  input  logic             reset_n,

  // FINAL GROUP LOAD
  input  logic             load,
  input  logic [2:0]       load_active,        // way holds a spilled run to refetch
  input  logic [2:0][1:0]  load_run,           // spill run of each way
  input  logic [28:0]      base,               // spill region address bits [39:11]

  // READ REQUESTS
  output logic             fetch_request_valid,
  output logic [39:0]      fetch_request_address,
  input  logic             fetch_request_ready,

  // READ DATA
  input  logic             fetch_data_valid,
  input  logic [255:0]     fetch_data,
  input  logic             fetch_data_error,
  input  logic             fetch_data_last,

  // MERGE WAYS
  input  logic [2:0]       consumed,
  output logic [2:0]       supply_valid,
  output logic [2:0][63:0] supply_entry,

  output logic             error,
  output logic             busy
);

  localparam int WAYS = 3;

  // WAY STATE
  logic [WAYS-1:0]        fetching;
  logic [WAYS-1:0][1:0]   run;
  logic [WAYS-1:0][3:0]   bursts;             // read bursts issued, 8 to a run
  logic [WAYS-1:0][6:0]   written;            // buffer words written
  logic [WAYS-1:0][6:0]   taken;              // buffer words read out
  logic [WAYS-1:0][2:0]   credit;             // free places in the merge way
  logic [WAYS-1:0][255:0] unpack;
  logic [WAYS-1:0][2:0]   unpack_count;       // entries left in the unpack register
  logic [WAYS-1:0]        returning;          // buffer read of the previous cycle

  // OPEN BURSTS, OLDEST FIRST
  logic [7:0][1:0] tag;
  logic [2:0]      tag_read;
  logic [2:0]      tag_write;
  logic [3:0]      tag_count;

  logic [255:0] buffer_data;

  // READ REQUESTS
  // A burst is requested only when its eight words fit in the way's region of sixteen.
  logic [WAYS-1:0] room;
  logic            request_free;
  logic            issue;
  logic [1:0]      issue_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      room[w] = fetching[w] && bursts[w] != 4'd8 && {bursts[w], 3'b000} - taken[w] <= 7'd8;
  end

  assign request_free = !fetch_request_valid || fetch_request_ready;
  assign issue = request_free && |room;
  assign issue_way = room[0] ? 2'd0 : (room[1] ? 2'd1 : 2'd2);

  // BUFFER PORT
  // Read data is written as it arrives, so a buffer read waits for a cycle without it.
  logic [1:0]      data_way;
  logic [5:0]      write_address;
  logic [WAYS-1:0] want;
  logic            buffer_read;
  logic [1:0]      read_way;
  logic [5:0]      read_address;

  assign data_way = tag[tag_read];
  assign write_address = {data_way, written[data_way][3:0]};

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      want[w] = written[w] != taken[w] && !returning[w]
                && (unpack_count[w] == 3'd0 || (unpack_count[w] == 3'd1 && supply_valid[w]));
  end

  assign buffer_read = !fetch_data_valid && |want;
  assign read_way = want[0] ? 2'd0 : (want[1] ? 2'd1 : 2'd2);
  assign read_address = {read_way, taken[read_way][3:0]};

  tsu_sram_64x256 buffer (
    .clk        (clk),
    .enable     (fetch_data_valid || buffer_read),
    .write      (fetch_data_valid),
    .address    (fetch_data_valid ? write_address : read_address),
    .write_data (fetch_data),
    .read_data  (buffer_data)
  );

  // SUPPLY
  // The first entry of a word comes straight from the buffer output, the rest from the unpack register.
  logic [WAYS-1:0][2:0] credit_available;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      credit_available[w] = credit[w] + 3'(consumed[w]);
      supply_valid[w] = (unpack_count[w] != 3'd0 || returning[w]) && credit_available[w] != 3'd0;
      supply_entry[w] = unpack_count[w] != 3'd0 ? unpack[w][{2'(3'd4 - unpack_count[w]), 6'd0} +: 64]
                                                 : buffer_data[63:0];
    end
  end

  // WAY CONTROL
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!reset_n || load) begin
        fetching[w] <= reset_n && load_active[w];
        run[w] <= reset_n ? load_run[w] : 2'd0;
        bursts[w] <= '0;
        written[w] <= '0;
        taken[w] <= '0;
        credit[w] <= 3'd4;
        unpack_count[w] <= '0;
        returning[w] <= 1'b0;
      end else begin
        if (issue && issue_way == 2'(w))
          bursts[w] <= bursts[w] + 4'd1;

        if (fetch_data_valid && data_way == 2'(w))
          written[w] <= written[w] + 7'd1;

        if (buffer_read && read_way == 2'(w))
          taken[w] <= taken[w] + 7'd1;

        returning[w] <= buffer_read && read_way == 2'(w);
        credit[w] <= credit_available[w] - 3'(supply_valid[w]);

        if (returning[w])
          unpack_count[w] <= supply_valid[w] ? 3'd3 : 3'd4;
        else if (supply_valid[w])
          unpack_count[w] <= unpack_count[w] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++)
      if (returning[w])
        unpack[w] <= buffer_data;
  end

  // REQUESTS AND TAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_request_valid <= 1'b0;
      fetch_request_address <= '0;
      tag_read <= '0;
      tag_write <= '0;
      tag_count <= '0;
      error <= 1'b0;
    end else begin
      if (issue) begin
        fetch_request_valid <= 1'b1;
        fetch_request_address <= {base + 29'(run[issue_way]), bursts[issue_way][2:0], 8'd0};
        tag_write <= tag_write + 3'd1;
      end else if (fetch_request_ready) begin
        fetch_request_valid <= 1'b0;
      end

      if (fetch_data_valid && fetch_data_last)
        tag_read <= tag_read + 3'd1;

      tag_count <= tag_count + 4'(issue) - 4'(fetch_data_valid && fetch_data_last);
      error <= fetch_data_valid && fetch_data_error;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      tag[tag_write] <= issue_way;
  end

  assign busy = fetch_request_valid || tag_count != 4'd0;

endmodule
