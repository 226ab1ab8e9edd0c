// Line buffer half, 64 slots of 32 bytes, one access a cycle.
module gsp_sram_line (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata  // valid after the edge of a read, held until the next read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
