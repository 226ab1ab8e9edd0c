// Lanes outstanding per group and the fence pulses at the group's end.
module gsp_fence (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start_valid,
  input  logic          start_empty,
  input  logic [3:0]    start_group,

  input  logic          load_valid,
  input  logic [3:0]    load_group,
  input  logic [4:0]    load_count,

  input  logic [7:0]    land_valid,
  input  logic [8*4-1:0] land_group,
  input  logic [8*2-1:0] land_count,

  input  logic [15:0]   error,
  input  logic          gt_err_valid,
  input  logic [3:0]    gt_err_group,

  output logic [15:0]   group_busy,
  output logic [15:0]   fence_done,
  output logic [15:0]   fence_error
);

  // LANDINGS PER GROUP

  // Several banks can land lanes of one group at the same edge, so every
  // group sums the counts of all eight banks.
  logic [15:0] bank_hit [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_hit[bank] = 16'b0;
      if (land_valid[bank]) begin
        bank_hit[bank][land_group[4*bank +: 4]] = 1'b1;
      end
    end
  end

  // COUNTERS

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [4:0] outstanding;
    logic [4:0] landed;
    logic       finishing;
    logic       flagged;

    always_comb begin
      landed = 5'd0;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_hit[bank][group]) begin
          landed = landed + 5'(land_count[2*bank +: 2]);
        end
      end
    end

    // The count is loaded one cycle after the group starts, before any of
    // its lanes can land, so a busy group with no count is still waiting.
    assign finishing = group_busy[group] && outstanding != 5'd0 && landed == outstanding;
    assign flagged = error[group] || (gt_err_valid && gt_err_group == 4'(group));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 5'd0;
        group_busy[group] <= 1'b0;
        fence_done[group] <= 1'b0;
        fence_error[group] <= 1'b0;
      end else begin
        if (load_valid && load_group == 4'(group)) begin
          outstanding <= load_count;
        end else begin
          outstanding <= outstanding - landed;
        end
        if (start_valid && !start_empty && start_group == 4'(group)) begin
          group_busy[group] <= 1'b1;
        end else if (finishing) begin
          group_busy[group] <= 1'b0;
        end
        fence_done[group] <= finishing || (start_valid && start_empty && start_group == 4'(group));
        fence_error[group] <= finishing && flagged;
      end
    end
  end

endmodule
