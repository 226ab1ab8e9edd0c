// AXI4-Lite manager on the gated configuration clock, with protocol checks on the responses.
package gsp_lite_driver;
  import gsp_bench_pkg::*;

  class LiteDriver;
    virtual gsp_bench_if vif;

    real skew_ns = 0.125;
    int response_delay = 0;          // lite cycles before bready or rready rises
    bit write_response_due = 1'b0;
    bit read_response_due = 1'b0;

    function new(virtual gsp_bench_if bench_if);
      vif = bench_if;
      vif.cfg_awvalid = 1'b0;
      vif.cfg_awaddr = '0;
      vif.cfg_awprot = '0;
      vif.cfg_wvalid = 1'b0;
      vif.cfg_wdata = '0;
      vif.cfg_wstrb = '0;
      vif.cfg_bready = 1'b0;
      vif.cfg_arvalid = 1'b0;
      vif.cfg_araddr = '0;
      vif.cfg_arprot = '0;
      vif.cfg_rready = 1'b0;
    endfunction

    // RESPONSE CHECKS
    // A response must follow a request of its own. Sampled in the middle of every lite cycle.
    task watch_responses();
      forever begin
        @(posedge vif.lite_clk);
        @(negedge vif.core_clk);
        if (vif.lite_rst_n) begin
          if (vif.cfg_bvalid && !write_response_due)
            fail("cfg_bvalid without a write waiting for its response");
          if (vif.cfg_rvalid && !read_response_due)
            fail("cfg_rvalid without a read waiting for its data");
        end
      end
    endtask

    task next_edge();
      @(posedge vif.lite_clk);
      #(skew_ns);
    endtask

    task mid_cycle();
      @(negedge vif.core_clk);
    endtask

    // Drops every request, as a manager does when its reset is asserted.
    task abandon();
      vif.cfg_awvalid = 1'b0;
      vif.cfg_wvalid = 1'b0;
      vif.cfg_bready = 1'b0;
      vif.cfg_arvalid = 1'b0;
      vif.cfg_rready = 1'b0;
      write_response_due = 1'b0;
      read_response_due = 1'b0;
    endtask

    // WRITE
    // order 0 sends address and data together, 1 the address first, 2 the data first.
    task write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
               input int order, output logic [1:0] response);
      bit address_done;
      bit data_done;
      bit response_done;
      int wait_cycles;
      int gap;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      gap = order == 0 ? 0 : rand_range(1, 3);
      wait_cycles = 0;
      next_edge();
      vif.cfg_awaddr = address;
      vif.cfg_awprot = 3'(rand_below(8));
      vif.cfg_wdata = data;
      vif.cfg_wstrb = strobes;
      while (!(address_done && data_done)) begin
        vif.cfg_awvalid = !address_done && (order != 2 || data_done || gap == 0);
        vif.cfg_wvalid = !data_done && (order != 1 || address_done || gap == 0);
        mid_cycle();
        if (!vif.lite_rst_n)
          return;
        if (vif.cfg_awvalid && vif.cfg_awready)
          address_done = 1'b1;
        if (vif.cfg_wvalid && vif.cfg_wready)
          data_done = 1'b1;
        if (gap > 0)
          gap--;
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail($sformatf("cfg write to %h not accepted in 200 lite cycles", address));
          return;
        end
        next_edge();
      end
      vif.cfg_awvalid = 1'b0;
      vif.cfg_wvalid = 1'b0;
      write_response_due = 1'b1;
      for (int n = 0; n < response_delay; n++)
        next_edge();
      vif.cfg_bready = 1'b1;
      wait_cycles = 0;
      while (!response_done) begin
        mid_cycle();
        if (!vif.lite_rst_n)
          return;
        if (vif.cfg_bvalid) begin
          response_done = 1'b1;
          response = vif.cfg_bresp;
        end
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail($sformatf("cfg write to %h got no response in 200 lite cycles", address));
          return;
        end
        next_edge();
      end
      vif.cfg_bready = 1'b0;
      write_response_due = 1'b0;
    endtask

    // Sends a write address alone and leaves the transfer half done.
    task write_address_only(input logic [11:0] address);
      int wait_cycles;
      wait_cycles = 0;
      next_edge();
      vif.cfg_awaddr = address;
      vif.cfg_awvalid = 1'b1;
      forever begin
        mid_cycle();
        if (vif.cfg_awready)
          break;
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail("cfg write address not accepted in 200 lite cycles");
          return;
        end
        next_edge();
      end
      next_edge();
      vif.cfg_awvalid = 1'b0;
    endtask

    // Sends write data alone and leaves the transfer half done.
    task write_data_only(input logic [31:0] data);
      int wait_cycles;
      wait_cycles = 0;
      next_edge();
      vif.cfg_wdata = data;
      vif.cfg_wstrb = 4'hF;
      vif.cfg_wvalid = 1'b1;
      forever begin
        mid_cycle();
        if (vif.cfg_wready)
          break;
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail("cfg write data not accepted in 200 lite cycles");
          return;
        end
        next_edge();
      end
      next_edge();
      vif.cfg_wvalid = 1'b0;
    endtask

    // Completes a write but leaves its response untaken.
    task write_without_response(input logic [11:0] address, input logic [31:0] data);
      bit address_done;
      bit data_done;
      address_done = 1'b0;
      data_done = 1'b0;
      next_edge();
      vif.cfg_awaddr = address;
      vif.cfg_wdata = data;
      vif.cfg_wstrb = 4'hF;
      while (!(address_done && data_done)) begin
        vif.cfg_awvalid = !address_done;
        vif.cfg_wvalid = !data_done;
        mid_cycle();
        if (vif.cfg_awvalid && vif.cfg_awready)
          address_done = 1'b1;
        if (vif.cfg_wvalid && vif.cfg_wready)
          data_done = 1'b1;
        next_edge();
      end
      vif.cfg_awvalid = 1'b0;
      vif.cfg_wvalid = 1'b0;
      write_response_due = 1'b1;
    endtask

    // READ
    task read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      bit response_done;
      int wait_cycles;
      response_done = 1'b0;
      next_edge();
      vif.cfg_araddr = address;
      vif.cfg_arprot = 3'(rand_below(8));
      vif.cfg_arvalid = 1'b1;
      wait_cycles = 0;
      forever begin
        mid_cycle();
        if (!vif.lite_rst_n)
          return;
        if (vif.cfg_arready)
          break;
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail($sformatf("cfg read of %h not accepted in 200 lite cycles", address));
          return;
        end
        next_edge();
      end
      next_edge();
      vif.cfg_arvalid = 1'b0;
      read_response_due = 1'b1;
      for (int n = 0; n < response_delay; n++)
        next_edge();
      vif.cfg_rready = 1'b1;
      wait_cycles = 0;
      while (!response_done) begin
        mid_cycle();
        if (!vif.lite_rst_n)
          return;
        if (vif.cfg_rvalid) begin
          response_done = 1'b1;
          data = vif.cfg_rdata;
          response = vif.cfg_rresp;
        end
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail($sformatf("cfg read of %h got no data in 200 lite cycles", address));
          return;
        end
        next_edge();
      end
      vif.cfg_rready = 1'b0;
      read_response_due = 1'b0;
    endtask
  endclass

endpackage
