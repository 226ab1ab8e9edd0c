// Per-group descriptors and error flags, indexed by group ID.
module gsp_group_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            wr_valid,
  input  logic [3:0]      wr_group,
  input  logic [1:0]      wr_format,
  input  logic [191:0]    wr_dest,
  input  logic [16*6-1:0] wr_byte,

  input  logic [3:0]      gt_rd_group,
  output logic [1:0]      gt_rd_format,
  output logic [191:0]    gt_rd_dest,
  output logic [16*6-1:0] gt_rd_byte,

  input  logic            gt_err_valid,
  input  logic [3:0]      gt_err_group,
  output logic [15:0]     error
);

  logic [1:0]      format [16];
  logic [191:0]    dest [16];
  logic [16*6-1:0] byte_in_line [16];

  // ENTRIES

  for (genvar group = 0; group < 16; group++) begin : g_entry
    logic            write;
    logic            entry_clk;
    logic [1:0]      entry_format;
    logic [191:0]    entry_dest;
    logic [16*6-1:0] entry_byte;

    assign write = wr_valid && wr_group == 4'(group);

    gsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_format <= wr_format;
      entry_dest <= wr_dest;
      entry_byte <= wr_byte;
    end

    assign format[group] = entry_format;
    assign dest[group] = entry_dest;
    assign byte_in_line[group] = entry_byte;

    // A new group clears the flag of the one that used the ID before it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error[group] <= 1'b0;
      end else if (write) begin
        error[group] <= 1'b0;
      end else if (gt_err_valid && gt_err_group == 4'(group)) begin
        error[group] <= 1'b1;
      end
    end
  end

  // READ PORT

  assign gt_rd_format = format[gt_rd_group];
  assign gt_rd_dest = dest[gt_rd_group];
  assign gt_rd_byte = byte_in_line[gt_rd_group];

endmodule
