// Line buffer fill from L2 read data and fan-out job issue.
module gsp_fill (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // L2 READ DATA
  input  logic           l2_rvalid,
  output logic           l2_rready,
  input  logic [255:0]   l2_rdata,
  input  logic [5:0]     l2_rid,
  input  logic [1:0]     l2_rresp,
  input  logic           l2_rlast,

  // MERGE TABLE
  input  logic           miss_valid,
  input  logic [5:0]     miss_slot,
  input  logic           ar_accept,     // an AR handshake on l2_
  input  logic [5:0]     ar_accept_slot,
  input  logic           res_valid,
  input  logic [5:0]     res_slot,
  input  logic [3:0]     res_group,
  input  logic [15:0]    res_lanes,
  output logic           res_room,
  output logic           fill_done_valid,
  output logic [5:0]     fill_done_slot,
  output logic           fill_done_error,
  input  logic [3:0]     fill_records,
  output logic           job_done_valid,
  output logic [5:0]     job_done_slot,
  output logic [1:0]     waiter_rd_en,
  output logic [13:0]    waiter_rd_addr,  // 2 x 7
  input  logic [127:0]   waiter_rd_data,  // 2 x 64

  // GROUP TABLE
  output logic [3:0]     gt_rd_group,
  input  logic [1:0]     gt_rd_format,
  input  logic [191:0]   gt_rd_dest,
  input  logic [95:0]    gt_rd_byte,
  output logic           gt_err_valid,
  output logic [3:0]     gt_err_group,

  // FAN-OUT JOBS
  output logic           job_valid,
  input  logic           job_ready,
  output logic [511:0]   job_data,
  output logic [3:0]     job_group,
  output logic [15:0]    job_lanes,
  output logic [1:0]     job_format,
  output logic [191:0]   job_dest,
  output logic [95:0]    job_byte,

  // EVENTS
  output logic           ev_stray,
  output logic           ev_resp_error
);

  localparam int QUEUE_DEPTH = 8;     // lines with records still to serve
  localparam int RESIDENT_DEPTH = 4;  // resident hits

  // R REGISTER
  logic          beat_take;
  logic          beat_valid;
  logic [5:0]    beat_slot;
  logic          beat_error;
  logic [255:0]  beat_data;
  logic          beat_clk;

  assign beat_take = l2_rvalid && l2_rready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_take;
  end

  gsp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The beat count per slot decides which half a beat is, so rlast is not
  // needed. Bit 0 of rresp only separates EXOKAY from OKAY.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_beat;
  assign unused_beat = l2_rlast ^ l2_rresp[0];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge beat_clk) begin
    beat_slot <= l2_rid;
    beat_error <= l2_rresp[1];
    beat_data <= l2_rdata;
  end

  // READ STATE PER SLOT
  logic [63:0] read_pending;  // AR accepted by L2, last beat not yet in
  logic [63:0] first_seen;    // first beat written to the line buffer
  logic [63:0] line_error;    // kept after the fill until the slot is allocated again

  logic       ar_taken;
  logic [5:0] ar_taken_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_taken <= 1'b0;
    end else begin
      ar_taken <= ar_accept;
    end
  end

  always_ff @(posedge clk) begin
    ar_taken_slot <= ar_accept_slot;
  end

  logic beat_known;
  logic beat_first;
  logic beat_last;
  logic beat_stray;
  logic last_error;

  assign beat_known = read_pending[beat_slot];
  assign beat_first = beat_valid && beat_known && !first_seen[beat_slot];
  assign beat_last = beat_valid && beat_known && first_seen[beat_slot];
  assign beat_stray = beat_valid && !beat_known;
  assign last_error = line_error[beat_slot] || beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      first_seen <= '0;
      line_error <= '0;
    end else begin
      if (beat_first) begin
        first_seen[beat_slot] <= 1'b1;
        line_error[beat_slot] <= beat_error;
      end

      if (beat_last) begin
        read_pending[beat_slot] <= 1'b0;
        first_seen[beat_slot] <= 1'b0;
        line_error[beat_slot] <= last_error;
      end

      if (miss_valid) begin
        first_seen[miss_slot] <= 1'b0;
        line_error[miss_slot] <= 1'b0;
      end

      // A beat counts only if L2 had taken the read's address before the edge that takes
      // the beat, so a beat on the ID of a read still waiting on l2_ar, or taken at that
      // same edge, is a stray.
      if (ar_taken) begin
        read_pending[ar_taken_slot] <= 1'b1;
      end
    end
  end

  assign fill_done_valid = beat_last;
  assign fill_done_slot = beat_slot;
  assign fill_done_error = last_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stray <= 1'b0;
      ev_resp_error <= 1'b0;
    end else begin
      ev_stray <= beat_stray;
      ev_resp_error <= beat_last && last_error;
    end
  end

  // QUEUED JOB
  // One job from the queues below is prepared at a time. Its line halves
  // and its waiter row are read whenever the macros are not used by beats.
  logic          queued_valid;
  logic          queued_resident;
  logic [5:0]    queued_slot;
  logic [3:0]    queued_record;
  logic [3:0]    queued_last;
  logic [3:0]    queued_res_group;
  logic [15:0]   queued_res_lanes;

  logic          record_macro;
  logic          record_half;
  logic [1:0]    record_field;
  logic [6:0]    record_row;

  always_comb begin
    record_macro = queued_record >= 4'd6;
    record_half = (queued_record >= 4'd3 && queued_record < 4'd6) || queued_record >= 4'd9;
    case (queued_record)
      4'd0, 4'd3, 4'd6, 4'd9:  record_field = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: record_field = 2'd1;
      default:                 record_field = 2'd2;
    endcase
  end

  assign record_row = {queued_slot, record_half};

  // WHAT THE MACRO OUTPUTS HOLD
  // Read data stays on a macro output until its next read, so each output
  // is tagged with the slot it holds. A beat written to that slot clears
  // the tag, because the slot then holds a new line.
  logic          low_held;
  logic [5:0]    low_held_slot;
  logic          high_held;
  logic [5:0]    high_held_slot;
  logic          data_held;       // job_data holds a whole line
  logic [5:0]    data_held_slot;
  logic [1:0]    row_held;        // waiter output holds a row of the queued job
  logic [6:0]    row_held_row [2];

  logic          data_match;
  logic          low_match;
  logic          high_match;
  logic          line_ready;
  logic          record_ready;

  assign data_match = data_held && data_held_slot == queued_slot;
  assign low_match = low_held && low_held_slot == queued_slot;
  assign high_match = high_held && high_held_slot == queued_slot;
  assign line_ready = data_match || (low_match && high_match);
  assign record_ready = queued_resident || (row_held[record_macro] && row_held_row[record_macro] == record_row);

  // MACRO ACCESS
  // Beats have the line buffer first. Macro 0 is busy in every cycle with a
  // beat, for the write of a first beat or the low-half read of a last one,
  // and macro 1 in every cycle with a last beat.
  logic want_low;
  logic want_high;
  logic want_record;
  logic read_low;
  logic read_high;
  logic read_record;
  logic blocked;

  assign want_low = queued_valid && !data_match && !low_match;
  assign want_high = queued_valid && !data_match && !high_match;
  assign want_record = queued_valid && !record_ready;

  assign read_low = want_low && !beat_first && !beat_last;
  assign read_high = want_high && !beat_last;
  assign read_record = want_record && !(beat_last && !record_macro);

  assign blocked = (want_low && !read_low) || (want_high && !read_high) || (want_record && !read_record);

  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  gsp_sram_line u_line_low (
    .clk   (clk),
    .en    (beat_first || beat_last || read_low),
    .we    (beat_first),
    .addr  ((beat_first || beat_last) ? beat_slot : queued_slot),
    .wdata (beat_data),
    .rdata (low_rdata)
  );

  gsp_sram_line u_line_high (
    .clk   (clk),
    .en    (beat_last || read_high),
    .we    (beat_last),
    .addr  (beat_last ? beat_slot : queued_slot),
    .wdata (beat_data),
    .rdata (high_rdata)
  );

  assign waiter_rd_en[0] = beat_last || (read_record && !record_macro);
  assign waiter_rd_addr[6:0] = beat_last ? {beat_slot, 1'b0} : record_row;
  assign waiter_rd_en[1] = read_record && record_macro;
  assign waiter_rd_addr[13:7] = record_row;

  // FRESH LINE
  // The cycle after a last beat, the line's first record goes to the job
  // register ahead of every queued job. The high half comes from this
  // register because macro 1 is written in the cycle it would be read.
  logic          fresh_valid;
  logic [5:0]    fresh_slot;
  logic [3:0]    fresh_records;
  logic          fresh_error;
  logic [255:0]  fresh_high;
  logic          fresh_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh_valid <= 1'b0;
    else
      fresh_valid <= beat_last;
  end

  gsp_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (beat_last),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_slot <= beat_slot;
    fresh_records <= fill_records;
    fresh_error <= last_error;
    fresh_high <= beat_data;
  end

  // JOB REGISTER LOAD
  logic          job_free;
  logic          fresh_load;
  logic          queued_load;
  logic          job_load;
  logic          data_load;
  logic [5:0]    load_slot;
  logic [20:0]   load_record;
  logic          load_error;
  logic [20:0]   fresh_record;
  logic [63:0]   record_row_data;
  logic [20:0]   queued_record_data;

  assign job_free = !job_valid || job_ready;
  assign fresh_load = fresh_valid && job_free;
  assign queued_load = queued_valid && line_ready && record_ready && job_free && !fresh_valid;
  assign job_load = fresh_load || queued_load;
  assign data_load = fresh_load || (queued_load && !data_match);

  assign fresh_record = waiter_rd_data[20:0];
  assign record_row_data = waiter_rd_data[64 * record_macro +: 64];
  assign queued_record_data = queued_resident ? {1'b1, queued_res_group, queued_res_lanes}
                                              : record_row_data[21 * record_field +: 21];

  assign load_slot = fresh_valid ? fresh_slot : queued_slot;
  assign load_record = fresh_valid ? fresh_record : queued_record_data;
  assign load_error = fresh_valid ? fresh_error : line_error[queued_slot];
  assign gt_rd_group = load_record[19:16];

  // Bit 20 of a record is its valid flag and bit 63 of a row is spare. The
  // record count from the merge table says which records exist.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_record;
  assign unused_record = load_record[20] ^ waiter_rd_data[63] ^ waiter_rd_data[127];
  /* verilator lint_on UNUSEDSIGNAL */

  // JOB REGISTER
  logic job_data_clk;
  logic job_clk;

  gsp_clock_gate u_job_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (job_data_clk)
  );

  gsp_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_data_clk) begin
    job_data <= {fresh_valid ? fresh_high : high_rdata, low_rdata};
  end

  always_ff @(posedge job_clk) begin
    job_group <= load_record[19:16];
    job_lanes <= load_record[15:0];
    job_format <= gt_rd_format;
    job_dest <= gt_rd_dest;
    job_byte <= gt_rd_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_done_valid <= 1'b0;
      gt_err_valid <= 1'b0;
    end else begin
      job_valid <= job_load || (job_valid && !job_ready);
      job_done_valid <= job_load;
      gt_err_valid <= job_load && load_error;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_done_slot <= load_slot;
      gt_err_group <= load_record[19:16];
    end
  end

  // REMAINING RECORDS QUEUE
  // One entry per filled line whose records are not all served, holding
  // the next record and the last.
  logic [2:0]    line_head;
  logic [2:0]    line_tail;
  logic [3:0]    line_count;
  logic [5:0]    line_slot  [QUEUE_DEPTH];
  logic [3:0]    line_first [QUEUE_DEPTH];
  logic [3:0]    line_last  [QUEUE_DEPTH];
  logic          line_push;
  logic          line_pop;

  // The first record is queued too when the job register is busy, so a
  // fresh line never waits in place.
  assign line_push = fresh_valid && (fresh_records > 4'd1 || !job_free);

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_slot[line_tail] <= fresh_slot;
      line_first[line_tail] <= job_free ? 4'd1 : 4'd0;
      line_last[line_tail] <= fresh_records - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_head <= 3'd0;
      line_tail <= 3'd0;
      line_count <= 4'd0;
    end else begin
      if (line_push)
        line_tail <= line_tail + 3'd1;
      if (line_pop)
        line_head <= line_head + 3'd1;
      if (line_push && !line_pop)
        line_count <= line_count + 4'd1;
      else if (!line_push && line_pop)
        line_count <= line_count - 4'd1;
    end
  end

  // RESIDENT HITS QUEUE
  logic [1:0]    hit_head;
  logic [1:0]    hit_tail;
  logic [2:0]    hit_count;
  logic [5:0]    hit_slot  [RESIDENT_DEPTH];
  logic [3:0]    hit_group [RESIDENT_DEPTH];
  logic [15:0]   hit_lanes [RESIDENT_DEPTH];
  logic          hit_pop;

  // A hit decided now reaches this queue in the next cycle, so the hit on
  // the input is counted as already taken.
  assign res_room = res_valid ? (hit_count < 3'(RESIDENT_DEPTH - 1)) : (hit_count < 3'(RESIDENT_DEPTH));

  always_ff @(posedge clk) begin
    if (res_valid) begin
      hit_slot[hit_tail] <= res_slot;
      hit_group[hit_tail] <= res_group;
      hit_lanes[hit_tail] <= res_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_head <= 2'd0;
      hit_tail <= 2'd0;
      hit_count <= 3'd0;
    end else begin
      if (res_valid)
        hit_tail <= hit_tail + 2'd1;
      if (hit_pop)
        hit_head <= hit_head + 2'd1;
      if (res_valid && !hit_pop)
        hit_count <= hit_count + 3'd1;
      else if (!res_valid && hit_pop)
        hit_count <= hit_count - 3'd1;
    end
  end

  // QUEUED JOB SELECTION
  // The two queues take turns, so neither starves the other.
  logic queued_finish;
  logic queued_take;
  logic prefer_hit;
  logic take_hit;

  assign queued_finish = queued_load && (queued_resident || queued_record == queued_last);
  assign queued_take = !queued_valid || queued_finish;
  assign take_hit = hit_count != 3'd0 && (prefer_hit || line_count == 4'd0);
  assign hit_pop = queued_take && take_hit;
  assign line_pop = queued_take && !take_hit && line_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      prefer_hit <= 1'b0;
    end else if (queued_take) begin
      queued_valid <= hit_pop || line_pop;
      if (hit_pop)
        prefer_hit <= 1'b0;
      else if (line_pop)
        prefer_hit <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_pop) begin
      queued_resident <= 1'b1;
      queued_slot <= hit_slot[hit_head];
      queued_res_group <= hit_group[hit_head];
      queued_res_lanes <= hit_lanes[hit_head];
    end else if (line_pop) begin
      queued_resident <= 1'b0;
      queued_slot <= line_slot[line_head];
      queued_record <= line_first[line_head];
      queued_last <= line_last[line_head];
    end else if (queued_load) begin
      queued_record <= queued_record + 4'd1;
    end
  end

  // HELD OUTPUT TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_held <= 1'b0;
      high_held <= 1'b0;
      data_held <= 1'b0;
      row_held <= 2'b00;
    end else begin
      if (beat_last || read_low)
        low_held <= 1'b1;
      else if (beat_first && beat_slot == low_held_slot)
        low_held <= 1'b0;

      if (read_high)
        high_held <= 1'b1;
      else if (beat_last && beat_slot == high_held_slot)
        high_held <= 1'b0;

      if (data_load)
        data_held <= 1'b1;
      else if ((beat_first || beat_last) && beat_slot == data_held_slot)
        data_held <= 1'b0;

      // A new queued job may be a new fill of a slot already seen, so its
      // waiter rows are always read again.
      if (queued_take) begin
        row_held <= 2'b00;
      end else begin
        if (read_record)
          row_held[record_macro] <= 1'b1;
        if (beat_last)
          row_held[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_last)
      low_held_slot <= beat_slot;
    else if (read_low)
      low_held_slot <= queued_slot;

    if (read_high)
      high_held_slot <= queued_slot;

    if (data_load)
      data_held_slot <= load_slot;

    if (read_record)
      row_held_row[record_macro] <= record_row;
  end

  // R READY
  // A queued job that has found its macros busy for two cycles gets one
  // cycle without beats. The queue of remaining records keeps room for the
  // four lines that can complete before a low l2_rready takes effect.
  logic wait_long;
  logic drop;

  assign drop = blocked && wait_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_long <= 1'b0;
      l2_rready <= 1'b0;
    end else begin
      wait_long <= blocked && !wait_long;
      l2_rready <= !drop && line_count <= 4'(QUEUE_DEPTH - 4);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !line_push || line_count < 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !res_valid || hit_count < 3'(RESIDENT_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !fresh_valid || fresh_records != 4'd0);

endmodule
