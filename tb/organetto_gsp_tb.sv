// Top of the organetto_gsp testbench, with the block, its clocks and the bench classes.
module organetto_gsp_tb;
  import gsp_bench_pkg::*;
  import gsp_bench::*;

  real period_ns = 1.25;
  logic core_clk = 1'b0;
  logic lite_en;
  logic lite_clk;
  logic [15:0] scan_out;
  Bench bench;

  gsp_bench_if bench_if (
    .core_clk (core_clk),
    .lite_clk (lite_clk)
  );

  gsp_clock_controller u_clock_controller (
    .core_clk (core_clk),
    .run      (bench_if.lite_run),
    .phase    (bench_if.lite_phase),
    .lite_en  (lite_en),
    .lite_clk (lite_clk)
  );

  organetto_gsp dut (
    .core_clk     (core_clk),
    .lite_en      (lite_en),
    .core_rst_n   (bench_if.core_rst_n),
    .lite_rst_n   (bench_if.lite_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .ld_valid     (bench_if.ld_valid),
    .ld_ready     (bench_if.ld_ready),
    .ld_base      (bench_if.ld_base),
    .ld_offset    (bench_if.ld_offset),
    .ld_mask      (bench_if.ld_mask),
    .ld_group     (bench_if.ld_group),
    .ld_format    (bench_if.ld_format),
    .ld_dest      (bench_if.ld_dest),
    .fence_done   (bench_if.fence_done),
    .fence_error  (bench_if.fence_error),
    .tp_ready     (bench_if.tp_ready),
    .tp_valid     (bench_if.tp_valid),
    .tp_write     (bench_if.tp_write),
    .tp_addr      (bench_if.tp_addr),
    .tp_wdata     (bench_if.tp_wdata),
    .tp_rdata     (bench_if.tp_rdata),
    .tp_rvalid    (bench_if.tp_rvalid),
    .l2_arvalid   (bench_if.l2_arvalid),
    .l2_arready   (bench_if.l2_arready),
    .l2_araddr    (bench_if.l2_araddr),
    .l2_arid      (bench_if.l2_arid),
    .l2_arlen     (bench_if.l2_arlen),
    .l2_arsize    (bench_if.l2_arsize),
    .l2_arburst   (bench_if.l2_arburst),
    .l2_arcache   (bench_if.l2_arcache),
    .l2_arprot    (bench_if.l2_arprot),
    .l2_rvalid    (bench_if.l2_rvalid),
    .l2_rready    (bench_if.l2_rready),
    .l2_rdata     (bench_if.l2_rdata),
    .l2_rid       (bench_if.l2_rid),
    .l2_rresp     (bench_if.l2_rresp),
    .l2_rlast     (bench_if.l2_rlast),
    .pt_in_valid  (bench_if.pt_in_valid),
    .pt_in_data   (bench_if.pt_in_data),
    .pt_out_valid (bench_if.pt_out_valid),
    .pt_out_data  (bench_if.pt_out_data),
    .cfg_awvalid  (bench_if.cfg_awvalid),
    .cfg_awready  (bench_if.cfg_awready),
    .cfg_awaddr   (bench_if.cfg_awaddr),
    .cfg_awprot   (bench_if.cfg_awprot),
    .cfg_wvalid   (bench_if.cfg_wvalid),
    .cfg_wready   (bench_if.cfg_wready),
    .cfg_wdata    (bench_if.cfg_wdata),
    .cfg_wstrb    (bench_if.cfg_wstrb),
    .cfg_bvalid   (bench_if.cfg_bvalid),
    .cfg_bready   (bench_if.cfg_bready),
    .cfg_bresp    (bench_if.cfg_bresp),
    .cfg_arvalid  (bench_if.cfg_arvalid),
    .cfg_arready  (bench_if.cfg_arready),
    .cfg_araddr   (bench_if.cfg_araddr),
    .cfg_arprot   (bench_if.cfg_arprot),
    .cfg_rvalid   (bench_if.cfg_rvalid),
    .cfg_rready   (bench_if.cfg_rready),
    .cfg_rdata    (bench_if.cfg_rdata),
    .cfg_rresp    (bench_if.cfg_rresp)
  );

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    u_clock_controller.skew_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk)
    bench_cycle++;

  // BENCH
  // Inputs change a tenth of a period after each edge and outputs are sampled at the falling edge.
  always @(posedge core_clk) begin
    #(period_ns / 10.0);
    if (bench != null)
      bench.drive_step();
  end

  always @(negedge core_clk) begin
    if (bench != null)
      bench.monitor_step();
  end

  initial begin
    bench = new(bench_if, period_ns);
    bench.run();
  end

endmodule
