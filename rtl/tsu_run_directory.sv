// Run directory holding the start, length and spilled flag of every run in a 64x28 SRAM.
module tsu_run_directory (
  input  logic       clk,

  // RECORDS FROM THE INSERTION SORTER, ALWAYS TAKEN
  input  logic       insert_valid,
  input  logic [5:0] insert_address,
  input  logic [7:0] insert_start,
  input  logic [8:0] insert_length,

  // MERGE CONTROL
  input  logic       request_valid,
  input  logic       request_write,
  input  logic [5:0] request_address,
  input  logic [7:0] request_start,
  input  logic [8:0] request_length,
  input  logic       request_spilled,
  output logic       request_ready,

  // RECORD OF THE READ TAKEN IN THE PREVIOUS CYCLE
  output logic [7:0] read_start,
  output logic [8:0] read_length,
  output logic       read_spilled
);

  logic        enable;
  logic        write;
  logic [5:0]  address;
  logic [27:0] write_record;
  logic [27:0] read_record;

  // PORT ARBITRATION
  // The sorter writes at most one record every eight cycles and cannot wait, so it has priority.
  assign request_ready = !insert_valid;
  assign enable = insert_valid || request_valid;
  assign write = insert_valid || request_write;
  assign address = insert_valid ? insert_address : request_address;
  assign write_record = insert_valid ? {10'd0, 1'b0, insert_length, insert_start}
                                     : {10'd0, request_spilled, request_length, request_start};

  tsu_sram_64x28 records (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_record),
    .read_data  (read_record)
  );

  assign read_start = read_record[7:0];
  assign read_length = read_record[16:8];
  assign read_spilled = read_record[17];

endmodule
