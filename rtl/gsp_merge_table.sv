// Merge table: tag lookup, slot allocation and waiter records for unique lines.
module gsp_merge_table (
  input  logic           clk,
  input  logic           rst_n,

  // ISSUE
  input  logic           issue_valid,
  output logic           issue_ready,
  input  logic [33:0]    issue_line,
  input  logic [3:0]     issue_group,
  input  logic [15:0]    issue_lanes,

  // CONFIGURATION
  input  logic           cfg_keep_resident,
  input  logic           inval_req,
  output logic           inval_busy,

  // L2 READ
  output logic           miss_valid,
  output logic [5:0]     miss_slot,
  output logic [33:0]    miss_line,
  input  logic           read_room,

  // FILL
  output logic           res_valid,
  output logic [5:0]     res_slot,
  output logic [3:0]     res_group,
  output logic [15:0]    res_lanes,
  input  logic           res_room,
  input  logic           fill_done_valid,
  input  logic [5:0]     fill_done_slot,
  input  logic           fill_done_error,
  output logic [3:0]     fill_records,
  input  logic           job_done_valid,
  input  logic [5:0]     job_done_slot,
  input  logic [1:0]     waiter_rd_en,
  input  logic [13:0]    waiter_rd_addr,  // 2 x 7
  output logic [127:0]   waiter_rd_data,  // 2 x 64

  // EVENTS
  output logic           ev_line,
  output logic           ev_hit,
  output logic           ev_miss
);

  localparam int RECORDS = 12;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_PENDING,   // read outstanding, records collect in the waiter list
    SLOT_RESIDENT,  // filled, serves hits
    SLOT_DRAIN      // filled, frees itself when its jobs are out
  } slot_state_t;

  // SLOT STATE
  slot_state_t  slot_state [64];
  logic [63:0]  slot_stale;
  logic [4:0]   slot_jobs  [64];  // records while pending, then jobs in flight
  logic [31:0]  set_lru;          // way to replace next

  // M1 QUEUE
  // Two entries give a registered issue_ready at full rate.
  logic [1:0]        m1_valid;
  logic [1:0][33:0]  m1_line;
  logic [1:0][3:0]   m1_group;
  logic [1:0][15:0]  m1_lanes;

  logic              m1_push;
  logic              m1_pop;
  logic [1:0]        m1_shift_valid;
  logic [1:0]        m1_write;

  logic              m2_valid;
  logic              m2_go;

  assign m1_push = issue_valid && issue_ready;
  assign m1_pop = m1_valid[0] && (!m2_valid || m2_go);
  assign m1_shift_valid = m1_pop ? {1'b0, m1_valid[1]} : m1_valid;
  assign m1_write = {2{m1_push}} & ~m1_shift_valid & {m1_shift_valid[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 2'b00;
      issue_ready <= 1'b0;
    end else begin
      m1_valid <= m1_shift_valid | m1_write;
      issue_ready <= !(m1_shift_valid[1] || m1_write[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (m1_write[0]) begin
      m1_line[0] <= issue_line;
      m1_group[0] <= issue_group;
      m1_lanes[0] <= issue_lanes;
    end else if (m1_pop) begin
      m1_line[0] <= m1_line[1];
      m1_group[0] <= m1_group[1];
      m1_lanes[0] <= m1_lanes[1];
    end

    if (m1_write[1]) begin
      m1_line[1] <= issue_line;
      m1_group[1] <= issue_group;
      m1_lanes[1] <= issue_lanes;
    end
  end

  // TAG READ
  // The head of M1 reads both ways in every cycle, so the read that goes
  // with a line into M2 is the one made at the edge where it moved.
  function automatic logic [4:0] set_of(input logic [33:0] line);
    set_of = line[4:0] ^ line[9:5] ^ line[14:10] ^ line[19:15] ^ line[24:20] ^ line[29:25] ^ {1'b0, line[33:30]};
  endfunction

  logic [45:0]  tag_rdata [2];
  logic [1:0]   tag_write;

  logic [33:0]  m2_line;
  logic [3:0]   m2_group;
  logic [15:0]  m2_lanes;
  logic [4:0]   m2_set;
  logic         victim_way;

  for (genvar w = 0; w < 2; w++) begin : g_tag
    gsp_sram_tag u_tag (
      .clk     (clk),
      .rd_en   (m1_valid[0]),
      .rd_addr (set_of(m1_line[0])),
      .rd_data (tag_rdata[w]),
      .wr_en   (tag_write[w]),
      .wr_addr (m2_set),
      .wr_data ({17'd0, m2_line[33:5]})
    );
  end

  // Only the tag is kept in a macro. Validity lives in the slot flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_tag;
  assign unused_tag = ^{tag_rdata[0][45:29], tag_rdata[1][45:29]};
  /* verilator lint_on UNUSEDSIGNAL */

  // M2 REGISTER
  logic         m2_first;        // first cycle of this line in M2
  logic [1:0]   m2_match_held;
  logic         bypass_valid;    // allocation at the last edge
  logic [4:0]   bypass_set;
  logic         bypass_way;
  logic [28:0]  bypass_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_first <= 1'b0;
    end else begin
      if (m1_pop)
        m2_valid <= 1'b1;
      else if (m2_go)
        m2_valid <= 1'b0;
      m2_first <= m1_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_pop) begin
      m2_line <= m1_line[0];
      m2_group <= m1_group[0];
      m2_lanes <= m1_lanes[0];
      m2_set <= set_of(m1_line[0]);
    end
  end

  // TAG COMPARE
  // An allocation at the edge of this line's tag read was written too late
  // for the read, so its tag replaces the read data for that way. A line
  // that stalls keeps the match it formed in its first cycle. On a retry the
  // bypass register no longer holds that allocation, and a fresh compare
  // could hit a way that the line before it has just taken for another line.
  logic [1:0]  match;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (!m2_first)
        match[w] = m2_match_held[w];
      else if (bypass_valid && bypass_set == m2_set && bypass_way == 1'(w))
        match[w] = bypass_tag == m2_line[33:5];
      else
        match[w] = tag_rdata[w][28:0] == m2_line[33:5];
    end
  end

  always_ff @(posedge clk) begin
    m2_match_held <= match;
  end

  // WAY STATE
  slot_state_t  way_state [2];
  logic [1:0]   way_stale;
  logic [4:0]   way_jobs  [2];
  logic [1:0]   way_hit;
  logic [1:0]   way_free;
  logic [1:0]   way_spare;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_state[w] = slot_state[{1'(w), m2_set}];
      way_stale[w] = slot_stale[{1'(w), m2_set}];
      way_jobs[w] = slot_jobs[{1'(w), m2_set}];
      way_hit[w] = match[w] && !way_stale[w] && (way_state[w] == SLOT_PENDING || way_state[w] == SLOT_RESIDENT);
      way_free[w] = way_state[w] == SLOT_FREE;
      way_spare[w] = way_state[w] == SLOT_RESIDENT && way_jobs[w] == 5'd0;
    end
  end

  // DECISION
  // A hit on a pending slot whose last beat is being taken this cycle is
  // served as a resident job, because the fill has already counted its
  // records and will not see a record written now.
  logic         hit;
  logic         hit_way;
  logic [5:0]   hit_slot;
  logic         racing;
  logic         append;
  logic         victim_found;
  logic [5:0]   victim_slot;
  logic         used_way;
  logic         allocate;
  logic [1:0]   way_racing;
  logic [1:0]   way_go;
  logic         miss_go;
  logic [1:0]   way_add;
  logic [1:0]   way_allocate;

  assign hit = |way_hit;
  assign hit_way = !way_hit[0];
  assign hit_slot = {hit_way, m2_set};
  assign racing = way_racing[hit_way];
  assign append = hit && way_state[hit_way] == SLOT_PENDING && !racing;

  always_comb begin
    if (way_free[0])
      victim_way = 1'b0;
    else if (way_free[1])
      victim_way = 1'b1;
    else if (way_spare[0] && way_spare[1])
      victim_way = set_lru[m2_set];
    else
      victim_way = way_spare[1];
  end

  assign victim_found = |way_free || |way_spare;
  assign victim_slot = {victim_way, m2_set};

  // The outcome for each way is formed from the slot flops in parallel with
  // the tag compare, so the compare only drives the final selection.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_racing[w] = fill_done_valid && fill_done_slot == {1'(w), m2_set};
      if (way_state[w] == SLOT_PENDING && !way_racing[w])
        way_go[w] = way_jobs[w] < 5'(RECORDS);
      else
        way_go[w] = res_room;
    end
  end

  assign miss_go = victim_found && read_room;

  always_comb begin
    if (!m2_valid)
      m2_go = 1'b0;
    else if (way_hit[0])
      m2_go = way_go[0];
    else if (way_hit[1])
      m2_go = way_go[1];
    else
      m2_go = miss_go;
  end

  assign way_add[0] = m2_valid && way_hit[0] && way_go[0];
  assign way_add[1] = m2_valid && !way_hit[0] && way_hit[1] && way_go[1];
  assign way_allocate[0] = m2_valid && !hit && miss_go && !victim_way;
  assign way_allocate[1] = m2_valid && !hit && miss_go && victim_way;

  assign allocate = |way_allocate;
  assign used_way = hit ? hit_way : victim_way;
  assign tag_write = way_allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      bypass_set <= m2_set;
      bypass_way <= victim_way;
      bypass_tag <= m2_line[33:5];
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_jobs[s] <= 5'd0;
      end
      slot_stale <= '0;
      set_lru <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        logic in_set;
        logic allocated;
        logic added;
        logic done;
        logic filled;
        slot_state_t next_state;

        in_set = m2_set == 5'(s);
        allocated = in_set && way_allocate[s / 32];
        added = in_set && way_add[s / 32];
        done = job_done_valid && job_done_slot == 6'(s);
        filled = fill_done_valid && fill_done_slot == 6'(s);

        next_state = slot_state[s];
        case (slot_state[s])
          SLOT_PENDING:
            if (filled) begin
              if (slot_stale[s] || inval_req || fill_done_error || !cfg_keep_resident)
                next_state = SLOT_DRAIN;
              else
                next_state = SLOT_RESIDENT;
            end
          SLOT_RESIDENT:
            if (inval_req)
              next_state = SLOT_DRAIN;
          SLOT_DRAIN:
            if (slot_jobs[s] == 5'd0)
              next_state = SLOT_FREE;
          default:
            next_state = SLOT_FREE;
        endcase

        if (allocated) begin
          slot_state[s] <= SLOT_PENDING;
          slot_stale[s] <= 1'b0;
          slot_jobs[s] <= 5'd1;
        end else begin
          slot_state[s] <= next_state;
          if (next_state == SLOT_FREE)
            slot_stale[s] <= 1'b0;
          else if (inval_req)
            slot_stale[s] <= 1'b1;
          if (added && !done)
            slot_jobs[s] <= slot_jobs[s] + 5'd1;
          else if (!added && done)
            slot_jobs[s] <= slot_jobs[s] - 5'd1;
        end
      end

      if (m2_go)
        set_lru[m2_set] <= !used_way;
    end
  end

  assign fill_records = slot_jobs[fill_done_slot][3:0];
  assign inval_busy = inval_req || |slot_stale;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !fill_done_valid || fill_records != 4'd0);

  // M3
  logic         record_valid;
  logic [5:0]   record_slot;
  logic [3:0]   record_index;
  logic [20:0]  record_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      miss_valid <= 1'b0;
      res_valid <= 1'b0;
      ev_line <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      record_valid <= m2_go && (append || !hit);
      miss_valid <= allocate;
      res_valid <= m2_go && hit && !append;
      ev_line <= m2_go;
      ev_hit <= m2_go && hit;
      ev_miss <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_go) begin
      record_slot <= hit ? hit_slot : victim_slot;
      record_index <= hit ? way_jobs[hit_way][3:0] : 4'd0;
      record_data <= {1'b1, m2_group, m2_lanes};
      miss_slot <= victim_slot;
      miss_line <= m2_line;
      res_slot <= hit_slot;
      res_group <= m2_group;
      res_lanes <= m2_lanes;
    end
  end

  // WAITER LIST
  // Record r of slot s is in macro r / 6, row 2s + (r mod 6) / 3, field r mod 3.
  logic        record_macro;
  logic        record_half;
  logic [1:0]  record_field;
  logic [63:0] record_mask;

  always_comb begin
    record_macro = record_index >= 4'd6;
    record_half = (record_index >= 4'd3 && record_index < 4'd6) || record_index >= 4'd9;
    case (record_index)
      4'd0, 4'd3, 4'd6, 4'd9:  record_field = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: record_field = 2'd1;
      default:                 record_field = 2'd2;
    endcase
    record_mask = 64'h1F_FFFF << (21 * record_field);
  end

  for (genvar m = 0; m < 2; m++) begin : g_waiter
    gsp_sram_waiter u_waiter (
      .clk     (clk),
      .rd_en   (waiter_rd_en[m]),
      .rd_addr (waiter_rd_addr[7 * m +: 7]),
      .rd_data (waiter_rd_data[64 * m +: 64]),
      .wr_en   (record_valid && record_macro == 1'(m)),
      .wr_addr ({record_slot, record_half}),
      .wr_mask (record_mask),
      .wr_data ({1'b0, record_data, record_data, record_data})
    );
  end

endmodule
