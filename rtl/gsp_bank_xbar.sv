// Converted lanes to the eight tile banks, one row per bank per cycle.
module gsp_bank_xbar #(
  parameter int N_CONV = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LANES FROM THE FAN-OUT
  input  logic [N_CONV-1:0]      lane_valid,
  input  logic [N_CONV*12-1:0]   lane_dest,
  input  logic [3:0]             lane_group,
  input  logic [N_CONV*32-1:0]   conv_value,
  output logic                   xbar_ready,

  // FILL WRITES TO THE TILE BANKS
  output logic [7:0]             fill_valid,
  output logic [63:0]            fill_row,      // 8 x 8
  output logic [15:0]            fill_wmask,    // 8 x 2, bit 0 low word, bit 1 high word
  output logic [511:0]           fill_data,     // 8 x 64
  output logic [31:0]            fill_group,    // 8 x 4
  input  logic [7:0]             fill_ready
);

  localparam int N = N_CONV;

  // SET STATE
  // The set in the converter registers goes out in steps. Each step is chosen one cycle
  // ahead, so the step in progress and xbar_ready depend on registers only.
  logic         set_valid;
  logic [N-1:0] pending;                        // lanes of the set not yet sent
  logic [N-1:0] step_lanes;                     // lanes sent by the current step
  logic         step_last;                      // the current step ends the set
  logic [7:0]   step_banks;
  logic         step_go;
  logic         set_load;

  assign step_go = set_valid & ~|(step_banks & ~fill_ready);
  assign xbar_ready = ~set_valid | (step_go & step_last);
  assign set_load = |lane_valid & xbar_ready;

  // LANE LOCATIONS
  logic [2:0]   lane_bank [N];
  logic [N-1:0] lane_pair [N];                  // bit j of entry i: lane j holds the other word of lane i's row

  for (genvar lane = 0; lane < N; lane++) begin : g_location
    logic [9:1] word;

    assign word = lane_dest[12*lane+1 +: 9];
    assign lane_bank[lane] = word[3:1] ^ word[6:4] ^ word[9:7];

    for (genvar other = 0; other < N; other++) begin : g_pair
      if (other > lane) begin : g_later
        assign lane_pair[lane][other] = lane_dest[12*lane+1 +: 11] == lane_dest[12*other+1 +: 11] && lane_dest[12*lane] != lane_dest[12*other];
      end else begin : g_earlier
        assign lane_pair[lane][other] = 1'b0;
      end
    end
  end

  // SET REGISTERS
  logic         set_clk;
  logic [2:0]   set_bank [N];
  logic [7:0]   set_row [N];
  logic [N-1:0] set_half;
  logic [N-1:0] set_pair [N];
  logic [3:0]   set_group;

  gsp_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int lane = 0; lane < N; lane++) begin
      set_bank[lane] <= lane_bank[lane];
      set_row[lane] <= lane_dest[12*lane+4 +: 8];
      set_half[lane] <= lane_dest[12*lane];
      set_pair[lane] <= lane_pair[lane];
    end
    set_group <= lane_group;
  end

  // STEP CHOICE
  // A new set is scheduled from the lane registers, the rest of a set from its own registers.
  // Each bank takes its lowest remaining lane and, if one remains, the lowest lane with the
  // other word of the same row.
  logic         rest;
  logic [N-1:0] choice_mask;
  logic [2:0]   choice_bank [N];
  logic [N-1:0] choice_pair [N];
  logic [N-1:0] first_lanes;
  logic [N-1:0] partner_lanes;
  logic [N-1:0] next_lanes;
  logic [7:0]   next_banks;
  logic         next_last;

  assign rest = set_valid & ~step_last;
  assign choice_mask = rest ? pending & ~step_lanes : lane_valid;

  always_comb begin
    for (int lane = 0; lane < N; lane++) begin
      choice_bank[lane] = rest ? set_bank[lane] : lane_bank[lane];
      choice_pair[lane] = rest ? set_pair[lane] : lane_pair[lane];
    end
  end

  always_comb begin
    logic [7:0] bank_seen;

    bank_seen = 8'd0;
    first_lanes = '0;
    for (int lane = 0; lane < N; lane++) begin
      if (choice_mask[lane] && !bank_seen[choice_bank[lane]]) begin
        first_lanes[lane] = 1'b1;
      end
      if (choice_mask[lane]) begin
        bank_seen[choice_bank[lane]] = 1'b1;
      end
    end
    next_banks = bank_seen;
  end

  always_comb begin
    logic [N-1:0] candidates;
    logic         found;

    partner_lanes = '0;
    for (int lane = 0; lane < N; lane++) begin
      candidates = choice_pair[lane] & choice_mask;
      found = 1'b0;
      for (int other = 0; other < N; other++) begin
        if (first_lanes[lane] && candidates[other] && !found) begin
          partner_lanes[other] = 1'b1;
        end
        found = found | candidates[other];
      end
    end
  end

  assign next_lanes = first_lanes | partner_lanes;
  assign next_last = ~|(choice_mask & ~next_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      pending <= '0;
      step_lanes <= '0;
      step_last <= 1'b0;
      step_banks <= 8'd0;
    end else if (set_load) begin
      set_valid <= 1'b1;
      pending <= lane_valid;
      step_lanes <= next_lanes;
      step_last <= next_last;
      step_banks <= next_banks;
    end else if (step_go) begin
      set_valid <= ~step_last;
      pending <= pending & ~step_lanes;
      step_lanes <= next_lanes;
      step_last <= next_last;
      step_banks <= next_banks;
    end
  end

  // BANK OUTPUT REGISTERS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [N-1:0] low_select;
    logic [N-1:0] high_select;
    logic [31:0]  low_word;
    logic [31:0]  high_word;
    logic [7:0]   row;
    logic         bank_clk;
    logic [77:0]  bank_entry;                   // {group, wmask, row, data}

    always_comb begin
      for (int lane = 0; lane < N; lane++) begin
        low_select[lane] = step_lanes[lane] && set_bank[lane] == 3'(bank) && !set_half[lane];
        high_select[lane] = step_lanes[lane] && set_bank[lane] == 3'(bank) && set_half[lane];
      end
    end

    always_comb begin
      low_word = 32'd0;
      high_word = 32'd0;
      row = 8'd0;
      for (int lane = 0; lane < N; lane++) begin
        low_word = low_word | ({32{low_select[lane]}} & conv_value[32*lane +: 32]);
        high_word = high_word | ({32{high_select[lane]}} & conv_value[32*lane +: 32]);
        row = row | ({8{low_select[lane] | high_select[lane]}} & set_row[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[bank] <= 1'b0;
      end else begin
        fill_valid[bank] <= step_go & step_banks[bank];
      end
    end

    gsp_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (step_go & step_banks[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_entry <= {set_group, |high_select, |low_select, row, high_word, low_word};
    end

    assign fill_group[4*bank +: 4] = bank_entry[77:74];
    assign fill_wmask[2*bank +: 2] = bank_entry[73:72];
    assign fill_row[8*bank +: 8] = bank_entry[71:64];
    assign fill_data[64*bank +: 64] = bank_entry[63:0];
  end

  // CHECKS
  // Every step sends at least one lane and only lanes still pending, and the last step ends the set.
  always @(posedge clk) begin
    if (rst_n && set_valid) begin
      a_step_progress: assert (step_lanes != '0);
      a_step_pending: assert ((step_lanes & ~pending) == '0);
      a_step_complete: assert (!step_last || pending == step_lanes);
    end
  end

endmodule
