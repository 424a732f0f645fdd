// Previous column line buffer

module lcp_cam_line_buffer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        shift,
  input  logic [15:0] depth_in,
  output logic [15:0] depth_out
);

  logic              gated_clk;
  logic [127:0][15:0] stage;

  // Clock the whole delay line only on a row shift
  lcp_icg u_icg (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Move every row one place on, so row r leaves 128 shifts after it entered.
  // Odd stages hold the depth inverted, so each flop feeds the next straight
  // from its QN pin, because the library has no flop with a Q output.
  always_ff @(posedge gated_clk) begin
    stage[0] <= depth_in;
    for (int i = 1; i < 128; i++) begin
      stage[i] <= ~stage[i-1];
    end
  end

  assign depth_out = ~stage[127];

endmodule
