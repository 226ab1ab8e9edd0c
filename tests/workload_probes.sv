module gsp_macro_probe (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);
  import gsp_bench_pkg::*;

  int index = -1;

  initial
    index = add_macro($sformatf("%m"));

  always @(posedge clk) begin
    if (index >= 0) begin
      if (read_enable || write_enable)
        macro_busy[index]++;
      if (read_enable)
        macro_reads[index]++;
      if (write_enable)
        macro_writes[index]++;
    end
  end

endmodule

// PROBES
// The bench that sign-off runs must not reach inside the design, so these binds are built only
// by tests/workload_duty.sh. They bind to the macro models rather than to the RTL wrappers, so
// that they also count on a flat netlist, where only the macro instances keep their models.
bind fakeram7_64x256 gsp_macro_probe u_probe (
  .clk          (clk),
  .read_enable  (ce_in && !we_in),
  .write_enable (ce_in && we_in)
);

bind fakeram_256x64 gsp_macro_probe u_probe (
  .clk          (clk),
  .read_enable  (ce_in && !we_in),
  .write_enable (ce_in && we_in)
);

bind fakeregfile_32x46 gsp_macro_probe u_probe (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);

bind fakeregfile_128x64 gsp_macro_probe u_probe (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);
