// Input stream register with a skid entry in front of the input FIFO.
module noc_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,  // NoC copy of core_rst_n, asserted asynchronously
  input  logic         noc_reset_n,   // NoC copy of noc_rst_n, asserted asynchronously
  input  logic         link_ready,    // tiles cleared, from the core domain

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         fifo_write_en,
  output logic [127:0] fifo_write_data,
  input  logic         fifo_full
);

  logic         main_valid;
  logic [127:0] main_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         ready_q;
  logic         accept;
  logic         push;
  logic         skid_valid_next;

  // in_ready falls as soon as either reset is asserted, without waiting for a clock
  assign in_ready = ready_q && core_reset_n && noc_reset_n;

  assign accept = in_valid && in_ready;
  assign push = main_valid && !fifo_full;

  assign skid_valid_next = skid_valid ? !push : (accept && main_valid && !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= link_ready && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (skid_valid) begin
        if (push) begin
          main_data <= skid_data;
        end
      end else if (accept) begin
        if (main_valid && !push) begin
          skid_data <= in_data;
        end else begin
          main_valid <= 1'b1;
          main_data <= in_data;
        end
      end else if (push) begin
        main_valid <= 1'b0;
      end
    end
  end

  assign fifo_write_en = main_valid;
  assign fifo_write_data = main_data;

endmodule
