// Reset synchronizer, captured asynchronously and asserted and released on the local clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,        // keeps an asserted output asserted, synchronous to clk
  input  logic test_mode,
  output logic rst_n_sync
);

  logic capture_qn;
  logic middle_qn;
  logic output_qn;
  logic output_d;

  // QN of the capture stage is 1 from the assertion and 0 from the first clock after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (capture_qn)
  );

  // The two later stages have their asynchronous pins tied off, so both edges of the output
  // follow a clock edge
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (capture_qn),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (middle_qn)
  );

  assign output_d = !middle_qn || (hold && !output_qn);

  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK   (clk),
    .D     (output_d),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (output_qn)
  );

  // Scan tests drive the raw reset straight through
  assign rst_n_sync = test_mode ? rst_n : output_qn;

endmodule
