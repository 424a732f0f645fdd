// Two-flop synchronizer

module lcp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1   <= '0;
      data_out <= '0;
    end else begin
      stage1   <= data_in;
      data_out <= stage1;
    end
  end

endmodule
