// Lane address stage, forms each lane's line and byte from base and offset.
module gsp_address (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [39:0]      in_base,
  input  logic [511:0]     in_offset,
  input  logic [15:0]      in_mask,
  input  logic [3:0]       in_group,
  input  logic [1:0]       in_format,
  input  logic [191:0]     in_dest,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0]       out_group,
  output logic [15:0]      out_mask,
  output logic [16*34-1:0] out_line,
  output logic [6:0]       out_base_top,

  // group table and fence, written as the group leaves
  output logic             gt_wr_valid,
  output logic [1:0]       gt_wr_format,
  output logic [191:0]     gt_wr_dest,
  output logic [16*6-1:0]  gt_wr_byte,
  output logic             fence_load_valid,
  output logic [4:0]       fence_load_count
);

  // LANE ADDRESSES

  logic [16*34-1:0] line;
  logic [16*6-1:0]  byte_in_line;
  logic [4:0]       lane_count;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [39:0] address;
      address = in_base + {8'b0, in_offset[32*lane +: 32]};
      line[34*lane +: 34] = address[39:6];
      byte_in_line[6*lane +: 6] = address[5:0];
    end
  end

  always_comb begin
    lane_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_count = lane_count + 5'(in_mask[lane]);
    end
  end

  // STAGE REGISTER

  logic take;
  logic leaves;
  logic stage_clk;

  assign in_ready = !out_valid || out_ready;
  assign take = in_valid && in_ready;
  assign leaves = out_valid && out_ready;

  gsp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_group <= in_group;
    out_mask <= in_mask;
    out_line <= line;
    out_base_top <= in_base[39:33];
    gt_wr_format <= in_format;
    gt_wr_dest <= in_dest;
    gt_wr_byte <= byte_in_line;
    fence_load_count <= lane_count;
  end

  assign gt_wr_valid = leaves;
  assign fence_load_valid = leaves;

endmodule
