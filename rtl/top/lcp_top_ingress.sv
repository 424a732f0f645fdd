// Top ingress and view routing

module lcp_top_ingress (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic [63:0]          pt_tdata,
  input  logic                 pt_tvalid,
  output logic                 pt_tready,

  input  logic                 ingress_stop,
  input  logic [7:0]           camera_enable,
  input  logic [7:0][1:0][7:0] edge_a,
  input  logic [7:0][1:0][7:0] edge_b,

  input  logic [7:0]           credit_return,
  output logic [7:0]           launch_valid,
  output logic [63:0]          launch_data,

  output logic [15:0]          unrouted_count,
  output logic                 ingress_busy
);

  localparam logic [1:0] KIND_POINT = 2'b00;
  localparam logic [1:0] KIND_MATRIX = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  logic        accept;
  logic        stage1_free;
  logic        copy_free;
  logic        stage2_free;
  logic        stage3_free;

  // Port register and skid

  logic        input_valid;
  logic [63:0] input_word;
  logic        skid_valid;
  logic [63:0] skid_word;

  // Ready comes from flops only. The skid takes the word that arrives in the cycle after stage 1 stalls.
  assign pt_tready = reset_n & ~ingress_stop & ~skid_valid;
  assign accept = pt_tvalid & pt_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stage1_free) begin
      input_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Only these two registers capture pt_tdata, so that both can stand at the pins
  always_ff @(posedge clk) begin
    if (stage1_free && (skid_valid || accept)) begin
      input_word <= skid_valid ? skid_word : pt_tdata;
    end
    if (accept) begin
      skid_word <= pt_tdata;
    end
  end

  assign stage1_free = ~input_valid | copy_free;

  // Point copies

  // One copy of the point position for each camera's half-plane tests, so that each copy drives two adder trees
  // placed beside it instead of one register driving sixteen across the ingress. Synthesis keeps registers named
  // *_copy apart. The copies load from the port register a cycle after the pins, because the trees lie too far from
  // the pins for pt_tdata to reach them within its input budget. They load whenever the stage is free, without
  // waiting for input_valid, because stage 2 takes their products only with copy_valid.
  logic             copy_valid;
  logic [63:0]      word_copy;
  logic [7:0][27:0] point_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_valid <= 1'b0;
    end else if (copy_free) begin
      copy_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_free) begin
      word_copy <= input_word;
      for (int camera = 0; camera < 8; camera++) begin
        point_copy[camera] <= input_word[27:0];
      end
    end
  end

  assign copy_free = ~copy_valid | stage2_free;

  // Booth digits of the edge coefficients

  // Each coefficient is recoded into four radix-4 digits, returned as {negative, double, single}
  function automatic logic [3:0][2:0] booth_digits(logic [7:0] coefficient);
    logic [8:0] bits;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      logic [2:0] group;
      group = bits[2 * digit +: 3];
      booth_digits[digit][0] = group[1] ^ group[0];
      booth_digits[digit][1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      booth_digits[digit][2] = group[2];
    end
  endfunction

  // One partial product row, 16 bits with its sign bit inverted
  function automatic logic [15:0] booth_row(logic [2:0] digit, logic [13:0] value);
    logic [15:0] row;
    row = ({16{digit[0]}} & {{2{value[13]}}, value}) | ({16{digit[1]}} & {value[13], value, 1'b0});
    row = row ^ {16{digit[2]}};
    row[15] = ~row[15];
    return row;
  endfunction

  // Reduce three rows to a sum and a carry row
  function automatic logic [1:0][22:0] compress(logic [22:0] first, logic [22:0] second, logic [22:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Inverting the row sign bits adds 2^15 for every row, which this offset takes back
  localparam logic [22:0] SIGN_OFFSET = 23'(-2 * ((1 << 15) + (1 << 17) + (1 << 19) + (1 << 21)));

  logic [7:0][1:0][3:0][2:0] digits_a;
  logic [7:0][1:0][3:0][2:0] digits_b;
  logic [7:0][1:0][22:0]     correction;

  // Collect the +1 of each negative digit and the sign offset into one static row
  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      for (int side = 0; side < 2; side++) begin
        logic [7:0] negative_a;
        logic [7:0] negative_b;
        digits_a[camera][side] = booth_digits(edge_a[camera][side]);
        digits_b[camera][side] = booth_digits(edge_b[camera][side]);
        negative_a = 8'b0;
        negative_b = 8'b0;
        for (int digit = 0; digit < 4; digit++) begin
          negative_a[2 * digit] = digits_a[camera][side][digit][2];
          negative_b[2 * digit] = digits_b[camera][side][digit][2];
        end
        correction[camera][side] = SIGN_OFFSET + 23'(negative_a) + 23'(negative_b);
      end
    end
  end

  // Half-plane sums in carry-save form

  logic [7:0][1:0][1:0][22:0] edge_partial;

  // Reduce the eight rows of A * x + B * y and the correction row to two
  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      for (int side = 0; side < 2; side++) begin
        logic [8:0][22:0] row;
        logic [1:0][22:0] level1_first;
        logic [1:0][22:0] level1_second;
        logic [1:0][22:0] level1_third;
        logic [1:0][22:0] level2_first;
        logic [1:0][22:0] level2_second;
        logic [1:0][22:0] level3;
        for (int digit = 0; digit < 4; digit++) begin
          row[digit] = 23'(booth_row(digits_a[camera][side][digit], point_copy[camera][13:0])) << (2 * digit);
          row[digit + 4] = 23'(booth_row(digits_b[camera][side][digit], point_copy[camera][27:14])) << (2 * digit);
        end
        row[8] = correction[camera][side];
        level1_first = compress(row[0], row[1], row[2]);
        level1_second = compress(row[3], row[4], row[5]);
        level1_third = compress(row[6], row[7], row[8]);
        level2_first = compress(level1_first[0], level1_first[1], level1_second[0]);
        level2_second = compress(level1_second[1], level1_third[0], level1_third[1]);
        level3 = compress(level2_first[0], level2_first[1], level2_second[0]);
        edge_partial[camera][side] = compress(level3[0], level3[1], level2_second[1]);
      end
    end
  end

  // Stage 2 register

  logic                       word2_valid;
  logic [63:0]                word2;
  logic [7:0][1:0][1:0][22:2] partial2;
  logic                       stage2_load;
  logic                       stage2_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word2_valid <= 1'b0;
    end else if (stage2_free) begin
      word2_valid <= copy_valid;
    end
  end

  // Gate the clock of this wide register instead of giving every flop a hold mux
  assign stage2_load = stage2_free & copy_valid;

  lcp_icg u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  // Register bits 22 to 2 of both words only. The carry word's two low bits are zero, so no carry leaves the sum
  // word's two low bits, and the sign that the mask reads needs neither.
  always_ff @(posedge stage2_clk) begin
    word2 <= word_copy;
    for (int camera = 0; camera < 8; camera++) begin
      for (int side = 0; side < 2; side++) begin
        partial2[camera][side][0] <= edge_partial[camera][side][0][22:2];
        partial2[camera][side][1] <= edge_partial[camera][side][1][22:2];
      end
    end
  end

  // Destination mask

  logic [7:0]         view_pass;
  logic [7:0]         camera_select;
  logic [7:0]         destination;
  logic               drop_counted;
  logic signed [22:2] edge_sum [8][2];

  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      for (int side = 0; side < 2; side++) begin
        edge_sum[camera][side] = partial2[camera][side][0] + partial2[camera][side][1];
      end
      view_pass[camera] = ~edge_sum[camera][0][22] & ~edge_sum[camera][1][22];
    end
  end

  always_comb begin
    camera_select = 8'b0;
    camera_select[word2[61:59]] = 1'b1;
    case (word2[63:62])
      KIND_POINT:  destination = camera_enable & view_pass;
      KIND_MATRIX: destination = camera_enable & camera_select;
      KIND_MARKER: destination = camera_enable & camera_select;
      default:     destination = 8'b0;
    endcase
  end

  // Count points that reach no camera and reserved words, but not words sent to a disabled camera.
  assign drop_counted = (word2[63:62] == KIND_POINT) || (word2[63:62] == 2'b11);

  logic        word3_valid;
  logic [63:0] word3;
  logic [7:0]  mask3;
  logic        unrouted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word3_valid <= 1'b0;
      unrouted <= 1'b0;
    end else begin
      if (stage3_free) begin
        word3_valid <= word2_valid && (destination != 8'b0);
      end
      unrouted <= stage3_free && word2_valid && (destination == 8'b0) && drop_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_free && word2_valid) begin
      word3 <= word2;
      mask3 <= destination;
    end
  end

  assign stage2_free = ~word2_valid | stage3_free;

  // Credit check and launch

  logic [7:0][4:0] credit_count;
  logic [7:0]      credit_available;
  logic            launch;

  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      credit_available[camera] = credit_count[camera] != 5'd0;
    end
  end

  assign launch = word3_valid && ((mask3 & ~credit_available) == 8'b0);
  assign stage3_free = ~word3_valid | launch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= '0;
      launch_valid <= 8'b0;
    end else begin
      for (int camera = 0; camera < 8; camera++) begin
        credit_count[camera] <= credit_count[camera] + 5'(credit_return[camera]) - 5'(launch & mask3[camera]);
      end
      launch_valid <= launch ? mask3 : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    launch_data <= word3;
  end

  // Count dropped words, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unrouted_count <= 16'd0;
    end else if (unrouted && unrouted_count != 16'hFFFF) begin
      unrouted_count <= unrouted_count + 16'd1;
    end
  end

  // Report words still held in the ingress
  assign ingress_busy = accept | skid_valid | input_valid | copy_valid | word2_valid | word3_valid
                        | (launch_valid != 8'b0);

endmodule
