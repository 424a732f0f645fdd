// Foreground test and hole fill

module lcp_cam_filter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] fg_threshold,
  input  logic [3:0]  fill_min,

  input  logic        window_valid,
  input  logic        window_header,
  input  logic        window_last,
  input  logic [15:0] up_left,
  input  logic [15:0] up,
  input  logic [15:0] up_right,
  input  logic [15:0] left,
  input  logic [63:0] word,
  input  logic [15:0] right,
  input  logic [15:0] down_left,
  input  logic [15:0] down,
  input  logic [15:0] down_right,

  output logic        result_valid,
  output logic        result_last,
  output logic [63:0] result_data
);

  localparam logic [15:0] EMPTY = 16'hFFFF;

  function automatic logic [15:0] nearer(logic [15:0] a, logic [15:0] b);
    return (a <= b) ? a : b;
  endfunction

  // Row minimums, neighbour count and fill pair

  logic [7:0]  present;
  logic [3:0]  present_count;
  logic [3:0]  pair_found;
  logic [15:0] pair_a;
  logic [15:0] pair_b;

  assign present[0] = left != EMPTY;
  assign present[1] = right != EMPTY;
  assign present[2] = up != EMPTY;
  assign present[3] = down != EMPTY;
  assign present[4] = up_left != EMPTY;
  assign present[5] = down_right != EMPTY;
  assign present[6] = up_right != EMPTY;
  assign present[7] = down_left != EMPTY;

  always_comb begin
    present_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      present_count = present_count + 4'(present[i]);
    end
  end

  // Take the first pair whose two depths are both present
  assign pair_found[0] = present[0] & present[1];
  assign pair_found[1] = present[2] & present[3];
  assign pair_found[2] = present[4] & present[5];
  assign pair_found[3] = present[6] & present[7];

  always_comb begin
    if (pair_found[0]) begin
      pair_a = left;
      pair_b = right;
    end else if (pair_found[1]) begin
      pair_a = up;
      pair_b = down;
    end else if (pair_found[2]) begin
      pair_a = up_left;
      pair_b = down_right;
    end else begin
      pair_a = up_right;
      pair_b = down_left;
    end
  end

  logic        first_valid;
  logic        first_header;
  logic        first_last;
  logic [15:0] first_up;
  logic [15:0] first_middle;
  logic [15:0] first_down;
  logic [63:0] first_word;
  logic        first_fill;
  logic [15:0] first_pair_a;
  logic [15:0] first_pair_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_header <= window_header;
    first_last   <= window_last;
    first_up     <= nearer(nearer(up_left, up), up_right);
    first_middle <= nearer(nearer(left, word[15:0]), right);
    first_down   <= nearer(nearer(down_left, down), down_right);
    first_word   <= word;
    first_fill   <= (present_count >= fill_min) & |pair_found;
    first_pair_a <= pair_a;
    first_pair_b <= pair_b;
  end

  // Nearest depth, see-through limit and fill value

  logic [16:0] limit_up;
  logic [16:0] limit_middle;
  logic [16:0] limit_down;
  logic        up_nearest;
  logic        middle_nearest;
  logic [15:0] pair_average;

  // Add the threshold to every row minimum while the minimum is chosen
  assign limit_up     = {1'b0, first_up} + {1'b0, fg_threshold};
  assign limit_middle = {1'b0, first_middle} + {1'b0, fg_threshold};
  assign limit_down   = {1'b0, first_down} + {1'b0, fg_threshold};

  assign up_nearest     = (first_up <= first_middle) & (first_up <= first_down);
  assign middle_nearest = ~up_nearest & (first_middle <= first_down);

  assign pair_average = 16'(({1'b0, first_pair_a} + {1'b0, first_pair_b} + 17'd1) >> 1);

  logic        second_valid;
  logic        second_header;
  logic        second_last;
  logic [16:0] second_limit;
  logic [63:0] second_word;
  logic [3:0]  second_empty;
  logic        second_fill;
  logic [15:0] second_average;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_header <= first_header;
    second_last   <= first_last;
    if (up_nearest) begin
      second_limit <= limit_up;
    end else if (middle_nearest) begin
      second_limit <= limit_middle;
    end else begin
      second_limit <= limit_down;
    end
    second_word <= first_word;
    for (int i = 0; i < 4; i++) begin
      second_empty[i] <= first_word[16*i +: 16] == EMPTY;
    end
    second_fill    <= first_fill;
    second_average <= pair_average;
  end

  // Drop see-through layers, close the gaps and fill holes

  logic [3:0]      keep;
  logic [3:0][1:0] position;
  logic [63:0]     kept_word;
  logic            hole;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep[i] = second_empty[i] | ({1'b0, second_word[16*i +: 16]} <= second_limit);
    end
  end

  assign position[0] = 2'd0;
  assign position[1] = 2'(keep[0]);
  assign position[2] = 2'(keep[0]) + 2'(keep[1]);
  assign position[3] = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);

  always_comb begin
    kept_word = '1;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (keep[i] && position[i] == 2'(j)) begin
          kept_word[16*j +: 16] = second_word[16*i +: 16];
        end
      end
    end
  end

  assign hole = &(second_empty | ~keep);

  assign result_valid = second_valid;
  assign result_last  = second_last;

  always_comb begin
    if (second_header) begin
      result_data = second_word;
    end else if (hole && second_fill) begin
      result_data = {{3{EMPTY}}, second_average};
    end else begin
      result_data = kept_word;
    end
  end

endmodule
