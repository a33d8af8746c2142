// Dual-clock FIFO with Gray-coded pointers and registered flags.
module async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int ABITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ABITS:0] write_bin;
  logic [ABITS:0] write_gray;
  logic [ABITS:0] write_bin_next;
  logic [ABITS:0] write_gray_next;
  logic [ABITS:0] read_gray_synced;
  logic           write_accept;

  logic [ABITS:0] read_bin;
  logic [ABITS:0] read_gray;
  logic [ABITS:0] read_bin_next;
  logic [ABITS:0] read_gray_next;
  logic [ABITS:0] write_gray_synced;
  logic           read_accept;

  // WRITE SIDE
  assign write_accept = write_en && !write_full;
  assign write_bin_next = write_bin + {{ABITS{1'b0}}, write_accept};
  assign write_gray_next = (write_bin_next >> 1) ^ write_bin_next;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      write_full <= write_gray_next == {~read_gray_synced[ABITS:ABITS-1], read_gray_synced[ABITS-2:0]};
    end
  end

  // Words carry no reset, since the pointers guard every read, and each row has its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_clock_gate (
      .clk      (write_clk),
      .enable   (write_accept && write_bin[ABITS-1:0] == ABITS'(i)),
      .test_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  // Crossing: read pointer into the write domain
  sync_2ff #(
    .WIDTH(ABITS + 1)
  ) u_sync_read_pointer (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  // READ SIDE
  assign read_accept = read_en && !read_empty;
  assign read_bin_next = read_bin + {{ABITS{1'b0}}, read_accept};
  assign read_gray_next = (read_bin_next >> 1) ^ read_bin_next;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_gray_next;
      read_empty <= read_gray_next == write_gray_synced;
    end
  end

  // Crossing: storage is read in the read domain once the pointer shows it written
  assign read_data = storage[read_bin[ABITS-1:0]];

  // Crossing: write pointer into the read domain
  sync_2ff #(
    .WIDTH(ABITS + 1)
  ) u_sync_write_pointer (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

endmodule
