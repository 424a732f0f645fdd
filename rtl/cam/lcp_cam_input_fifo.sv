// Input port and FIFO

module lcp_cam_input_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pt_valid,
  input  logic [63:0] pt_data,
  output logic        pt_credit,
  input  logic        credit_start,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic [4:0]  occupancy
);

  logic        port_valid;
  logic [63:0] port_data;

  logic [63:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        push;
  logic        pull;
  logic [5:0]  credits_owed;
  logic        credit_send;
  logic        fifo_empty;

  // Register the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pt_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pt_data;
  end

  // Bypass the storage when it is empty
  assign fifo_empty = (fill == 5'd0);
  assign head_valid = port_valid | ~fifo_empty;
  assign head_data  = fifo_empty ? port_data : entries[read_pointer];

  assign occupancy = fill + 5'(port_valid);

  assign push = port_valid & ~(fifo_empty & head_pop);
  assign pull = head_pop & ~fifo_empty;

  // Write every arriving word, so the entry enables wait for no admission decision. A bypassed word lands in a free
  // entry and the write pointer stays put.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      entries[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pull) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + 5'(push) - 5'(pull);
    end
  end

  // Return one credit per cycle, the initial 16 first
  assign credit_send = head_pop | (credits_owed != 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 6'd0;
      pt_credit    <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 6'(head_pop) - 6'(credit_send) + (credit_start ? 6'd16 : 6'd0);
      pt_credit    <= credit_send;
    end
  end

  // Flag a word sent without a credit
  always_ff @(posedge clk) begin
    if (reset_n && push && !pull) begin
      assert (fill != 5'd16);
    end
  end

endmodule
