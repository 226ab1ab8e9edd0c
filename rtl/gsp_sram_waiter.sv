// Waiter list bank, 128 rows of three 21-bit records, written under a bit mask.
module gsp_sram_waiter (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,  // valid after the edge that samples rd_en, held until the next read
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
