// Configuration registers behind the AXI4-Lite port, with the core-domain counters.
module gsp_csr (
  input  logic        clk,        // core clock
  input  logic        rst_n,      // core logic reset
  input  logic        lite_clk,
  input  logic        lite_rst_n, // configuration logic reset
  input  logic        lite_en,

  // AXI4-LITE
  // Address bits 1:0 and data above bit 6 are not decoded or stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION
  output logic        cfg_keep_resident,
  output logic [3:0]  cfg_l2_arcache,
  output logic [2:0]  cfg_l2_arprot,
  output logic        inval_req,
  input  logic        inval_busy,

  // STATUS AND EVENTS
  input  logic [5:0]  reads_outstanding,
  input  logic [15:0] group_busy,
  input  logic        ev_group,
  input  logic        ev_line,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_stray,
  input  logic        ev_resp_error
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_L2_ATTR    = 12'h008;
  localparam logic [11:0] ADDR_INVALIDATE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_ERR_STRAY  = 12'h014;
  localparam logic [11:0] ADDR_ERR_RESP   = 12'h018;
  localparam logic [11:0] ADDR_GROUPS     = 12'h020;
  localparam logic [11:0] ADDR_LINES      = 12'h024;
  localparam logic [11:0] ADDR_HITS       = 12'h028;
  localparam logic [11:0] ADDR_MISSES     = 12'h02C;

  localparam logic [31:0] BLOCK_ID = 32'h4753_5001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  function automatic logic mapped(logic [9:0] word);
    return word <= ADDR_ERR_RESP[11:2] || (word >= ADDR_GROUPS[11:2] && word <= ADDR_MISSES[11:2]);
  endfunction

  // WRITE CHANNELS

  // Address and data are held separately and the write takes effect at the
  // lite edge after both are held, so they may arrive in either order.
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [6:0]  w_data;    // only bits 6:0 are writable
  logic        w_strb;    // byte 0 holds every writable bit
  logic        write_fire;
  logic        aw_take;
  logic        w_take;

  assign write_fire = aw_held && w_held;
  assign aw_take = cfg_awvalid && cfg_awready;
  assign w_take = cfg_wvalid && cfg_wready;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= OKAY;
    end else begin
      if (write_fire) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        cfg_bvalid <= 1'b1;
        cfg_bresp <= mapped(aw_word) ? OKAY : SLVERR;
      end else begin
        if (aw_take) begin
          aw_held <= 1'b1;
        end
        if (w_take) begin
          w_held <= 1'b1;
        end
        if (cfg_bvalid && cfg_bready) begin
          cfg_bvalid <= 1'b0;
        end
      end
      cfg_awready <= !write_fire && !aw_held && !aw_take && !(cfg_bvalid && !cfg_bready);
      cfg_wready <= !write_fire && !w_held && !w_take && !(cfg_bvalid && !cfg_bready);
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_word <= cfg_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= cfg_wdata[6:0];
      w_strb <= cfg_wstrb[0];
    end
  end

  // CONFIGURATION REGISTERS

  logic write_low_byte;
  logic inval_lite;

  assign write_low_byte = write_fire && w_strb;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      cfg_keep_resident <= 1'b1;
      cfg_l2_arcache <= 4'h3;
      cfg_l2_arprot <= 3'h0;
      inval_lite <= 1'b0;
    end else begin
      if (write_low_byte && aw_word == ADDR_CTRL[11:2]) begin
        cfg_keep_resident <= w_data[0];
      end
      if (write_low_byte && aw_word == ADDR_L2_ATTR[11:2]) begin
        cfg_l2_arcache <= w_data[3:0];
        cfg_l2_arprot <= w_data[6:4];
      end
      inval_lite <= write_low_byte && aw_word == ADDR_INVALIDATE[11:2] && w_data[0];
    end
  end

  // INVALIDATE PULSE

  // inval_lite is high for one lite cycle, two core cycles, so the core
  // side passes only its first cycle.
  logic inval_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_seen <= 1'b0;
    end else begin
      inval_seen <= inval_lite;
    end
  end

  assign inval_req = inval_lite && !inval_seen;

  // COUNTERS

  // A clearing write is seen only at the core edge that is also its lite
  // edge, the one that ends a core cycle with lite_en high.
  logic        clear_stray;
  logic        clear_resp;
  logic [31:0] groups_count;
  logic [31:0] lines_count;
  logic [31:0] hits_count;
  logic [31:0] misses_count;
  logic [15:0] stray_count;
  logic [15:0] resp_count;

  assign clear_stray = lite_en && write_fire && aw_word == ADDR_ERR_STRAY[11:2];
  assign clear_resp = lite_en && write_fire && aw_word == ADDR_ERR_RESP[11:2];

  // Events are counted one cycle late, because the group event comes straight from the ld_
  // handshake and the 32-bit increment behind it does not fit in what is left of the cycle.
  logic        group_seen;
  logic        line_seen;
  logic        hit_seen;
  logic        miss_seen;
  logic        stray_seen;
  logic        resp_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_seen <= 1'b0;
      line_seen <= 1'b0;
      hit_seen <= 1'b0;
      miss_seen <= 1'b0;
      stray_seen <= 1'b0;
      resp_error_seen <= 1'b0;
    end else begin
      group_seen <= ev_group;
      line_seen <= ev_line;
      hit_seen <= ev_hit;
      miss_seen <= ev_miss;
      stray_seen <= ev_stray;
      resp_error_seen <= ev_resp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_count <= 32'd0;
      lines_count <= 32'd0;
      hits_count <= 32'd0;
      misses_count <= 32'd0;
      stray_count <= 16'd0;
      resp_count <= 16'd0;
    end else begin
      groups_count <= groups_count + 32'(group_seen);
      lines_count <= lines_count + 32'(line_seen);
      hits_count <= hits_count + 32'(hit_seen);
      misses_count <= misses_count + 32'(miss_seen);
      if (clear_stray) begin
        stray_count <= 16'd0;
      end else if (stray_seen && stray_count != 16'hFFFF) begin
        stray_count <= stray_count + 16'd1;
      end
      if (clear_resp) begin
        resp_count <= 16'd0;
      end else if (resp_error_seen && resp_count != 16'hFFFF) begin
        resp_count <= resp_count + 16'd1;
      end
    end
  end

  // STATUS

  logic [4:0]  busy_groups;
  logic [31:0] status;

  always_comb begin
    busy_groups = 5'd0;
    for (int group = 0; group < 16; group++) begin
      busy_groups = busy_groups + 5'(group_busy[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 32'd0;
    end else begin
      status <= {10'b0, reads_outstanding, 3'b0, busy_groups, 7'b0, inval_busy || inval_lite};
    end
  end

  // READ CHANNEL

  logic [9:0]  ar_word;
  logic [31:0] read_value;
  logic        ar_take;

  assign ar_word = cfg_araddr[11:2];
  assign ar_take = cfg_arvalid && cfg_arready;

  always_comb begin
    case (ar_word)
      ADDR_ID[11:2]:        read_value = BLOCK_ID;
      ADDR_CTRL[11:2]:      read_value = {31'b0, cfg_keep_resident};
      ADDR_L2_ATTR[11:2]:   read_value = {25'b0, cfg_l2_arprot, cfg_l2_arcache};
      ADDR_STATUS[11:2]:    read_value = status;
      ADDR_ERR_STRAY[11:2]: read_value = {16'b0, stray_count};
      ADDR_ERR_RESP[11:2]:  read_value = {16'b0, resp_count};
      ADDR_GROUPS[11:2]:    read_value = groups_count;
      ADDR_LINES[11:2]:     read_value = lines_count;
      ADDR_HITS[11:2]:      read_value = hits_count;
      ADDR_MISSES[11:2]:    read_value = misses_count;
      default:        read_value = 32'b0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= OKAY;
      cfg_rdata <= 32'b0;
    end else begin
      if (ar_take) begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= mapped(ar_word) ? OKAY : SLVERR;
        cfg_rdata <= read_value;
      end else if (cfg_rvalid && cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
      cfg_arready <= !ar_take && !(cfg_rvalid && !cfg_rready);
    end
  end

endmodule
