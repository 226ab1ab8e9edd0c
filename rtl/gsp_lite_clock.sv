// Configuration clock, the core clock gated by the clock controller's phase.
module gsp_lite_clock (
  input  logic core_clk,
  input  logic lite_en,
  input  logic scan_en,
  output logic lite_clk
);

  // The phase drives the gate directly. A register in between would move
  // every pulse one core cycle late against the generated clock.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (core_clk),
    .ENA  (lite_en),
    .SE   (scan_en),
    .GCLK (lite_clk)
  );

endmodule
