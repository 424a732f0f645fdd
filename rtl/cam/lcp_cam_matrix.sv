// Projection matrix

module lcp_cam_matrix (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               word_valid,
  input  logic [63:0]        word_data,

  output logic signed [17:0] coefficient [12]
);

  logic signed [17:0] shadow [9];
  logic        [1:0]  word_index;

  assign word_index = word_data[58:57];

  // Collect words 0 to 2, then switch on word 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 9; n++) begin
        shadow[n] <= '0;
      end
      for (int n = 0; n < 12; n++) begin
        coefficient[n] <= '0;
      end
    end else if (word_valid) begin
      if (word_index == 2'd3) begin
        for (int n = 0; n < 9; n++) begin
          coefficient[n] <= shadow[n];
        end
        coefficient[9]  <= word_data[17:0];
        coefficient[10] <= word_data[35:18];
        coefficient[11] <= word_data[53:36];
      end else begin
        shadow[3 * word_index]     <= word_data[17:0];
        shadow[3 * word_index + 1] <= word_data[35:18];
        shadow[3 * word_index + 2] <= word_data[53:36];
      end
    end
  end

endmodule
