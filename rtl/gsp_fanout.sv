// Lane select from a fill job's line into N_CONV lane registers and their converters.
module gsp_fanout #(
  parameter int N_CONV = 16                     // lanes converted per fan-out cycle, 8 to 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FILL JOBS
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [511:0]           job_data,
  input  logic [3:0]             job_group,
  input  logic [15:0]            job_lanes,
  input  logic [1:0]             job_format,
  input  logic [191:0]           job_dest,
  input  logic [95:0]            job_byte,

  // LANES TO THE BANK CROSSBAR
  output logic [N_CONV-1:0]      lane_valid,    // lane registers, edge 3
  output logic [N_CONV*12-1:0]   lane_dest,
  output logic [3:0]             lane_group,
  output logic [N_CONV*32-1:0]   conv_value,    // converter registers, edge 4
  input  logic                   xbar_ready
);

  localparam logic [1:0] FP32 = 2'd0;
  localparam logic [1:0] FP16 = 2'd1;

  // CHUNK CHOICE
  // With fewer converters than lanes, each cycle takes the next N_CONV active lanes of the job,
  // so a record of up to N_CONV lanes takes one cycle wherever its lanes sit. The job is held by
  // the fill until its last chunk is taken.
  logic                   stage_free;
  logic                   take;
  logic [15:0]            slot_lane [N_CONV];  // one-hot lane served by each slot this cycle

  assign stage_free = ~|lane_valid | xbar_ready;
  assign take = job_valid & stage_free;

  if (N_CONV < 16) begin : g_split
    logic [15:0]    served;                     // lanes of the held job already taken
    logic [15:0]    remaining;
    logic [15:0]    taken;
    logic [4:0]     rank [16];                  // active lanes below each lane
    logic [4:0]     remaining_count;
    logic           last_chunk;

    assign remaining = job_lanes & ~served;

    always_comb begin
      logic [4:0] count;
      count = 5'd0;
      for (int lane = 0; lane < 16; lane++) begin
        rank[lane] = count;
        count = count + 5'(remaining[lane]);
      end
      remaining_count = count;
    end

    always_comb begin
      for (int slot = 0; slot < N_CONV; slot++) begin
        for (int lane = 0; lane < 16; lane++) begin
          slot_lane[slot][lane] = remaining[lane] && rank[lane] == 5'(slot);
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        taken[lane] = remaining[lane] && rank[lane] < 5'(N_CONV);
      end
    end

    assign last_chunk = remaining_count <= 5'(N_CONV);
    assign job_ready = stage_free & (~job_valid | last_chunk);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        served <= 16'd0;
      end else if (take) begin
        served <= last_chunk ? 16'd0 : served | taken;
      end
    end
  end else begin : g_whole
    always_comb begin
      for (int slot = 0; slot < N_CONV; slot++) begin
        slot_lane[slot] = 16'd0;
        slot_lane[slot][slot] = job_lanes[slot];
      end
    end
    assign job_ready = stage_free;
  end

  // JOB FIELDS
  always_ff @(posedge clk) begin
    if (take) begin
      lane_group <= job_group;
    end
  end

  // LANE SELECT AND CONVERSION
  for (genvar slot = 0; slot < N_CONV; slot++) begin : g_slot
    logic        slot_valid;
    logic [11:0] slot_dest;
    logic [5:0]  slot_byte;
    logic [3:0]  word_index;
    logic [31:0] word;
    logic [15:0] half;
    logic [7:0]  byte_value;
    logic [31:0] element;
    logic        lane_clk;
    logic [31:0] lane_element;
    logic [11:0] lane_dest_q;
    logic [1:0]  lane_format;                   // kept per lane to avoid one register driving every converter

    always_comb begin
      slot_dest = 12'd0;
      slot_byte = 6'd0;
      for (int lane = 0; lane < 16; lane++) begin
        slot_dest = slot_dest | ({12{slot_lane[slot][lane]}} & job_dest[12*lane +: 12]);
        slot_byte = slot_byte | ({6{slot_lane[slot][lane]}} & job_byte[6*lane +: 6]);
      end
    end

    assign slot_valid = |slot_lane[slot];

    // Element at the byte rounded down to its size, little-endian
    assign word_index = slot_byte[5:2];

    always_comb begin
      word = 32'd0;
      for (int index = 0; index < 16; index++) begin
        word = word | ({32{word_index == 4'(index)}} & job_data[32*index +: 32]);
      end
    end

    assign half = slot_byte[1] ? word[31:16] : word[15:0];
    assign byte_value = word[8*slot_byte[1:0] +: 8];

    always_comb begin
      case (job_format)
        FP32:    element = word;
        FP16:    element = {16'd0, half};
        default: element = {24'd0, byte_value};
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[slot] <= 1'b0;
      end else if (stage_free) begin
        lane_valid[slot] <= job_valid & slot_valid;
      end
    end

    gsp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (take & slot_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_element <= element;
      lane_dest_q <= slot_dest;
      lane_format <= job_format;
    end

    assign lane_dest[12*slot +: 12] = lane_dest_q;

    gsp_convert u_convert (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (xbar_ready & lane_valid[slot]),
      .format  (lane_format),
      .element (lane_element),
      .value   (conv_value[32*slot +: 32])
    );
  end

endmodule
