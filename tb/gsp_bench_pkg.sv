// Reference conversions, tile map, L2 contents and random numbers of the testbench.
package gsp_bench_pkg;

  // FORMATS
  localparam logic [1:0] FORMAT_FP32   = 2'd0;
  localparam logic [1:0] FORMAT_FP16   = 2'd1;
  localparam logic [1:0] FORMAT_UNORM8 = 2'd2;
  localparam logic [1:0] FORMAT_SNORM8 = 2'd3;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_L2_ATTR    = 12'h008;
  localparam logic [11:0] REG_INVALIDATE = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_ERR_STRAY  = 12'h014;
  localparam logic [11:0] REG_ERR_RESP   = 12'h018;
  localparam logic [11:0] REG_GROUPS     = 12'h020;
  localparam logic [11:0] REG_LINES      = 12'h024;
  localparam logic [11:0] REG_HITS       = 12'h028;
  localparam logic [11:0] REG_MISSES     = 12'h02C;

  localparam logic [31:0] ID_VALUE        = 32'h47535001;
  localparam logic [31:0] CTRL_DEFAULT    = 32'h00000001;
  localparam logic [31:0] L2_ATTR_DEFAULT = 32'h00000003;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // FAILURE REPORTS
  int error_count = 0;
  longint bench_cycle = 0;
  bit trace = 1'b0;                  // +trace prints every transfer

  function automatic void note(input string message);
    if (trace)
      $display("%0d: %s", bench_cycle, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: cycle %0d: %s", bench_cycle, message);
    $error("cycle %0d: %s", bench_cycle, message);
  endfunction

  // SRAM MACRO ACCESSES
  // Filled only in a build with the probes of tests/workload_probes.sv. Each probe adds its macro
  // at time 0 and counts the cycles in which the macro is enabled on any port.
  string macro_path [$];
  longint macro_busy [$];
  longint macro_reads [$];
  longint macro_writes [$];

  function automatic int add_macro(input string path);
    macro_path.push_back(path);
    macro_busy.push_back(0);
    macro_reads.push_back(0);
    macro_writes.push_back(0);
    return macro_path.size() - 1;
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable on any simulator.
  longint unsigned prng_state = 64'h2545F4914F6CDD1D;

  function automatic void prng_seed(input longint unsigned seed);
    prng_state = seed ^ 64'h9E3779B97F4A7C15;
    if (prng_state == 0)
      prng_state = 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[47:16];
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return rand32() % limit;
  endfunction

  function automatic int unsigned rand_range(input int unsigned low, input int unsigned high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  // L2 CONTENTS
  function automatic logic [31:0] mix_word(input logic [33:0] line, input int index, input int generation);
    logic [63:0] x;
    x = {30'd0, line} * 64'hD6E8FEB86659FD93;
    x = x ^ ({32'd0, index} << 40) ^ ({32'd0, generation} << 52) ^ 64'h5851F42D4C957F2D;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  function automatic logic [511:0] hashed_line(input logic [33:0] line, input int generation);
    logic [511:0] data;
    for (int k = 0; k < 16; k++)
      data[32*k +: 32] = mix_word(line, k, generation);
    return data;
  endfunction

  // TILE MAP
  function automatic logic [2:0] tile_bank(input logic [11:0] word);
    return word[3:1] ^ word[6:4] ^ word[9:7];
  endfunction

  function automatic logic [7:0] tile_row(input logic [11:0] word);
    return word[11:4];
  endfunction

  function automatic logic [11:0] tile_word(input logic [2:0] bank, input logic [7:0] row, input logic half);
    logic [2:0] low;
    low = bank ^ row[2:0] ^ row[5:3];
    return {row, low, half};
  endfunction

  // CONVERSIONS
  // Value num / den as FP32, rounded to nearest even, for 0 < num <= den < 256.
  function automatic logic [31:0] ratio_to_fp32(input logic sign, input longint unsigned num, input longint unsigned den);
    longint unsigned scaled;
    longint unsigned quotient;
    longint unsigned remainder;
    int shift;
    int exponent;
    if (num == 0)
      return {sign, 31'd0};
    shift = 0;
    while (((num << shift) / den) < (64'd1 << 23))
      shift++;
    while (((num << shift) / den) >= (64'd1 << 24))
      shift--;
    scaled = num << shift;
    quotient = scaled / den;
    remainder = scaled % den;
    if (2 * remainder > den || (2 * remainder == den && quotient[0]))
      quotient++;
    if (quotient == (64'd1 << 24)) begin
      quotient = 64'd1 << 23;
      shift--;
    end
    exponent = 127 + 23 - shift;
    return {sign, exponent[7:0], quotient[22:0]};
  endfunction

  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
    logic sign;
    logic [4:0] exponent;
    logic [9:0] mantissa;
    int lead;
    sign = half[15];
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 5'd31 && mantissa == 0)
      return {sign, 8'hFF, 23'd0};
    if (exponent == 5'd31)
      return {sign, 8'hFF, 1'b1, mantissa[8:0], 13'd0};
    if (exponent == 0 && mantissa == 0)
      return {sign, 31'd0};
    if (exponent != 0)
      return {sign, 8'(exponent + 112), mantissa, 13'd0};

    // subnormal: value is mantissa * 2^-24
    lead = 9;
    while (!mantissa[lead])
      lead--;
    return {sign, 8'(lead + 103), 23'({mantissa, 13'd0} << (10 - lead))};
  endfunction

  function automatic logic [31:0] unorm8_to_fp32(input logic [7:0] value);
    return ratio_to_fp32(1'b0, 64'(value), 64'd255);
  endfunction

  function automatic logic [31:0] snorm8_to_fp32(input logic [7:0] value);
    if (value == 8'h80 || value == 8'h81)
      return 32'hBF800000;
    if (value[7])
      return ratio_to_fp32(1'b1, 64'(9'h100 - {1'b0, value}), 64'd127);
    return ratio_to_fp32(1'b0, 64'(value), 64'd127);
  endfunction

  function automatic logic [31:0] convert_element(input logic [1:0] format, input logic [511:0] line, input logic [5:0] byte_in_line);
    logic [5:0] at;
    case (format)
      FORMAT_FP32: begin
        at = {byte_in_line[5:2], 2'b00};
        return line[8*at +: 32];
      end
      FORMAT_FP16: begin
        at = {byte_in_line[5:1], 1'b0};
        return fp16_to_fp32(line[8*at +: 16]);
      end
      FORMAT_UNORM8:
        return unorm8_to_fp32(line[8*byte_in_line +: 8]);
      default:
        return snorm8_to_fp32(line[8*byte_in_line +: 8]);
    endcase
  endfunction

  // Spot values checked against the definitions before any run.
  function automatic int self_check_conversions();
    int errors;
    errors = 0;
    if (fp16_to_fp32(16'h3C00) != 32'h3F800000) errors++;
    if (fp16_to_fp32(16'hC000) != 32'hC0000000) errors++;
    if (fp16_to_fp32(16'h7BFF) != 32'h477FE000) errors++;
    if (fp16_to_fp32(16'h0001) != 32'h33800000) errors++;
    if (fp16_to_fp32(16'h03FF) != 32'h387FC000) errors++;
    if (fp16_to_fp32(16'h8200) != 32'hB8000000) errors++;
    if (fp16_to_fp32(16'h0400) != 32'h38800000) errors++;
    if (fp16_to_fp32(16'h8000) != 32'h80000000) errors++;
    if (fp16_to_fp32(16'hFC00) != 32'hFF800000) errors++;
    if (fp16_to_fp32(16'h7E00) != 32'h7FC00000) errors++;
    if (fp16_to_fp32(16'h7C01) != 32'h7FC02000) errors++;
    if (fp16_to_fp32(16'hFD55) != 32'hFFEAA000) errors++;
    if (unorm8_to_fp32(8'd0) != 32'h00000000) errors++;
    if (unorm8_to_fp32(8'd255) != 32'h3F800000) errors++;
    if (unorm8_to_fp32(8'd1) != 32'h3B808081) errors++;
    if (unorm8_to_fp32(8'd128) != 32'h3F008081) errors++;
    if (unorm8_to_fp32(8'd51) != 32'h3E4CCCCD) errors++;
    if (snorm8_to_fp32(8'h7F) != 32'h3F800000) errors++;
    if (snorm8_to_fp32(8'h80) != 32'hBF800000) errors++;
    if (snorm8_to_fp32(8'h81) != 32'hBF800000) errors++;
    if (snorm8_to_fp32(8'h00) != 32'h00000000) errors++;
    if (snorm8_to_fp32(8'h01) != 32'h3C010204) errors++;
    if (snorm8_to_fp32(8'hFF) != 32'hBC010204) errors++;
    if (snorm8_to_fp32(8'h40) != 32'h3F010204) errors++;
    return errors;
  endfunction

endpackage
