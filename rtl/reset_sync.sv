// Reset synchronizer that asserts asynchronously and releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic second_qn;

  // Both cells have inverted outputs. The first stage is cleared in reset and loads a one, and the second is set in
  // reset and loads the first stage's inverted output, so its own inverted output is the active-low reset.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(second_qn)
  );

  assign rst_out_n = test_mode ? rst_in_n : second_qn;

endmodule
