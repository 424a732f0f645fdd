// Depth output FIFO and port

module lcp_cam_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        word_reserve,
  output logic        word_room,
  output logic        output_idle,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,

  input  logic        dep_credit,
  output logic        dep_valid,
  output logic [63:0] dep_data,
  output logic        dep_last
);

  // Words between the window shift and the FIFO write, plus the FIFO itself
  localparam int DEPTH = 6;
  localparam int CREDITS = 8;

  logic [DEPTH-1:0][64:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             used;
  logic [2:0]             reserved;
  logic                   credit_in;
  logic [3:0]             credits;
  logic                   take;

  // Count every word from its reservation until it leaves the FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(word_reserve) - 3'(take);
    end
  end

  assign word_room   = reserved != 3'(DEPTH);
  assign output_idle = reserved == 3'd0;

  // Queue the filtered words
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_pointer] <= {word_last, word_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      used          <= 3'd0;
    end else begin
      if (word_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      used <= used + 3'(word_valid) - 3'(take);
    end
  end

  // Count credits from the merge buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd0;
    end else begin
      credit_in <= dep_credit;
      credits   <= credits + 4'(credit_in) - 4'(take);
    end
  end

  assign take = (used != 3'd0) & (credits != 4'd0);

  // Drive the port from flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dep_valid <= 1'b0;
      dep_last  <= 1'b0;
    end else begin
      dep_valid <= take;
      dep_last  <= take & entry[read_pointer][64];
    end
  end

  always_ff @(posedge clk) begin
    dep_data <= entry[read_pointer][63:0];
  end

  // Checks
  fifo_room : assert property (@(posedge clk) disable iff (!reset_n)
    word_valid |-> (used != 3'(DEPTH)) | take);
  credit_limit : assert property (@(posedge clk) disable iff (!reset_n)
    credits <= 4'(CREDITS));

endmodule
