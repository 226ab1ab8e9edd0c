// L2 read address queue and count of reads outstanding.
module gsp_l2_read (
  input  logic           clk,
  input  logic           rst_n,

  // MERGE TABLE
  input  logic           miss_valid,
  input  logic [5:0]     miss_slot,
  input  logic [33:0]    miss_line,
  output logic           read_room,

  // FILL
  input  logic           fill_done_valid,

  // CONFIGURATION
  input  logic [3:0]     cfg_arcache,
  input  logic [2:0]     cfg_arprot,
  output logic [5:0]     reads_outstanding,

  // L2 READ ADDRESS
  output logic           l2_arvalid,
  input  logic           l2_arready,
  output logic [39:0]    l2_araddr,
  output logic [5:0]     l2_arid,
  output logic [7:0]     l2_arlen,
  output logic [2:0]     l2_arsize,
  output logic [1:0]     l2_arburst,
  output logic [3:0]     l2_arcache,
  output logic [2:0]     l2_arprot
);

  localparam int DEPTH = 4;
  localparam int LIMIT = 32;

  // QUEUE
  // Entry 0 is the AR register itself, so every AR output comes from a flop.
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][5:0]   entry_slot;
  logic [DEPTH-1:0][33:0]  entry_line;

  logic                    pop;
  logic [DEPTH-1:0]        shift_valid;
  logic [DEPTH-1:0][5:0]   shift_slot;
  logic [DEPTH-1:0][33:0]  shift_line;
  logic [DEPTH-1:0]        write_entry;
  logic                    head_load;

  assign pop = entry_valid[0] && l2_arready;

  assign shift_valid = pop ? (entry_valid >> 1) : entry_valid;
  assign shift_slot = pop ? (entry_slot >> 6) : entry_slot;
  assign shift_line = pop ? (entry_line >> 34) : entry_line;

  assign write_entry = {DEPTH{miss_valid}} & ~shift_valid & {shift_valid[DEPTH-2:0], 1'b1};
  assign head_load = pop || write_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= shift_valid | write_entry;
  end

  // An entry loads only valid requests, and the AR register is reset, so the
  // AR outputs are never unknown after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_slot[0] <= 6'd0;
      entry_line[0] <= 34'd0;
    end else begin
      if (write_entry[0]) begin
        entry_slot[0] <= miss_slot;
        entry_line[0] <= miss_line;
      end else if (pop && shift_valid[0]) begin
        entry_slot[0] <= shift_slot[0];
        entry_line[0] <= shift_line[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < DEPTH; i++) begin
      if (write_entry[i]) begin
        entry_slot[i] <= miss_slot;
        entry_line[i] <= miss_line;
      end else if (pop && shift_valid[i]) begin
        entry_slot[i] <= shift_slot[i];
        entry_line[i] <= shift_line[i];
      end
    end
  end

  // Attributes are sampled as a request reaches the AR register and held
  // with it, so they stay stable while arvalid waits for arready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_arcache <= 4'd0;
      l2_arprot <= 3'd0;
    end else if (head_load) begin
      l2_arcache <= cfg_arcache;
      l2_arprot <= cfg_arprot;
    end
  end

  // AR PORT
  assign l2_arvalid = entry_valid[0];
  assign l2_arid = entry_slot[0];
  assign l2_araddr = {entry_line[0], 6'd0};
  assign l2_arlen = 8'd1;
  assign l2_arsize = 3'd5;
  assign l2_arburst = 2'd1;

  // READS OUTSTANDING
  always_ff @(posedge clk) begin
    if (!rst_n)
      reads_outstanding <= 6'd0;
    else if (miss_valid && !fill_done_valid)
      reads_outstanding <= reads_outstanding + 6'd1;
    else if (!miss_valid && fill_done_valid)
      reads_outstanding <= reads_outstanding - 6'd1;
  end

  // ROOM FOR THE NEXT MISS
  // The merge table decides a miss one cycle before it arrives here, so the
  // miss now on the input is counted as already taken.
  logic queue_room;
  logic limit_room;

  assign queue_room = miss_valid ? !entry_valid[DEPTH - 2] : !entry_valid[DEPTH - 1];
  assign limit_room = miss_valid ? (reads_outstanding < 6'(LIMIT - 1)) : (reads_outstanding < 6'(LIMIT));
  assign read_room = queue_room && limit_room;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !miss_valid || !entry_valid[DEPTH - 1] || pop);
  assert property (@(posedge clk) disable iff (!rst_n) reads_outstanding <= 6'(LIMIT));

endmodule
