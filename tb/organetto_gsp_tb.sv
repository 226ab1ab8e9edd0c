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

  // BLOCK INPUTS
  logic          core_rst_n;
  logic          lite_rst_n;
  logic          ld_valid;
  logic [39:0]   ld_base;
  logic [511:0]  ld_offset;
  logic [15:0]   ld_mask;
  logic [3:0]    ld_group;
  logic [1:0]    ld_format;
  logic [191:0]  ld_dest;
  logic [7:0]    tp_valid;
  logic [7:0]    tp_write;
  logic [63:0]   tp_addr;
  logic [511:0]  tp_wdata;
  logic          l2_arready;
  logic          l2_rvalid;
  logic [255:0]  l2_rdata;
  logic [5:0]    l2_rid;
  logic [1:0]    l2_rresp;
  logic          l2_rlast;
  logic          pt_in_valid;
  logic [271:0]  pt_in_data;
  logic          cfg_awvalid;
  logic [11:0]   cfg_awaddr;
  logic [2:0]    cfg_awprot;
  logic          cfg_wvalid;
  logic [31:0]   cfg_wdata;
  logic [3:0]    cfg_wstrb;
  logic          cfg_bready;
  logic          cfg_arvalid;
  logic [11:0]   cfg_araddr;
  logic [2:0]    cfg_arprot;
  logic          cfg_rready;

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
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .ld_valid     (ld_valid),
    .ld_ready     (bench_if.ld_ready),
    .ld_base      (ld_base),
    .ld_offset    (ld_offset),
    .ld_mask      (ld_mask),
    .ld_group     (ld_group),
    .ld_format    (ld_format),
    .ld_dest      (ld_dest),
    .fence_done   (bench_if.fence_done),
    .fence_error  (bench_if.fence_error),
    .tp_ready     (bench_if.tp_ready),
    .tp_valid     (tp_valid),
    .tp_write     (tp_write),
    .tp_addr      (tp_addr),
    .tp_wdata     (tp_wdata),
    .tp_rdata     (bench_if.tp_rdata),
    .tp_rvalid    (bench_if.tp_rvalid),
    .l2_arvalid   (bench_if.l2_arvalid),
    .l2_arready   (l2_arready),
    .l2_araddr    (bench_if.l2_araddr),
    .l2_arid      (bench_if.l2_arid),
    .l2_arlen     (bench_if.l2_arlen),
    .l2_arsize    (bench_if.l2_arsize),
    .l2_arburst   (bench_if.l2_arburst),
    .l2_arcache   (bench_if.l2_arcache),
    .l2_arprot    (bench_if.l2_arprot),
    .l2_rvalid    (l2_rvalid),
    .l2_rready    (bench_if.l2_rready),
    .l2_rdata     (l2_rdata),
    .l2_rid       (l2_rid),
    .l2_rresp     (l2_rresp),
    .l2_rlast     (l2_rlast),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (bench_if.pt_out_valid),
    .pt_out_data  (bench_if.pt_out_data),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (bench_if.cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_awprot   (cfg_awprot),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (bench_if.cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_bvalid   (bench_if.cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_bresp    (bench_if.cfg_bresp),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (bench_if.cfg_arready),
    .cfg_araddr   (cfg_araddr),
    .cfg_arprot   (cfg_arprot),
    .cfg_rvalid   (bench_if.cfg_rvalid),
    .cfg_rready   (cfg_rready),
    .cfg_rdata    (bench_if.cfg_rdata),
    .cfg_rresp    (bench_if.cfg_rresp)
  );

  // INPUT COPY
  // The block reads copies of the interface inputs, taken by a process on every change. On a
  // netlist Verilator reruns each gate that reads a member written through the virtual interface
  // whenever any member is written, so the reset bypass into the ready outputs kept retriggering
  // itself at time 0. Gates fed by such members alone were not rerun at all (the cfg_araddr decode).
  initial forever begin
    core_rst_n = bench_if.core_rst_n;
    lite_rst_n = bench_if.lite_rst_n;
    ld_valid = bench_if.ld_valid;
    ld_base = bench_if.ld_base;
    ld_offset = bench_if.ld_offset;
    ld_mask = bench_if.ld_mask;
    ld_group = bench_if.ld_group;
    ld_format = bench_if.ld_format;
    ld_dest = bench_if.ld_dest;
    tp_valid = bench_if.tp_valid;
    tp_write = bench_if.tp_write;
    tp_addr = bench_if.tp_addr;
    tp_wdata = bench_if.tp_wdata;
    l2_arready = bench_if.l2_arready;
    l2_rvalid = bench_if.l2_rvalid;
    l2_rdata = bench_if.l2_rdata;
    l2_rid = bench_if.l2_rid;
    l2_rresp = bench_if.l2_rresp;
    l2_rlast = bench_if.l2_rlast;
    pt_in_valid = bench_if.pt_in_valid;
    pt_in_data = bench_if.pt_in_data;
    cfg_awvalid = bench_if.cfg_awvalid;
    cfg_awaddr = bench_if.cfg_awaddr;
    cfg_awprot = bench_if.cfg_awprot;
    cfg_wvalid = bench_if.cfg_wvalid;
    cfg_wdata = bench_if.cfg_wdata;
    cfg_wstrb = bench_if.cfg_wstrb;
    cfg_bready = bench_if.cfg_bready;
    cfg_arvalid = bench_if.cfg_arvalid;
    cfg_araddr = bench_if.cfg_araddr;
    cfg_arprot = bench_if.cfg_arprot;
    cfg_rready = bench_if.cfg_rready;
    @(bench_if.core_rst_n or bench_if.lite_rst_n or bench_if.ld_valid or bench_if.ld_base or
      bench_if.ld_offset or bench_if.ld_mask or bench_if.ld_group or bench_if.ld_format or
      bench_if.ld_dest or bench_if.tp_valid or bench_if.tp_write or bench_if.tp_addr or
      bench_if.tp_wdata or bench_if.l2_arready or bench_if.l2_rvalid or bench_if.l2_rdata or
      bench_if.l2_rid or bench_if.l2_rresp or bench_if.l2_rlast or bench_if.pt_in_valid or
      bench_if.pt_in_data or bench_if.cfg_awvalid or bench_if.cfg_awaddr or bench_if.cfg_awprot or
      bench_if.cfg_wvalid or bench_if.cfg_wdata or bench_if.cfg_wstrb or bench_if.cfg_bready or
      bench_if.cfg_arvalid or bench_if.cfg_araddr or bench_if.cfg_arprot or bench_if.cfg_rready);
  end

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
