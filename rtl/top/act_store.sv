// Ping-pong activation memory, one macro per buffer half.
module act_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_en,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_en,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic [1:0][63:0] bank_data;
  logic             read_bank_q;

  for (genvar h = 0; h < 2; h++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_addr;

    // The decoder and the reader work on different halves, so the write is only a safety priority
    assign bank_write = write_en && write_bank == 1'(h);
    assign bank_read = read_en && read_bank == 1'(h);
    assign bank_addr = bank_write ? write_addr : read_addr;

    sram_256x64_1p u_sram (
      .clk       (clk),
      .enable    (bank_write || bank_read),
      .write_en  (bank_write),
      .addr      (bank_addr),
      .write_data(write_data),
      .read_data (bank_data[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (read_en) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

endmodule
