// Scoreboard, tile memory model, drivers and tests of the organetto_gsp testbench.
package gsp_bench;
  import gsp_bench_pkg::*;
  import gsp_l2_model::*;
  import gsp_lite_driver::*;

  class Group;
    int serial;
    logic [3:0] id;
    logic [39:0] base;
    logic [31:0] offset [16];
    logic [15:0] mask;
    logic [1:0] format;
    logic [11:0] dest [16];
    logic [31:0] value [16];
    int generation;
    int expect_error;              // 0 or 1, -1 for either
    bit readback;
    bit accepted;
    bit fenced;
    longint accept_edge;
    longint fence_cycle;
    logic [33:0] lines [$];        // unique lines of the group
  endclass

  class RowRead;
    logic [2:0] bank;
    logic [7:0] row;
    longint due;
    bit any [2];
    logic [31:0] allowed [2][3];
    int count [2];
    int version [2];
    bit settle [2];
  endclass

  class TileAccess;
    bit write;
    logic [7:0] row;
    logic [63:0] data;
  endclass

  class Bench;
    // SCOREBOARD STATE
    Group ld_queue [$];
    Group in_flight [16][$];
    Group all_groups [$];
    int groups_accepted = 0;           // since the last core reset
    int lines_expected = 0;
    int fences_seen = 0;
    longint fence_cycles [$];
    int ld_queue_depth = 2;
    bit readback_default = 1'b1;

    // TILE MEMORY MODEL
    logic [31:0] tile_value [4096];
    logic [31:0] tile_alt [4096];
    bit tile_has_alt [4096];
    bit tile_known [4096];
    int tile_pending [4096];
    logic [31:0] tile_pending_value [4096];
    bit tile_shader_window [4096];
    logic [31:0] tile_shader_value [4096];
    int tile_version [4096];

    TileAccess directed [8][$];
    logic [7:0] readback_rows [8][$];
    RowRead returns [8][$];
    logic [63:0] last_rdata [8];
    bit last_rdata_known [8];
    longint last_rdata_cycle [8];
    int shader_mode = 0;               // 0 idle, 1 random, 2 every bank, 3 six banks, the free pair turning every two cycles
    int shader_percent = 25;
    int shader_write_percent = 40;
    logic [7:0] shader_row_low = 8'd0;
    logic [7:0] shader_row_high = 8'd255;
    int shader_accesses = 0;
    longint own_access_due = 0;        // return cycle of the latest directed or read-back access

    // PASS-THROUGH MODEL
    int pt_mode = 1;                   // 0 idle, 1 random, 2 every cycle with the data inverted
    bit pt_history_valid [4];
    logic [271:0] pt_history_data [4];
    logic [271:0] pt_last_data = '0;
    bit pt_has_last = 1'b0;
    int pt_checked_cycles = 0;

    // RESET TRACKING
    int core_state = 1;                // 0 running, 1 pin low, 2 released, outputs not yet up
    longint core_release_cycle = 0;
    longint core_up_cycle = 0;
    bit tp_first_access_done = 1'b0;
    bit lite_in_reset = 1'b1;
    logic [40:0] cfg_outputs_last = '0;
    bit cfg_outputs_known = 1'b0;

    // FIRST ACCESSES AFTER A CORE RESET
    bit first_access_probe = 1'b0;
    longint first_ld_ready_cycle = -1;
    longint first_ld_accept_cycle = -1;

    // EXPECTED CONFIGURATION
    logic [31:0] expect_ctrl = CTRL_DEFAULT;

    event monitor_done;
    logic [33:0] fresh_line = 34'h0_4000_0000;

    // SETTINGS OF THE RUN
    real period_ns = 1.25;
    real skew_ns = 0.125;
    string test_name = "";
    int seed = 1;
    longint cycle_limit = 60000;

    virtual gsp_bench_if vif;
    L2Model l2;
    LiteDriver lite;

    function new(virtual gsp_bench_if bench_if, input real period);
      vif = bench_if;
      period_ns = period;
      skew_ns = period / 10.0;
      l2 = new(bench_if);
      lite = new(bench_if);
      lite.skew_ns = skew_ns;
      vif.core_rst_n = 1'b0;
      vif.lite_rst_n = 1'b0;
      vif.lite_run = 1'b0;
      vif.lite_phase = 1'b0;
      vif.ld_valid = 1'b0;
      vif.ld_base = '0;
      vif.ld_offset = '0;
      vif.ld_mask = '0;
      vif.ld_group = '0;
      vif.ld_format = '0;
      vif.ld_dest = '0;
      vif.tp_valid = '0;
      vif.tp_write = '0;
      vif.tp_addr = '0;
      vif.tp_wdata = '0;
      vif.pt_in_valid = 1'b0;
      vif.pt_in_data = '0;
    endfunction

    // DRIVE
    // Called a little after each core edge.
    task drive_step();
      if (bench_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        $display("BENCH FAIL");
        $finish;
      end
      l2.drive_step(bench_cycle);
      drive_load();
      drive_tile();
      drive_passthrough();
    endtask

    task drive_load();
      Group g;
      if (ld_queue.size() == 0) begin
        vif.ld_valid = 1'b0;
        vif.ld_base = 40'({rand32(), rand32()});
        vif.ld_mask = 16'(rand32());
        vif.ld_group = 4'(rand32());
        return;
      end
      g = ld_queue[0];
      vif.ld_valid = 1'b1;
      vif.ld_base = g.base;
      vif.ld_mask = g.mask;
      vif.ld_group = g.id;
      vif.ld_format = g.format;
      for (int i = 0; i < 16; i++) begin
        vif.ld_offset[32*i +: 32] = g.offset[i];
        vif.ld_dest[12*i +: 12] = g.dest[i];
      end
    endtask

    task drive_tile();
      TileAccess access;
      logic [2:0] free_bank;

      // destinations of a group whose fence shows now are read in this very cycle
      if (core_state == 0) begin
        for (int g = 0; g < 16; g++)
          if (vif.fence_done[g] && in_flight[g].size() > 0 && in_flight[g][0].readback)
            queue_group_readback(in_flight[g][0]);
      end

      free_bank = 3'(bench_cycle / 2);
      for (int b = 0; b < 8; b++) begin
        vif.tp_valid[b] = 1'b0;
        vif.tp_write[b] = rand32() % 2 == 1;
        vif.tp_addr[8*b +: 8] = 8'(rand32());
        vif.tp_wdata[64*b +: 64] = {rand32(), rand32()};
        if (core_state != 0 && !(core_state == 2 && vif.tp_ready))
          continue;
        if (first_access_probe && !tp_first_access_done && vif.tp_ready) begin
          vif.tp_valid[b] = 1'b1;
          vif.tp_write[b] = 1'b0;
          vif.tp_addr[8*b +: 8] = 8'(rand_below(256));
          own_access_due = bench_cycle + 3;
        end else if (readback_rows[b].size() > 0) begin
          vif.tp_valid[b] = 1'b1;
          vif.tp_write[b] = 1'b0;
          vif.tp_addr[8*b +: 8] = readback_rows[b].pop_front();
          own_access_due = bench_cycle + 3;
        end else if (directed[b].size() > 0) begin
          access = directed[b].pop_front();
          vif.tp_valid[b] = 1'b1;
          vif.tp_write[b] = access.write;
          vif.tp_addr[8*b +: 8] = access.row;
          vif.tp_wdata[64*b +: 64] = access.data;
          own_access_due = bench_cycle + 3;
        end else if ((shader_mode == 1 && chance(shader_percent)) || shader_mode == 2 ||
                     (shader_mode == 3 && 2'(b) != free_bank[1:0])) begin
          vif.tp_valid[b] = 1'b1;
          vif.tp_write[b] = chance(shader_write_percent);
          vif.tp_addr[8*b +: 8] = 8'(rand_range(shader_row_low, shader_row_high));
        end
      end
      if (first_access_probe && vif.tp_ready)
        tp_first_access_done = 1'b1;
    endtask

    task drive_passthrough();
      for (int k = 3; k > 0; k--) begin
        pt_history_valid[k] = pt_history_valid[k-1];
        pt_history_data[k] = pt_history_data[k-1];
      end
      case (pt_mode)
        1: begin
          vif.pt_in_valid = chance(70);
          for (int k = 0; k < 272; k += 32)
            vif.pt_in_data[k +: 32] = rand32();
        end
        2: begin
          vif.pt_in_valid = 1'b1;
          vif.pt_in_data = ~vif.pt_in_data;
        end
        default: begin
          vif.pt_in_valid = 1'b0;
        end
      endcase
      pt_history_valid[0] = vif.pt_in_valid;
      pt_history_data[0] = vif.pt_in_data;
    endtask

    // MONITOR
    // Called in the middle of each core cycle.
    task monitor_step();
      l2.sample_step(bench_cycle);
      watch_resets();
      if (core_state == 0) begin
        watch_load();
        watch_fences();
        watch_tile();
      end
      watch_passthrough();
      watch_config();
      -> monitor_done;
    endtask

    task watch_resets();
      logic [6:0] low_outputs;
      low_outputs = {vif.ld_ready, vif.tp_ready, |vif.tp_rvalid, vif.l2_arvalid, vif.l2_rready, |vif.fence_done, |vif.fence_error};
      if (!vif.core_rst_n) begin
        if (core_state == 0)
          drop_core_state();
        core_state = 1;
        if (bench_cycle > 4 && low_outputs != 0)
          fail($sformatf("core domain in reset but ld_ready %b tp_ready %b tp_rvalid %h l2_arvalid %b l2_rready %b fence_done %h fence_error %h",
                         vif.ld_ready, vif.tp_ready, vif.tp_rvalid, vif.l2_arvalid, vif.l2_rready, vif.fence_done, vif.fence_error));
      end else if (core_state == 1) begin
        core_state = 2;
        core_release_cycle = bench_cycle;
      end
      // the domain is up when its first ready output rises, and tp_ready may follow one cycle later
      if (core_state == 2) begin
        if (vif.tp_ready || vif.ld_ready || vif.l2_rready) begin
          core_state = 0;
          core_up_cycle = bench_cycle;
        end else if ({|vif.tp_rvalid, vif.l2_arvalid, |vif.fence_done, |vif.fence_error} != 0) begin
          fail("core domain valid outputs raised before any ready output after reset");
        end else if (bench_cycle - core_release_cycle > 12) begin
          fail("ready outputs still low 12 cycles after core_rst_n rose");
        end
      end
      if (core_state == 0 && !vif.tp_ready && bench_cycle > core_up_cycle)
        fail("tp_ready low while the core domain is out of reset");
      if (core_state == 0 && first_ld_ready_cycle < 0 && vif.ld_ready)
        first_ld_ready_cycle = bench_cycle;
    endtask

    // Everything in flight is dropped, and a fill that had not landed leaves the old or the new word.
    task drop_core_state();
      Group g;
      for (int id = 0; id < 16; id++) begin
        while (in_flight[id].size() > 0) begin
          g = in_flight[id].pop_front();
          for (int i = 0; i < 16; i++)
            if (g.mask[i])
              drop_pending_word(g.dest[i], g.value[i]);
        end
      end
      for (int b = 0; b < 8; b++) begin
        returns[b].delete();
        last_rdata_known[b] = 1'b0;
      end
      groups_accepted = 0;
      lines_expected = 0;
      first_ld_ready_cycle = -1;
      first_ld_accept_cycle = -1;
      tp_first_access_done = 1'b0;
    endtask

    task drop_pending_word(input logic [11:0] word, input logic [31:0] value);
      tile_pending[word]--;
      tile_version[word]++;
      if (tile_shader_window[word] || !tile_known[word] || tile_has_alt[word]) begin
        tile_known[word] = 1'b0;
      end else begin
        tile_alt[word] = value;
        tile_has_alt[word] = 1'b1;
      end
      tile_shader_window[word] = 1'b0;
    endtask

    task watch_load();
      Group g;
      if (!(vif.ld_valid && vif.ld_ready))
        return;
      g = ld_queue.pop_front();
      note($sformatf("ld accepts serial %0d id %0d mask %h format %0d lines %0d", g.serial, vif.ld_group, vif.ld_mask, vif.ld_format, g.lines.size()));
      g.accepted = 1'b1;
      g.accept_edge = bench_cycle + 1;
      in_flight[g.id].push_back(g);
      groups_accepted++;
      lines_expected += g.lines.size();
      if (first_ld_accept_cycle < 0)
        first_ld_accept_cycle = bench_cycle;
    endtask

    task watch_fences();
      Group g;
      for (int id = 0; id < 16; id++) begin
        if (vif.fence_error[id] && !vif.fence_done[id])
          fail($sformatf("fence_error[%0d] without fence_done", id));
        if (!vif.fence_done[id])
          continue;
        if (in_flight[id].size() == 0) begin
          fail($sformatf("fence_done[%0d] with no group %0d in flight", id, id));
          continue;
        end
        g = in_flight[id].pop_front();
        note($sformatf("fence id %0d serial %0d error %b", id, g.serial, vif.fence_error[id]));
        if (g.expect_error >= 0 && vif.fence_error[id] != g.expect_error[0])
          fail($sformatf("group %0d (serial %0d) fence_error %b, expected %0d", id, g.serial, vif.fence_error[id], g.expect_error));
        g.fenced = 1'b1;
        g.fence_cycle = bench_cycle;
        fences_seen++;
        fence_cycles.push_back(bench_cycle);
        for (int i = 0; i < 16; i++)
          if (g.mask[i])
            commit_word(g.dest[i], g.value[i]);
      end
    endtask

    task commit_word(input logic [11:0] word, input logic [31:0] value);
      tile_pending[word]--;
      tile_version[word]++;
      if (tile_shader_window[word]) begin
        tile_value[word] = value;
        tile_alt[word] = tile_shader_value[word];
        tile_has_alt[word] = 1'b1;
      end else begin
        tile_value[word] = value;
        tile_has_alt[word] = 1'b0;
      end
      tile_known[word] = 1'b1;
      tile_shader_window[word] = 1'b0;
    endtask

    task watch_tile();
      RowRead check;
      logic [63:0] data;
      logic [11:0] word;

      // returns
      for (int b = 0; b < 8; b++) begin
        data = vif.tp_rdata[64*b +: 64];
        if (returns[b].size() > 0 && returns[b][0].due == bench_cycle) begin
          check = returns[b].pop_front();
          if (!vif.tp_rvalid[b])
            fail($sformatf("tp_rvalid[%0d] low three cycles after the read of row %0d", b, check.row));
          note($sformatf("tp bank %0d returns row %0d data %h", b, check.row, data));
          check_row(check, data);
          last_rdata[b] = data;
          last_rdata_known[b] = 1'b1;
          last_rdata_cycle[b] = bench_cycle;
        end else begin
          if (vif.tp_rvalid[b])
            fail($sformatf("tp_rvalid[%0d] high with no read three cycles earlier", b));
          if (last_rdata_known[b] && data != last_rdata[b])
            fail($sformatf("tp_rdata bank %0d changed between reads", b));
        end
      end

      // requests of this cycle, accepted at the next edge
      for (int b = 0; b < 8; b++) begin
        if (!vif.tp_valid[b])
          continue;
        shader_accesses++;
        note($sformatf("tp bank %0d %s row %0d data %h", b, vif.tp_write[b] ? "write" : "read", vif.tp_addr[8*b +: 8], vif.tp_wdata[64*b +: 64]));
        if (vif.tp_write[b]) begin
          for (int h = 0; h < 2; h++) begin
            word = tile_word(3'(b), vif.tp_addr[8*b +: 8], h[0]);
            shader_write_word(word, vif.tp_wdata[64*b + 32*h +: 32]);
          end
        end else begin
          check = new;
          check.bank = 3'(b);
          check.row = vif.tp_addr[8*b +: 8];
          check.due = bench_cycle + 3;
          for (int h = 0; h < 2; h++)
            snapshot_word(check, h, tile_word(3'(b), check.row, h[0]));
          returns[b].push_back(check);
        end
      end
    endtask

    task shader_write_word(input logic [11:0] word, input logic [31:0] value);
      tile_version[word]++;
      if (tile_pending[word] > 0) begin
        tile_shader_window[word] = 1'b1;
        tile_shader_value[word] = value;
      end else begin
        tile_value[word] = value;
        tile_has_alt[word] = 1'b0;
        tile_known[word] = 1'b1;
      end
    endtask

    task snapshot_word(input RowRead check, input int h, input logic [11:0] word);
      check.count[h] = 0;
      check.any[h] = 1'b0;
      check.version[h] = tile_version[word];
      check.settle[h] = 1'b0;
      if (tile_pending[word] > 0) begin
        allow_value(check, h, tile_pending_value[word]);
        if (tile_shader_window[word]) begin
          allow_value(check, h, tile_shader_value[word]);
        end else if (!tile_known[word]) begin
          check.any[h] = 1'b1;
        end else begin
          allow_value(check, h, tile_value[word]);
          if (tile_has_alt[word])
            allow_value(check, h, tile_alt[word]);
        end
      end else if (!tile_known[word]) begin
        check.any[h] = 1'b1;
        check.settle[h] = 1'b1;
      end else begin
        allow_value(check, h, tile_value[word]);
        if (tile_has_alt[word]) begin
          allow_value(check, h, tile_alt[word]);
          check.settle[h] = 1'b1;
        end
      end
    endtask

    function void allow_value(input RowRead check, input int h, input logic [31:0] value);
      check.allowed[h][check.count[h]] = value;
      check.count[h] = check.count[h] + 1;
    endfunction

    task check_row(input RowRead check, input logic [63:0] data);
      logic [11:0] word;
      logic [31:0] value;
      bit ok;
      for (int h = 0; h < 2; h++) begin
        word = tile_word(check.bank, check.row, h[0]);
        value = data[32*h +: 32];
        ok = check.any[h];
        for (int k = 0; k < check.count[h]; k++)
          if (value == check.allowed[h][k])
            ok = 1'b1;
        if (!ok) begin
          if (check.count[h] > 1)
            fail($sformatf("tile word %0d (bank %0d row %0d) read %h, expected %h or %h", word, check.bank, check.row,
                           value, check.allowed[h][0], check.allowed[h][1]));
          else
            fail($sformatf("tile word %0d (bank %0d row %0d) read %h, expected %h", word, check.bank, check.row,
                           value, check.allowed[h][0]));
        end

        // a word that could hold one of two values holds the one read, if nothing touched it since
        if (ok && check.settle[h] && check.version[h] == tile_version[word] && tile_pending[word] == 0) begin
          tile_value[word] = value;
          tile_has_alt[word] = 1'b0;
          tile_known[word] = 1'b1;
        end
      end
    endtask

    task watch_passthrough();
      if (bench_cycle < 3)
        return;
      pt_checked_cycles++;
      if (vif.pt_out_valid !== pt_history_valid[2])
        fail($sformatf("pt_out_valid %b, pt_in_valid two cycles earlier was %b", vif.pt_out_valid, pt_history_valid[2]));
      if (pt_history_valid[2]) begin
        if (vif.pt_out_data !== pt_history_data[2])
          fail("pt_out_data is not pt_in_data of two cycles earlier");
        pt_last_data = pt_history_data[2];
        pt_has_last = 1'b1;
      end else if (pt_has_last && vif.pt_out_data !== pt_last_data) begin
        fail("pt_out_data changed without pt_out_valid");
      end
    endtask

    // Outputs of the configuration port may move only at lite_clk edges, or when its reset is asserted.
    task watch_config();
      logic [40:0] outputs;
      bit lite_edge;
      outputs = {vif.cfg_awready, vif.cfg_wready, vif.cfg_bvalid, vif.cfg_bresp, vif.cfg_arready, vif.cfg_rvalid, vif.cfg_rdata, vif.cfg_rresp};
      lite_edge = vif.lite_edge_time == vif.core_edge_time;
      if (!vif.lite_rst_n) begin
        lite_in_reset = 1'b1;
        if (bench_cycle > 4 && {vif.cfg_awready, vif.cfg_wready, vif.cfg_bvalid, vif.cfg_arready, vif.cfg_rvalid} != 0)
          fail("cfg_ ready or valid high while lite_rst_n is low");
      end else begin
        if (cfg_outputs_known && !lite_in_reset && !lite_edge && outputs !== cfg_outputs_last)
          fail($sformatf("cfg_ outputs changed at a core edge that is not a lite_clk edge (%h to %h)", cfg_outputs_last, outputs));
        if (lite_edge)
          lite_in_reset = 1'b0;
      end
      cfg_outputs_last = outputs;
      cfg_outputs_known = bench_cycle > 4;
    endtask

    // TEST HELPERS
    task tick(input int count = 1);
      repeat (count) @(monitor_done);
    endtask

    function logic [33:0] take_fresh_line(input int step = 1);
      logic [33:0] line;
      line = fresh_line;
      fresh_line = fresh_line + 34'(step);
      return line;
    endfunction

    function Group new_group(input int id, input logic [1:0] format);
      Group g;
      g = new;
      g.id = 4'(id);
      g.format = format;
      g.mask = '0;
      g.base = 40'({rand32(), rand32()});
      for (int i = 0; i < 16; i++) begin
        g.offset[i] = rand32();
        g.dest[i] = 12'(rand32());
        g.value[i] = '0;
      end
      g.generation = l2.generation;
      g.expect_error = 0;
      g.readback = readback_default;
      return g;
    endfunction

    // Points a lane at a byte of a line, which must lie less than 4 GB above the base.
    function void place_lane(input Group g, input int lane, input logic [33:0] line, input logic [5:0] byte_in_line);
      logic [39:0] address;
      address = {line, byte_in_line};
      g.offset[lane] = 32'(address - g.base);
      g.mask[lane] = 1'b1;
      if (40'(g.base + {8'd0, g.offset[lane]}) != address)
        fail($sformatf("bench: lane %0d cannot reach line %h from base %h", lane, line, g.base));
    endfunction

    function logic [5:0] random_byte(input logic [1:0] format, input bit aligned);
      logic [5:0] at;
      at = 6'(rand32());
      if (aligned && format == FORMAT_FP32)
        at[1:0] = 2'b00;
      if (aligned && format == FORMAT_FP16)
        at[0] = 1'b0;
      return at;
    endfunction

    function bit word_free(input Group g, input logic [11:0] word, input int lanes_done);
      if (tile_pending[word] > 0)
        return 1'b0;
      for (int i = 0; i < lanes_done; i++)
        if (g.mask[i] && g.dest[i] == word)
          return 1'b0;
      return 1'b1;
    endfunction

    function void random_dests(input Group g);
      logic [11:0] word;
      for (int i = 0; i < 16; i++) begin
        if (!g.mask[i])
          continue;
        do
          word = 12'(rand32());
        while (!word_free(g, word, i));
        g.dest[i] = word;
      end
    endfunction

    function void stride_dests(input Group g, input int start, input int stride);
      for (int i = 0; i < 16; i++)
        g.dest[i] = 12'(start + i * stride);
    endfunction

    function bit dests_free(input Group g);
      for (int i = 0; i < 16; i++)
        if (g.mask[i] && tile_pending[g.dest[i]] > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Works out the group's results from the L2 contents, claims its destinations and queues it for ld_.
    task issue(input Group g);
      logic [39:0] address;
      logic [511:0] data;
      bit seen;
      int waited;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < i; j++)
          if (g.mask[i] && g.mask[j] && g.dest[i] == g.dest[j])
            fail($sformatf("bench: lanes %0d and %0d share a destination", i, j));
      g.lines.delete();
      for (int i = 0; i < 16; i++) begin
        if (!g.mask[i])
          continue;
        address = 40'(g.base + {8'd0, g.offset[i]});
        data = l2.line_data(address[39:6], g.generation);
        g.value[i] = convert_element(g.format, data, address[5:0]);
        seen = 1'b0;
        foreach (g.lines[k])
          if (g.lines[k] == address[39:6])
            seen = 1'b1;
        if (!seen)
          g.lines.push_back(address[39:6]);
      end
      waited = 0;
      while (!dests_free(g) || ld_queue.size() >= ld_queue_depth) begin
        tick();
        waited++;
        if (waited > 6000) begin
          fail("bench: group could not be queued for 6000 cycles");
          return;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (!g.mask[i])
          continue;
        tile_pending[g.dest[i]]++;
        tile_pending_value[g.dest[i]] = g.value[i];
        tile_shader_window[g.dest[i]] = 1'b0;
      end
      g.serial = all_groups.size();
      all_groups.push_back(g);
      ld_queue.push_back(g);
    endtask

    function int groups_in_flight();
      int count;
      count = ld_queue.size();
      for (int id = 0; id < 16; id++)
        count += in_flight[id].size();
      return count;
    endfunction

    // Background shader traffic may go on, so only the bench's own accesses must have returned.
    function bit tile_port_idle();
      for (int b = 0; b < 8; b++)
        if (directed[b].size() > 0 || readback_rows[b].size() > 0)
          return 1'b0;
      return bench_cycle > own_access_due;
    endfunction

    function string tile_port_state();
      string state;
      state = "";
      for (int b = 0; b < 8; b++)
        if (directed[b].size() > 0 || readback_rows[b].size() > 0 || returns[b].size() > 0)
          state = {state, $sformatf(" bank %0d: %0d directed, %0d read back, %0d returns (first due %0d)", b,
                   directed[b].size(), readback_rows[b].size(), returns[b].size(),
                   returns[b].size() > 0 ? returns[b][0].due : 0)};
      return state;
    endfunction

    task wait_group(input Group g, input int limit = 5000);
      int waited;
      waited = 0;
      while (!g.fenced) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("group %0d (serial %0d) got no fence in %0d cycles", g.id, g.serial, limit));
          return;
        end
      end
    endtask

    task wait_quiet(input int limit = 6000);
      int waited;
      waited = 0;
      while (groups_in_flight() > 0 || l2.outstanding > 0 || !tile_port_idle()) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("not quiet after %0d cycles: %0d groups and %0d L2 reads outstanding, tile port %s",
                         limit, groups_in_flight(), l2.outstanding, tile_port_state()));
          return;
        end
      end
    endtask

    task wait_reads(input int count, input int limit = 2000);
      int waited;
      waited = 0;
      while (l2.outstanding < count) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("only %0d L2 reads outstanding after %0d cycles, expected %0d", l2.outstanding, limit, count));
          return;
        end
      end
    endtask

    task wait_accepted(input Group g, input int limit = 2000);
      int waited;
      waited = 0;
      while (!g.accepted) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail($sformatf("group %0d (serial %0d) not accepted at ld_ in %0d cycles", g.id, g.serial, limit));
          return;
        end
      end
    endtask

    function void queue_group_readback(input Group g);
      for (int i = 0; i < 16; i++)
        if (g.mask[i])
          readback_rows[tile_bank(g.dest[i])].push_front(tile_row(g.dest[i]));
    endfunction

    task dump_tile();
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 256; r++)
          readback_rows[b].push_back(8'(r));
      wait_quiet();
    endtask

    task shader_write_row(input logic [2:0] bank, input logic [7:0] row, input logic [63:0] data);
      TileAccess access;
      access = new;
      access.write = 1'b1;
      access.row = row;
      access.data = data;
      directed[bank].push_back(access);
    endtask

    task shader_read_row(input logic [2:0] bank, input logic [7:0] row);
      TileAccess access;
      access = new;
      access.write = 1'b0;
      access.row = row;
      access.data = '0;
      directed[bank].push_back(access);
    endtask

    // Reads one word through the tile port and returns what came back.
    task read_word(input logic [11:0] word, output logic [31:0] value);
      logic [2:0] bank;
      longint previous;
      bank = tile_bank(word);
      previous = last_rdata_known[bank] ? last_rdata_cycle[bank] : -1;
      shader_read_row(bank, tile_row(word));
      for (int n = 0; n < 20 && (!last_rdata_known[bank] || last_rdata_cycle[bank] == previous); n++)
        tick();
      value = last_rdata[bank][32*word[0] +: 32];
    endtask

    task tile_init();
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 256; r++)
          shader_write_row(3'(b), 8'(r), {rand32(), rand32()});
      wait_quiet();
    endtask

    // CONFIGURATION ACCESS
    task csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                             input logic [1:0] expect_response = RESP_OKAY);
      logic [1:0] response;
      lite.write(address, data, strobes, rand_below(3), response);
      if (response != expect_response)
        fail($sformatf("cfg write to %h gave response %0d, expected %0d", address, response, expect_response));
    endtask

    task write_in_order(input logic [11:0] address, input logic [31:0] data, input int order);
      logic [1:0] response;
      lite.write(address, data, 4'hF, order, response);
      if (response != RESP_OKAY)
        fail($sformatf("cfg write to %h in order %0d gave response %0d", address, order, response));
    endtask

    task csr_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expect_response = RESP_OKAY);
      logic [1:0] response;
      lite.read(address, data, response);
      if (response != expect_response)
        fail($sformatf("cfg read of %h gave response %0d, expected %0d", address, response, expect_response));
    endtask

    task csr_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] data;
      csr_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("register %h read %h, expected %h", address, data & mask, value & mask));
    endtask

    // Changes L2_ATTR and lets the reads around the change carry either value.
    task set_attr(input logic [6:0] value);
      l2.other_cache = l2.expect_cache;
      l2.other_prot = l2.expect_prot;
      l2.attr_either = 1'b1;
      l2.expect_cache = value[3:0];
      l2.expect_prot = value[6:4];
      csr_write(REG_L2_ATTR, {25'd0, value});
      tick(4);
      l2.attr_either = 1'b0;
    endtask

    task check_counters(input string where);
      logic [31:0] groups;
      logic [31:0] lines;
      logic [31:0] hits;
      logic [31:0] misses;
      csr_read(REG_GROUPS, groups);
      csr_read(REG_LINES, lines);
      csr_read(REG_HITS, hits);
      csr_read(REG_MISSES, misses);
      if (groups != groups_accepted)
        fail($sformatf("%s: GROUPS %0d, expected %0d", where, groups, groups_accepted));
      if (lines != lines_expected)
        fail($sformatf("%s: LINES %0d, expected %0d", where, lines, lines_expected));
      if (misses != l2.total_reads)
        fail($sformatf("%s: MISSES %0d, but L2 saw %0d reads", where, misses, l2.total_reads));
      if (hits + misses != lines)
        fail($sformatf("%s: HITS %0d + MISSES %0d is not LINES %0d", where, hits, misses, lines));
    endtask

    task check_idle_status(input string where);
      logic [31:0] status;
      csr_read(REG_STATUS, status);
      if (status != 0)
        fail($sformatf("%s: STATUS %h while idle", where, status));
    endtask

    // RESETS
    task pulse_core_reset(input int cycles);
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.core_rst_n = 1'b0;
      tick(cycles);
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.core_rst_n = 1'b1;
      l2.total_reads = 0;
      l2.error_lines = 0;
    endtask

    task wait_core_up(input int limit = 40);
      int waited;
      waited = 0;
      while (core_state != 0) begin
        tick();
        waited++;
        if (waited > limit) begin
          fail("core domain did not come out of reset");
          return;
        end
      end
    endtask

    task pulse_lite_reset(input int lite_cycles);
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.lite_rst_n = 1'b0;
      lite.abandon();
      repeat (lite_cycles)
        @(posedge vif.lite_clk);
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.lite_rst_n = 1'b1;
      expect_ctrl = CTRL_DEFAULT;
    endtask

    task start_bench();
      for (int w = 0; w < 4096; w++) begin
        tile_value[w] = '0;
        tile_alt[w] = '0;
        tile_has_alt[w] = 1'b0;
        tile_known[w] = 1'b0;
        tile_pending[w] = 0;
        tile_pending_value[w] = '0;
        tile_shader_window[w] = 1'b0;
        tile_shader_value[w] = '0;
        tile_version[w] = 0;
      end
      for (int b = 0; b < 8; b++) begin
        last_rdata[b] = '0;
        last_rdata_known[b] = 1'b0;
        last_rdata_cycle[b] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        pt_history_valid[k] = 1'b0;
        pt_history_data[k] = '0;
      end
      if (self_check_conversions() != 0)
        fail("bench conversion functions disagree with their spot values");
      vif.lite_run = 1'b1;
      vif.core_rst_n = 1'b0;
      vif.lite_rst_n = 1'b0;
      repeat (10)
        @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.core_rst_n = 1'b1;
      vif.lite_rst_n = 1'b1;
      wait_core_up();
      tick();
      tile_init();
    endtask

    task finish_bench();
      wait_quiet();
      if (groups_in_flight() != 0)
        fail("groups still in flight at the end of the run");
      if (whole_run_duty)
        report_duty(1'b1);
      $display("run %s: %0d groups, %0d fences, %0d L2 reads (at most %0d outstanding), %0d beats, %0d shader accesses, %0d pass-through cycles checked",
               test_name, all_groups.size(), fences_seen, l2.total_reads, l2.max_outstanding, l2.beats_taken, shader_accesses, pt_checked_cycles);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // MACRO DUTY
    // The share of cycles in which each SRAM macro is enabled, from the counters of the probes
    // that tests/workload_duty.sh binds into the macro models.
    string duty_names [14] = '{"line_low", "line_high", "tag0", "tag1", "waiter0", "waiter1", "bank0",
                               "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7"};
    longint duty_start_cycle = 0;
    longint duty_start_busy [$];
    longint duty_start_reads [$];
    longint duty_start_writes [$];
    bit whole_run_duty = 1'b0;         // finish_bench also prints the duty over the whole run

    function bit path_has(input string path, input string part);
      for (int k = 0; k + part.len() <= path.len(); k++)
        if (path.substr(k, k + part.len() - 1) == part)
          return 1'b1;
      return 1'b0;
    endfunction

    // Instance names in the RTL and in the netlist share these parts.
    function string macro_part(input string name);
      case (name)
        "line_low": return "u_line_low";
        "line_high": return "u_line_high";
        "tag0": return "g_tag[0]";
        "tag1": return "g_tag[1]";
        "waiter0": return "g_waiter[0]";
        "waiter1": return "g_waiter[1]";
        default: return $sformatf("g_bank[%s]", name.substr(4, 4));
      endcase
    endfunction

    task start_duty();
      duty_start_cycle = bench_cycle;
      duty_start_busy = macro_busy;
      duty_start_reads = macro_reads;
      duty_start_writes = macro_writes;
    endtask

    // Prints FIGURE lines for the span since start_duty, or plain lines for the whole run. The
    // bench that sign-off builds has no probes, and a netlist may lack the name parts above, so
    // such a run gets a note in place of the figures and still passes.
    task report_duty(input bit whole_run);
      longint cycles;
      longint busy;
      longint reads;
      longint writes;
      int found;
      cycles = whole_run ? bench_cycle : bench_cycle - duty_start_cycle;
      if (macro_path.size() == 0 || duty_start_busy.size() != macro_path.size()) begin
        if (!whole_run)
          $display("note: no SRAM macro probe in this build, so no duty is reported (tests/workload_duty.sh adds them)");
        return;
      end
      foreach (duty_names[n]) begin
        found = -1;
        foreach (macro_path[k])
          if (path_has(macro_path[k], macro_part(duty_names[n])))
            found = k;
        if (found < 0) begin
          $display("note: no SRAM macro probe matches %s, so its duty is not reported", duty_names[n]);
          continue;
        end
        busy = macro_busy[found];
        reads = macro_reads[found];
        writes = macro_writes[found];
        if (!whole_run) begin
          busy -= duty_start_busy[found];
          reads -= duty_start_reads[found];
          writes -= duty_start_writes[found];
        end
        if (whole_run) begin
          $display("duty %s over the whole run: %0d of %0d cycles, %0d reads, %0d writes", duty_names[n],
                   busy, cycles, reads, writes);
        end else begin
          $display("duty %s: %0d of %0d cycles, %0d reads, %0d writes", duty_names[n], busy, cycles, reads, writes);
          $display("FIGURE duty_%s %0.3f", duty_names[n], real'(busy) / real'(cycles));
        end
      end
    endtask

    // GROUP SHAPES
    function Group coalesced_group(input int id, input logic [1:0] format, input logic [33:0] line);
      Group g;
      int size;
      g = new_group(id, format);
      g.base = {line, 6'd0} - 40'(rand_below(4096));
      size = format == FORMAT_FP32 ? 4 : format == FORMAT_FP16 ? 2 : 1;
      for (int i = 0; i < 16; i++)
        place_lane(g, i, line, 6'(i * size));
      random_dests(g);
      return g;
    endfunction

    function Group spread_group(input int id, input logic [1:0] format, input logic [15:0] mask,
                                          input int line_count, input bit aligned);
      Group g;
      logic [33:0] lines [16];
      g = new_group(id, format);
      for (int k = 0; k < line_count; k++)
        lines[k] = take_fresh_line(1 + rand_below(3));
      g.base = {lines[0], 6'd0} - 40'(rand_below(1 << 20));
      for (int i = 0; i < 16; i++)
        if (mask[i])
          place_lane(g, i, lines[rand_below(line_count)], random_byte(format, aligned));
      random_dests(g);
      return g;
    endfunction

    // Puts every lane on its own line in g.lines order, used where the line count must be exact.
    function Group distinct_line_group(input int id, input logic [1:0] format, input logic [15:0] mask, input int step);
      Group g;
      logic [33:0] line;
      g = new_group(id, format);
      line = take_fresh_line(0);
      g.base = {line, 6'd0} - 40'(rand_below(64));
      for (int i = 0; i < 16; i++)
        if (mask[i])
          place_lane(g, i, take_fresh_line(step), random_byte(format, 1'b1));
      random_dests(g);
      return g;
    endfunction

    // Checks the bound from the edge that took a line's last beat to the fence of its single-lane group.
    task check_fill_latency(input Group g, input string where);
      logic [33:0] line;
      longint last_beat;
      line = g.lines[0];
      if (!l2.last_beat_edge.exists(line)) begin
        fail($sformatf("%s: no last beat recorded for line %h", where, line));
        return;
      end
      last_beat = l2.last_beat_edge[line];
      if (g.fence_cycle - last_beat > 8)
        fail($sformatf("%s: fence_done %0d edges after the last beat, the bound is 8", where, g.fence_cycle - last_beat));
      else
        $display("%s: fence_done %0d edges after the last beat", where, g.fence_cycle - last_beat);
    endtask

    // TEST: FORMATS
    task test_formats();
      Group g;
      logic [15:0] mask;
      int id;

      // isolated single-lane groups
      l2.latency_min = 10;
      l2.latency_max = 10;
      for (int n = 0; n < 16; n++) begin
        g = spread_group(n, 2'(n), 16'(1) << rand_below(16), 1, 1'b0);
        issue(g);
        wait_group(g);
        wait_quiet();
        check_fill_latency(g, $sformatf("isolated lane, format %0d", n % 4));
      end

      // lane patterns
      l2.latency_min = 4;
      l2.latency_max = 30;
      l2.order_mode = 1;
      id = 0;
      for (int format = 0; format < 4; format++) begin
        issue(coalesced_group(id++ % 16, 2'(format), take_fresh_line(3)));
        for (int lane = 0; lane < 16; lane++)
          issue(spread_group(id++ % 16, 2'(format), 16'(1) << lane, 1, 1'b1));
        for (int n = 0; n < 6; n++) begin
          mask = 16'(rand32());
          if (mask == 0)
            mask = 16'h8001;
          issue(spread_group(id++ % 16, 2'(format), mask, 1 + rand_below(6), n[0]));
        end
        issue(spread_group(id++ % 16, 2'(format), 16'hFFFF, 1, 1'b0));
        issue(distinct_line_group(id++ % 16, 2'(format), 16'hFFFF, 1));
        issue(distinct_line_group(id++ % 16, 2'(format), 16'hA5C3, 37));
        g = new_group(id++ % 16, 2'(format));
        g.base = 40'hFF_FFFF_FFC0 - 40'(rand_below(128));
        for (int i = 0; i < 16; i++) begin
          g.offset[i] = 32'(i * 16 + rand_below(16));
          g.mask[i] = 1'b1;
        end
        random_dests(g);
        issue(g);
      end
      wait_quiet();
      dump_tile();

      // every code of the three narrow formats, from the reference model's tables
      readback_default = 1'b0;
      check_vector_files();
      readback_default = 1'b1;
    endtask

    // Tables of the reference model hold the input code above bit 32 and the FP32 result below it.
    logic [63:0] vectors [65536];

    task check_vector_files();
      string names [3];
      logic [1:0] formats [3];
      int file;
      int count;
      names[0] = "tests/cases/convert_fp16.hex";
      names[1] = "tests/cases/convert_unorm8.hex";
      names[2] = "tests/cases/convert_snorm8.hex";
      formats[0] = FORMAT_FP16;
      formats[1] = FORMAT_UNORM8;
      formats[2] = FORMAT_SNORM8;
      for (int f = 0; f < 3; f++) begin
        file = $fopen(names[f], "r");
        if (file == 0) begin
          fail($sformatf("vector file %s is missing", names[f]));
          continue;
        end
        $fclose(file);
        for (int k = 0; k < 65536; k++)
          vectors[k] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh(names[f], vectors);
        count = 0;
        while (count < 65536 && vectors[count][63:48] == 16'h0000)
          count++;
        if (count == 0)
          fail($sformatf("vector file %s holds no vector", names[f]));
        $display("checking %0d vectors of %s", count, names[f]);
        vector_groups(formats[f], count);
      end
    endtask

    task vector_groups(input logic [1:0] format, input int count);
      logic [511:0] data;
      logic [33:0] first_line;
      logic [31:0] expected;
      Group g;
      int size;
      int per_line;
      size = format == FORMAT_FP16 ? 2 : 1;
      per_line = 64 / size;
      first_line = take_fresh_line(count / per_line + 2);
      data = '0;
      for (int k = 0; k < count; k++) begin
        expected = convert_element(format, {496'd0, vectors[k][47:32]}, 6'd0);
        if (expected != vectors[k][31:0])
          fail($sformatf("vector %0d: code %h gives %h in the bench model and %h in the file", k, vectors[k][47:32], expected, vectors[k][31:0]));
        if (size == 2)
          data[16*(k % per_line) +: 16] = vectors[k][47:32];
        else
          data[8*(k % per_line) +: 8] = vectors[k][39:32];
        if (k % per_line == per_line - 1 || k == count - 1) begin
          l2.override_data[first_line + 34'(k / per_line)] = data;
          data = '0;
        end
      end
      for (int n = 0; n * 16 < count; n++) begin
        g = new_group(n % 16, format);
        g.base = {first_line, 6'd0};
        for (int i = 0; i < 16; i++) begin
          g.offset[i] = 32'((n * 16 + i) * size);
          g.mask[i] = n * 16 + i < count;
          g.dest[i] = 12'(n * 16 + i);
        end
        issue(g);
        for (int i = 0; i < 16; i++)
          if (g.mask[i] && g.value[i] != vectors[n * 16 + i][31:0])
            fail($sformatf("bench: vector %0d expected value lost", n * 16 + i));
        if (n % 256 == 255) begin
          wait_quiet();
          dump_tile();
        end
      end
      wait_quiet();
      dump_tile();
    endtask

    // TEST: THROUGHPUT
    task test_throughput();
      Group g;
      Group recent [$];
      int pitches [3];
      int strides [3];
      int pitch_lines;
      int stride;
      int count;
      int warmup;
      int index;
      logic [33:0] line;
      logic [33:0] lines [4];
      logic [33:0] lowest;
      real figure;
      pitches[0] = 1;
      pitches[1] = 32;
      pitches[2] = 64;
      strides[0] = 1;
      strides[1] = 8;
      strides[2] = 16;
      readback_default = 1'b0;
      shader_mode = 0;
      ld_queue_depth = 4;
      l2.latency_min = 20;
      l2.latency_max = 20;
      l2.order_mode = 0;
      count = 288;
      warmup = 16;
      index = 0;
      for (int phase = 0; phase < 9; phase++) begin
        pitch_lines = pitches[phase % 3];
        stride = strides[phase / 3];
        for (int n = 0; n < count / 9; n++) begin
          g = new_group(index % 16, 2'(rand_below(4)));
          line = take_fresh_line(pitch_lines * 4);
          for (int k = 0; k < 4; k++)
            lines[k] = line + 34'(k * pitch_lines);

          // every fourth group takes one line of a group six back, which is resident by then
          if (index % 4 == 3 && recent.size() >= 6)
            lines[rand_below(4)] = recent[recent.size() - 6].lines[rand_below(4)];
          lowest = lines[0];
          for (int k = 1; k < 4; k++)
            if (lines[k] < lowest)
              lowest = lines[k];
          g.base = {lowest, 6'd0} - 40'(rand_below(1 << 16));
          for (int i = 0; i < 16; i++)
            place_lane(g, i, lines[i % 4], random_byte(g.format, 1'b1));
          stride_dests(g, (index % stride) + 16 * stride * (index / stride), stride);
          issue(g);
          recent.push_back(g);
          if (recent.size() > 8)
            void'(recent.pop_front());
          index++;
        end
      end
      wait_quiet();
      figure = real'(fence_cycles[fence_cycles.size() - 1] - fence_cycles[warmup - 1]) / real'(fence_cycles.size() - warmup);
      $display("throughput: %0d groups, window of %0d fences over %0d cycles", index, fence_cycles.size() - warmup,
               fence_cycles[fence_cycles.size() - 1] - fence_cycles[warmup - 1]);
      $display("FIGURE group_cycles %0.2f", figure);
      dump_tile();
    endtask

    // TEST: WORKLOAD
    // Lane c of every group reads a line of its own column of the address space, and the columns
    // lie 2 MB apart, so the lines of a group reach the merge table in lane order. Five lanes of
    // a group take new lines and the other eleven reuse lines that their column read at least four
    // groups earlier, so misses and resident hits alternate. Every new line is placed in the next
    // set in turn, which keeps the two ways of a set from filling with pending lines.
    task test_workload();
      Group g;
      int bank_words [8][$];
      int next_word [8];
      logic [33:0] new_lines [16][$];
      int new_groups [16][$];
      logic [33:0] shared_line;
      logic [33:0] first_line;
      logic [33:0] line;
      int column_lines;
      int groups;
      int window;
      int sets_used;
      int bank;
      int found;
      int counts [3];
      for (int w = 0; w < 4096; w++)
        if (tile_row(12'(w)) < 128)
          bank_words[tile_bank(12'(w))].push_back(w);
      for (int b = 0; b < 8; b++)
        next_word[b] = 0;
      readback_default = 1'b0;
      ld_queue_depth = 4;
      l2.latency_min = 16;
      l2.latency_max = 16;
      l2.order_mode = 0;
      pt_mode = 2;
      shader_mode = 3;
      shader_write_percent = 50;
      shader_row_low = 8'd128;
      shader_row_high = 8'd255;
      column_lines = 32768;
      groups = 192;
      first_line = take_fresh_line(16 * column_lines + 32);
      first_line = {first_line[33:5] + 29'd1, 5'd0};
      sets_used = 0;
      counts = '{0, 0, 0};
      tick(8);
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      start_duty();

      // The first four groups have nothing to reuse, so L2 sends their beats one a cycle. After
      // that a beat comes at most every other cycle, and the cycles between beats are the ones in
      // which line-buffer macro 0 can be read for a resident hit.
      l2.beat_spacing = 1;
      fork
        begin
          while (l2.beats_taken < 128)
            tick();
          l2.beat_spacing = 2;
        end
      join_none

      for (int n = 0; n < groups; n++) begin
        g = new_group(n % 16, 2'(rand_below(4)));
        g.base = {first_line, 6'd0};
        window = n / 12;
        for (int c = 0; c < 16; c++) begin
          found = -1;
          for (int k = new_groups[c].size() - 1; k >= 0 && found < 0; k--)
            if (new_groups[c][k] <= n - 4)
              found = k;

          // Lane 5 of every group in an even window of twelve groups reads one shared line. L2
          // holds its read back until all twelve have added a record, so records 6 to 11 of the
          // line go to waiter macro 1.
          if (c == 5 && window % 2 == 0) begin
            if (n % 12 == 0) begin
              shared_line = first_line + 34'(c * column_lines + 32 * (groups + window));
              shared_line = shared_line + 34'(5'(sets_used) ^ line_set(shared_line));
              sets_used++;
              l2.slow_plan[shared_line] = 240;
            end
            line = shared_line;
            counts[2]++;
          end else if ((5 * c + n) % 16 < 5 || found < 0) begin
            line = first_line + 34'(c * column_lines + 32 * n);
            line = line + 34'(5'(sets_used) ^ line_set(line));
            sets_used++;
            new_lines[c].push_back(line);
            new_groups[c].push_back(n);
            counts[0]++;
          end else begin
            line = new_lines[c][found];
            counts[1]++;
          end
          place_lane(g, c, line, random_byte(g.format, 1'b1));

          // destinations turn round the banks from group to group
          bank = (c + n) % 8;
          g.dest[c] = 12'(bank_words[bank][next_word[bank]]);
          next_word[bank] = (next_word[bank] + 1) % bank_words[bank].size();
        end
        issue(g);
        if (g.lines.size() != 16)
          fail($sformatf("workload group %0d touches %0d lines, not one per lane", n, g.lines.size()));
      end
      while (groups_in_flight() > 0)
        tick();
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      $display("workload: %0d lanes on new lines, %0d on lines of earlier groups, %0d on shared lines",
               counts[0], counts[1], counts[2]);
      report_duty(1'b0);
      shader_mode = 0;
      pt_mode = 1;
      l2.beat_spacing = 1;
      wait_quiet();
      dump_tile();
      whole_run_duty = 1'b1;
    endtask

    // TEST: CORE RESET
    task test_core_reset();
      Group g;
      Group held_groups [$];
      Group again;
      int reads_before [$];
      int waited;
      set_attr(7'h5A);
      shader_mode = 1;
      shader_write_percent = 30;
      l2.latency_min = 8;
      l2.latency_max = 40;
      l2.order_mode = 1;

      // warm traffic, then 48 misses against an L2 that holds every response
      for (int n = 0; n < 6; n++)
        issue(spread_group(n, 2'(n), 16'(rand32()), 4, 1'b0));
      wait_quiet();
      l2.hold = 1'b1;
      for (int n = 0; n < 3; n++) begin
        g = distinct_line_group(n, 2'(rand_below(4)), 16'hFFFF, 1);
        issue(g);
        held_groups.push_back(g);
      end
      wait_reads(32);
      tick(10);
      if (l2.outstanding != 32)
        fail($sformatf("%0d reads outstanding with 48 misses waiting, expected 32", l2.outstanding));

      // more groups until one is held at ld_, so a request is offered while the reset falls
      offer_until_held(3, g);
      first_access_probe = 1'b1;
      pulse_core_reset(3);
      l2.hold = 1'b0;
      wait_core_up();
      tick();
      if (first_ld_ready_cycle < 0)
        fail("ld_ready not high in the first cycle after the core reset");
      else if (first_ld_accept_cycle != first_ld_ready_cycle)
        fail($sformatf("request offered through the reset accepted in cycle %0d, ld_ready first high in cycle %0d",
                       first_ld_accept_cycle, first_ld_ready_cycle));
      wait_group(g);
      first_access_probe = 1'b0;

      // the same lines miss again after the reset
      foreach (held_groups[k]) begin
        again = new_group(int'(held_groups[k].id), held_groups[k].format);
        again.base = held_groups[k].base;
        again.mask = held_groups[k].mask;
        for (int i = 0; i < 16; i++) begin
          again.offset[i] = held_groups[k].offset[i];
          again.dest[i] = held_groups[k].dest[i];
        end
        foreach (held_groups[k].lines[j])
          reads_before.push_back(l2.reads_of(held_groups[k].lines[j]));
        issue(again);
      end
      wait_quiet();
      waited = 0;
      foreach (held_groups[k])
        foreach (held_groups[k].lines[j]) begin
          if (l2.reads_of(held_groups[k].lines[j]) != reads_before[waited] + 1)
            fail($sformatf("line %h not read again from L2 after the core reset", held_groups[k].lines[j]));
          waited++;
        end
      dump_tile();
      check_counters("after core reset");
      csr_expect(REG_L2_ATTR, 32'h5A);
      csr_expect(REG_CTRL, expect_ctrl);

      // reset falling while l2_arvalid waits for l2_arready and a request is offered
      l2.arready_block = 1'b1;
      g = distinct_line_group(5, FORMAT_FP16, 16'h00FF, 1);
      issue(g);
      waited = 0;
      while (!vif.l2_arvalid) begin
        tick();
        if (++waited > 200) begin
          fail("l2_arvalid never rose");
          break;
        end
      end
      offer_until_held(6, g);
      if (!vif.l2_arvalid)
        fail("l2_arvalid fell while l2_arready was low");
      pulse_core_reset(2);
      l2.arready_block = 1'b0;
      wait_core_up();
      for (int n = 0; n < 8; n++)
        issue(spread_group(n, 2'(n), 16'(rand32()) | 16'h1, 3, 1'b0));
      wait_quiet();
      dump_tile();
      check_counters("after second core reset");

      // reset falling while ld_ready is high and the shader reads every bank
      shader_mode = 2;
      shader_write_percent = 0;
      for (int n = 0; n < 4; n++)
        issue(spread_group(n, 2'(n), 16'hFFFF, 2, 1'b0));
      waited = 0;
      while (!vif.ld_ready || waited < 6) begin
        tick();
        waited++;
        if (waited > 400) begin
          fail("ld_ready stayed low");
          break;
        end
      end
      pulse_core_reset(2);
      shader_mode = 1;
      shader_write_percent = 30;
      wait_core_up();
      for (int n = 0; n < 4; n++)
        issue(spread_group(n, 2'(n), 16'(rand32()) | 16'h2, 2, 1'b1));
      wait_quiet();
      dump_tile();
      check_counters("after third core reset");
      case_reset_old_beats();
    endtask

    // Queues groups until one has waited at ld_ for eight cycles, and returns that one.
    task offer_until_held(input int first_id, output Group held);
      int id;
      int waited;
      id = first_id;
      waited = 0;
      held = null;
      while (waited < 8) begin
        if (ld_queue.size() == 0) begin
          issue(spread_group(id % 16, 2'(rand_below(4)), 16'hFFFF, 4, 1'b1));
          id++;
          waited = 0;
          if (id > first_id + 20) begin
            fail("ld_ready never fell with the L2 reads held");
            return;
          end
        end
        tick();
        waited++;
      end
      held = ld_queue[0];
    endtask

    // TEST: LITE RESET
    bit background_traffic = 1'b0;
    int background_groups = 0;

    task run_background_traffic();
      Group g;
      while (background_traffic) begin
        g = spread_group(rand_below(16), 2'(rand_below(4)), 16'(rand32()) | 16'h0100, 1 + rand_below(4), chance(50));
        if (chance(30))
          g = coalesced_group(rand_below(16), 2'(rand_below(4)), resident_pool[rand_below(4)]);
        issue(g);
        background_groups++;
        tick(rand_below(6));
      end
    endtask

    logic [33:0] resident_pool [4];

    task test_lite_reset();
      logic [31:0] data;
      logic [1:0] response;
      Group g;
      int reads_before;
      for (int k = 0; k < 4; k++)
        resident_pool[k] = take_fresh_line(5);
      l2.latency_min = 6;
      l2.latency_max = 30;
      l2.order_mode = 1;
      shader_mode = 1;
      csr_write(REG_CTRL, 32'h0);
      expect_ctrl = 32'h0;
      set_attr(7'h25);
      background_traffic = 1'b1;
      fork
        run_background_traffic();
      join_none
      tick(200);

      // reset with a write address accepted and its data never sent
      lite.write_address_only(REG_L2_ATTR);
      l2.other_cache = 4'h5;
      l2.other_prot = 3'h2;
      l2.attr_either = 1'b1;
      l2.expect_cache = L2_ATTR_DEFAULT[3:0];
      l2.expect_prot = L2_ATTR_DEFAULT[6:4];
      pulse_lite_reset(3);

      // the first access after the reset, offered at the first lite edge
      lite.read(REG_CTRL, data, response);
      if (response != RESP_OKAY || data != CTRL_DEFAULT)
        fail($sformatf("first CTRL read after the lite reset gave %h response %0d, expected %h", data, response, CTRL_DEFAULT));
      l2.attr_either = 1'b0;
      csr_expect(REG_L2_ATTR, L2_ATTR_DEFAULT);
      csr_expect(REG_ID, ID_VALUE);
      tick(300);

      // reset with a write response not taken
      lite.write_without_response(REG_CTRL, 32'h0);
      tick(4);
      pulse_lite_reset(2);
      tick(20);
      csr_expect(REG_CTRL, CTRL_DEFAULT);

      // reset while an invalidation may be in progress
      tick(100);
      background_traffic = 1'b0;
      wait_quiet();
      g = coalesced_group(1, FORMAT_FP32, resident_pool[0]);
      issue(g);
      wait_quiet();
      reads_before = l2.reads_of(resident_pool[0]);
      csr_write(REG_INVALIDATE, 32'h1);
      pulse_lite_reset(2);
      wait_invalidate_done();
      g = coalesced_group(2, FORMAT_FP32, resident_pool[0]);
      issue(g);
      wait_quiet();
      if (l2.reads_of(resident_pool[0]) != reads_before + 1)
        fail("a line stayed resident through an invalidation that a lite reset interrupted");
      check_counters("after lite resets");

      // reset falling after write data was taken, while the address is still offered, which must not complete the write
      l2.inject_stray(2);
      tick(20);
      csr_read(REG_ERR_STRAY, data);
      if (data == 0 || data != l2.strays_taken)
        fail($sformatf("ERR_STRAY %0d before the reset, expected %0d", data, l2.strays_taken));
      lite.write_data_only(32'h0);
      vif.cfg_awaddr = REG_ERR_STRAY;
      vif.cfg_awvalid = 1'b1;
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.lite_rst_n = 1'b0;

      // a manager on a synchronous reset drops its request at its first edge in reset
      lite.next_edge();
      lite.abandon();
      repeat (2)
        @(posedge vif.lite_clk);
      @(posedge vif.core_clk);
      #(skew_ns / 2.0);
      vif.lite_rst_n = 1'b1;
      expect_ctrl = CTRL_DEFAULT;
      csr_expect(REG_ERR_STRAY, data);
      csr_expect(REG_CTRL, CTRL_DEFAULT);
      dump_tile();
    endtask

    task wait_invalidate_done();
      logic [31:0] status;
      for (int n = 0; n < 200; n++) begin
        csr_read(REG_STATUS, status);
        if (!status[0])
          return;
      end
      fail("STATUS.invalidate_busy did not clear");
    endtask

    // TEST: ERRORS
    task test_errors();
      Group a;
      Group b;
      Group c;
      Group d;
      Group e;
      Group f;
      logic [33:0] error_line;
      logic [33:0] clean_line;
      logic [31:0] data;
      int strays;
      int error_count_expected;
      l2.latency_min = 15;
      l2.latency_max = 15;
      error_count_expected = 0;

      // one error line per case: first beat, second beat, both beats
      for (int plan = 1; plan <= 3; plan++) begin
        error_line = take_fresh_line(2);
        clean_line = take_fresh_line(2);
        l2.error_plan[error_line] = plan;
        error_count_expected++;
        a = new_group(1, 2'(rand_below(4)));
        a.base = {error_line, 6'd0};
        place_lane(a, 0, error_line, random_byte(a.format, 1'b1));
        place_lane(a, 5, error_line, random_byte(a.format, 1'b0));
        place_lane(a, 9, clean_line, random_byte(a.format, 1'b1));
        random_dests(a);
        a.expect_error = 1;
        b = spread_group(2, 2'(rand_below(4)), 16'h0FF0, 2, 1'b0);
        b.expect_error = 0;
        issue(a);
        issue(b);
        wait_quiet();

        // the error line is not resident, so the next group misses and gets a clean response
        c = new_group(1, a.format);
        c.base = a.base;
        place_lane(c, 3, error_line, random_byte(c.format, 1'b1));
        place_lane(c, 4, clean_line, random_byte(c.format, 1'b1));
        random_dests(c);
        c.expect_error = 0;
        issue(c);
        wait_quiet();
        if (l2.reads_of(error_line) != 2)
          fail($sformatf("line %h read %0d times, expected a second read after its error", error_line, l2.reads_of(error_line)));
        if (l2.reads_of(clean_line) != 1)
          fail($sformatf("clean line %h read %0d times, expected one read", clean_line, l2.reads_of(clean_line)));
      end

      // two groups wait on one error line, a third does not touch it
      error_line = take_fresh_line(2);
      l2.error_plan[error_line] = 1 + rand_below(3);
      error_count_expected++;
      l2.hold = 1'b1;
      d = new_group(3, FORMAT_FP16);
      d.base = {error_line, 6'd0};
      place_lane(d, 2, error_line, 6'd6);
      random_dests(d);
      d.expect_error = 1;
      e = new_group(4, FORMAT_UNORM8);
      e.base = {error_line, 6'd0};
      place_lane(e, 7, error_line, 6'd33);
      place_lane(e, 8, take_fresh_line(1), 6'd1);
      random_dests(e);
      e.expect_error = 1;
      f = spread_group(5, FORMAT_FP32, 16'hFFFF, 3, 1'b1);
      f.expect_error = 0;
      issue(d);
      issue(e);
      issue(f);
      wait_reads(5);
      tick(10);
      if (l2.reads_of(error_line) != 1)
        fail("two groups on one pending line did not share its read");

      // a stray beat while reads are held
      l2.inject_stray(1);
      tick(10);
      l2.hold = 1'b0;
      wait_quiet();

      // stray beats on a quiet block
      l2.inject_stray(3);
      tick(20);
      strays = l2.strays_taken;
      if (strays != 4)
        fail($sformatf("%0d stray beats taken, expected 4", strays));
      csr_expect(REG_ERR_STRAY, strays);
      csr_expect(REG_ERR_RESP, error_count_expected);
      csr_write(REG_ERR_STRAY, 32'h0);
      csr_expect(REG_ERR_STRAY, 0);
      csr_expect(REG_ERR_RESP, error_count_expected);
      csr_write(REG_ERR_RESP, 32'hFFFF_FFFF);
      csr_expect(REG_ERR_RESP, 0);

      // a group after the strays still gets its own data
      issue(spread_group(6, FORMAT_FP32, 16'hFFFF, 4, 1'b1));
      wait_quiet();

      // empty groups alone
      for (int n = 0; n < 3; n++) begin
        a = new_group(7 + n, 2'(n));
        a.mask = '0;
        issue(a);
        wait_group(a, 40);
        if (a.fence_cycle - a.accept_edge > 6)
          fail($sformatf("empty group fenced %0d cycles after it was accepted", a.fence_cycle - a.accept_edge));
      end

      // empty groups between other groups, one of them on a busy ID
      l2.latency_min = 30;
      l2.latency_max = 30;
      a = spread_group(8, FORMAT_FP16, 16'hFFFF, 2, 1'b1);
      b = new_group(9, FORMAT_FP32);
      b.mask = '0;
      c = spread_group(10, FORMAT_SNORM8, 16'h3C3C, 3, 1'b0);
      d = new_group(8, FORMAT_FP32);
      d.mask = '0;
      e = spread_group(11, FORMAT_UNORM8, 16'h0001, 1, 1'b0);
      issue(a);
      issue(b);
      issue(c);
      issue(d);
      issue(e);
      wait_quiet();
      if (b.fence_cycle > a.fence_cycle)
        fail("an empty group waited for an earlier group with another ID");
      if (d.fence_cycle <= a.fence_cycle)
        fail("an empty group on a busy ID fenced before the earlier group with its ID");
      if (l2.last_ar_cycle[e.lines[0]] < a.fence_cycle)
        fail("a group behind a request waiting on a busy ID read L2 before that ID was free");
      case_stray_at_ar();
      dump_tile();
      check_counters("errors");
    endtask

    // TEST: INTERLEAVE
    task test_interleave();
      Group g;
      Group groups [$];
      Group single;
      logic [33:0] line_x;
      logic [33:0] line_b;

      // isolated single-lane groups, for the latency bound
      l2.latency_min = 6;
      l2.latency_max = 6;
      for (int n = 0; n < 8; n++) begin
        g = spread_group(n, 2'(n), 16'(1) << rand_below(16), 1, 1'b1);
        issue(g);
        wait_quiet();
        check_fill_latency(g, "isolated lane");
      end

      // first beats of twelve lines, then their last beats back to back
      l2.hold = 1'b1;
      l2.order_mode = 2;
      for (int n = 0; n < 4; n++)
        issue(distinct_line_group(n, 2'(n), 16'h0007 << (3 * n), 1));
      wait_reads(12);
      tick(4);
      l2.hold = 1'b0;
      wait_quiet();

      // random interleave over many reads
      l2.order_mode = 1;
      l2.latency_min = 2;
      l2.latency_max = 40;
      for (int n = 0; n < 24; n++)
        issue(spread_group(n % 16, 2'(rand_below(4)), 16'(rand32()) | 16'h0010, 2 + rand_below(8), chance(50)));
      wait_quiet();

      // several groups merged on one pending line
      l2.hold = 1'b1;
      line_x = take_fresh_line(1);
      for (int n = 0; n < 5; n++) begin
        g = new_group(n, 2'(rand_below(4)));
        g.base = {line_x, 6'd0} - 40'(rand_below(256));
        for (int i = 0; i < 16; i++)
          if (rand_below(3) == 0 || i == n)
            place_lane(g, i, line_x, random_byte(g.format, 1'b0));
        random_dests(g);
        issue(g);
        groups.push_back(g);
      end
      foreach (groups[k])
        wait_accepted(groups[k]);
      tick(20);
      l2.hold = 1'b0;
      wait_quiet();
      if (l2.reads_of(line_x) != 1)
        fail($sformatf("five groups on one pending line made %0d reads", l2.reads_of(line_x)));

      // twelve records on one line, and a thirteenth group that must wait for the fill
      l2.hold = 1'b1;
      line_x = take_fresh_line(1);
      groups.delete();
      for (int n = 0; n < 13; n++) begin
        g = new_group(n, FORMAT_FP32);
        g.base = {line_x, 6'd0};
        place_lane(g, n, line_x, 6'(4 * n));
        place_lane(g, 15 - (n % 3), line_x, 6'(60 - 4 * (n % 3)));
        random_dests(g);
        issue(g);
        groups.push_back(g);
      end
      g = spread_group(13, FORMAT_FP16, 16'h00FF, 2, 1'b1);
      issue(g);
      for (int n = 0; n < 12; n++)
        wait_accepted(groups[n]);
      tick(40);
      if (l2.reads_of(line_x) != 1)
        fail($sformatf("line with twelve waiting groups read %0d times", l2.reads_of(line_x)));
      foreach (groups[k])
        if (groups[k].fenced)
          fail("a group fenced while its line was still at L2");
      l2.hold = 1'b0;
      wait_quiet();
      if (l2.reads_of(line_x) != 1)
        fail($sformatf("the thirteenth group on a line did not hit the resident line (%0d reads)", l2.reads_of(line_x)));

      // more than six records on lines of different sets, so the second waiter macro is read for each
      for (int trial = 0; trial < 4; trial++) begin
        l2.hold = 1'b1;
        line_x = take_fresh_line(4);
        groups.delete();
        for (int n = 0; n < 8; n++) begin
          g = new_group(n, 2'(rand_below(4)));
          g.base = {line_x, 6'd0};
          place_lane(g, 2 * n, line_x, random_byte(g.format, 1'b1));
          if (n % 2 == 1)
            place_lane(g, 2 * n + 1, line_x, random_byte(g.format, 1'b0));
          random_dests(g);
          issue(g);
          groups.push_back(g);
        end
        foreach (groups[k])
          wait_accepted(groups[k]);
        tick(10);
        l2.hold = 1'b0;
        wait_quiet();
      end

      // a line with four records, then a single-lane line whose beats interleave with it
      l2.latency_min = 6;
      l2.latency_max = 6;
      l2.hold = 1'b1;
      l2.order_mode = 2;
      line_x = take_fresh_line(1);
      line_b = take_fresh_line(1);
      groups.delete();
      for (int n = 0; n < 4; n++) begin
        g = new_group(n, FORMAT_FP32);
        g.base = {line_x, 6'd0};
        for (int i = 0; i < 4; i++) begin
          place_lane(g, 4 * n + i, line_x, 6'(16 * i));
          g.dest[4 * n + i] = tile_word(3'(i), 8'(n), 1'b0);
        end
        issue(g);
        groups.push_back(g);
      end
      wait_reads(1);
      single = new_group(4, FORMAT_FP32);
      single.base = {line_b, 6'd0};
      place_lane(single, 6, line_b, 6'd8);
      single.dest[6] = tile_word(3'd6, 8'd20, 1'b1);
      issue(single);
      wait_reads(2);
      tick(8);
      l2.hold = 1'b0;
      wait_quiet();
      check_fill_latency(single, "single lane behind a line with four records");

      // requests that reach the merge table around the cycle in which their line fills
      l2.order_mode = 0;
      l2.latency_min = 12;
      l2.latency_max = 12;
      for (int offset = 0; offset < 16; offset++) begin
        line_x = take_fresh_line(1);
        g = coalesced_group(0, FORMAT_FP32, line_x);
        issue(g);
        wait_reads(1);
        tick(offset);
        single = new_group(1, 2'(rand_below(4)));
        single.base = {line_x, 6'd0};
        place_lane(single, offset, line_x, random_byte(single.format, 1'b0));
        random_dests(single);
        issue(single);
        wait_quiet();
        if (l2.reads_of(line_x) != 1)
          fail($sformatf("request %0d cycles after the read of its line made a second read", offset));
      end
      case_same_set_stall();
      case_completion_append();
      dump_tile();
    endtask

    // TEST: IDS
    task test_ids();
      Group holders [$];
      Group g;
      Group late;
      Group behind;
      logic [31:0] status;

      // every ID in flight, with 32 reads at L2
      l2.hold = 1'b1;
      l2.latency_min = 4;
      l2.latency_max = 20;
      l2.order_mode = 1;
      for (int n = 0; n < 16; n++) begin
        g = distinct_line_group(n, 2'(rand_below(4)), 16'h0081 << (n % 8), 1);
        issue(g);
        holders.push_back(g);
      end
      foreach (holders[k])
        wait_accepted(holders[k]);
      wait_reads(32);
      tick(20);
      csr_read(REG_STATUS, status);
      if (status[12:8] != 16)
        fail($sformatf("STATUS groups busy %0d, expected 16", status[12:8]));
      if (status[21:16] != 32)
        fail($sformatf("STATUS reads outstanding %0d, expected 32", status[21:16]));

      // a busy ID waits, and the request behind it waits too
      late = distinct_line_group(0, FORMAT_FP32, 16'h0003, 1);
      behind = distinct_line_group(5, FORMAT_FP32, 16'h0300, 1);
      issue(late);
      issue(behind);
      tick(30);
      l2.hold = 1'b0;
      wait_quiet();
      foreach (late.lines[k])
        if (l2.last_ar_cycle[late.lines[k]] < holders[0].fence_cycle)
          fail("a request on a busy ID read L2 before the earlier group fenced");
      foreach (behind.lines[k])
        if (l2.last_ar_cycle[behind.lines[k]] < holders[0].fence_cycle)
          fail("a request behind a waiting request read L2 before the wait ended");
      if (late.fence_cycle <= holders[0].fence_cycle)
        fail("two groups with one ID fenced out of order");
      check_idle_status("after every ID was busy");

      // more misses than reads allowed
      l2.hold = 1'b1;
      holders.delete();
      for (int n = 0; n < 16; n++) begin
        g = distinct_line_group(n, 2'(rand_below(4)), 16'h0007 << (n % 13), 1);
        issue(g);
        holders.push_back(g);
      end
      wait_reads(32);
      tick(30);
      if (l2.outstanding != 32)
        fail($sformatf("%0d reads outstanding with 48 misses waiting", l2.outstanding));
      l2.hold = 1'b0;
      wait_quiet();

      // IDs reused back to back
      l2.latency_min = 2;
      l2.latency_max = 30;
      for (int n = 0; n < 48; n++)
        issue(spread_group(rand_below(3), 2'(rand_below(4)), 16'(rand32()) | 16'h0400, 1 + rand_below(3), chance(50)));
      wait_quiet();
      check_idle_status("after ID reuse");
      dump_tile();
      check_counters("ids");
    endtask

    // TEST: SHADER
    task test_shader();
      Group g;
      logic [11:0] word;
      logic [11:0] other;
      logic [31:0] value;
      logic [31:0] initial_value;
      logic [33:0] line;
      longint last_beat;
      int shader_count;
      int lane;
      int offset;

      // the shader takes every bank every cycle while groups are in flight
      l2.latency_min = 4;
      l2.latency_max = 24;
      l2.order_mode = 1;
      for (int n = 0; n < 10; n++)
        issue(spread_group(n, 2'(rand_below(4)), 16'(rand32()) | 16'h0001, 1 + rand_below(5), chance(50)));
      shader_mode = 2;
      shader_write_percent = 30;
      tick(300);
      shader_mode = 1;
      shader_percent = 40;
      wait_quiet();
      shader_mode = 0;

      // a shader write to the other word of a row lands during the fill's read-modify-write, on every bank
      readback_default = 1'b0;
      l2.latency_min = 10;
      l2.latency_max = 10;
      l2.order_mode = 0;
      for (int trial = 0; trial < 80; trial++) begin
        offset = trial % 10;
        line = take_fresh_line(1);
        word = tile_word(3'(trial / 10), 8'(rand32()), rand32() % 2 == 1);
        other = word ^ 12'd1;
        lane = rand_below(16);
        g = new_group(trial % 16, FORMAT_FP32);
        g.base = {line, 6'd0};
        place_lane(g, lane, line, 6'd4 * 6'(rand_below(16)));
        g.dest[lane] = word;
        initial_value = rand32();
        issue(g);
        while (!l2.last_beat_edge.exists(line))
          tick();
        last_beat = l2.last_beat_edge[line];
        while (bench_cycle + 1 < last_beat + longint'(offset))
          tick();
        if (word[0])
          shader_write_row(tile_bank(word), tile_row(word), {initial_value, 32'hC0DE_0000 | 32'(offset)});
        else
          shader_write_row(tile_bank(word), tile_row(word), {32'hC0DE_0000 | 32'(offset), initial_value});
        wait_quiet();
        read_word(other, value);
        if (value != (32'hC0DE_0000 | 32'(offset)))
          fail($sformatf("shader write %0d cycles after the last beat: other word of the row reads %h", offset, value));
        read_word(word, value);
        if (offset == 0 && value != g.value[lane])
          fail("a fill value lost to a shader write accepted before the fill could write");
        if (value != g.value[lane] && value != initial_value)
          fail($sformatf("word %0d reads %h, neither the fill %h nor the shader %h", word, value, g.value[lane], initial_value));
      end

      // a shader read of the row in each cycle around the fill, on every bank, which must not cost the fill its write
      for (int trial = 0; trial < 64; trial++) begin
        offset = 3 + trial % 8;
        line = take_fresh_line(1);
        word = tile_word(3'(trial / 8), 8'(rand32()), rand32() % 2 == 1);
        lane = rand_below(16);
        g = new_group(trial % 16, FORMAT_FP32);
        g.base = {line, 6'd0};
        place_lane(g, lane, line, 6'd4 * 6'(rand_below(16)));
        g.dest[lane] = word;
        issue(g);
        while (!l2.last_beat_edge.exists(line))
          tick();
        last_beat = l2.last_beat_edge[line];
        while (bench_cycle + 1 < last_beat + longint'(offset))
          tick();
        shader_read_row(tile_bank(word), tile_row(word));
        wait_quiet();
        read_word(word, value);
        if (value != g.value[lane])
          fail($sformatf("shader read %0d cycles after the last beat: word %0d reads %h, the fill wrote %h", offset, word, value, g.value[lane]));
      end

      // alternate shader writes to a row while its fill is in flight
      for (int trial = 0; trial < 6; trial++) begin
        line = take_fresh_line(1);
        word = 12'(rand32());
        while (tile_pending[word] > 0 || tile_pending[word ^ 12'd1] > 0)
          word = 12'(rand32());
        other = word ^ 12'd1;
        g = new_group(trial, FORMAT_FP16);
        g.base = {line, 6'd0};
        place_lane(g, 2, line, 6'(2 * rand_below(32)));
        g.dest[2] = word;
        issue(g);
        while (!l2.last_beat_edge.exists(line))
          tick();
        shader_count = 0;
        while (!g.fenced && shader_count < 40) begin
          if (shader_count % 2 == trial % 2)
            shader_write_row(tile_bank(word), tile_row(word), {rand32(), rand32()});
          tick();
          shader_count++;
        end
        wait_quiet();
        read_word(other, value);
        read_word(word, value);
      end

      // the shader takes a bank in every other cycle, which must leave a single-word fill room to land
      for (int trial = 0; trial < 16; trial++) begin
        line = take_fresh_line(1);
        word = tile_word(3'(trial % 8), 8'(rand32()), rand32() % 2 == 1);
        lane = rand_below(16);
        g = new_group(trial % 16, 2'(rand_below(4)));
        g.base = {line, 6'd0};
        place_lane(g, lane, line, random_byte(g.format, 1'b1));
        g.dest[lane] = word;
        issue(g);
        shader_count = 0;
        while (!g.fenced && shader_count < 200) begin
          if (shader_count % 2 == trial / 8) begin
            if (chance(50))
              shader_read_row(tile_bank(word), 8'(rand32()));
            else
              shader_write_row(tile_bank(word), tile_row(word) ^ 8'(1 + rand_below(255)), {rand32(), rand32()});
          end
          tick();
          shader_count++;
        end
        if (!g.fenced)
          fail($sformatf("fill to bank %0d did not land in %0d cycles with the shader on that bank in every other cycle",
                         tile_bank(word), shader_count));
        wait_quiet();
        read_word(word, value);
        if (value != g.value[lane])
          fail($sformatf("word %0d reads %h after a fill beside alternate shader accesses, the fill wrote %h", word, value, g.value[lane]));
      end

      // a shader write to a word whose fill is still at L2 loses to the fill
      l2.hold = 1'b1;
      line = take_fresh_line(1);
      g = coalesced_group(3, FORMAT_UNORM8, line);
      issue(g);
      wait_reads(1);
      for (int i = 0; i < 16; i++)
        shader_write_row(tile_bank(g.dest[i]), tile_row(g.dest[i]), {rand32(), rand32()});
      tick(20);
      l2.hold = 1'b0;
      wait_quiet();
      for (int i = 0; i < 16; i++) begin
        read_word(g.dest[i], value);
        if (value != g.value[i])
          fail($sformatf("fill value of word %0d lost to an earlier shader write (read %h, expected %h)", g.dest[i], value, g.value[i]));
      end
      readback_default = 1'b1;

      // mixed traffic with random shader use
      shader_mode = 1;
      shader_percent = 30;
      shader_write_percent = 50;
      for (int n = 0; n < 40; n++)
        issue(spread_group(n % 16, 2'(rand_below(4)), 16'(rand32()) | 16'h8000, 1 + rand_below(6), chance(50)));
      wait_quiet();
      shader_mode = 0;
      dump_tile();
    endtask

    // TEST: REGISTERS
    task test_registers();
      logic [31:0] data;
      logic [33:0] line;
      logic [33:0] lines [4];
      Group g;
      Group a;
      logic [11:0] unmapped [6];
      int old_generation;

      // reset values
      csr_expect(REG_ID, ID_VALUE);
      csr_expect(REG_CTRL, CTRL_DEFAULT);
      csr_expect(REG_L2_ATTR, L2_ATTR_DEFAULT);
      csr_expect(REG_INVALIDATE, 0);
      csr_expect(REG_STATUS, 0);
      csr_expect(REG_ERR_STRAY, 0);
      csr_expect(REG_ERR_RESP, 0);
      csr_expect(REG_GROUPS, 0);
      csr_expect(REG_LINES, 0);
      csr_expect(REG_HITS, 0);
      csr_expect(REG_MISSES, 0);

      // read and write, every order of address and data
      for (int order = 0; order < 3; order++) begin
        write_in_order(REG_CTRL, 32'h0, order);
        csr_expect(REG_CTRL, 32'h0);
        write_in_order(REG_CTRL, 32'hFFFF_FFFF, order);
        csr_expect(REG_CTRL, 32'h1);
        write_in_order(REG_L2_ATTR, 32'h0000_0055 + 32'(order), order);
        csr_expect(REG_L2_ATTR, 32'h0000_0055 + 32'(order));
      end
      csr_write(REG_L2_ATTR, 32'hFFFF_FFFF);
      csr_expect(REG_L2_ATTR, 32'h7F);
      csr_write(REG_CTRL, 32'hFFFF_FFFE);
      csr_expect(REG_CTRL, 32'h0);

      // strobes
      csr_write(REG_L2_ATTR, 32'h0);
      csr_write(REG_L2_ATTR, 32'hFFFF_FFFF, 4'h0);
      csr_expect(REG_L2_ATTR, 32'h0);
      csr_write(REG_L2_ATTR, 32'hFFFF_FFFF, 4'hE);
      csr_expect(REG_L2_ATTR, 32'h0);
      csr_write(REG_L2_ATTR, 32'hFFFF_FF2A, 4'h1);
      csr_expect(REG_L2_ATTR, 32'h2A);
      csr_write(REG_CTRL, 32'h1, 4'hE);
      csr_expect(REG_CTRL, 32'h0);
      csr_write(REG_CTRL, 32'h1, 4'h1);
      csr_expect(REG_CTRL, 32'h1);

      // read-only registers ignore writes
      csr_write(REG_ID, 32'h0);
      csr_expect(REG_ID, ID_VALUE);
      csr_write(REG_STATUS, 32'hFFFF_FFFF);
      csr_write(REG_GROUPS, 32'h1234);
      csr_write(REG_LINES, 32'h1234);
      csr_write(REG_HITS, 32'h1234);
      csr_write(REG_MISSES, 32'h1234);
      csr_expect(REG_STATUS, 0);
      csr_expect(REG_GROUPS, 0);
      csr_expect(REG_LINES, 0);
      csr_expect(REG_HITS, 0);
      csr_expect(REG_MISSES, 0);

      // unmapped addresses
      unmapped[0] = 12'h01C;
      unmapped[1] = 12'h030;
      unmapped[2] = 12'h104;
      unmapped[3] = 12'h408;
      unmapped[4] = 12'h800;
      unmapped[5] = 12'hFFC;
      foreach (unmapped[k]) begin
        csr_write(unmapped[k], 32'h0, 4'hF, RESP_SLVERR);
        csr_read(unmapped[k], data, RESP_SLVERR);
      end
      csr_expect(REG_CTRL, 32'h1);
      csr_expect(REG_L2_ATTR, 32'h2A);

      // a read and a write at once, with slow response takers
      lite.response_delay = 3;
      fork
        csr_write(REG_L2_ATTR, 32'h13);
        csr_expect(REG_ID, ID_VALUE);
      join
      lite.response_delay = 0;
      csr_expect(REG_L2_ATTR, 32'h13);
      csr_write(REG_L2_ATTR, L2_ATTR_DEFAULT);
      l2.expect_cache = L2_ATTR_DEFAULT[3:0];
      l2.expect_prot = L2_ATTR_DEFAULT[6:4];

      // attributes on l2_ar
      set_attr(7'h5C);
      issue(spread_group(0, FORMAT_FP32, 16'hFFFF, 4, 1'b1));
      wait_quiet();
      set_attr(7'h03);

      // counters, in a sequence whose hits and misses are known
      read_counter_base();
      l2.latency_min = 20;
      l2.latency_max = 20;
      for (int k = 0; k < 4; k++)
        lines[k] = take_fresh_line(1);
      g = new_group(1, FORMAT_FP32);
      g.base = {lines[0], 6'd0};
      for (int i = 0; i < 16; i++)
        place_lane(g, i, lines[i % 4], 6'(4 * i));
      random_dests(g);
      issue(g);
      wait_quiet();
      expect_counters(1, 4, 0, 4);
      line = take_fresh_line(1);
      g = new_group(2, FORMAT_FP16);
      g.base = {lines[0], 6'd0};
      place_lane(g, 0, lines[1], 6'd2);
      place_lane(g, 1, lines[2], 6'd4);
      place_lane(g, 2, line, 6'd6);
      random_dests(g);
      issue(g);
      a = new_group(3, FORMAT_UNORM8);
      a.base = {lines[0], 6'd0};
      place_lane(a, 4, line, 6'd9);
      random_dests(a);
      issue(a);
      g = new_group(4, FORMAT_FP32);
      g.mask = '0;
      issue(g);
      wait_quiet();
      expect_counters(4, 8, 3, 5);

      // with keep_resident clear a line is read again
      csr_write(REG_CTRL, 32'h0);
      line = take_fresh_line(1);
      for (int n = 0; n < 2; n++) begin
        g = coalesced_group(n, FORMAT_SNORM8, line);
        issue(g);
        wait_quiet();
      end
      if (l2.reads_of(line) != 2)
        fail($sformatf("with CTRL.keep_resident clear a line was read %0d times by two groups", l2.reads_of(line)));
      csr_write(REG_CTRL, 32'h1);

      // invalidation: the resident line keeps its old data until INVALIDATE
      line = take_fresh_line(1);
      g = coalesced_group(5, FORMAT_FP32, line);
      issue(g);
      wait_quiet();
      old_generation = l2.generation;
      l2.generation++;
      g = coalesced_group(6, FORMAT_FP32, line);
      g.generation = old_generation;
      issue(g);
      wait_quiet();
      if (l2.reads_of(line) != 1)
        fail("a resident line was read again before INVALIDATE");
      csr_write(REG_INVALIDATE, 32'h0);
      csr_expect(REG_INVALIDATE, 0);
      g = coalesced_group(7, FORMAT_FP32, line);
      g.generation = old_generation;
      issue(g);
      wait_quiet();
      csr_write(REG_INVALIDATE, 32'h1);
      wait_invalidate_done();
      g = coalesced_group(8, FORMAT_FP32, line);
      issue(g);
      wait_quiet();
      if (l2.reads_of(line) != 2)
        fail($sformatf("line read %0d times, expected a new read after INVALIDATE", l2.reads_of(line)));

      // a read outstanding at INVALIDATE serves its group and does not stay resident
      l2.latency_min = 60;
      l2.latency_max = 60;
      line = take_fresh_line(1);
      g = coalesced_group(9, FORMAT_FP16, line);
      issue(g);
      wait_reads(1);
      csr_write(REG_INVALIDATE, 32'h1);
      wait_invalidate_done();
      wait_quiet();
      l2.latency_min = 8;
      l2.latency_max = 8;
      g = coalesced_group(10, FORMAT_FP16, line);
      issue(g);
      wait_quiet();
      if (l2.reads_of(line) != 2)
        fail("a line read while INVALIDATE was written stayed resident");

      // counters after everything above
      csr_expect(REG_ERR_STRAY, 0);
      csr_expect(REG_ERR_RESP, 0);
      check_counters("registers");
      check_idle_status("registers");
      dump_tile();
    endtask

    logic [31:0] counter_base [4];

    task read_counter_base();
      csr_read(REG_GROUPS, counter_base[0]);
      csr_read(REG_LINES, counter_base[1]);
      csr_read(REG_HITS, counter_base[2]);
      csr_read(REG_MISSES, counter_base[3]);
    endtask

    task expect_counters(input int groups, input int lines, input int hits, input int misses);
      csr_expect(REG_GROUPS, counter_base[0] + 32'(groups));
      csr_expect(REG_LINES, counter_base[1] + 32'(lines));
      csr_expect(REG_HITS, counter_base[2] + 32'(hits));
      csr_expect(REG_MISSES, counter_base[3] + 32'(misses));
    endtask

    // TEST: RANDOM
    task test_random();
      logic [33:0] pool [96];
      logic [33:0] window;
      Group g;
      int line_count;
      int lines_used [16];

      // a pool of nearby lines, sixteen lines that share one set, and lines scattered over 64 MB
      window = take_fresh_line(1 << 20);
      for (int k = 0; k < 96; k++) begin
        if (k < 48)
          pool[k] = window + 34'(k * 2 + rand_below(2));
        else if (k < 64)
          pool[k] = (window + 34'(4096)) ^ 34'((k - 48) * 33);
        else
          pool[k] = window + 34'(rand_below(1 << 20));
      end
      shader_mode = 1;
      shader_percent = 15;
      shader_write_percent = 40;
      l2.order_mode = 1;
      l2.arready_percent = 70;
      l2.beat_percent = 80;
      fork
        random_config();
      join_none
      for (int n = 0; n < 260; n++) begin
        l2.latency_min = rand_range(1, 10);
        l2.latency_max = l2.latency_min + rand_below(70);
        g = new_group(rand_below(16), 2'(rand_below(4)));
        g.mask = chance(4) ? 16'h0 : chance(30) ? 16'hFFFF : 16'(rand32());
        line_count = 1 + rand_below(chance(50) ? 3 : 16);
        for (int k = 0; k < line_count; k++)
          lines_used[k] = rand_below(96);
        g.base = {window, 6'd0} - 40'(rand_below(1 << 12));
        for (int i = 0; i < 16; i++)
          if (g.mask[i])
            place_lane(g, i, pool[lines_used[rand_below(line_count)]], random_byte(g.format, chance(50)));
        random_dests(g);
        if (chance(5))
          l2.hold_cycles = rand_range(10, 80);
        issue(g);
        if (chance(10))
          tick(rand_below(40));
      end
      random_running = 1'b0;
      while (random_config_busy)
        tick();
      wait_quiet();
      l2.arready_percent = 100;
      l2.beat_percent = 100;
      dump_tile();
      check_counters("random");
      check_idle_status("random");
    endtask

    bit random_running = 1'b1;
    bit random_config_busy = 1'b0;

    task random_config();
      logic [31:0] data;
      random_config_busy = 1'b1;
      while (random_running) begin
        case (rand_below(4))
          0: csr_read(REG_STATUS, data);
          1: csr_read(REG_GROUPS, data);
          2: begin
            expect_ctrl = 32'(rand_below(2));
            csr_write(REG_CTRL, expect_ctrl);
          end
          default: csr_expect(REG_ID, ID_VALUE);
        endcase
        tick(rand_below(30));
      end
      random_config_busy = 1'b0;
    endtask

    // MODEL COUNTEREXAMPLES
    function logic [4:0] line_set(input logic [33:0] line);
      logic [4:0] set;
      set = '0;
      for (int k = 0; k < 34; k += 5)
        set = set ^ 5'(line >> k);
      return set;
    endfunction

    // Returns an unused line on a 128-line boundary, so that it, base ^ 'h21 and base ^ 'h42 share a set.
    function logic [33:0] take_set_base();
      logic [33:0] line;
      line = take_fresh_line(256);
      return (line + 34'd128) & ~34'd127;
    endfunction

    // Puts one lane on each line, every destination in one tile bank.
    function Group one_bank_group(input int id, input logic [33:0] lines [$], input logic [2:0] bank);
      Group g;
      logic [11:0] word;
      g = new_group(id, FORMAT_FP32);
      g.base = {lines[0], 6'd0};
      foreach (lines[i]) begin
        place_lane(g, i, lines[i], 6'(4 * rand_below(16)));
        do
          word = 12'(rand32());
        while (tile_bank(word) != bank || !word_free(g, word, i));
        g.dest[i] = word;
      end
      return g;
    endfunction

    // Drives one beat on l2_r while the L2 model presents none, in the first cycle with l2_rready
    // high. With take_ar set, l2_arready is raised in that cycle too, so the AR waiting on l2_ar
    // and the beat are taken at one edge.
    task drive_beat(input logic [5:0] id, input bit last, input bit take_ar);
      int waited;
      waited = 0;
      do begin
        @(posedge vif.core_clk);
        #(skew_ns * 2.0);
        waited++;
        if (waited > 100) begin
          fail("bench: l2_rready stayed low, the directed beat was not driven");
          return;
        end
      end while (!vif.l2_rready);
      if (take_ar && !(vif.l2_arvalid && vif.l2_arid == id))
        fail($sformatf("bench: no AR with ID %0d waiting for the directed beat", id));
      note($sformatf("directed beat id %0d %s%s", id, last ? "last" : "first", take_ar ? " with its AR" : ""));
      vif.l2_rvalid = 1'b1;
      vif.l2_rid = id;
      vif.l2_rlast = last;
      vif.l2_rresp = RESP_OKAY;
      for (int k = 0; k < 256; k += 32)
        vif.l2_rdata[k +: 32] = rand32();
      if (take_ar)
        vif.l2_arready = 1'b1;
      @(monitor_done);
    endtask

    // Counterexample "Stalled line after the eviction of its own line" of the Organetto-GSP merge
    // table model. Lines A, B and C share a set. C evicts A, and a request for A right behind C then
    // finds both ways in use and stalls. It must read A again, never take C's data.
    task case_same_set_stall();
      for (int variant = 0; variant < 3; variant++)
        same_set_stall(variant);
    endtask

    task same_set_stall(input int variant);
      logic [33:0] line_a;
      logic [33:0] line_b;
      logic [33:0] line_c;
      logic [33:0] block;
      logic [33:0] others [$];
      Group g;
      Group c_group;
      Group a_group;
      int reads_a;
      $display("model case: same-set stall, variant %0d", variant);
      line_a = take_set_base();
      line_b = line_a ^ 34'h21;
      line_c = line_a ^ 34'h42;
      l2.order_mode = 0;
      l2.latency_min = 6;
      l2.latency_max = 6;

      // A resident with no job in flight
      issue(coalesced_group(1, FORMAT_FP32, line_a));
      wait_quiet();

      // B pending, or B resident and either 31 reads held on other sets or a job of B held
      if (variant == 0) begin
        l2.latency_min = 200;
        l2.latency_max = 200;
        issue(coalesced_group(2, FORMAT_FP16, line_b));
        wait_reads(1);
      end else begin
        issue(coalesced_group(2, FORMAT_FP16, line_b));
        wait_quiet();
      end

      if (variant == 1) begin
        block = take_fresh_line(64);
        block = (block + 34'd32) & ~34'd31;
        for (int k = 0; k < 32; k++)
          if (line_set(block + 34'(k)) != line_set(line_a))
            others.push_back(block + 34'(k));
        l2.latency_min = 250;
        l2.latency_max = 250;
        g = new_group(6, FORMAT_FP32);
        g.base = {others[0], 6'd0};
        for (int i = 0; i < 16; i++)
          place_lane(g, i, others[i], 6'(4 * i));
        random_dests(g);
        issue(g);
        g = new_group(7, FORMAT_FP32);
        g.base = {others[0], 6'd0};
        for (int i = 0; i < 15; i++)
          place_lane(g, i, others[16 + i], 6'(4 * i));
        random_dests(g);
        issue(g);
        wait_reads(31);
      end

      // the shader holds every bank, so single-lane jobs to bank 0 fill the fan-out and B's job waits
      if (variant == 2) begin
        shader_mode = 2;
        shader_write_percent = 0;
        l2.latency_min = 2;
        l2.latency_max = 2;
        block = take_fresh_line(64);
        for (int k = 0; k < 64 && others.size() < 16; k++)
          if (line_set(block + 34'(k)) != line_set(line_a))
            others.push_back(block + 34'(k));
        issue(one_bank_group(6, others, 3'd0));
        tick(80);
        g = coalesced_group(5, FORMAT_SNORM8, line_b);
        issue(g);
        wait_accepted(g);
        tick(20);
      end

      // C and then A, back to back
      l2.latency_min = 6;
      l2.latency_max = 6;
      reads_a = l2.reads_of(line_a);
      c_group = coalesced_group(3, FORMAT_UNORM8, line_c);
      issue(c_group);
      a_group = coalesced_group(4, FORMAT_FP32, line_a);
      issue(a_group);
      wait_accepted(a_group);
      if (a_group.accept_edge != c_group.accept_edge + 1)
        fail($sformatf("same-set stall, variant %0d: the groups on C and A were not accepted back to back", variant));
      if (variant == 2) begin
        tick(60);
        shader_mode = 0;
      end
      wait_group(a_group, 1000);
      wait_quiet();
      if (l2.reads_of(line_a) != reads_a + 1)
        fail($sformatf("same-set stall, variant %0d: line A read %0d times after C evicted it, expected once", variant,
                       l2.reads_of(line_a) - reads_a));
      else if (l2.last_ar_cycle[line_a] <= l2.last_ar_cycle[line_c])
        fail($sformatf("same-set stall, variant %0d: the new read of A went out before the read of C", variant));
      if (l2.reads_of(line_c) != 1)
        fail($sformatf("same-set stall, variant %0d: line C read %0d times, expected once", variant, l2.reads_of(line_c)));
    endtask

    // Counterexample "Append in the cycle of the fill completion" of the Organetto-GSP merge table
    // model. A second group on line A is looked up from two cycles before to two cycles after the
    // cycle in which A's last beat is in the R register, with a clean and with an error last beat.
    // Its lookup cycle is found from the first group, whose AR leaves two cycles after its lookup.
    task case_completion_append();
      for (int error = 0; error < 2; error++)
        for (int delta = -2; delta <= 2; delta++)
          completion_append(delta, error == 1);
    endtask

    task completion_append(input int delta, input bit error);
      logic [33:0] line;
      Group first;
      Group second;
      longint depth;
      longint lookup;
      longint release_cycle;
      int waited;
      bit second_error;
      $display("model case: append in the cycle of the fill completion, delta %0d, error %0d", delta, error);
      line = take_fresh_line(1);
      l2.order_mode = 0;
      l2.latency_min = 0;
      l2.latency_max = 0;
      l2.hold = 1'b1;
      if (error)
        l2.error_plan[line] = 2;

      // the first group misses and its read waits at L2
      first = coalesced_group(8, 2'(rand_below(4)), line);
      first.expect_error = error ? 1 : 0;
      issue(first);
      wait_accepted(first);
      waited = 0;
      while (l2.reads_of(line) == 0 && waited < 200) begin
        tick();
        waited++;
      end
      if (l2.reads_of(line) == 0) begin
        fail("completion append: the first group made no read");
        return;
      end
      depth = l2.last_ar_cycle[line] - 2 - first.accept_edge;

      // the second group, with its lookup delta cycles after the fill completes
      second = new_group(9, 2'(rand_below(4)));
      second.base = {line, 6'd0};
      for (int i = 0; i < 16; i++)
        if (rand_below(2) == 1 || i == 7)
          place_lane(second, i, line, random_byte(second.format, 1'b0));
      random_dests(second);

      // either outcome is allowed for a lookup in the error fill's own cycle, and is checked below
      second.expect_error = !error ? 0 : delta < 0 ? 1 : delta > 0 ? 0 : -1;
      issue(second);
      wait_accepted(second);
      lookup = second.accept_edge + depth;
      release_cycle = lookup - longint'(delta) - 3;
      if (bench_cycle > release_cycle) begin
        fail($sformatf("completion append: lookup in cycle %0d is too close to release the beats", lookup));
        l2.hold = 1'b0;
        return;
      end
      while (bench_cycle < release_cycle)
        tick();
      l2.hold = 1'b0;
      waited = 0;
      while (!l2.last_beat_edge.exists(line) && waited < 100) begin
        tick();
        waited++;
      end
      if (!l2.last_beat_edge.exists(line) || l2.last_beat_edge[line] != lookup - longint'(delta))
        fail($sformatf("completion append: last beat not taken at the planned edge %0d", lookup - longint'(delta)));

      // fence_error is seen in the cycle in which the monitor marks the fence
      waited = 0;
      second_error = 1'b0;
      while (!second.fenced && waited < 400) begin
        tick();
        waited++;
        if (second.fenced)
          second_error = vif.fence_error[second.id];
      end
      if (!second.fenced)
        fail($sformatf("completion append, delta %0d, error %0d: the second group got no fence", delta, error));
      wait_quiet();

      // with an error the second group shares the read before the fill and misses after it
      if (!error && l2.reads_of(line) != 1)
        fail($sformatf("completion append, delta %0d: clean line read %0d times", delta, l2.reads_of(line)));
      if (error && delta < 0 && l2.reads_of(line) != 1)
        fail($sformatf("completion append, delta %0d: a group looked up before the error fill read the line again", delta));
      if (error && delta > 0 && l2.reads_of(line) != 2)
        fail($sformatf("completion append, delta %0d: a group looked up after the error fill was not read again", delta));
      if (error && delta == 0 && second_error != (l2.reads_of(line) == 1))
        fail($sformatf("completion append: fence_error %b with %0d reads of the line", second_error, l2.reads_of(line)));
      if (error && delta == 0)
        $display("completion append: lookup in the error fill's cycle %s", second_error ? "took the fill with its error" : "read the line again");
    endtask

    // Counterexample "Stray beat at the edge that takes the AR" of the Organetto-GSP merge table
    // model. A beat on an ID whose AR is taken at the same edge, or still waits on l2_ar, belongs
    // to no read. It is counted in ERR_STRAY and the read's own beats fill the line.
    task case_stray_at_ar();
      logic [33:0] line;
      logic [31:0] strays_before;
      logic [5:0] id;
      Group g;
      int waited;
      for (int variant = 0; variant < 2; variant++) begin
        $display("model case: stray beat at the AR, variant %0d", variant);
        csr_read(REG_ERR_STRAY, strays_before);
        line = take_fresh_line(1);
        l2.order_mode = 0;
        l2.latency_min = 4;
        l2.latency_max = 4;
        l2.hold = 1'b1;
        l2.arready_block = 1'b1;
        g = new_group(12, FORMAT_FP32);
        g.base = {line, 6'd0};
        for (int i = 0; i < 16; i++)
          place_lane(g, i, line, 6'(4 * i));
        random_dests(g);
        issue(g);
        waited = 0;
        while (!(vif.l2_arvalid && vif.l2_araddr[39:6] == line) && waited < 200) begin
          tick();
          waited++;
        end
        if (waited == 200)
          fail("stray at AR: the read never reached l2_ar");
        id = vif.l2_arid;
        if (variant == 0) begin
          drive_beat(id, 1'b0, 1'b1);
        end else begin
          tick(3);
          drive_beat(id, 1'b0, 1'b0);
          tick(3);
        end
        l2.arready_block = 1'b0;
        tick(4);
        if (l2.reads_of(line) != 1)
          fail("stray at AR: the read was not taken on l2_ar");
        l2.hold = 1'b0;
        wait_group(g);
        wait_quiet();
        csr_expect(REG_ERR_STRAY, strays_before + 1);
      end
    endtask

    // Counterexample "L2 keeps its reads over a core reset" of the Organetto-GSP merge table model.
    // The L2 model is reset with the block, and beats on IDs that had reads before the reset are
    // returned anyway. Each is counted in ERR_STRAY, no lane lands, and the lines are read again.
    task case_reset_old_beats();
      Group g;
      Group again;
      int ids [$];
      int reads_before [$];
      $display("model case: old beats after a core reset");
      l2.order_mode = 0;
      l2.latency_min = 4;
      l2.latency_max = 4;
      l2.hold = 1'b1;
      g = distinct_line_group(1, FORMAT_FP32, 16'h00FF, 1);
      issue(g);
      wait_reads(8);
      foreach (l2.reads[k])
        ids.push_back(l2.reads[k].id);
      tick(4);
      pulse_core_reset(2);
      l2.hold = 1'b0;
      wait_core_up();
      tick(2);

      // both beats on two old IDs, a last beat alone and a first beat alone on two more
      drive_beat(6'(ids[0]), 1'b0, 1'b0);
      drive_beat(6'(ids[0]), 1'b1, 1'b0);
      drive_beat(6'(ids[1]), 1'b0, 1'b0);
      drive_beat(6'(ids[1]), 1'b1, 1'b0);
      drive_beat(6'(ids[2]), 1'b1, 1'b0);
      drive_beat(6'(ids[3]), 1'b0, 1'b0);
      tick(30);
      csr_expect(REG_ERR_STRAY, 6);

      // the same lines after the reset come from new reads
      again = new_group(1, FORMAT_FP32);
      again.base = g.base;
      for (int i = 0; i < 16; i++) begin
        again.mask[i] = g.mask[i];
        again.offset[i] = g.offset[i];
        again.dest[i] = g.dest[i];
      end
      foreach (g.lines[k])
        reads_before.push_back(l2.reads_of(g.lines[k]));
      issue(again);
      wait_quiet();
      foreach (g.lines[k])
        if (l2.reads_of(g.lines[k]) != reads_before[k] + 1)
          fail($sformatf("line %h not read again after the old beats", g.lines[k]));
      dump_tile();
    endtask

    // RUN
    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "formats";
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      prng_seed(longint'(seed) * 64'd1000003 + longint'(test_name.len()));
      vif.lite_phase = test_name == "registers";
      $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
      fork
        lite.watch_responses();
      join_none
      start_bench();
      case (test_name)
        "formats": test_formats();
        "throughput": test_throughput();
        "workload": test_workload();
        "core_reset": test_core_reset();
        "lite_reset": test_lite_reset();
        "errors": test_errors();
        "interleave": test_interleave();
        "ids": test_ids();
        "shader": test_shader();
        "registers": test_registers();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask
  endclass

endpackage
