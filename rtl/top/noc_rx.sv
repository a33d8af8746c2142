// Input stream register with a skid entry in front of the input FIFO.
module noc_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,     // no reset in the close copies or the NoC logic
  input  logic         link_ready,    // tiles cleared, from the core domain
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  output logic         in_ready,

  output logic         fifo_write_en,
  output logic [128:0] fifo_write_data,
  input  logic         fifo_full
);

  logic         main_valid;
  logic [128:0] main_data;
  logic         skid_valid;
  logic [128:0] skid_data;
  logic         ready_q;
  logic         accept;
  logic         push;
  logic         skid_valid_next;
  logic         main_load;
  logic         main_clk;
  logic         skid_load;
  logic         skid_clk;

  // port_open comes from noc_clk flops, so in_ready closes on a clock edge ahead of the NoC logic reset
  assign in_ready = ready_q && port_open;

  assign accept = in_valid && in_ready;
  assign push = main_valid && !fifo_full;

  assign skid_valid_next = skid_valid ? !push : (accept && main_valid && !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= link_ready && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (!skid_valid && accept && !(main_valid && !push)) begin
        main_valid <= 1'b1;
      end else if (!skid_valid && !accept && push) begin
        main_valid <= 1'b0;
      end
    end
  end

  // STREAM DATA
  // Data registers carry no reset, since main_valid and skid_valid guard them
  assign main_load = skid_valid ? push : (accept && !(main_valid && !push));

  clock_gate u_main_clock_gate (
    .clk      (clk),
    .enable   (main_load),
    .test_en  (scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : {in_first, in_data};
  end

  assign skid_load = !skid_valid && accept && main_valid && !push;

  clock_gate u_skid_clock_gate (
    .clk      (clk),
    .enable   (skid_load),
    .test_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= {in_first, in_data};
  end

  assign fifo_write_en = main_valid;
  assign fifo_write_data = main_data;

endmodule
