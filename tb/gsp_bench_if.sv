// Pins of organetto_gsp as the testbench classes see them.
interface gsp_bench_if (
  input logic core_clk,
  input logic lite_clk
);

  logic         core_rst_n;
  logic         lite_rst_n;
  logic         lite_run;          // clock controller toggles lite_en
  logic         lite_phase;        // lite_en level in its first cycle

  logic         ld_valid;
  logic         ld_ready;
  logic [39:0]  ld_base;
  logic [511:0] ld_offset;
  logic [15:0]  ld_mask;
  logic [3:0]   ld_group;
  logic [1:0]   ld_format;
  logic [191:0] ld_dest;
  logic [15:0]  fence_done;
  logic [15:0]  fence_error;

  logic         tp_ready;
  logic [7:0]   tp_valid;
  logic [7:0]   tp_write;
  logic [63:0]  tp_addr;
  logic [511:0] tp_wdata;
  logic [511:0] tp_rdata;
  logic [7:0]   tp_rvalid;

  logic         l2_arvalid;
  logic         l2_arready;
  logic [39:0]  l2_araddr;
  logic [5:0]   l2_arid;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic [3:0]   l2_arcache;
  logic [2:0]   l2_arprot;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [255:0] l2_rdata;
  logic [5:0]   l2_rid;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;

  logic         pt_in_valid;
  logic [271:0] pt_in_data;
  logic         pt_out_valid;
  logic [271:0] pt_out_data;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic [2:0]   cfg_awprot;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic [2:0]   cfg_arprot;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  // EDGE TIMES
  // Tell the monitor whether a core edge was also a lite_clk edge.
  real core_edge_time = 0.0;
  real lite_edge_time = -1.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge lite_clk)
    lite_edge_time = $realtime;

endinterface
