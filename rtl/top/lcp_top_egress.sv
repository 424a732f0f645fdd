// Top depth stream output

module lcp_top_egress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        merge_valid,
  input  logic [63:0] merge_data,
  input  logic        merge_last,
  output logic        merge_credit,

  output logic [63:0] dep_tdata,
  output logic        dep_tvalid,
  output logic        dep_tlast,
  input  logic        dep_tready
);

  // Buffer

  // Four entries cover the credit loop from the last merge node at one word per cycle.
  logic [3:0][64:0] stored;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fill;
  logic             occupied;
  logic             output_free;
  logic             pop;

  assign occupied = fill != 3'd0;
  assign output_free = ~dep_tvalid | dep_tready;
  assign pop = output_free & occupied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(merge_valid);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(merge_valid) - 3'(pop);
    end
  end

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    lcp_icg u_entry_gate (
      .clk         (clk),
      .enable      (merge_valid && write_pointer == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {merge_last, merge_data};
    end

    assign stored[entry] = word;
  end

  // Announce four free entries after reset, on the same cycles as the merge nodes

  logic [3:0] startup_count;
  logic       announce;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup_count <= 4'd0;
    end else if (startup_count != 4'd6) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  assign announce = (startup_count >= 4'd2) && (startup_count <= 4'd5);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_credit <= 1'b0;
    end else begin
      merge_credit <= announce | pop;
    end
  end

  // Output port register

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dep_tvalid <= 1'b0;
    end else if (output_free) begin
      dep_tvalid <= occupied;
    end
  end

  // Reset dep_tlast with dep_tvalid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dep_tlast <= 1'b0;
    end else if (pop) begin
      dep_tlast <= stored[read_pointer][64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dep_tdata <= stored[read_pointer][63:0];
    end
  end

endmodule
