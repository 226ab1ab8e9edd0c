// Line issue queue that feeds the merge table one unique line a cycle.
module gsp_issue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // SORTER
  input  logic           sort_valid,
  output logic           sort_ready,
  input  logic [3:0]     sort_group,
  input  logic [4:0]     sort_count,
  input  logic [543:0]   sort_line,   // 16 x 34
  input  logic [255:0]   sort_lanes,  // 16 x 16

  // MERGE TABLE
  output logic           issue_valid,
  input  logic           issue_ready,
  output logic [33:0]    issue_line,
  output logic [3:0]     issue_group,
  output logic [15:0]    issue_lanes
);

  // GROUP BUFFERS
  // Two buffers, so the sorter can hand over the next group while the
  // lines of the current one are issued.
  logic [1:0]    buffer_valid;
  logic          write_select;
  logic          read_select;
  logic [3:0]    read_index;

  logic          sort_take;
  logic [1:0]    buffer_load;
  logic [1:0]    buffer_clk;

  assign sort_ready = !buffer_valid[write_select];
  assign sort_take = sort_valid && sort_ready;
  assign buffer_load[0] = sort_take && !write_select;
  assign buffer_load[1] = sort_take && write_select;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    gsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[b])
    );

    logic [543:0] line;
    logic [255:0] lanes;
    logic [3:0]   group;
    logic [3:0]   last;  // index of the last line

    always_ff @(posedge buffer_clk[b]) begin
      line <= sort_line;
      lanes <= sort_lanes;
      group <= sort_group;
      last <= 4'(sort_count - 5'd1);
    end
  end

  logic [543:0] read_line;
  logic [255:0] read_lanes;
  logic [3:0]   read_group;
  logic [3:0]   read_last;

  assign read_line = read_select ? g_buffer[1].line : g_buffer[0].line;
  assign read_lanes = read_select ? g_buffer[1].lanes : g_buffer[0].lanes;
  assign read_group = read_select ? g_buffer[1].group : g_buffer[0].group;
  assign read_last = read_select ? g_buffer[1].last : g_buffer[0].last;

  // ISSUE
  logic advance;
  logic group_end;

  assign advance = buffer_valid[read_select] && (!issue_valid || issue_ready);
  assign group_end = read_index == read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      read_index <= 4'd0;
    end else begin
      if (sort_take) begin
        buffer_valid[write_select] <= 1'b1;
        write_select <= !write_select;
      end

      if (advance) begin
        if (group_end) begin
          buffer_valid[read_select] <= 1'b0;
          read_select <= !read_select;
          read_index <= 4'd0;
        end else begin
          read_index <= read_index + 4'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (advance)
      issue_valid <= 1'b1;
    else if (issue_ready)
      issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_line <= read_line[34 * read_index +: 34];
      issue_lanes <= read_lanes[16 * read_index +: 16];
      issue_group <= read_group;
    end
  end

endmodule
