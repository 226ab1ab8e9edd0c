// Reset synchroniser of one clock domain, asserted at once and released on the clock.
module gsp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,  // asynchronous, from the pin
  input  logic test_mode,
  output logic gate_n,     // low holds the domain's interface valid and ready outputs low
  output logic rst_n       // synchronous reset of the domain's logic
);

  logic stage_a0_qn;
  logic stage_a1_qn;
  logic stage_b0_qn;
  logic stage_b1_qn;

  // STAGE A

  // The pin clears the first flop and presets the second, so the chain
  // needs no inverter between flops and its output is low in reset.
  DFFASRHQNx1_ASAP7_75t_L u_sync_a0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (stage_a0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_sync_a1 (
    .CLK    (clk),
    .D      (stage_a0_qn),
    .RESETN (1'b1),
    .SETN   (rst_pin_n),
    .QN     (stage_a1_qn)
  );

  // STAGE B

  // Plain kit flops, instantiated so that scan insertion finds them by
  // name and leaves them off the chains.
  DFFHQNx1_ASAP7_75t_L u_sync_b0 (
    .CLK (clk),
    .D   (stage_a1_qn),
    .QN  (stage_b0_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_sync_b1 (
    .CLK (clk),
    .D   (stage_b0_qn),
    .QN  (stage_b1_qn)
  );

  // TEST BYPASS

  assign gate_n = test_mode ? rst_pin_n : stage_a1_qn;
  assign rst_n = test_mode ? rst_pin_n : stage_b1_qn;

endmodule
