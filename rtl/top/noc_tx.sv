// Output stream register with a skid entry behind the output FIFO.
module noc_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,     // no reset in the close copies or the NoC logic
  input  logic         scan_en,

  output logic         fifo_read_en,
  input  logic [127:0] fifo_read_data,
  input  logic         fifo_empty,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic         main_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         fetch;
  logic         take;
  logic         main_load;
  logic         main_clk;
  logic         skid_load;
  logic         skid_clk;

  // port_open comes from noc_clk flops, so out_valid closes on a clock edge ahead of the NoC logic reset
  assign out_valid = main_valid && port_open;

  assign fetch = !fifo_empty && !skid_valid;
  assign take = out_valid && out_ready;
  assign fifo_read_en = fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (take) begin
        skid_valid <= 1'b0;
      end
    end else if (fetch) begin
      if (!main_valid || take) begin
        main_valid <= 1'b1;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (take) begin
      main_valid <= 1'b0;
    end
  end

  // STREAM DATA
  // Data registers carry no reset, since main_valid and skid_valid guard them
  assign main_load = skid_valid ? take : (fetch && (!main_valid || take));

  clock_gate u_main_clock_gate (
    .clk      (clk),
    .enable   (main_load),
    .test_en  (scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : fifo_read_data;
  end

  assign skid_load = fetch && main_valid && !take;

  clock_gate u_skid_clock_gate (
    .clk      (clk),
    .enable   (skid_load),
    .test_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_read_data;
  end

endmodule
