// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int RANDOM_BITS = 256;

  // Each chain's probe codes are its flops' positions XOR its own key, so that a flop shows the wrong code in any
  // other chain. The key is odd times the chain, so no two chains share one.
  localparam int CHAIN_KEY = 521;

  // Chain lengths and inversions come from the chain definitions, through the plan that the run script writes
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int shortest;
  int longest;
  int position_bits;
  int probe_start;
  int probe_count;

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

  logic [CHAINS-1:0] stream [];
  int zeros;
  int ones;
  int patterns;
  int cycles;
  int zero_errors [CHAINS];
  int one_errors [CHAINS];
  int random_errors [CHAINS];
  int probe_errors [CHAINS];
  int arrival [CHAINS];
  logic [CHAINS-1:0] held;
  int reported = 0;
  int failed = 0;

  // Read the plan: one line for each chain
  task automatic read_plan();
    string file_name;
    int file;
    int chain;
    int length;
    int invert;
    int found = 0;

    if (!$value$plusargs("plan=%s", file_name)) $fatal(1, "scan shift: no +plan=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", file_name);
    while ($fscanf(file, "%d %d %d", chain, length, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1) $fatal(1, "scan shift: bad plan line for chain %0d", chain);
      lengths[chain] = length;
      inverts[chain] = invert[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "scan shift: %0d chains in %s, wanted %0d", found, file_name, CHAINS);
    shortest = lengths[0];
    longest = lengths[0];
    foreach (lengths[index]) begin
      if (lengths[index] < shortest) shortest = lengths[index];
      if (lengths[index] > longest) longest = lengths[index];
    end
  endtask

  // Check the probe schedule that the run script gave the flop models
  task automatic check_probes();
    int start;
    int period;
    int count;

    if (!$value$plusargs("probe_start=%d", start) || !$value$plusargs("probe_period=%d", period)
        || !$value$plusargs("probe_count=%d", count) || start != probe_start || period != longest
        || count != probe_count) begin
      $fatal(1, "scan shift: the probe plusargs differ from edges %0d + k * %0d, k < %0d", probe_start, longest,
             probe_count);
    end
  endtask

  initial begin
    // Plan the stream: 0s to flush every chain, 1s to time the first 1, random bits, then the probe loads. Probe
    // load 0 shifts in 0s, so each flop shows the parity of the inversions before its output. Load k shifts in bit
    // k - 1 of each flop's code, so each flop shows its position.
    read_plan();
    position_bits = $clog2(longest + 1);
    probe_count = 1 + position_bits;
    zeros = longest;
    ones = longest;
    patterns = zeros + ones + RANDOM_BITS;
    probe_start = patterns + longest;
    cycles = patterns + probe_count * longest;
    check_probes();
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int load;
        int position;
        int code;
        load = (cycle - patterns) / longest;
        position = longest - (cycle - patterns) % longest;
        code = position ^ ((CHAIN_KEY * chain) & ((1 << position_bits) - 1));
        if (cycle < zeros) begin
          stream[cycle][chain] = 1'b0;
        end else if (cycle < zeros + ones) begin
          stream[cycle][chain] = 1'b1;
        end else if (cycle < patterns) begin
          stream[cycle][chain] = 1'($urandom);
        end else begin
          stream[cycle][chain] = load > 0 && position <= lengths[chain] && code[load - 1];
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      zero_errors[chain] = 0;
      one_errors[chain] = 0;
      random_errors[chain] = 0;
      probe_errors[chain] = 0;
      arrival[chain] = -1;
    end
    $display("scan shift: %0d chains of %0d to %0d flops, %0d shift cycles at 100 MHz with %0d probe loads", CHAINS,
             shortest, longest, cycles, probe_count);

    // Shift: drive scan_in while the clocks are low, and sample scan_out 1 ns before the rising edge. A bit leaves
    // a chain after its length in cycles, inverted when the chain's inversion count is odd.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      #4;
      if (cycle == zeros) begin
        held = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - lengths[chain];
        if (cycle > zeros && arrival[chain] < 0 && scan_out[chain] !== held[chain]) begin
          arrival[chain] = cycle - zeros;
        end
        if (source < 0) begin
          continue;
        end
        expected = stream[source][chain] ^ inverts[chain];
        if (scan_out[chain] !== expected) begin
          if (source < zeros) begin
            zero_errors[chain]++;
          end else if (source < zeros + ones) begin
            one_errors[chain]++;
          end else if (source < patterns) begin
            random_errors[chain]++;
          end else begin
            probe_errors[chain]++;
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
      if (cycle % 5000 == 4999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
        $fflush;
      end
    end

    // Report each chain: the flush of 0s must leave it at its inversion, and the first 1 must arrive after its length
    $display("");
    $display("chain  length  inverts  arrived  zeros  ones  random  probe");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %7d  %5d  %4d  %6d  %5d", chain, lengths[chain], inverts[chain], arrival[chain],
               zero_errors[chain], one_errors[chain], random_errors[chain], probe_errors[chain]);
      if (zero_errors[chain] || one_errors[chain] || random_errors[chain] || probe_errors[chain]
          || arrival[chain] != lengths[chain] || held[chain] !== inverts[chain]) begin
        failed++;
      end
    end
    $display("");
    if (failed) begin
      $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("STREAM FAIL");
    end else begin
      $display("scan shift: every chain streamed at its length and inversion");
      $display("STREAM PASS");
    end
    $finish;
  end

endmodule
