// Texture return bus, two register stages from the west edge to the east edge.
module gsp_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [271:0] in_data,
  output logic         out_valid,
  output logic [271:0] out_data
);

  // Neither stage has a reset or a stall, so the bus keeps its fixed
  // latency through a reset of either domain.

  // WEST STAGE

  logic         west_valid;
  logic [271:0] west_data;
  logic         west_clk;

  gsp_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge clk) begin
    west_valid <= in_valid;
  end

  always_ff @(posedge west_clk) begin
    west_data <= in_data;
  end

  // EAST STAGE

  logic east_clk;

  gsp_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= west_valid;
  end

  always_ff @(posedge east_clk) begin
    out_data <= west_data;
  end

endmodule
