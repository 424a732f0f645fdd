// Window clear

module lcp_cam_clear (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clear_start,
  output logic       clear_busy,
  output logic [7:0] clear_address,
  output logic       clear_done,
  output logic       credit_start
);

  logic credits_given;

  // Start a clear out of reset, because the SRAMs power up with arbitrary data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
      clear_done    <= 1'b0;
    end else begin
      clear_done <= 1'b0;

      // Walk all addresses of the eight banks together
      if (clear_busy) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255) begin
          clear_busy <= 1'b0;
          clear_done <= 1'b1;
        end
      end else if (clear_start) begin
        clear_busy    <= 1'b1;
        clear_address <= 8'd0;
      end
    end
  end

  // Release the input credits after the first clear only, since a memory test keeps them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_given <= 1'b0;
      credit_start  <= 1'b0;
    end else begin
      credit_start <= 1'b0;
      if (clear_busy && clear_address == 8'd255 && !credits_given) begin
        credits_given <= 1'b1;
        credit_start  <= 1'b1;
      end
    end
  end

endmodule
