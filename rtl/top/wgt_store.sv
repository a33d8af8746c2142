// Weight memory of one tile, two halves of 128 windows.
module wgt_store (
  input  logic        clk,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_en,
  input  logic        read_first,
  input  logic [7:0]  read_addr,
  output logic        read_granted,
  output logic        write_refused,
  output logic [63:0] read_data
);

  logic write_granted;

  // The decoder's write wins unless the reader asks for the port first. A refused read is repeated
  // in the next cycle; a refused write stays in the decoder's register, which holds the decoder.
  assign write_granted = write_en && !(read_en && read_first);
  assign read_granted = read_en && !write_granted;
  assign write_refused = write_en && !write_granted;

  sram_256x64_1p u_sram (
    .clk       (clk),
    .enable    (write_en || read_en),
    .write_en  (write_granted),
    .addr      (write_granted ? write_addr : read_addr),
    .write_data(write_data),
    .read_data (read_data)
  );

endmodule
