// One tile memory bank with its shader port and fill write queue.
module gsp_tile_bank #(
  parameter int FILL_DEPTH = 2                  // fill entries held, including a read-modify-write in progress, at least 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SHADER PORT
  input  logic        tp_valid,
  input  logic        tp_write,
  input  logic [7:0]  tp_addr,
  input  logic [63:0] tp_wdata,
  output logic [63:0] tp_rdata,
  output logic        tp_rvalid,

  // FILL WRITES FROM THE CROSSBAR
  input  logic        fill_valid,
  input  logic [7:0]  fill_row,
  input  logic [1:0]  fill_wmask,
  input  logic [63:0] fill_data,
  input  logic [3:0]  fill_group,
  output logic        fill_ready,

  // TILE WRITES LANDED
  output logic        land_valid,
  output logic [3:0]  land_group,
  output logic [1:0]  land_count
);

  localparam int POINTER_BITS = $clog2(FILL_DEPTH);
  localparam int COUNT_BITS = $clog2(FILL_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(FILL_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FILL_DEPTH - 1);

  // SHADER PORT REGISTERS
  logic        shader_valid;
  logic        shader_write;
  logic [7:0]  shader_addr;
  logic [63:0] shader_wdata;
  logic        shader_read_done;                // the SRAM read for the shader took place at the last edge
  logic        wdata_clk;
  logic        rdata_clk;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shader_valid <= 1'b0;
      shader_read_done <= 1'b0;
      tp_rvalid <= 1'b0;
    end else begin
      shader_valid <= tp_valid;
      shader_read_done <= shader_valid & ~shader_write;
      tp_rvalid <= shader_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (tp_valid) begin
      shader_write <= tp_write;
      shader_addr <= tp_addr;
    end
  end

  gsp_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (tp_valid & tp_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    shader_wdata <= tp_wdata;
  end

  gsp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (shader_read_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tp_rdata <= sram_rdata;
  end

  // FILL QUEUE
  // An entry stays at the head until its write, so a read-modify-write keeps its fill word there.
  logic [77:0]             queue_entry [FILL_DEPTH];  // {group, wmask, row, data}
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    queue_empty;
  logic                    push;
  logic                    pop;

  assign queue_empty = count == '0;

  // With the queue empty the crossbar's entry is served in the cycle it arrives.
  logic        head_valid;
  logic [7:0]  head_row;
  logic [1:0]  head_wmask;
  logic [63:0] head_data;
  logic [3:0]  head_group;
  logic        head_full_row;

  assign head_valid = ~queue_empty | fill_valid;
  assign {head_group, head_wmask, head_row, head_data} = queue_empty ? {fill_group, fill_wmask, fill_row, fill_data} : queue_entry[head];
  assign head_full_row = head_wmask == 2'b11;

  // BANK ARBITRATION
  // The shader always wins. A read-modify-write that has read its row writes next, then the head.
  logic rmw_read_done;                          // the row was read at the last edge and is on sram_rdata
  logic rmw_held;                               // the row waits in rmw_row
  logic rmw_pending;
  logic rmw_start;

  assign rmw_pending = rmw_read_done | rmw_held;
  assign rmw_start = ~shader_valid & ~rmw_pending & head_valid & ~head_full_row;
  assign land_valid = ~shader_valid & (rmw_pending | (head_valid & head_full_row));
  assign land_group = head_group;
  assign land_count = head_full_row ? 2'd2 : 2'd1;

  assign push = fill_valid & ~(land_valid & queue_empty);
  assign pop = land_valid & ~queue_empty;
  assign fill_ready = count + COUNT_BITS'(fill_valid) < DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail == LAST_ENTRY ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head == LAST_ENTRY ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar entry = 0; entry < FILL_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [77:0] entry_q;

    gsp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {fill_group, fill_wmask, fill_row, fill_data};
    end

    assign queue_entry[entry] = entry_q;
  end

  // READ-MODIFY-WRITE ROW
  // The entry of a read-modify-write is always in the queue, so its fields are taken from there
  // and not through the bypass. A shader write to the row between the read and the write
  // replaces the held row, and the fill word is put back over it, so the shader keeps its
  // other word and the fill wins its own.
  logic        rmw_clk;
  logic [7:0]  rmw_addr;
  logic [1:0]  rmw_wmask;
  logic [63:0] rmw_data;
  logic [63:0] rmw_row;
  logic [63:0] rmw_base;
  logic [63:0] rmw_source;
  logic [63:0] rmw_merged;
  logic        shader_row_write;

  assign rmw_wmask = queue_entry[head][73:72];
  assign rmw_addr = queue_entry[head][71:64];
  assign rmw_data = queue_entry[head][63:0];
  assign rmw_base = rmw_read_done ? sram_rdata : rmw_row;
  assign shader_row_write = shader_valid & shader_write & shader_addr == rmw_addr;
  assign rmw_source = shader_row_write ? shader_wdata : rmw_base;
  assign rmw_merged[31:0] = rmw_wmask[0] ? rmw_data[31:0] : rmw_source[31:0];
  assign rmw_merged[63:32] = rmw_wmask[1] ? rmw_data[63:32] : rmw_source[63:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_read_done <= 1'b0;
      rmw_held <= 1'b0;
    end else begin
      rmw_read_done <= rmw_start;
      rmw_held <= rmw_pending & shader_valid;
    end
  end

  gsp_clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (rmw_pending & shader_valid),
    .test_enable (scan_en),
    .gated_clk   (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_row <= rmw_merged;
  end

  // SRAM
  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  always_comb begin
    sram_en = 1'b1;
    sram_we = 1'b1;
    sram_addr = head_row;
    sram_wdata = head_data;
    if (shader_valid) begin
      sram_we = shader_write;
      sram_addr = shader_addr;
      sram_wdata = shader_wdata;
    end else if (rmw_pending) begin
      sram_addr = rmw_addr;
      sram_wdata = rmw_merged;
    end else begin
      sram_en = head_valid;
      sram_we = head_full_row;
    end
  end

  gsp_sram_tile u_sram (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // CHECKS
  // An entry that finds the bank idle and the shader away is written at the next edge when it
  // fills a row, and one edge later by read-modify-write unless the shader takes that cycle.
  logic rmw_bound_armed;                        // read by the assertion only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_bound_armed <= 1'b0;
    end else begin
      rmw_bound_armed <= fill_valid & queue_empty & ~shader_valid & (fill_wmask != 2'b11);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_full_row_bound: assert (!(fill_valid && queue_empty && !shader_valid && fill_wmask == 2'b11) || land_valid);
      a_rmw_bound: assert (!rmw_bound_armed || land_valid || shader_valid);
      a_queue_room: assert (!push || count < DEPTH || pop);
      a_fill_mask: assert (!fill_valid || fill_wmask != 2'b00);
    end
  end

endmodule
