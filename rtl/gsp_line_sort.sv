// Sorts the lines of a group and merges the lanes that share a line.
module gsp_line_sort (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [3:0]       in_group,
  input  logic [15:0]      in_mask,
  input  logic [16*34-1:0] in_line,
  input  logic [6:0]       in_base_top,  // base[39:33], bits 33:27 of the group's first line

  output logic             sort_valid,
  input  logic             sort_ready,
  output logic [3:0]       sort_group,
  output logic [4:0]       sort_count,
  output logic [16*34-1:0] sort_line,
  output logic [16*16-1:0] sort_lanes
);

  localparam int LANES = 16;
  localparam int LAYERS = 10;

  // Batcher odd-even merge sort: layer l compares positions k apart
  // within merge blocks of 2p, with (p, k) running (1,1) (2,2) (2,1)
  // (4,4) (4,2) (4,1) (8,8) (8,4) (8,2) (8,1).
  function automatic int layer_block(int layer);
    if (layer < 1) return 1;
    if (layer < 3) return 2;
    if (layer < 6) return 4;
    return 8;
  endfunction

  function automatic int layer_span(int layer);
    if (layer < 1) return 1;
    if (layer < 3) return 4 >> layer;
    if (layer < 6) return 32 >> layer;
    return 512 >> layer;
  endfunction

  function automatic int partner(int layer, int position);
    int block;
    int span;
    block = layer_block(layer);
    span = layer_span(layer);
    for (int base = span % block; base + span < LANES; base += 2 * span) begin
      for (int offset = 0; offset < span && base + offset + span < LANES; offset++) begin
        if ((base + offset) / (2 * block) == (base + offset + span) / (2 * block)) begin
          if (base + offset == position) return base + offset + span;
          if (base + offset + span == position) return base + offset;
        end
      end
    end
    return position;
  endfunction

  // A layer takes about 0.5 ns at SS after placement (the compare, then
  // its select buffered out to 78 multiplexer inputs), so a register
  // follows every second layer.
  function automatic bit registered_after(int layer);
    return layer % 2 == 1;
  endfunction

  // PIPELINE CONTROL

  logic advance;

  assign advance = !sort_valid || sort_ready;
  assign in_ready = advance;

  // SORT KEYS

  // Every lane of a group lies within 2^26 + 1 lines of base[39:6], so its
  // line falls in one of two adjacent blocks of 2^27 lines. line[26:0] then
  // tells two lines apart, and one bit saying which block is numerically
  // higher restores the full order, so the compare needs 29 bits and not 35.
  // The higher block is the one after the base block, except when the base
  // block is the last one and the next wraps to zero.
  logic             flip;
  logic [LANES-1:0] upper;

  assign flip = in_base_top[0] ^ (&in_base_top);

  for (genvar position = 0; position < LANES; position++) begin : g_upper
    assign upper[position] = in_line[34*position + 27] ^ flip;
  end

  // SORT NETWORK

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic                    valid_in;
    logic [3:0]              group_in;
    logic [LANES-1:0][35:0]  key_in;    // {inactive, upper, line}
    logic [LANES-1:0][3:0]   lane_in;
    logic [LANES-1:0]        swap;
    logic [LANES-1:0][35:0]  key_next;
    logic [LANES-1:0][3:0]   lane_next;
    logic                    valid_out;
    logic [3:0]              group_out;
    logic [LANES-1:0][35:0]  key_out;
    logic [LANES-1:0][3:0]   lane_out;

    if (layer == 0) begin : g_first
      assign valid_in = in_valid;
      assign group_in = in_group;
      for (genvar position = 0; position < LANES; position++) begin : g_load
        assign key_in[position] = {!in_mask[position], upper[position], in_line[34*position +: 34]};
        assign lane_in[position] = 4'(position);
      end
    end else begin : g_chain
      assign valid_in = g_layer[layer-1].valid_out;
      assign group_in = g_layer[layer-1].group_out;
      assign key_in = g_layer[layer-1].key_out;
      assign lane_in = g_layer[layer-1].lane_out;
    end

    // Compare and exchange
    for (genvar position = 0; position < LANES; position++) begin : g_cell
      localparam int Other = partner(layer, position);
      if (Other > position) begin : g_low
        assign swap[position] = {key_in[position][35:34], key_in[position][26:0]} > {key_in[Other][35:34], key_in[Other][26:0]};
        assign key_next[position] = swap[position] ? key_in[Other] : key_in[position];
        assign lane_next[position] = swap[position] ? lane_in[Other] : lane_in[position];
      end else if (Other < position) begin : g_high
        assign swap[position] = 1'b0;
        assign key_next[position] = swap[Other] ? key_in[Other] : key_in[position];
        assign lane_next[position] = swap[Other] ? lane_in[Other] : lane_in[position];
      end else begin : g_pass
        assign swap[position] = 1'b0;
        assign key_next[position] = key_in[position];
        assign lane_next[position] = lane_in[position];
      end
    end

    // Stage register
    if (registered_after(layer)) begin : g_register
      logic stage_clk;

      gsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance && valid_in),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_out <= 1'b0;
        end else if (advance) begin
          valid_out <= valid_in;
        end
      end

      always_ff @(posedge stage_clk) begin
        group_out <= group_in;
        key_out <= key_next;
        lane_out <= lane_next;
      end
    end else begin : g_through
      assign valid_out = valid_in;
      assign group_out = group_in;
      assign key_out = key_next;
      assign lane_out = lane_next;
    end
  end

  // DUPLICATE REMOVAL

  logic                   sorted_valid;
  logic [3:0]             sorted_group;
  logic [LANES-1:0][35:0] sorted_key;
  logic [LANES-1:0][3:0]  sorted_lane;

  assign sorted_valid = g_layer[LAYERS-1].valid_out;
  assign sorted_group = g_layer[LAYERS-1].group_out;
  assign sorted_key = g_layer[LAYERS-1].key_out;
  assign sorted_lane = g_layer[LAYERS-1].lane_out;

  // Active lanes sort ahead of inactive ones, so an active entry that
  // matches its predecessor continues that entry's run.
  logic [LANES-1:0]       active;
  logic [LANES-1:0]       same;
  logic [LANES-1:0]       first;
  logic [LANES-1:0][15:0] lane_bit;
  logic [LANES-1:0][15:0] run_lanes;
  logic [LANES-1:0][3:0]  skipped;
  logic [4:0]             unique_count;
  logic [LANES-1:0][33:0] sorted_line;

  for (genvar position = 0; position < LANES; position++) begin : g_entry
    assign active[position] = !sorted_key[position][35];
    assign sorted_line[position] = sorted_key[position][33:0];
    assign lane_bit[position] = active[position] ? 16'(1) << sorted_lane[position] : 16'b0;
    if (position == 0) begin : g_head
      assign same[position] = 1'b0;
    end else begin : g_tail
      assign same[position] = active[position] && sorted_line[position][26:0] == sorted_line[position-1][26:0];
    end
    assign first[position] = active[position] && !same[position];
  end

  // Lanes of the run that starts at each entry
  for (genvar position = 0; position < LANES; position++) begin : g_run
    if (position == LANES - 1) begin : g_last
      assign run_lanes[position] = lane_bit[position];
    end else begin : g_chain
      logic [LANES-1:position+1]     reach;     // entries position to later form one run
      logic [LANES-1:position][15:0] gathered;

      assign gathered[position] = lane_bit[position];
      for (genvar later = position + 1; later < LANES; later++) begin : g_later
        if (later == position + 1) begin : g_next
          assign reach[later] = same[later];
        end else begin : g_further
          assign reach[later] = reach[later-1] && same[later];
        end
        assign gathered[later] = gathered[later-1] | (reach[later] ? lane_bit[later] : 16'b0);
      end

      assign run_lanes[position] = gathered[LANES-1];
    end
  end

  // Duplicates ahead of each entry, its distance to its output slot,
  // summed as a parallel prefix to keep the depth at four adders
  logic [4:0][LANES-1:0][3:0] skip_sum;

  for (genvar position = 0; position < LANES; position++) begin : g_skip
    assign skip_sum[0][position] = 4'(same[position]);
    for (genvar level = 0; level < 4; level++) begin : g_level
      if (position >= (1 << level)) begin : g_add
        assign skip_sum[level+1][position] = skip_sum[level][position] + skip_sum[level][position - (1 << level)];
      end else begin : g_keep
        assign skip_sum[level+1][position] = skip_sum[level][position];
      end
    end
  end

  assign skipped = skip_sum[4];

  always_comb begin
    unique_count = 5'd0;
    for (int position = 0; position < LANES; position++) begin
      unique_count = unique_count + 5'(first[position]);
    end
  end

  logic                   dedup_valid;
  logic                   dedup_clk;
  logic [3:0]             dedup_group;
  logic [4:0]             dedup_count;
  logic [LANES-1:0]       dedup_first;
  logic [LANES-1:0][3:0]  dedup_skipped;
  logic [LANES-1:0][33:0] dedup_line;
  logic [LANES-1:0][15:0] dedup_lanes;

  gsp_clock_gate u_dedup_gate (
    .clk         (clk),
    .enable      (advance && sorted_valid),
    .test_enable (scan_en),
    .gated_clk   (dedup_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dedup_valid <= 1'b0;
    end else if (advance) begin
      dedup_valid <= sorted_valid;
    end
  end

  always_ff @(posedge dedup_clk) begin
    dedup_group <= sorted_group;
    dedup_count <= unique_count;
    dedup_first <= first;
    dedup_skipped <= skipped;
    dedup_line <= sorted_line;
    dedup_lanes <= run_lanes;
  end

  // COMPACTION

  // Each first entry moves down by its skip count, one bit per step from
  // the least significant. Entries keep their order and never land on the
  // same position, so a position takes at most one of its two candidates.
  logic [3:0][LANES-1:0]       step_keep;
  logic [3:0][LANES-1:0][3:0]  step_skipped;
  logic [4:0][LANES-1:0][33:0] step_line;
  logic [4:0][LANES-1:0][15:0] step_lanes;

  assign step_keep[0] = dedup_first;
  assign step_skipped[0] = dedup_skipped;
  assign step_line[0] = dedup_line;
  assign step_lanes[0] = dedup_lanes;

  for (genvar step = 0; step < 4; step++) begin : g_step
    for (genvar position = 0; position < LANES; position++) begin : g_position
      localparam int Above = position + (1 << step);

      logic stays;

      assign stays = step_keep[step][position] && !step_skipped[step][position][step];

      if (Above < LANES) begin : g_move
        logic from_above;

        assign from_above = step_keep[step][Above] && step_skipped[step][Above][step];
        if (step < 3) begin : g_control
          assign step_keep[step+1][position] = from_above || stays;
          assign step_skipped[step+1][position] = from_above ? step_skipped[step][Above] : stays ? step_skipped[step][position] : 4'b0;
        end
        assign step_line[step+1][position] = from_above ? step_line[step][Above] : stays ? step_line[step][position] : 34'b0;
        assign step_lanes[step+1][position] = from_above ? step_lanes[step][Above] : stays ? step_lanes[step][position] : 16'b0;
      end else begin : g_hold
        if (step < 3) begin : g_control
          assign step_keep[step+1][position] = stays;
          assign step_skipped[step+1][position] = stays ? step_skipped[step][position] : 4'b0;
        end
        assign step_line[step+1][position] = stays ? step_line[step][position] : 34'b0;
        assign step_lanes[step+1][position] = stays ? step_lanes[step][position] : 16'b0;
      end
    end
  end

  logic output_clk;

  gsp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && dedup_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
    end else if (advance) begin
      sort_valid <= dedup_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    sort_group <= dedup_group;
    sort_count <= dedup_count;
    sort_line <= step_line[4];
    sort_lanes <= step_lanes[4];
  end

endmodule
