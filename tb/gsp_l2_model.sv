// AXI4 read subordinate standing in for L2 and its interconnect port.
package gsp_l2_model;
  import gsp_bench_pkg::*;

  class Read;
    int id;
    logic [33:0] line;
    logic [511:0] data;
    longint ready_cycle;
    int beat;
    int error;
    bit stray;
  endclass

  class L2Model;
    virtual gsp_bench_if vif;

    // SETTINGS
    int latency_min = 12;
    int latency_max = 12;
    int order_mode = 0;               // 0 oldest first, 1 random, 2 first beats before last beats
    bit hold = 1'b0;                  // present no new beat while set
    int hold_cycles = 0;              // or for this many cycles
    bit arready_block = 1'b0;
    int arready_percent = 100;
    int beat_percent = 100;           // chance of presenting a ready beat in a cycle
    int beat_spacing = 1;             // cycles from one beat taken to the next one presented
    int generation = 0;
    logic [3:0] expect_cache = 4'h3;
    logic [2:0] expect_prot = 3'h0;
    bit attr_either = 1'b0;           // also accept the values below, while a register change settles
    logic [3:0] other_cache = 4'h3;
    logic [2:0] other_prot = 3'h0;

    // CONTENTS AND PLANNED ERRORS
    logic [511:0] override_data [logic [33:0]];
    int error_plan [logic [33:0]];     // bit 0 first beat, bit 1 second beat, used by the next read of the line
    int slow_plan [logic [33:0]];      // latency of the next read of the line, in place of the range above

    // RECORDS
    int read_count [logic [33:0]];
    longint last_ar_cycle [logic [33:0]];
    longint last_beat_edge [logic [33:0]];
    int total_reads = 0;
    int outstanding = 0;
    int max_outstanding = 0;
    int error_lines = 0;
    int strays_taken = 0;
    int beats_taken = 0;
    longint last_beat_cycle = -1000;

    Read reads[$];
    Read strays[$];
    Read shown = null;
    bit [63:0] busy_ids = '0;

    bit ar_waiting = 1'b0;
    logic [39:0] held_araddr = '0;
    logic [5:0] held_arid = '0;

    function new(virtual gsp_bench_if bench_if);
      vif = bench_if;
      vif.l2_arready = 1'b0;
      vif.l2_rvalid = 1'b0;
      vif.l2_rdata = '0;
      vif.l2_rid = '0;
      vif.l2_rresp = '0;
      vif.l2_rlast = 1'b0;
    endfunction

    function logic [511:0] line_data(input logic [33:0] line, input int data_generation);
      if (data_generation == 0 && override_data.exists(line))
        return override_data[line];
      return hashed_line(line, data_generation);
    endfunction

    function int reads_of(input logic [33:0] line);
      if (read_count.exists(line))
        return read_count[line];
      return 0;
    endfunction

    function void forget_all();
      reads.delete();
      strays.delete();
      shown = null;
      busy_ids = '0;
      outstanding = 0;
      ar_waiting = 1'b0;
    endfunction

    function void inject_stray(input int count);
      for (int n = 0; n < count; n++) begin
        Read beat;
        beat = new;
        beat.stray = 1'b1;
        beat.id = 0;
        beat.data = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(),
                     rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
        beat.beat = rand_below(2);
        beat.error = 0;
        strays.push_back(beat);
      end
    endfunction

    // SAMPLE
    // Called in the middle of each cycle, after every input has settled.
    task sample_step(input longint cycle);
      if (!vif.core_rst_n) begin
        forget_all();
        return;
      end

      // address channel
      if (ar_waiting && !(vif.l2_arvalid && vif.l2_araddr == held_araddr && vif.l2_arid == held_arid))
        fail($sformatf("l2_ar request withdrawn or changed before l2_arready (addr %h id %0d)", held_araddr, held_arid));
      ar_waiting = vif.l2_arvalid && !vif.l2_arready;
      held_araddr = vif.l2_araddr;
      held_arid = vif.l2_arid;
      if (vif.l2_arvalid && vif.l2_arready)
        accept_read(cycle);

      // data channel
      if (vif.l2_rvalid && vif.l2_rready && shown != null) begin
        note($sformatf("l2 beat id %0d %s%s resp %0d", vif.l2_rid, shown.stray ? "stray " : "", vif.l2_rlast ? "last" : "first", vif.l2_rresp));
        beats_taken++;
        last_beat_cycle = cycle;
        if (shown.stray) begin
          strays_taken++;
          void'(strays.pop_front());
        end else begin
          shown.beat++;
          if (shown.beat == 2) begin
            last_beat_edge[shown.line] = cycle + 1;
            busy_ids[shown.id] = 1'b0;
            outstanding--;
            if (shown.error != 0)
              error_lines++;
            foreach (reads[i])
              if (reads[i] == shown) begin
                reads.delete(i);
                break;
              end
          end
        end
        shown = null;
      end
    endtask

    task accept_read(input longint cycle);
      Read read;
      logic [33:0] line;
      bit cache_ok;
      line = vif.l2_araddr[39:6];
      note($sformatf("l2 read id %0d line %h", vif.l2_arid, line));
      if (vif.l2_arlen != 8'd1 || vif.l2_arsize != 3'd5 || vif.l2_arburst != 2'd1)
        fail($sformatf("l2_ar burst len %0d size %0d burst %0d, expected 1, 5, 1", vif.l2_arlen, vif.l2_arsize, vif.l2_arburst));
      if (vif.l2_araddr[5:0] != 0)
        fail($sformatf("l2_araddr %h is not a line address", vif.l2_araddr));
      cache_ok = (vif.l2_arcache == expect_cache && vif.l2_arprot == expect_prot) ||
                 (attr_either && vif.l2_arcache == other_cache && vif.l2_arprot == other_prot);
      if (!cache_ok)
        fail($sformatf("l2_arcache %h l2_arprot %h, expected %h %h", vif.l2_arcache, vif.l2_arprot, expect_cache, expect_prot));
      if (busy_ids[vif.l2_arid])
        fail($sformatf("l2_arid %0d reused while its read is outstanding", vif.l2_arid));
      if (outstanding >= 32)
        fail("a 33rd read issued on l2_ar");

      read = new;
      read.id = int'(vif.l2_arid);
      read.line = line;
      read.data = line_data(line, generation);
      read.ready_cycle = cycle + 1 + longint'(rand_range(latency_min, latency_max));
      if (slow_plan.exists(line)) begin
        read.ready_cycle = cycle + 1 + longint'(slow_plan[line]);
        slow_plan.delete(line);
      end
      read.beat = 0;
      read.stray = 1'b0;
      read.error = 0;
      if (error_plan.exists(line)) begin
        read.error = error_plan[line];
        error_plan.delete(line);
      end
      reads.push_back(read);
      busy_ids[vif.l2_arid] = 1'b1;
      outstanding++;
      total_reads++;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (read_count.exists(line))
        read_count[line]++;
      else
        read_count[line] = 1;
      last_ar_cycle[line] = cycle;
    endtask

    // DRIVE
    // Called a little after each core edge.
    task drive_step(input longint cycle);
      if (!vif.core_rst_n) begin
        vif.l2_arready = 1'b0;
        vif.l2_rvalid = 1'b0;
        vif.l2_rlast = 1'b0;
        return;
      end
      vif.l2_arready = !arready_block && chance(arready_percent);
      if (hold_cycles > 0)
        hold_cycles--;

      // a presented beat stays unchanged until it is taken
      if (shown != null)
        return;
      shown = choose_beat(cycle);
      if (shown == null) begin
        vif.l2_rvalid = 1'b0;
        vif.l2_rlast = 1'b0;
        return;
      end
      vif.l2_rvalid = 1'b1;
      vif.l2_rdata = shown.beat == 0 ? shown.data[255:0] : shown.data[511:256];
      vif.l2_rid = shown.id[5:0];
      vif.l2_rlast = shown.beat == 1;
      if (shown.error[shown.beat])
        vif.l2_rresp = chance(50) ? 2'b10 : 2'b11;
      else
        vif.l2_rresp = 2'b00;
    endtask

    function Read choose_beat(input longint cycle);
      Read ready[$];
      Read chosen;
      bit [63:0] free_ids;
      if (strays.size() > 0) begin
        chosen = strays[0];
        free_ids = ~busy_ids;
        if (free_ids == 0)
          return null;
        do
          chosen.id = rand_below(64);
        while (!free_ids[chosen.id]);
        return chosen;
      end
      if (hold || hold_cycles > 0 || !chance(beat_percent))
        return null;
      if (cycle - last_beat_cycle < beat_spacing)
        return null;
      foreach (reads[i])
        if (reads[i].ready_cycle <= cycle)
          ready.push_back(reads[i]);
      if (ready.size() == 0)
        return null;

      // a read whose first beat went keeps its place unless beats are interleaved on purpose
      if (order_mode == 0) begin
        foreach (ready[i])
          if (ready[i].beat == 1)
            return ready[i];
        return ready[0];
      end
      if (order_mode == 2) begin
        foreach (ready[i])
          if (ready[i].beat == 0)
            return ready[i];
        return ready[0];
      end
      return ready[rand_below(ready.size())];
    endfunction

  endclass

endpackage
