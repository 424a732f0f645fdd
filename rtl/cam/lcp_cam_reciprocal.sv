// Depth reciprocal

module lcp_cam_reciprocal (
  input  logic               clk,

  input  logic signed [34:0] depth_accumulator,

  output logic        [3:0]  shift,
  output logic        [15:0] depth,
  output logic               depth_ok,
  output logic        [15:0] reciprocal
);

  // Seed and its product with the upper half of m, less 2^31
  typedef logic        [15:0] seed_table_t   [128];
  typedef logic signed [24:0] offset_table_t [128];

  function automatic seed_table_t make_seed_table();
    longint divisor;
    for (int i = 0; i < 128; i++) begin
      divisor = 64'd32768 + 64'd256 * i + 64'd128;
      make_seed_table[i] = 16'(((64'd1 << 31) + divisor / 2) / divisor);
    end
  endfunction

  function automatic offset_table_t make_offset_table(seed_table_t seed);
    for (int i = 0; i < 128; i++) begin
      make_offset_table[i] = 25'((longint'(i) + 128) * 256 * longint'(seed[i]) - (64'sd1 <<< 31));
    end
  endfunction

  localparam seed_table_t   SEED   = make_seed_table();
  localparam offset_table_t OFFSET = make_offset_table(SEED);

  // Offset each inverted sign bit of the Booth rows
  function automatic logic [47:0] step_constant();
    longint total;
    total = 0;
    for (int k = 0; k < 9; k++) begin
      total = total - (longint'(1) << (25 + 2 * k));
    end
    return total[47:0];
  endfunction

  localparam logic [47:0] STEP_CONSTANT = step_constant();

  // Reduce terms three into two
  function automatic logic [24:0] add_error_terms(input logic [8:0][24:0] terms);
    logic [8:0][24:0] level;
    logic [24:0]      a, b, c;
    level = terms;
    for (int count = 9; count > 2; count = count - count / 3) begin
      for (int i = 0; i < count / 3; i++) begin
        a = level[3 * i];
        b = level[3 * i + 1];
        c = level[3 * i + 2];
        level[2 * i]     = a ^ b ^ c;
        level[2 * i + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int i = 0; i < count % 3; i++) begin
        level[2 * (count / 3) + i] = level[3 * (count / 3) + i];
      end
    end
    return level[0] + level[1];
  endfunction

  function automatic logic [1:0][47:0] compress_step(input logic [11:0][47:0] terms);
    logic [11:0][47:0] level;
    logic [47:0]       a, b, c;
    level = terms;
    for (int count = 12; count > 2; count = count - count / 3) begin
      for (int i = 0; i < count / 3; i++) begin
        a = level[3 * i];
        b = level[3 * i + 1];
        c = level[3 * i + 2];
        level[2 * i]     = a ^ b ^ c;
        level[2 * i + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int i = 0; i < count % 3; i++) begin
        level[2 * (count / 3) + i] = level[3 * (count / 3) + i];
      end
    end
    return level[1:0];
  endfunction

  logic signed [18:0] depth_full;
  logic        [15:0] depth_value;
  logic        [3:0]  leading_zeros;
  logic        [15:0] mantissa;

  // Cull the depth and normalize it
  assign depth_full  = depth_accumulator[34:16];
  assign depth_value = depth_full[15:0];

  always_comb begin
    leading_zeros = 4'd15;
    for (int b = 0; b < 16; b++) begin
      if (depth_value[b]) begin
        leading_zeros = 4'(15 - b);
      end
    end
  end

  assign mantissa = depth_value << leading_zeros;

  logic        [15:0] depth_1;
  logic               depth_ok_1;
  logic        [3:0]  shift_1;
  logic        [7:0]  mantissa_low_1;
  logic        [15:0] seed_1;
  logic signed [24:0] offset_1;

  always_ff @(posedge clk) begin
    depth_1        <= depth_value;
    depth_ok_1     <= (depth_full >= 19'sd16) && (depth_full <= 19'sd65534);
    shift_1        <= leading_zeros;
    mantissa_low_1 <= mantissa[7:0];
    seed_1         <= SEED[mantissa[14:8]];
    offset_1       <= OFFSET[mantissa[14:8]];
  end

  // Form the error of the seed
  logic [8:0][24:0] error_terms;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      error_terms[b] = mantissa_low_1[b] ? 25'(seed_1) << b : '0;
    end
    error_terms[8] = offset_1;
  end

  logic        [15:0] depth_2;
  logic               depth_ok_2;
  logic        [15:0] seed_2;
  logic signed [24:0] error_2;

  always_ff @(posedge clk) begin
    depth_2    <= depth_1;
    depth_ok_2 <= depth_ok_1;
    seed_2     <= seed_1;
    error_2    <= add_error_terms(error_terms);
  end

  // Subtract the seed times the error from the seed shifted up, with Booth rows of the negated digits
  logic [11:0][47:0] step_terms;

  always_comb begin
    logic [2:0]  window;
    logic        negative;
    logic [25:0] selected;
    logic [47:0] negative_bits;

    negative_bits = '0;
    for (int k = 0; k < 9; k++) begin
      window = {(k == 8) ? 1'b0 : seed_2[2 * k + 1], (k == 8) ? 1'b0 : seed_2[2 * k],
                (k == 0) ? 1'b0 : seed_2[2 * k - 1]};
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: selected = 26'(error_2);
        3'b011, 3'b100:                 selected = 26'(error_2) << 1;
        default:                        selected = '0;
      endcase
      negative          = (window != 3'b000) && (window != 3'b111) && !window[2];
      selected          = negative ? ~selected : selected;
      selected[25]      = ~selected[25];
      step_terms[k]     = 48'(selected) << (2 * k);
      negative_bits[2 * k] = negative;
    end
    step_terms[9]  = negative_bits;
    step_terms[10] = 48'(seed_2) << 31;
    step_terms[11] = STEP_CONSTANT;
  end

  logic [15:0]      depth_3;
  logic             depth_ok_3;
  logic [1:0][47:0] step_3;

  always_ff @(posedge clk) begin
    depth_3    <= depth_2;
    depth_ok_3 <= depth_ok_2;
    step_3     <= compress_step(step_terms);
  end

  // Resolve the Newton step
  // Keep 16 bits of the result, because the step never reaches 2^16 for any normalized m from 0x8000 to 0xFFFF.
  logic [47:0] refined;

  assign refined = step_3[0] + step_3[1];

  always_ff @(posedge clk) begin
    depth      <= depth_3;
    depth_ok   <= depth_ok_3;
    reciprocal <= refined[46:31];
  end

  assign shift = shift_1;

endmodule
