// Reset synchronizer, asserted asynchronously and released on the local clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_qn;
  logic stage2_qn;

  // QN of stage 1 is 1 in reset and 0 from the first clock after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  // QN of stage 2 is 0 in reset and 1 from the second clock after release
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (stage2_qn)
  );

  // Scan tests drive the raw reset straight through
  assign rst_n_sync = test_mode ? rst_n : stage2_qn;

endmodule
