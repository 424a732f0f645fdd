// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, LENGTHS, SHORTEST and LONGEST come from the chain files
  `include "chains.svh"

  localparam int RANDOM_BITS = 256;
  localparam int ZEROS = LONGEST;
  localparam int ONES = LONGEST;
  localparam int CYCLES = ZEROS + ONES + RANDOM_BITS + LONGEST;

  // Hold the mode and reset ports as shift mode has them, with the TAP in reset
  wire tck = 1'b0;
  wire rst_n = 1'b1;
  wire ring_rst_n = 1'b1;
  wire trst_n = 1'b0;
  wire test_mode = 1'b1;
  wire scan_en = 1'b1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  lcp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_tdata       (64'd0),
    .pt_tvalid      (1'b0),
    .pt_tready      (),
    .dep_tdata      (),
    .dep_tvalid     (),
    .dep_tlast      (),
    .dep_tready     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  lcp_cam dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (1'b0),
    .pt_data        (64'd0),
    .pt_credit      (),
    .dep_valid      (),
    .dep_data       (),
    .dep_last       (),
    .dep_credit     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (1'b0),
    .tdr_tdo        (),
    .tdr_select     (1'b0),
    .tdr_capture    (1'b0),
    .tdr_shift      (1'b0),
    .mbist_run      (1'b0),
    .mbist_done     (),
    .mbist_fail     (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  logic [CHAINS-1:0] stream [CYCLES];
  int zero_errors [CHAINS];
  int one_errors [CHAINS];
  int random_errors [CHAINS];
  int arrival [CHAINS];
  logic [CHAINS-1:0] held;
  int reported = 0;
  int failed = 0;

  initial begin
    // Build each chain's stream: a flush of 0s, a flush of 1s, random bits, then 0s to shift them out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < ZEROS) begin
          stream[cycle][chain] = 1'b0;
        end else if (cycle < ZEROS + ONES) begin
          stream[cycle][chain] = 1'b1;
        end else if (cycle < ZEROS + ONES + RANDOM_BITS) begin
          stream[cycle][chain] = 1'($urandom);
        end else begin
          stream[cycle][chain] = 1'b0;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      zero_errors[chain] = 0;
      one_errors[chain] = 0;
      random_errors[chain] = 0;
      arrival[chain] = -1;
    end
    $display("scan shift: %0d chains of %0d to %0d flops, %0d shift cycles at 100 MHz", CHAINS,
             SHORTEST, LONGEST, CYCLES);

    // Shift: drive scan_in while the clocks are low, sample scan_out 1 ns before the rising edge.
    // Each flop inverts, so a bit leaves a chain of L flops inverted when L is odd.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #4;
      if (cycle == ZEROS) begin
        held = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - LENGTHS[chain];
        if (cycle > ZEROS && arrival[chain] < 0 && scan_out[chain] !== held[chain]) begin
          arrival[chain] = cycle - ZEROS;
        end
        if (source < 0) begin
          continue;
        end
        expected = stream[source][chain] ^ 1'(LENGTHS[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (source < ZEROS || source >= ZEROS + ONES + RANDOM_BITS) begin
            zero_errors[chain]++;
          end else if (source < ZEROS + ONES) begin
            one_errors[chain]++;
          end else begin
            random_errors[chain]++;
          end
          if (reported < 10) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, wanted %b (bit %0d shifted in)", chain, cycle,
                     scan_out[chain], expected, source);
            reported++;
          end
        end
      end
      #1;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 2000 == 1999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // Report each chain: the flush of 0s must leave it at its parity, and the first 1 must arrive after its length
    $display("");
    $display("chain  length  parity  arrived  zeros  ones  random");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      parity = LENGTHS[chain] % 2;
      $display("%5d  %6d  %6d  %7d  %5d  %4d  %6d", chain, LENGTHS[chain], parity, arrival[chain],
               zero_errors[chain], one_errors[chain], random_errors[chain]);
      if (zero_errors[chain] || one_errors[chain] || random_errors[chain] || arrival[chain] != LENGTHS[chain]
          || held[chain] !== 1'(parity)) begin
        failed++;
      end
    end
    $display("");
    if (failed) begin
      $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("scan shift: every chain shifted at its length and parity");
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
