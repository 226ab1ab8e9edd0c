// Load request register slice that holds a group while its ID is busy.
module gsp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [39:0]  ld_base,
  input  logic [511:0] ld_offset,
  input  logic [15:0]  ld_mask,
  input  logic [3:0]   ld_group,
  input  logic [1:0]   ld_format,
  input  logic [191:0] ld_dest,

  input  logic [15:0]  group_busy,
  output logic         start_valid,  // the held request leaves this cycle
  output logic         start_empty,  // and has no active lane
  output logic [3:0]   start_group,
  output logic         ev_group,     // a request is accepted at ld_

  output logic         out_valid,
  input  logic         out_ready,
  output logic [39:0]  out_base,
  output logic [511:0] out_offset,
  output logic [15:0]  out_mask,
  output logic [3:0]   out_group,
  output logic [1:0]   out_format,
  output logic [191:0] out_dest
);

  localparam int WIDTH = 40 + 512 + 16 + 4 + 2 + 192;

  logic             main_valid;
  logic [WIDTH-1:0] main_request;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_request;

  assign {out_base, out_offset, out_mask, out_group, out_format, out_dest} = main_request;

  // DEPARTURE

  // A request waits while an earlier group with its ID is in flight. An
  // empty request is dropped here and only pulses its fence.
  logic blocked;
  logic leaves;

  assign blocked = group_busy[out_group];
  assign start_empty = out_mask == 16'b0;
  assign start_group = out_group;
  assign out_valid = main_valid && !blocked && !start_empty;
  assign leaves = main_valid && !blocked && (start_empty || out_ready);
  assign start_valid = leaves;

  // SLICE CONTROL

  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;

  assign accept = ld_valid && ld_ready;
  assign ev_group = accept;
  assign main_free = !main_valid || leaves;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = !main_free && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ld_ready <= 1'b1;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      ld_ready <= !(skid_load || (skid_valid && !main_free));
    end
  end

  // REQUEST REGISTERS

  logic main_clk;
  logic skid_clk;

  gsp_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  gsp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_request <= skid_valid ? skid_request : {ld_base, ld_offset, ld_mask, ld_group, ld_format, ld_dest};
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= {ld_base, ld_offset, ld_mask, ld_group, ld_format, ld_dest};
  end

endmodule
