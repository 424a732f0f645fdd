// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int RANDOM_BITS = 256;

  // Chain lengths and inversions come from the chain definitions, through the plan that the run script writes
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int shortest;
  int longest;
  int cycles;
  int probe_start;
  int probe_period;
  int probe_count;
  int position_bits;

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
  int zero_errors [CHAINS];
  int one_errors [CHAINS];
  int random_errors [CHAINS];
  int arrival [CHAINS];
  logic [CHAINS-1:0] held;
  int reported = 0;
  int failed = 0;
  int zeros;
  int ones;

  // Read the plan: one line for each chain, then the probe schedule
  task automatic read_plan();
    string file_name;
    int file;
    int chain;
    int length;
    int invert;
    int found = 0;
    int start;
    int period;
    int count;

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
    zeros = longest;
    ones = longest;
    cycles = zeros + ones + RANDOM_BITS + longest;

    // The flop models sample at these rising edges, so the bench must agree with them
    probe_period = longest;
    probe_start = cycles + longest;
    position_bits = $clog2(longest + 1);
    probe_count = 1 + position_bits + $clog2(CHAINS);
    if (!$value$plusargs("probe_start=%d", start) || !$value$plusargs("probe_period=%d", period)
        || !$value$plusargs("probe_count=%d", count) || start != probe_start || period != probe_period
        || count != probe_count) begin
      $fatal(1, "scan shift: the probe plusargs differ from edges %0d + k * %0d, k < %0d", probe_start, probe_period,
             probe_count);
    end
  endtask

  // Give one shift cycle: drive scan_in while the clocks are low, then a rising and a falling edge
  task automatic shift_cycle(logic [CHAINS-1:0] value);
    scan_in = value;
    #5;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  initial begin
    read_plan();
    stream = new[cycles];

    // Build each chain's stream: a flush of 0s, a flush of 1s, random bits, then 0s to shift them out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < zeros) begin
          stream[cycle][chain] = 1'b0;
        end else if (cycle < zeros + ones) begin
          stream[cycle][chain] = 1'b1;
        end else if (cycle < zeros + ones + RANDOM_BITS) begin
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
    $display("scan shift: %0d chains of %0d to %0d flops, %0d stream cycles and %0d probe loads at 100 MHz", CHAINS,
             shortest, longest, cycles, probe_count);

    // Stream: a bit leaves a chain after its length in cycles, inverted when the chain's inversion count is odd.
    // scan_out is sampled 1 ns before the rising edge.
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
          if (source < zeros || source >= zeros + ones + RANDOM_BITS) begin
            zero_errors[chain]++;
          end else if (source < zeros + ones) begin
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
        $display("scan shift: %0d of %0d stream cycles", cycle + 1, cycles);
      end
    end

    // Probe loads: load 0 shifts in zeros, so each flop shows the parity of the inversions before its output. The
    // next loads shift in the bits of each flop's position, counted from scan_in, and then those of its chain, so
    // that every flop shows where it stands.
    for (int load = 0; load < probe_count; load++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        logic [CHAINS-1:0] value;
        int position;
        position = longest - cycle;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (load == 0 || position > lengths[chain]) value[chain] = 1'b0;
          else if (load <= position_bits) value[chain] = position[load - 1];
          else value[chain] = chain[load - 1 - position_bits];
        end
        shift_cycle(value);
      end
      $display("scan shift: probe load %0d of %0d done", load + 1, probe_count);
    end

    // Report each chain: the flush of 0s must leave it at its parity, and the first 1 must arrive after its length
    $display("");
    $display("chain  length  inverts  arrived  zeros  ones  random");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %7d  %5d  %4d  %6d", chain, lengths[chain], inverts[chain], arrival[chain],
               zero_errors[chain], one_errors[chain], random_errors[chain]);
      if (zero_errors[chain] || one_errors[chain] || random_errors[chain] || arrival[chain] != lengths[chain]
          || held[chain] !== inverts[chain]) begin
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
