module reset_xcheck_tb;

  // STIMULUS

  logic         core_clk = 1'b0;
  logic         lite_en = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         lite_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         ld_valid = 1'b0;
  logic [39:0]  ld_base = '0;
  logic [511:0] ld_offset = '0;
  logic [15:0]  ld_mask = '0;
  logic [3:0]   ld_group = '0;
  logic [1:0]   ld_format = '0;
  logic [191:0] ld_dest = '0;
  logic [7:0]   tp_valid = '0;
  logic [7:0]   tp_write = '0;
  logic [63:0]  tp_addr = '0;
  logic [511:0] tp_wdata = '0;
  logic         l2_arready = 1'b0;
  logic         l2_rvalid = 1'b0;
  logic [255:0] l2_rdata = '0;
  logic [5:0]   l2_rid = '0;
  logic [1:0]   l2_rresp = '0;
  logic         l2_rlast = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [271:0] pt_in_data = '0;
  logic         cfg_awvalid = 1'b0;
  logic [11:0]  cfg_awaddr = '0;
  logic [2:0]   cfg_awprot = '0;
  logic         cfg_wvalid = 1'b0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bready = 1'b0;
  logic         cfg_arvalid = 1'b0;
  logic [11:0]  cfg_araddr = '0;
  logic [2:0]   cfg_arprot = '0;
  logic         cfg_rready = 1'b0;

  // OBSERVED OUTPUTS

  logic [15:0]  scan_out;
  logic         ld_ready;
  logic [15:0]  fence_done;
  logic [15:0]  fence_error;
  logic         tp_ready;
  logic [511:0] tp_rdata;
  logic [7:0]   tp_rvalid;
  logic         l2_arvalid;
  logic [39:0]  l2_araddr;
  logic [5:0]   l2_arid;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic [3:0]   l2_arcache;
  logic [2:0]   l2_arprot;
  logic         l2_rready;
  logic         pt_out_valid;
  logic [271:0] pt_out_data;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  organetto_gsp u_dut (.*);

  always #5 core_clk = !core_clk;

  // The clock controller opens every other core cycle
  always @(posedge core_clk) begin
    lite_en <= !lite_en;
  end

  // CHECKS

  int failures = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      $display("reset_xcheck: %s is %b at time %0t", name, value, $time);
    end
  endtask

  task automatic expect_low(string name, logic [63:0] value);
    if (value !== 64'b0) begin
      failures++;
      $display("reset_xcheck: %s is %b in reset at time %0t", name, value, $time);
    end
  endtask

  task automatic check_known;
    expect_known("ld_ready", 64'(ld_ready));
    expect_known("fence_done", 64'(fence_done));
    expect_known("fence_error", 64'(fence_error));
    expect_known("tp_ready", 64'(tp_ready));
    expect_known("tp_rvalid", 64'(tp_rvalid));
    expect_known("l2_arvalid", 64'(l2_arvalid));
    expect_known("l2_araddr", 64'(l2_araddr));
    expect_known("l2_arid", 64'(l2_arid));
    expect_known("l2_arlen", 64'(l2_arlen));
    expect_known("l2_arsize", 64'(l2_arsize));
    expect_known("l2_arburst", 64'(l2_arburst));
    expect_known("l2_arcache", 64'(l2_arcache));
    expect_known("l2_arprot", 64'(l2_arprot));
    expect_known("l2_rready", 64'(l2_rready));
    expect_known("pt_out_valid", 64'(pt_out_valid));
    expect_known("cfg_awready", 64'(cfg_awready));
    expect_known("cfg_wready", 64'(cfg_wready));
    expect_known("cfg_bvalid", 64'(cfg_bvalid));
    expect_known("cfg_arready", 64'(cfg_arready));
    expect_known("cfg_rvalid", 64'(cfg_rvalid));
    expect_known("scan_out", 64'(scan_out));
  endtask

  // No interface may offer or accept a transfer while its domain is in reset
  task automatic check_closed;
    expect_low("ld_ready", 64'(ld_ready));
    expect_low("fence_done", 64'(fence_done));
    expect_low("fence_error", 64'(fence_error));
    expect_low("tp_ready", 64'(tp_ready));
    expect_low("tp_rvalid", 64'(tp_rvalid));
    expect_low("l2_arvalid", 64'(l2_arvalid));
    expect_low("l2_rready", 64'(l2_rready));
    expect_low("cfg_awready", 64'(cfg_awready));
    expect_low("cfg_wready", 64'(cfg_wready));
    expect_low("cfg_bvalid", 64'(cfg_bvalid));
    expect_low("cfg_arready", 64'(cfg_arready));
    expect_low("cfg_rvalid", 64'(cfg_rvalid));
  endtask

  // SEQUENCE

  // Both resets fall just after time zero, so that the flops with an
  // asynchronous reset see an edge, and are held for four configuration
  // cycles. Every output is then sampled for 32 cycles once both domains
  // have had time to come out of reset.
  initial begin
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (8) begin
      @(negedge core_clk);
      check_closed();
    end
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);
    repeat (32) begin
      @(negedge core_clk);
      check_known();
    end
    if (failures != 0) begin
      $display("reset_xcheck: FAIL, %0d unknown or open outputs", failures);
      $fatal(1);
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
