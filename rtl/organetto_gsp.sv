// Organetto-GSP, the gather-scatter stream prefetcher and tile memory of a shader core.
module organetto_gsp #(
  parameter int N_CONV = 8  // lanes converted per fan-out cycle, 8 to 16
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         lite_en,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,     // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // LOAD REQUESTS
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [39:0]  ld_base,
  input  logic [511:0] ld_offset,
  input  logic [15:0]  ld_mask,
  input  logic [3:0]   ld_group,
  input  logic [1:0]   ld_format,
  input  logic [191:0] ld_dest,

  // FENCES
  output logic [15:0]  fence_done,
  output logic [15:0]  fence_error,

  // TILE PORT
  output logic         tp_ready,
  input  logic [7:0]   tp_valid,
  input  logic [7:0]   tp_write,
  input  logic [63:0]  tp_addr,
  input  logic [511:0] tp_wdata,
  output logic [511:0] tp_rdata,
  output logic [7:0]   tp_rvalid,

  // L2 READ MANAGER
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  output logic [5:0]   l2_arid,
  output logic [7:0]   l2_arlen,
  output logic [2:0]   l2_arsize,
  output logic [1:0]   l2_arburst,
  output logic [3:0]   l2_arcache,
  output logic [2:0]   l2_arprot,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [255:0] l2_rdata,
  input  logic [5:0]   l2_rid,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,

  // PASS-THROUGH
  input  logic         pt_in_valid,
  input  logic [271:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [271:0] pt_out_data,

  // CONFIGURATION
  // The prot inputs are accepted and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  // CLOCKS AND RESETS

  logic lite_clk;
  logic core_gate_n;
  logic core_reset_n;  // synchronous reset of the core logic
  logic lite_gate_n;
  logic lite_reset_n;  // synchronous reset of the configuration registers
  logic core_open;     // core interfaces may transfer
  logic lite_open;     // configuration interface may transfer

  gsp_lite_clock u_lite_clock (
    .core_clk (core_clk),
    .lite_en  (lite_en),
    .scan_en  (scan_en),
    .lite_clk (lite_clk)
  );

  gsp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .gate_n    (core_gate_n),
    .rst_n     (core_reset_n)
  );

  gsp_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_pin_n (lite_rst_n),
    .test_mode (test_mode),
    .gate_n    (lite_gate_n),
    .rst_n     (lite_reset_n)
  );

  assign core_open = core_gate_n && core_reset_n;
  assign lite_open = lite_gate_n && lite_reset_n;

  assign scan_out = 16'b0;

  // INTERFACE GATING

  // Every handshake input reaches the units through the same gate as the
  // outputs, so a unit never sees a transfer that the pins did not show.
  logic       ld_valid_open;
  logic       ld_ready_unit;
  logic [7:0] tp_valid_open;
  logic [7:0] tp_rvalid_unit;
  logic       l2_arready_open;
  logic       l2_arvalid_unit;
  logic       l2_rvalid_open;
  logic       l2_rready_unit;
  logic [15:0] fence_done_unit;
  logic [15:0] fence_error_unit;
  logic       cfg_awvalid_open;
  logic       cfg_wvalid_open;
  logic       cfg_bready_open;
  logic       cfg_arvalid_open;
  logic       cfg_rready_open;
  logic       cfg_awready_unit;
  logic       cfg_wready_unit;
  logic       cfg_bvalid_unit;
  logic       cfg_arready_unit;
  logic       cfg_rvalid_unit;

  assign ld_valid_open = ld_valid && core_open;
  assign ld_ready = ld_ready_unit && core_open;
  assign tp_ready = core_open;
  assign tp_valid_open = tp_valid & {8{core_open}};
  assign tp_rvalid = tp_rvalid_unit & {8{core_open}};
  assign fence_done = fence_done_unit & {16{core_open}};
  assign fence_error = fence_error_unit & {16{core_open}};
  assign l2_arvalid = l2_arvalid_unit && core_open;
  assign l2_arready_open = l2_arready && core_open;
  assign l2_rvalid_open = l2_rvalid && core_open;
  assign l2_rready = l2_rready_unit && core_open;

  assign cfg_awvalid_open = cfg_awvalid && lite_open;
  assign cfg_wvalid_open = cfg_wvalid && lite_open;
  assign cfg_bready_open = cfg_bready && lite_open;
  assign cfg_arvalid_open = cfg_arvalid && lite_open;
  assign cfg_rready_open = cfg_rready && lite_open;
  assign cfg_awready = cfg_awready_unit && lite_open;
  assign cfg_wready = cfg_wready_unit && lite_open;
  assign cfg_bvalid = cfg_bvalid_unit && lite_open;
  assign cfg_arready = cfg_arready_unit && lite_open;
  assign cfg_rvalid = cfg_rvalid_unit && lite_open;

  // INGRESS

  logic [15:0]  group_busy;
  logic         start_valid;
  logic         start_empty;
  logic [3:0]   start_group;
  logic         ev_group;
  logic         held_valid;
  logic         held_ready;
  logic [39:0]  held_base;
  logic [511:0] held_offset;
  logic [15:0]  held_mask;
  logic [3:0]   held_group;
  logic [1:0]   held_format;
  logic [191:0] held_dest;

  gsp_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid_open),
    .ld_ready    (ld_ready_unit),
    .ld_base     (ld_base),
    .ld_offset   (ld_offset),
    .ld_mask     (ld_mask),
    .ld_group    (ld_group),
    .ld_format   (ld_format),
    .ld_dest     (ld_dest),
    .group_busy  (group_busy),
    .start_valid (start_valid),
    .start_empty (start_empty),
    .start_group (start_group),
    .ev_group    (ev_group),
    .out_valid   (held_valid),
    .out_ready   (held_ready),
    .out_base    (held_base),
    .out_offset  (held_offset),
    .out_mask    (held_mask),
    .out_group   (held_group),
    .out_format  (held_format),
    .out_dest    (held_dest)
  );

  // ADDRESS

  logic             addr_valid;
  logic             addr_ready;
  logic [3:0]       addr_group;
  logic [15:0]      addr_mask;
  logic [16*34-1:0] addr_line;
  logic [6:0]       addr_base_top;
  logic             gt_wr_valid;
  logic [1:0]       gt_wr_format;
  logic [191:0]     gt_wr_dest;
  logic [16*6-1:0]  gt_wr_byte;
  logic             fence_load_valid;
  logic [4:0]       fence_load_count;

  gsp_address u_address (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (held_valid),
    .in_ready         (held_ready),
    .in_base          (held_base),
    .in_offset        (held_offset),
    .in_mask          (held_mask),
    .in_group         (held_group),
    .in_format        (held_format),
    .in_dest          (held_dest),
    .out_valid        (addr_valid),
    .out_ready        (addr_ready),
    .out_group        (addr_group),
    .out_mask         (addr_mask),
    .out_line         (addr_line),
    .out_base_top     (addr_base_top),
    .gt_wr_valid      (gt_wr_valid),
    .gt_wr_format     (gt_wr_format),
    .gt_wr_dest       (gt_wr_dest),
    .gt_wr_byte       (gt_wr_byte),
    .fence_load_valid (fence_load_valid),
    .fence_load_count (fence_load_count)
  );

  // GROUP TABLE

  logic [3:0]       gt_rd_group;
  logic [1:0]       gt_rd_format;
  logic [191:0]     gt_rd_dest;
  logic [16*6-1:0]  gt_rd_byte;
  logic             gt_err_valid;
  logic [3:0]       gt_err_group;
  logic [15:0]      group_error;

  gsp_group_table u_group_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .wr_valid     (gt_wr_valid),
    .wr_group     (addr_group),
    .wr_format    (gt_wr_format),
    .wr_dest      (gt_wr_dest),
    .wr_byte      (gt_wr_byte),
    .gt_rd_group  (gt_rd_group),
    .gt_rd_format (gt_rd_format),
    .gt_rd_dest   (gt_rd_dest),
    .gt_rd_byte   (gt_rd_byte),
    .gt_err_valid (gt_err_valid),
    .gt_err_group (gt_err_group),
    .error        (group_error)
  );

  // SORTER

  logic             sort_valid;
  logic             sort_ready;
  logic [3:0]       sort_group;
  logic [4:0]       sort_count;
  logic [16*34-1:0] sort_line;
  logic [16*16-1:0] sort_lanes;

  gsp_line_sort u_line_sort (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (addr_valid),
    .in_ready    (addr_ready),
    .in_group    (addr_group),
    .in_mask     (addr_mask),
    .in_line     (addr_line),
    .in_base_top (addr_base_top),
    .sort_valid  (sort_valid),
    .sort_ready  (sort_ready),
    .sort_group  (sort_group),
    .sort_count  (sort_count),
    .sort_line   (sort_line),
    .sort_lanes  (sort_lanes)
  );

  // ISSUE

  logic        issue_valid;
  logic        issue_ready;
  logic [33:0] issue_line;
  logic [3:0]  issue_group;
  logic [15:0] issue_lanes;

  gsp_issue u_issue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .sort_valid  (sort_valid),
    .sort_ready  (sort_ready),
    .sort_group  (sort_group),
    .sort_count  (sort_count),
    .sort_line   (sort_line),
    .sort_lanes  (sort_lanes),
    .issue_valid (issue_valid),
    .issue_ready (issue_ready),
    .issue_line  (issue_line),
    .issue_group (issue_group),
    .issue_lanes (issue_lanes)
  );

  // MERGE TABLE

  logic         cfg_keep_resident;
  logic [3:0]   cfg_l2_arcache;
  logic [2:0]   cfg_l2_arprot;
  logic         inval_req;
  logic         inval_busy;
  logic         miss_valid;
  logic [5:0]   miss_slot;
  logic [33:0]  miss_line;
  logic         read_room;
  logic         res_valid;
  logic [5:0]   res_slot;
  logic [3:0]   res_group;
  logic [15:0]  res_lanes;
  logic         res_room;
  logic         fill_done_valid;
  logic [5:0]   fill_done_slot;
  logic         fill_done_error;
  logic [3:0]   fill_records;
  logic         job_done_valid;
  logic [5:0]   job_done_slot;
  logic [1:0]   waiter_rd_en;
  logic [13:0]  waiter_rd_addr;
  logic [127:0] waiter_rd_data;
  logic         ev_line;
  logic         ev_hit;
  logic         ev_miss;

  gsp_merge_table u_merge_table (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_line        (issue_line),
    .issue_group       (issue_group),
    .issue_lanes       (issue_lanes),
    .cfg_keep_resident (cfg_keep_resident),
    .inval_req         (inval_req),
    .inval_busy        (inval_busy),
    .miss_valid        (miss_valid),
    .miss_slot         (miss_slot),
    .miss_line         (miss_line),
    .read_room         (read_room),
    .res_valid         (res_valid),
    .res_slot          (res_slot),
    .res_group         (res_group),
    .res_lanes         (res_lanes),
    .res_room          (res_room),
    .fill_done_valid   (fill_done_valid),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .fill_records      (fill_records),
    .job_done_valid    (job_done_valid),
    .job_done_slot     (job_done_slot),
    .waiter_rd_en      (waiter_rd_en),
    .waiter_rd_addr    (waiter_rd_addr),
    .waiter_rd_data    (waiter_rd_data),
    .ev_line           (ev_line),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss)
  );

  // L2 READ

  logic [5:0] reads_outstanding;

  gsp_l2_read u_l2_read (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .miss_valid        (miss_valid),
    .miss_slot         (miss_slot),
    .miss_line         (miss_line),
    .read_room         (read_room),
    .fill_done_valid   (fill_done_valid),
    .cfg_arcache       (cfg_l2_arcache),
    .cfg_arprot        (cfg_l2_arprot),
    .reads_outstanding (reads_outstanding),
    .l2_arvalid        (l2_arvalid_unit),
    .l2_arready        (l2_arready_open),
    .l2_araddr         (l2_araddr),
    .l2_arid           (l2_arid),
    .l2_arlen          (l2_arlen),
    .l2_arsize         (l2_arsize),
    .l2_arburst        (l2_arburst),
    .l2_arcache        (l2_arcache),
    .l2_arprot         (l2_arprot)
  );

  // FILL

  logic         job_valid;
  logic         job_ready;
  logic [511:0] job_data;
  logic [3:0]   job_group;
  logic [15:0]  job_lanes;
  logic [1:0]   job_format;
  logic [191:0] job_dest;
  logic [95:0]  job_byte;
  logic         ev_stray;
  logic         ev_resp_error;

  gsp_fill u_fill (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .l2_rvalid       (l2_rvalid_open),
    .l2_rready       (l2_rready_unit),
    .l2_rdata        (l2_rdata),
    .l2_rid          (l2_rid),
    .l2_rresp        (l2_rresp),
    .l2_rlast        (l2_rlast),
    .miss_valid      (miss_valid),
    .miss_slot       (miss_slot),
    .ar_accept       (l2_arvalid_unit && l2_arready_open),
    .ar_accept_slot  (l2_arid),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_group       (res_group),
    .res_lanes       (res_lanes),
    .res_room        (res_room),
    .fill_done_valid (fill_done_valid),
    .fill_done_slot  (fill_done_slot),
    .fill_done_error (fill_done_error),
    .fill_records    (fill_records),
    .job_done_valid  (job_done_valid),
    .job_done_slot   (job_done_slot),
    .waiter_rd_en    (waiter_rd_en),
    .waiter_rd_addr  (waiter_rd_addr),
    .waiter_rd_data  (waiter_rd_data),
    .gt_rd_group     (gt_rd_group),
    .gt_rd_format    (gt_rd_format),
    .gt_rd_dest      (gt_rd_dest),
    .gt_rd_byte      (gt_rd_byte),
    .gt_err_valid    (gt_err_valid),
    .gt_err_group    (gt_err_group),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_data        (job_data),
    .job_group       (job_group),
    .job_lanes       (job_lanes),
    .job_format      (job_format),
    .job_dest        (job_dest),
    .job_byte        (job_byte),
    .ev_stray        (ev_stray),
    .ev_resp_error   (ev_resp_error)
  );

  // FAN-OUT AND CONVERTERS

  logic [N_CONV-1:0]    lane_valid;
  logic [N_CONV*12-1:0] lane_dest;
  logic [3:0]           lane_group;
  logic [N_CONV*32-1:0] conv_value;
  logic                 xbar_ready;

  gsp_fanout #(
    .N_CONV (N_CONV)
  ) u_fanout (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_data   (job_data),
    .job_group  (job_group),
    .job_lanes  (job_lanes),
    .job_format (job_format),
    .job_dest   (job_dest),
    .job_byte   (job_byte),
    .lane_valid (lane_valid),
    .lane_dest  (lane_dest),
    .lane_group (lane_group),
    .conv_value (conv_value),
    .xbar_ready (xbar_ready)
  );

  // BANK CROSSBAR

  logic [7:0]   fill_valid;
  logic [63:0]  fill_row;
  logic [15:0]  fill_wmask;
  logic [511:0] fill_data;
  logic [31:0]  fill_group;
  logic [7:0]   fill_ready;

  gsp_bank_xbar #(
    .N_CONV (N_CONV)
  ) u_bank_xbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_dest  (lane_dest),
    .lane_group (lane_group),
    .conv_value (conv_value),
    .xbar_ready (xbar_ready),
    .fill_valid (fill_valid),
    .fill_row   (fill_row),
    .fill_wmask (fill_wmask),
    .fill_data  (fill_data),
    .fill_group (fill_group),
    .fill_ready (fill_ready)
  );

  // TILE BANKS

  logic [7:0]  land_valid;
  logic [31:0] land_group;
  logic [15:0] land_count;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    gsp_tile_bank u_tile_bank (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .tp_valid   (tp_valid_open[bank]),
      .tp_write   (tp_write[bank]),
      .tp_addr    (tp_addr[8*bank +: 8]),
      .tp_wdata   (tp_wdata[64*bank +: 64]),
      .tp_rdata   (tp_rdata[64*bank +: 64]),
      .tp_rvalid  (tp_rvalid_unit[bank]),
      .fill_valid (fill_valid[bank]),
      .fill_row   (fill_row[8*bank +: 8]),
      .fill_wmask (fill_wmask[2*bank +: 2]),
      .fill_data  (fill_data[64*bank +: 64]),
      .fill_group (fill_group[4*bank +: 4]),
      .fill_ready (fill_ready[bank]),
      .land_valid (land_valid[bank]),
      .land_group (land_group[4*bank +: 4]),
      .land_count (land_count[2*bank +: 2])
    );
  end

  // FENCE

  gsp_fence u_fence (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start_valid  (start_valid),
    .start_empty  (start_empty),
    .start_group  (start_group),
    .load_valid   (fence_load_valid),
    .load_group   (addr_group),
    .load_count   (fence_load_count),
    .land_valid   (land_valid),
    .land_group   (land_group),
    .land_count   (land_count),
    .error        (group_error),
    .gt_err_valid (gt_err_valid),
    .gt_err_group (gt_err_group),
    .group_busy   (group_busy),
    .fence_done   (fence_done_unit),
    .fence_error  (fence_error_unit)
  );

  // PASS-THROUGH

  gsp_passthrough u_passthrough (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // CONFIGURATION REGISTERS

  gsp_csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_reset_n),
    .lite_en           (lite_en),
    .cfg_awvalid       (cfg_awvalid_open),
    .cfg_awready       (cfg_awready_unit),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid_open),
    .cfg_wready        (cfg_wready_unit),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid_unit),
    .cfg_bready        (cfg_bready_open),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid_open),
    .cfg_arready       (cfg_arready_unit),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid_unit),
    .cfg_rready        (cfg_rready_open),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_keep_resident (cfg_keep_resident),
    .cfg_l2_arcache    (cfg_l2_arcache),
    .cfg_l2_arprot     (cfg_l2_arprot),
    .inval_req         (inval_req),
    .inval_busy        (inval_busy),
    .reads_outstanding (reads_outstanding),
    .group_busy        (group_busy),
    .ev_group          (ev_group),
    .ev_line           (ev_line),
    .ev_hit            (ev_hit),
    .ev_miss           (ev_miss),
    .ev_stray          (ev_stray),
    .ev_resp_error     (ev_resp_error)
  );

endmodule
