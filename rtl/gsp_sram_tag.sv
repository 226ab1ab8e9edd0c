// Tag store of one merge-table way, 32 sets of 46 bits.
module gsp_sram_tag (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,  // valid after the edge that samples rd_en, held until the next read
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
