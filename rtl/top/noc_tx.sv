// Output stream register with a skid entry behind the output FIFO.
module noc_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,  // NoC copy of core_rst_n, asserted asynchronously
  input  logic         noc_reset_n,   // NoC copy of noc_rst_n, asserted asynchronously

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

  // out_valid falls as soon as either reset is asserted, without waiting for a clock
  assign out_valid = main_valid && core_reset_n && noc_reset_n;

  assign fetch = !fifo_empty && !skid_valid;
  assign take = out_valid && out_ready;
  assign fifo_read_en = fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (skid_valid) begin
      if (take) begin
        out_data <= skid_data;
        skid_valid <= 1'b0;
      end
    end else if (fetch) begin
      if (!main_valid || take) begin
        main_valid <= 1'b1;
        out_data <= fifo_read_data;
      end else begin
        skid_valid <= 1'b1;
        skid_data <= fifo_read_data;
      end
    end else if (take) begin
      main_valid <= 1'b0;
    end
  end

endmodule
