// Reset release synchronizer

module lcp_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Follow the port in scan so the tester controls every reset
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
