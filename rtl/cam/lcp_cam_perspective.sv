// Perspective division

module lcp_cam_perspective (
  input  logic               clk,

  input  logic signed [34:0] image_accumulator [2],
  input  logic        [3:0]  shift,
  input  logic        [15:0] reciprocal,

  output logic signed [13:0] image_position [2]
);

  // Offset each inverted sign bit of the Booth rows
  function automatic logic [36:0] product_constant();
    longint total;
    total = 0;
    for (int k = 0; k < 9; k++) begin
      total = total - (longint'(1) << (20 + 2 * k));
    end
    return total[36:0];
  endfunction

  localparam logic [36:0] PRODUCT_CONSTANT = product_constant();

  // Reduce terms three into two
  function automatic logic [1:0][36:0] compress(input logic [10:0][36:0] terms);
    logic [10:0][36:0] level;
    logic [36:0]       a, b, c;
    level = terms;
    for (int count = 11; count > 2; count = count - count / 3) begin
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

  // Drop the five bits that every scale shifts out
  logic signed [29:0] image_trimmed [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      image_trimmed[a] <= image_accumulator[a][34:5];
    end
  end

  // Scale by the normalization shift and saturate to 20 bits
  logic        [3:0]  scale_shift;
  logic signed [29:0] image_scaled    [2];
  logic signed [19:0] image_saturated [2][3];

  assign scale_shift = 4'(4'd11 - shift);

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      image_scaled[a] = image_trimmed[a] >>> scale_shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (image_scaled[a] > 30'sd524287) begin
        image_saturated[a][0] <= 20'sd524287;
      end else if (image_scaled[a] < -30'sd524288) begin
        image_saturated[a][0] <= -20'sd524288;
      end else begin
        image_saturated[a][0] <= image_scaled[a][19:0];
      end
    end
  end

  // Wait for the reciprocal
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      image_saturated[a][1] <= image_saturated[a][0];
      image_saturated[a][2] <= image_saturated[a][1];
    end
  end

  // Multiply by the reciprocal with Booth radix-4 rows, kept in carry-save form
  logic [10:0][36:0] product_terms [2];

  always_comb begin
    logic [2:0]  window;
    logic        negative;
    logic [20:0] selected;
    logic [36:0] negative_bits;

    for (int a = 0; a < 2; a++) begin
      negative_bits = '0;
      for (int k = 0; k < 9; k++) begin
        window = {(k == 8) ? 1'b0 : reciprocal[2 * k + 1], (k == 8) ? 1'b0 : reciprocal[2 * k],
                  (k == 0) ? 1'b0 : reciprocal[2 * k - 1]};
        negative = window[2] & ~(window[1] & window[0]);
        case (window)
          3'b001, 3'b010, 3'b101, 3'b110: selected = 21'(image_saturated[a][2]);
          3'b011, 3'b100:                 selected = 21'(image_saturated[a][2]) << 1;
          default:                        selected = '0;
        endcase
        selected                = negative ? ~selected : selected;
        selected[20]            = ~selected[20];
        product_terms[a][k]     = 37'(selected) << (2 * k);
        negative_bits[2 * k]    = negative;
      end
      product_terms[a][9]  = negative_bits;
      product_terms[a][10] = PRODUCT_CONSTANT;
    end
  end

  logic [1:0][36:0] product [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      product[a] <= compress(product_terms[a]);
    end
  end

  // Add and keep the integer pixel position
  logic [36:0] position_full [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      position_full[a] = product[a][0] + product[a][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      image_position[a] <= position_full[a][36:23];
    end
  end

endmodule
