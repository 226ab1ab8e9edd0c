// Model of the core clock controller that makes the configuration clock phase and its gated clock.
module gsp_clock_controller (
  input  logic core_clk,
  input  logic run,          // toggle lite_en while high
  input  logic phase,        // level of lite_en in the first cycle after run rises
  output logic lite_en,
  output logic lite_clk
);

  real skew_ns = 0.125;
  logic latched_enable;
  logic started;

  initial begin
    lite_en = 1'b0;
    started = 1'b0;
  end

  // PHASE
  // lite_en changes a little after the core edge, as a registered output of the controller would.
  always @(posedge core_clk) begin
    #(skew_ns);
    if (!run) begin
      lite_en = 1'b0;
      started = 1'b0;
    end else if (!started) begin
      lite_en = phase;
      started = 1'b1;
    end else begin
      lite_en = !lite_en;
    end
  end

  // GATE
  // The enable is latched while the clock is low, so a pulse passes at the edge that ends a cycle with lite_en high.
  always_latch begin
    if (!core_clk)
      latched_enable = lite_en;
  end

  assign lite_clk = core_clk & latched_enable;

endmodule
