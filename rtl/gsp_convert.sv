// One lane's conversion of an FP32, FP16, UNORM8 or SNORM8 element to FP32.
module gsp_convert (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [1:0]  format,
  input  logic [31:0] element,
  output logic [31:0] value
);

  localparam logic [1:0] FP32   = 2'd0;
  localparam logic [1:0] FP16   = 2'd1;
  localparam logic [1:0] UNORM8 = 2'd2;
  localparam logic [1:0] SNORM8 = 2'd3;

  // SOURCE FIELDS
  logic        half_sign;
  logic [4:0]  half_exponent;
  logic [9:0]  half_mantissa;
  logic [7:0]  byte_value;
  logic        byte_sign;
  logic [6:0]  byte_magnitude;                  // |x| of an SNORM8 byte other than -128

  assign half_sign = element[15];
  assign half_exponent = element[14:10];
  assign half_mantissa = element[9:0];
  assign byte_value = element[7:0];
  assign byte_sign = byte_value[7];
  assign byte_magnitude = byte_sign ? 7'(-byte_value) : byte_value[6:0];

  // NORMALISER
  logic [9:0]  norm_in;
  logic [3:0]  norm_shift;
  logic [9:0]  norm_out;                        // leading one at bit 9

  always_comb begin
    case (format)
      UNORM8:  norm_in = {byte_value, 2'b00};
      SNORM8:  norm_in = {byte_magnitude, 3'b000};
      default: norm_in = half_mantissa;
    endcase
  end

  always_comb begin
    norm_shift = 4'd9;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (norm_in[bit_index]) begin
        norm_shift = 4'(9 - bit_index);
      end
    end
  end

  assign norm_out = norm_in << norm_shift;

  // MAGNITUDE AND ROUNDING
  // x / 255 is the byte pattern of x repeated every 8 bits, and |x| / 127 the 7-bit pattern
  // repeated every 7 bits. Such a fraction never ends, so no result is an exact tie and
  // rounding to nearest even is an increment by the first bit below the mantissa. For UNORM8
  // that bit is the leading one again, 24 bits on.
  logic [7:0]  unorm_pattern;
  logic [6:0]  snorm_pattern;
  logic [30:0] unorm_magnitude;
  logic [30:0] snorm_magnitude;
  logic        snorm_round;
  logic [30:0] subnormal_magnitude;
  logic [30:0] normal_magnitude;
  logic [31:0] half_special;                    // infinity or NaN
  logic [30:0] magnitude;
  logic        round_bit;
  logic        sign;
  logic        special;
  logic [31:0] special_value;
  logic [30:0] rounded;
  logic [31:0] result;

  assign unorm_pattern = norm_out[9:2];
  assign snorm_pattern = norm_out[9:3];
  assign unorm_magnitude = {8'd126 - 8'(norm_shift), unorm_pattern[6:0], unorm_pattern, unorm_pattern};
  assign snorm_magnitude = {8'd126 - 8'(norm_shift), snorm_pattern[5:0], snorm_pattern, snorm_pattern, snorm_pattern[6:4]};
  assign snorm_round = snorm_pattern[3];
  assign subnormal_magnitude = {8'd112 - 8'(norm_shift), norm_out[8:0], 14'd0};
  assign normal_magnitude = {8'(half_exponent) + 8'd112, half_mantissa, 13'd0};
  assign half_special = {half_sign, 8'hFF, half_mantissa != 10'd0, half_mantissa[8:0], 13'd0};

  always_comb begin
    magnitude = unorm_magnitude;
    round_bit = 1'b0;
    sign = 1'b0;
    special = 1'b0;
    special_value = element;

    case (format)
      FP32: begin
        special = 1'b1;
      end

      FP16: begin
        sign = half_sign;
        if (half_exponent == 5'h1F) begin
          special = 1'b1;
          special_value = half_special;
        end else if (half_exponent == 5'd0 && half_mantissa == 10'd0) begin
          special = 1'b1;
          special_value = {half_sign, 31'd0};
        end else if (half_exponent == 5'd0) begin
          magnitude = subnormal_magnitude;
        end else begin
          magnitude = normal_magnitude;
        end
      end

      UNORM8: begin
        round_bit = 1'b1;
        if (byte_value == 8'd0) begin
          special = 1'b1;
          special_value = 32'd0;
        end
      end

      default: begin
        sign = byte_sign;
        magnitude = snorm_magnitude;
        round_bit = snorm_round;
        if (byte_value == 8'd0) begin
          special = 1'b1;
          special_value = 32'd0;
        end else if (byte_value == 8'h80) begin
          special = 1'b1;
          special_value = 32'hBF80_0000;
        end
      end
    endcase
  end

  assign rounded = magnitude + 31'(round_bit);
  assign result = special ? special_value : {sign, rounded};

  // OUTPUT REGISTER
  logic value_clk;

  gsp_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= result;
  end

endmodule
