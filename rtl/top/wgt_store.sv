// Weight memory of one tile, two halves of 128 windows.
module wgt_store (
  input  logic        clk,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic        read_granted,
  output logic [63:0] read_data
);

  // The decoder write wins, and the reader repeats a refused read in the next cycle
  assign read_granted = read_en && !write_en;

  sram_256x64_1p u_sram (
    .clk       (clk),
    .enable    (write_en || read_en),
    .write_en  (write_en),
    .addr      (write_en ? write_addr : read_addr),
    .write_data(write_data),
    .read_data (read_data)
  );

endmodule
