// Matrix rows

module lcp_cam_rows (
  input  logic               clk,

  input  logic [41:0]        point_data,
  input  logic signed [17:0] coefficient [12],

  output logic signed [34:0] accumulator [3]
);

  localparam int TERMS = 26;
  localparam int KEPT  = 3;

  // Fold the constant parts of every term into one, because each Booth row and the offset is stored with its sign
  // bit inverted, which turns its sign into a fixed offset of minus the sign weight
  function automatic logic [34:0] row_constant(int offset_shift);
    longint total;
    total = 0;
    for (int k = 0; k < 7; k++) begin
      total = total - 3 * (longint'(1) << (18 + 2 * k));
    end
    total = total - (longint'(1) << (17 + offset_shift));
    return total[34:0];
  endfunction

  // Reduce terms three into two until KEPT remain
  function automatic logic [KEPT-1:0][34:0] compress(input logic [TERMS-1:0][34:0] terms);
    logic [TERMS-1:0][34:0] level;
    logic [34:0]            a, b, c;
    level = terms;
    for (int count = TERMS; count > KEPT; count = count - count / 3) begin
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
    return level[KEPT-1:0];
  endfunction

  // Capture the coordinates
  logic [13:0] coordinate [3];

  always_ff @(posedge clk) begin
    coordinate[0] <= point_data[13:0];
    coordinate[1] <= point_data[27:14];
    coordinate[2] <= point_data[41:28];
  end

  // Form Booth radix-4 rows of each product, with the offset and constant
  logic [TERMS-1:0][34:0] terms [3];

  always_comb begin
    logic [2:0]  window;
    logic        negative;
    logic [18:0] selected;
    logic [34:0] negative_bits;

    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        negative_bits = '0;
        for (int k = 0; k < 7; k++) begin
          window   = {coordinate[j][2 * k + 1], coordinate[j][2 * k], (k == 0) ? 1'b0 : coordinate[j][2 * k - 1]};
          negative = window[2] & ~(window[1] & window[0]);
          case (window)
            3'b001, 3'b010, 3'b101, 3'b110: selected = 19'(coefficient[4 * i + j]);
            3'b011, 3'b100:                 selected = 19'(coefficient[4 * i + j]) << 1;
            default:                        selected = '0;
          endcase
          selected     = negative ? ~selected : selected;
          selected[18] = ~selected[18];
          terms[i][7 * j + k]      = 35'(selected) << (2 * k);
          negative_bits[2 * k]     = negative;
        end
        terms[i][21 + j] = negative_bits;
      end
      terms[i][24] = 35'({~coefficient[4 * i + 3][17], coefficient[4 * i + 3][16:0]}) << ((i == 2) ? 16 : 8);
      terms[i][25] = row_constant((i == 2) ? 16 : 8);
    end
  end

  logic [KEPT-1:0][34:0] partial [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      partial[i] <= compress(terms[i]);
    end
  end

  // Add the remaining terms
  logic [34:0] sum   [3];
  logic [34:0] carry [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum[i]   = partial[i][0] ^ partial[i][1] ^ partial[i][2];
      carry[i] = ((partial[i][0] & partial[i][1]) | (partial[i][0] & partial[i][2])
               | (partial[i][1] & partial[i][2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      accumulator[i] <= sum[i] + carry[i];
    end
  end

endmodule
