// Camera partition testbench

`timescale 1ns/1ps

module lcp_cam_tb;

  localparam int IN_WORDS = 16384;
  localparam int OUT_WORDS = 16384;
  localparam int MAX_PACKETS = 1024;
  localparam int ROWS = 128;
  localparam int PACKET_WORDS = ROWS + 1;
  localparam int INPUT_CREDITS = 16;
  localparam int MERGE_ENTRIES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int STALL_CYCLES = 20000;
  localparam int RESTART_STEPS = 10;
  localparam int MAX_ERRORS = 20;
  localparam logic [63:0] EMPTY_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 40.0;

  // Bench commands carried on reserved words of the case files
  localparam int COMMAND_IDLE = 1;
  localparam int COMMAND_DRAIN = 2;
  localparam int COMMAND_RING_WRITE = 3;
  localparam int COMMAND_COUNTS = 4;
  localparam int COMMAND_FIGURE_START = 5;
  localparam int COMMAND_FIGURE_END = 6;
  localparam int COMMAND_RESET = 7;
  localparam int COMMAND_RING_READ = 8;

  // Ring header fields
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_WRITE_RESPONSE = 3;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_NO_REGISTER = 2;

  string test_name;
  int unsigned seed;
  real period_ns;
  int errors = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Partition ports
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  wire pt_credit;
  wire dep_valid;
  wire [63:0] dep_data;
  wire dep_last;
  logic dep_credit = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  logic tdr_tdi = 1'b0;
  wire tdr_tdo;
  logic tdr_select = 1'b0;
  logic tdr_capture = 1'b0;
  logic tdr_shift = 1'b0;
  logic mbist_run = 1'b0;
  wire mbist_done;
  wire mbist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  lcp_cam dut (
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .pt_credit     (pt_credit),
    .dep_valid     (dep_valid),
    .dep_data      (dep_data),
    .dep_last      (dep_last),
    .dep_credit    (dep_credit),
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .tck           (tck),
    .trst_n        (trst_n),
    .tdr_tdi       (tdr_tdi),
    .tdr_tdo       (tdr_tdo),
    .tdr_select    (tdr_select),
    .tdr_capture   (tdr_capture),
    .tdr_shift     (tdr_shift),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Error reporting

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("[%0t] ERROR: %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] test %s: no errors", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Stop early once a run has clearly failed
  always @(posedge clk) begin
    if (errors > MAX_ERRORS) finish_run();
  end

  // Clock generators

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #($urandom_range(0, 9999) / 1000.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #($urandom_range(0, 19999) / 1000.0);
        forever begin
          #(TCK_PERIOD / 2.0);
          if (tck_running || tck) tck = ~tck;
        end
      end
    join_none
  endtask

  // Edge counters since each reset port rose. A domain leaves reset on its second edge,
  // so a counter value of 2 seen at an edge marks the first edge that takes a transfer.

  longint cycle = 0;
  int core_edges = 0;
  int core_low_edges = 0;
  int ring_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_edges <= 0;
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
      if (core_edges < 1000000) core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges <= 0;
      ring_low_edges <= ring_low_edges + 1;
    end else begin
      ring_low_edges <= 0;
      if (ring_edges < 1000000) ring_edges <= ring_edges + 1;
    end
  end

  // Point port with input credits

  logic [63:0] send_queue[$];
  int pt_credits = 0;
  longint points_sent = 0;
  bit figure_armed = 1'b0;
  longint figure_start_cycle = 0;
  longint figure_start_points = 0;

  always @(posedge clk) begin
    automatic int credits = pt_credits;
    pt_valid <= 1'b0;
    if (!rst_n) begin
      credits = 0;
    end else begin
      if (pt_credit) begin
        if (core_edges <= CLEAR_CYCLES) error($sformatf("pt_credit %0d cycles after reset release, before the window clear", core_edges - 2));
        if (credits >= INPUT_CREDITS) error("pt_credit beyond the 16 entries of the input FIFO");
        credits++;
      end
      if (credits > 0 && send_queue.size() > 0) begin
        automatic logic [63:0] word = send_queue.pop_front();
        pt_valid <= 1'b1;
        pt_data <= word;
        credits--;
        if (word[63:62] == 2'b00) begin
          if (figure_armed) begin
            figure_start_cycle = cycle;
            figure_start_points = points_sent;
            figure_armed = 1'b0;
          end
          points_sent++;
        end
      end
    end
    pt_credits = credits;
  end

  // Merge buffer of the top, which returns one output credit per entry that leaves

  int merge_fill = 0;
  int credits_to_return = 0;
  int drain_mode = 0;
  int first_credit_cycle = 4;
  int first_credits = MERGE_ENTRIES;

  always @(posedge clk) begin
    automatic int fill = merge_fill;
    automatic int pending = credits_to_return;
    dep_credit <= 1'b0;
    if (!rst_n) begin
      fill = 0;
      pending = 0;
    end else begin
      if (core_edges == first_credit_cycle) pending += first_credits;
      if (dep_valid) begin
        if (fill >= MERGE_ENTRIES) error("dep_valid without an output credit");
        fill++;
      end
      if (fill > 0 && (drain_mode == 0 || (drain_mode == 1 && $urandom_range(0, 2) != 0))) begin
        fill--;
        pending++;
      end
      if (pending > 0) begin
        dep_credit <= 1'b1;
        pending--;
      end
    end
    merge_fill = fill;
    credits_to_return = pending;
  end

  // Reset behaviour of the ports

  always @(posedge clk) begin
    if (core_low_edges >= 2) begin
      if (dep_valid) error("dep_valid while rst_n is low");
      if (pt_credit) error("pt_credit while rst_n is low");
    end
  end

  // Expected packets of the current case

  logic [63:0] in_memory [0:IN_WORDS-1];
  logic [63:0] out_memory [0:OUT_WORDS-1];
  int case_generation = 0;
  int expected_packets = 0;
  string case_name = "";

  int seen_generation = 0;
  int out_pointer = 1;
  int packets_received = 0;
  int packet_word = 0;
  bit packet_checked = 1'b0;
  logic [63:0] current_header = '0;
  logic [63:0] expected_row [0:ROWS-1];
  longint header_cycle [0:MAX_PACKETS-1];

  always @(posedge clk) begin
    if (seen_generation != case_generation) begin
      seen_generation = case_generation;
      out_pointer = 1;
      packets_received = 0;
      packet_word = 0;
    end
    if (!rst_n) begin
      packet_word = 0;
    end else if (dep_valid) begin
      if (packet_word == 0) begin
        packet_checked = packets_received < expected_packets;
        if (!packet_checked) begin
          error($sformatf("case %s: packet %0d beyond the %0d expected, header %h", case_name,
                          packets_received + 1, expected_packets, dep_data));
        end else begin
          automatic logic [63:0] header = out_memory[out_pointer];
          automatic int listed = int'(out_memory[out_pointer + 1]);
          if (dep_data !== header) begin
            error($sformatf("case %s: packet %0d header %h, expected %h", case_name, packets_received + 1,
                            dep_data, header));
          end
          for (int row = 0; row < ROWS; row++) expected_row[row] = EMPTY_WORD;
          for (int k = 0; k < listed; k++) begin
            expected_row[int'(out_memory[out_pointer + 2 + 2 * k])] = out_memory[out_pointer + 3 + 2 * k];
          end
          current_header = header;
          out_pointer += 2 + 2 * listed;
          if (packets_received < MAX_PACKETS) header_cycle[packets_received] = cycle;
        end
        packets_received++;
        if (packets_received % 40 == 0) $display("[%0t] case %s: %0d packets", $time, case_name, packets_received);
      end else if (packet_checked && dep_data !== expected_row[packet_word - 1]) begin
        error($sformatf("case %s: packet %0d (column %0d) row %0d is %h, expected %h", case_name,
                        packets_received, current_header[58:51], packet_word - 1, dep_data,
                        expected_row[packet_word - 1]));
      end
      if (dep_last != (packet_word == PACKET_WORDS - 1)) begin
        error($sformatf("dep_last is %b on word %0d of a packet", dep_last, packet_word));
      end
      packet_word = (packet_word == PACKET_WORDS - 1) ? 0 : packet_word + 1;
    end
  end

  // Ring symbols out, assembled into packets

  longint ring_cycle = 0;
  longint ring_sop_in_cycle = 0;
  longint ring_sop_out_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  logic [23:0] ring_received[$];
  int ring_symbols = 0;
  logic [23:0] ring_partial = '0;
  int ring_quiet_edges = 100;

  always @(posedge ring_clk) begin
    ring_quiet_edges <= (!ring_rst_n) ? 0 : ring_quiet_edges + 1;
    if (ring_low_edges >= 2 && ring_out_valid) error("ring_out_valid while ring_rst_n is low");
    if (!ring_rst_n) begin
      ring_symbols = 0;
    end else if (ring_out_valid) begin
      if (ring_out_sop) begin
        ring_sop_out_cycle = ring_cycle;
        if (ring_symbols != 0 && ring_quiet_edges > 8) error("ring packet out cut short by a new start");
        ring_partial = {ring_out_data, 16'h0000};
        ring_symbols = 1;
      end else if (ring_symbols == 0) begin
        if (ring_quiet_edges > 8) error($sformatf("ring symbol %h out without a start", ring_out_data));
      end else begin
        ring_partial[23 - 8 * ring_symbols -: 8] = ring_out_data;
        ring_symbols++;
        if (ring_symbols == 3) begin
          ring_received.push_back(ring_partial);
          ring_symbols = 0;
        end
      end
    end
  end

  // Ring host

  bit ring_busy = 1'b0;

  task automatic ring_lock();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  // Drive one ring symbol a little after the edge, so that the next edge takes it
  task automatic ring_drive(input logic valid, input logic sop, input logic [7:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = valid;
    ring_in_sop = sop;
    if (valid && sop) ring_sop_in_cycle = ring_cycle;
    ring_in_data = data;
  endtask

  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    ring_drive(1'b1, 1'b1, header);
    ring_drive(1'b1, 1'b0, address);
    ring_drive(1'b1, 1'b0, data);
    ring_drive(1'b0, 1'b0, 8'h00);
  endtask

  task automatic ring_wait(output logic [23:0] packet, output bit arrived, input int timeout_edges);
    arrived = 1'b0;
    packet = '0;
    for (int edge_count = 0; edge_count < timeout_edges; edge_count++) begin
      if (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        arrived = 1'b1;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  // One access to this node (hop 0). Returns the status and data of the response, or
  // status -1 when none came back and none had to.
  task automatic ring_access(input int operation, input logic [7:0] address, input logic [7:0] data,
                             output int status, output logic [7:0] response_data, input bit optional = 1'b0);
    logic [23:0] packet;
    bit arrived;
    ring_lock();
    ring_received.delete();
    ring_send({2'b00, operation[1:0], 4'h0}, address, data);
    ring_wait(packet, arrived, 400);
    ring_busy = 1'b0;
    status = -1;
    response_data = '0;
    if (!arrived) begin
      if (!optional) error($sformatf("no ring response to operation %0d at address %h", operation, address));
      return;
    end
    status = int'(packet[23:22]);
    response_data = packet[7:0];
    if (packet[21:20] != 2'(operation + 2)) error($sformatf("ring response %h to operation %0d", packet, operation));
    if (packet[15:8] != address) error($sformatf("ring response %h for address %h", packet, address));
    if (status == STATUS_DONE && operation == RING_WRITE && packet[7:0] != data) begin
      error($sformatf("ring write response %h does not carry the written data %h", packet, data));
    end
  endtask

  task automatic ring_expect_read(input logic [7:0] address, input int expected_status, input logic [7:0] expected);
    int status;
    logic [7:0] data;
    ring_access(RING_READ, address, 8'h00, status, data, abort_case);
    if (abort_case) return;
    if (status != expected_status || (expected_status != STATUS_IN_RESET && data !== expected)) begin
      error($sformatf("ring read of %h: status %0d data %h, expected status %0d data %h", address, status, data,
                      expected_status, expected));
    end
  endtask

  task automatic ring_expect_write(input logic [7:0] address, input logic [7:0] data, input int expected_status);
    int status;
    logic [7:0] response;
    ring_access(RING_WRITE, address, data, status, response, abort_case);
    if (abort_case) return;
    if (status != expected_status) begin
      error($sformatf("ring write of %h to %h: status %0d, expected %0d", data, address, status, expected_status));
    end
  endtask

  // TDR segment, driven on the falling edge of tck as the TAP does

  task automatic tdr_scan(input bit capture, input int length, input logic [191:0] bits_in,
                          output logic [191:0] bits_out);
    bits_out = '0;
    @(negedge tck);
    tdr_select = 1'b1;
    if (capture) begin
      tdr_capture = 1'b1;
      @(negedge tck);
      tdr_capture = 1'b0;
    end
    tdr_shift = 1'b1;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tdr_tdi = bits_in[bit_index];
      @(posedge tck);
      @(negedge tck);
    end
    tdr_shift = 1'b0;
    tdr_select = 1'b0;
  endtask

  // Sample tdr_tdo ahead of every shifting edge
  logic [191:0] tdr_seen = '0;
  int tdr_seen_count = 0;
  always @(posedge tck) begin
    if (tdr_select && tdr_shift) begin
      if (tdr_seen_count < 192) tdr_seen[tdr_seen_count] = tdr_tdo;
      tdr_seen_count++;
    end
  end

  // Capture the segment and shift a pattern through it
  task automatic tdr_check(input logic [71:0] expected_capture);
    logic [191:0] pattern;
    logic [191:0] unused;
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    tdr_seen_count = 0;
    tdr_scan(1'b1, 72 + 40, pattern, unused);
    if (tdr_seen[71:0] !== expected_capture) begin
      error($sformatf("TDR segment captured %h, expected %h", tdr_seen[71:0], expected_capture));
    end
    if (tdr_seen[111:72] !== pattern[39:0]) begin
      error($sformatf("TDR segment shifted %h out, expected %h", tdr_seen[111:72], pattern[39:0]));
    end
    $display("[%0t] TDR segment captured %h", $time, tdr_seen[71:0]);
  endtask

  // Resets

  task automatic wait_core_ready();
    int waited = 0;
    while (!(rst_n && core_edges > 2 && pt_credits == INPUT_CREDITS) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) error($sformatf("no %0d input credits after reset release", INPUT_CREDITS));
  endtask

  // Assert rst_n at a random phase and release it between two clk edges
  task automatic core_reset(input real length_ns);
    #($urandom_range(0, 999) / 1000.0 * period_ns);
    rst_n = 1'b0;
    #(length_ns);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    #($urandom_range(0, 9999) / 1000.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset(input real length_ns);
    #($urandom_range(0, 19999) / 1000.0);
    trst_n = 1'b0;
    #(length_ns);
    @(posedge tck);
    #(0.3 * TCK_PERIOD);
    trst_n = 1'b1;
  endtask

  task automatic reset_all();
    fork
      core_reset(200.0);
      ring_reset(200.0);
      tap_reset(200.0);
    join
    wait_core_ready();
    repeat (10) @(posedge ring_clk);
  endtask

  // Case player

  bit abort_case = 1'b0;
  bit case_running = 1'b0;

  task automatic load_case(input string name);
    string path;
    for (int k = 0; k < IN_WORDS; k++) in_memory[k] = '0;
    for (int k = 0; k < OUT_WORDS; k++) out_memory[k] = '0;
    path = {"tests/cases/lcp_cam/", name, "_in.hex"};
    $readmemh(path, in_memory);
    path = {"tests/cases/lcp_cam/", name, "_out.hex"};
    $readmemh(path, out_memory);
    if (in_memory[0] == 0 || in_memory[0] >= 64'(IN_WORDS)) begin
      error($sformatf("case %s: cannot read its input words", name));
    end
    case_name = name;
    expected_packets = int'(out_memory[0]);
    case_generation++;
    @(posedge clk);
    $display("[%0t] case %s: %0d input words, %0d packets expected", $time, name, in_memory[0], expected_packets);
  endtask

  task automatic wait_sent();
    while ((send_queue.size() > 0 || pt_valid) && !abort_case) @(posedge clk);
  endtask

  task automatic wait_packets(input int count, input int timeout_cycles);
    int waited = 0;
    while ((packets_received < count || packet_word != 0) && !abort_case && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      error($sformatf("case %s: %0d of %0d packets after %0d cycles", case_name, packets_received, count, waited));
    end
  endtask

  task automatic figure_report(input int figure, input int minimum, input int packet_number);
    string name;
    longint points;
    longint cycles;
    longint value;
    case (figure)
      0: name = "burst_points_per_kcycle";
      1: name = "burst64_points_per_kcycle";
      2: name = "pitch1_points_per_kcycle";
      3: name = "pitch2_points_per_kcycle";
      4: name = "pitch4_points_per_kcycle";
      5: name = "pitch8_points_per_kcycle";
      6: name = "pitch16_points_per_kcycle";
      default: name = "stream_points_per_kcycle";
    endcase
    wait_sent();
    wait_packets(packet_number, 20000);
    if (abort_case) return;
    points = points_sent - figure_start_points;
    cycles = header_cycle[packet_number - 1] - figure_start_cycle;
    value = cycles > 0 ? points * 1000 / cycles : 0;
    $display("[%0t] case %s: %0d points in %0d cycles to the header of packet %0d", $time, case_name, points,
             cycles, packet_number);
    $display("FIGURE %s %0d", name, value);
    if (value < longint'(minimum)) error($sformatf("%s is %0d, below %0d", name, value, minimum));
  endtask

  task automatic run_command(input logic [63:0] word);
    int opcode;
    opcode = int'(word[61:56]);
    wait_sent();
    if (abort_case) return;
    case (opcode)
      COMMAND_IDLE: repeat (int'(word[31:0])) @(posedge clk);
      COMMAND_DRAIN: wait_packets(int'(word[31:0]), 40000);
      COMMAND_RING_WRITE: ring_expect_write(word[15:8], word[7:0], STATUS_DONE);
      COMMAND_RING_READ: ring_expect_read(word[15:8], STATUS_DONE, word[7:0]);
      COMMAND_COUNTS: begin
        ring_expect_read(8'h04, STATUS_DONE, word[23:16]);
        ring_expect_read(8'h05, STATUS_DONE, word[31:24]);
        ring_expect_read(8'h06, STATUS_DONE, word[7:0]);
        ring_expect_read(8'h07, STATUS_DONE, word[15:8]);
        $display("[%0t] case %s: DROP_COUNT %0d and CULL_COUNT %0d read", $time, case_name, word[31:16],
                 word[15:0]);
      end
      COMMAND_FIGURE_START: figure_armed = 1'b1;
      COMMAND_FIGURE_END: figure_report(int'(word[7:0]), int'(word[23:8]), int'(word[55:24]));
      COMMAND_RESET: begin
        core_reset(real'(word[15:0]) * period_ns);
        wait_core_ready();
      end
      default: error($sformatf("unknown bench command %h", word));
    endcase
  endtask

  task automatic play_case(input string name);
    int count;
    load_case(name);
    case_running = 1'b1;
    count = int'(in_memory[0]);
    for (int index = 1; index <= count && !abort_case; index++) begin
      automatic logic [63:0] word = in_memory[index];
      if (word[63:62] == 2'b11) begin
        run_command(word);
      end else begin
        while (send_queue.size() >= 2 && !abort_case) @(posedge clk);
        if (!abort_case) send_queue.push_back(word);
      end
    end
    wait_sent();
    wait_packets(expected_packets, 40000);
    case_running = 1'b0;
    if (!abort_case) begin
      $display("[%0t] case %s: %0d of %0d packets received and checked", $time, name, packets_received,
               expected_packets);
    end
  endtask

  // End the run once a case waits on a partition that neither returns a credit nor sends a word
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (!case_running || abort_case || !rst_n || pt_credit || dep_valid ||
        (send_queue.size() == 0 && packets_received >= expected_packets)) begin
      stall_cycles <= 0;
    end else if (stall_cycles < STALL_CYCLES) begin
      stall_cycles <= stall_cycles + 1;
    end else begin
      error($sformatf("watchdog: case %s stalled for %0d cycles, %0d words waiting, %0d of %0d packets", case_name,
                      STALL_CYCLES, send_queue.size(), packets_received, expected_packets));
      finish_run();
    end
  end

  // Play a case and cut it with rst_n after a random number of cycles
  task automatic play_and_abort(input string name, input int earliest, input int latest);
    int delay;
    delay = $urandom_range(earliest, latest);
    abort_case = 1'b0;
    fork
      play_case(name);
      begin
        repeat (delay) @(posedge clk);
        $display("[%0t] case %s: rst_n asserted after %0d cycles, %0d packets in", $time, name, delay,
                 packets_received);
        abort_case = 1'b1;
        send_queue.delete();
        core_reset(CORE_RESET_NS);
      end
    join
    abort_case = 1'b0;
    wait_core_ready();
  endtask

  // Runs

  // Play one case file by name, for debugging (+test=case +case=NAME)
  task automatic run_single();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "traffic";
    reset_all();
    play_case(name);
  endtask

  task automatic run_workload();
    reset_all();
    play_case("workload");
  endtask

  task automatic run_rates();
    reset_all();
    play_case("burst64");
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    play_case("pitch");
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    play_case("stream");
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    play_case("dual");
  endtask

  task automatic run_frames();
    reset_all();
    play_case("frames");
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    play_and_abort("traffic", 200, 3000);
    drain_mode = 1;
    play_case("traffic");
  endtask

  task automatic ring_register_checks();
    logic [7:0] value;
    $display("[%0t] ring: register reset values", $time);
    ring_expect_read(8'h00, STATUS_DONE, 8'h00);
    ring_expect_read(8'h01, STATUS_DONE, 8'h32);
    ring_expect_read(8'h02, STATUS_DONE, 8'h00);
    ring_expect_read(8'h03, STATUS_DONE, 8'h05);
    for (int address = 4; address <= 8; address++) ring_expect_read(8'(address), STATUS_DONE, 8'h00);
    ring_expect_read(8'h09, STATUS_NO_REGISTER, 8'h00);
    ring_expect_read(8'h80, STATUS_NO_REGISTER, 8'h00);

    $display("[%0t] ring: write and read back", $time);
    value = 8'($urandom);
    ring_expect_write(8'h08, value, STATUS_DONE);
    ring_expect_read(8'h08, STATUS_DONE, value);
    ring_expect_write(8'h01, 8'hA5, STATUS_DONE);
    ring_expect_write(8'h02, 8'h5A, STATUS_DONE);
    ring_expect_write(8'h03, 8'h0C, STATUS_DONE);
    ring_expect_read(8'h01, STATUS_DONE, 8'hA5);
    ring_expect_read(8'h02, STATUS_DONE, 8'h5A);
    ring_expect_read(8'h03, STATUS_DONE, 8'h0C);
    ring_expect_write(8'h08, 8'h00, STATUS_DONE);
  endtask

  // Packets for other nodes pass with one cycle of delay, one hop closer
  task automatic ring_pass_checks();
    logic [23:0] packet;
    bit arrived;
    $display("[%0t] ring: packets for other nodes", $time);
    for (int trial = 0; trial < 12; trial++) begin
      automatic logic [3:0] hop = 4'($urandom_range(1, 15));
      automatic logic [1:0] operation = 2'($urandom_range(0, 3));
      automatic logic [1:0] status = operation >= 2 ? 2'($urandom_range(0, 2)) : 2'b00;
      automatic logic [7:0] address = 8'($urandom);
      automatic logic [7:0] data = 8'($urandom);
      automatic logic [7:0] expected_header;
      if (operation >= 2) hop = 4'($urandom);
      expected_header = {status, operation, hop - 4'd1};
      ring_lock();
      ring_received.delete();
      ring_send({status, operation, hop}, address, data);
      ring_wait(packet, arrived, 40);
      ring_busy = 1'b0;
      if (!arrived || packet !== {expected_header, address, data}) begin
        error($sformatf("ring packet %h passed as %h, expected %h", {status, operation, hop, address, data}, packet,
                        {expected_header, address, data}));
      end else if (ring_sop_out_cycle - ring_sop_in_cycle != 1) begin
        error($sformatf("ring packet passed in %0d cycles, not one", ring_sop_out_cycle - ring_sop_in_cycle));
      end
    end

    $display("[%0t] ring: symbols without a start are dropped", $time);
    ring_lock();
    ring_received.delete();
    ring_drive(1'b1, 1'b0, 8'h10);
    ring_drive(1'b1, 1'b0, 8'h08);
    ring_drive(1'b1, 1'b0, 8'h77);
    ring_drive(1'b0, 1'b0, 8'h00);
    repeat (40) @(posedge ring_clk);
    ring_busy = 1'b0;
    if (ring_received.size() != 0) error("ring symbols without a start were answered or passed");
    ring_expect_read(8'h08, STATUS_DONE, 8'h00);

    $display("[%0t] ring: a request while the node is answering is dropped", $time);
    ring_lock();
    ring_received.delete();
    ring_send({4'b0001, 4'h0}, 8'h08, 8'h11);
    ring_send({4'b0001, 4'h0}, 8'h08, 8'h22);
    repeat (80) @(posedge ring_clk);
    ring_busy = 1'b0;
    if (ring_received.size() != 1 || ring_received[0][23:20] != {2'b00, 2'(RING_WRITE_RESPONSE)} ||
        ring_received[0][15:0] != 16'h0811) begin
      error($sformatf("%0d ring responses to two requests back to back, first %h", ring_received.size(),
                      ring_received.size() > 0 ? ring_received[0] : 24'h0));
    end
    ring_expect_read(8'h08, STATUS_DONE, 8'h11);
    ring_expect_write(8'h08, 8'h00, STATUS_DONE);
  endtask

  // Sweep a minimum-length reset over every ring cycle of one access
  task automatic ring_reset_sweep(input bit core);
    for (int offset = 0; offset < 16; offset++) begin
      automatic logic [7:0] value = 8'($urandom_range(1, 255));
      automatic logic [23:0] packet;
      automatic bit arrived;
      ring_lock();
      ring_received.delete();
      fork
        ring_send({4'b0001, 4'h0}, 8'h08, value);
        begin
          repeat (offset) @(posedge ring_clk);
          if (core) core_reset(CORE_RESET_NS);
          else ring_reset(RING_RESET_NS);
        end
      join
      ring_wait(packet, arrived, 60);
      ring_busy = 1'b0;
      if (arrived) begin
        if (packet[21:20] != 2'(RING_WRITE_RESPONSE) || packet[15:8] != 8'h08) begin
          error($sformatf("ring reset at offset %0d: response %h", offset, packet));
        end else if (packet[23:22] != 2'(STATUS_DONE) && packet[23:22] != 2'(STATUS_IN_RESET)) begin
          error($sformatf("ring reset at offset %0d: status %0d", offset, packet[23:22]));
        end
      end else if (core) begin
        error($sformatf("rst_n at ring offset %0d: no response to the write", offset));
      end
      wait_core_ready();
      repeat (12) @(posedge ring_clk);
      begin
        int status;
        logic [7:0] data;
        ring_access(RING_READ, 8'h08, 8'h00, status, data);
        if (status != STATUS_DONE) error($sformatf("ring reset at offset %0d: read status %0d", offset, status));
        else if (core && data != 8'h00 && !(arrived && packet[23:22] == 2'(STATUS_IN_RESET) && data == value)) begin
          error($sformatf("rst_n at ring offset %0d: SCRATCH %h after the reset", offset, data));
        end
        else if (!core && data != 8'h00 && data != value) begin
          error($sformatf("ring_rst_n at offset %0d: SCRATCH %h, neither 00 nor %h", offset, data, value));
        end
      end
      ring_expect_write(8'h08, 8'h00, STATUS_DONE);
    end
  endtask

  task automatic run_ring();
    reset_all();
    ring_register_checks();
    ring_pass_checks();

    $display("[%0t] ring: write on the first edge after ring_rst_n", $time);
    ring_lock();
    ring_reset(RING_RESET_NS);
    @(posedge ring_clk);
    ring_busy = 1'b0;
    ring_expect_write(8'h08, 8'h3C, STATUS_DONE);
    ring_expect_read(8'h08, STATUS_DONE, 8'h3C);

    $display("[%0t] ring: access during rst_n", $time);
    #($urandom_range(0, 999) / 1000.0);
    rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_expect_read(8'h01, STATUS_IN_RESET, 8'h00);
    ring_expect_write(8'h08, 8'h99, STATUS_IN_RESET);
    ring_expect_read(8'h08, STATUS_IN_RESET, 8'h00);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    repeat (12) @(posedge ring_clk);
    ring_expect_read(8'h01, STATUS_DONE, 8'h32);
    ring_expect_read(8'h08, STATUS_DONE, 8'h00);

    $display("[%0t] ring: rst_n of minimum length in each cycle of a write", $time);
    ring_reset_sweep(1'b1);
    $display("[%0t] ring: ring_rst_n of minimum length in each cycle of a write", $time);
    ring_reset_sweep(1'b0);

    $display("[%0t] ring: ring_rst_n alone in mid-traffic", $time);
    drain_mode = 1;
    fork
      play_case("traffic");
      begin
        repeat (600) @(posedge clk);
        ring_lock();
        ring_send({4'b0001, 4'h0}, 8'h08, 8'h6B);
        ring_reset(RING_RESET_NS);
        @(posedge ring_clk);
        ring_busy = 1'b0;
        ring_expect_write(8'h08, 8'h2D, STATUS_DONE);
        ring_expect_read(8'h08, STATUS_DONE, 8'h2D);
      end
    join
    ring_expect_read(8'h00, STATUS_DONE, 8'h00);
  endtask

  // Credits counted from the first cycle after release, and exactly eight of them. A ninth pulse
  // is sampled on the release edge itself, where the partition is still in reset and must drop it.
  task automatic credit_exactness();
    $display("[%0t] resets: output credits from the release edge on, the first to be dropped", $time);
    first_credit_cycle = 0;
    first_credits = MERGE_ENTRIES + 1;
    drain_mode = 2;
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    first_credit_cycle = 4;
    first_credits = MERGE_ENTRIES;
    fork
      play_case("traffic");
      begin
        int waited = 0;
        while (merge_fill < MERGE_ENTRIES && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        repeat (200) @(posedge clk);
        if (merge_fill != MERGE_ENTRIES) error($sformatf("%0d words held, expected 8 credits' worth", merge_fill));
        drain_mode = 0;
      end
    join
  endtask

  task automatic run_resets();
    logic [71:0] zero_segment;
    zero_segment = '0;
    reset_all();

    // TDR segment before any memory test
    $display("[%0t] resets: TDR capture before MBIST", $time);
    tdr_check(zero_segment);

    credit_exactness();

    // rst_n alone while a packet is leaving
    $display("[%0t] resets: rst_n alone in mid-traffic", $time);
    drain_mode = 1;
    play_and_abort("traffic", 1400, 2600);

    // trst_n alone in mid-traffic, with tck running and then stopped
    $display("[%0t] resets: trst_n alone in mid-traffic", $time);
    fork
      play_case("traffic");
      begin
        repeat (500) @(posedge clk);
        tap_reset(TAP_RESET_NS);
        tdr_check(zero_segment);
        @(negedge tck);
        tck_running = 1'b0;
        #(3 * TCK_PERIOD);
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        #(TCK_PERIOD / 4.0);
        tck_running = 1'b1;
        tdr_check(zero_segment);
      end
    join

    // Trial 0 cuts the traffic with rst_n alone, trials 1 and 2 put ring_rst_n or trst_n
    // under running traffic, which must then finish unharmed, and trial 3 asserts all three.
    $display("[%0t] resets: minimum lengths from random starts", $time);
    for (int trial = 0; trial < 4; trial++) begin
      automatic int delay = $urandom_range(100, 2500);
      automatic bit core = (trial == 0 || trial == 3);
      if (trial == 1 || trial == 2) begin
        core_reset(CORE_RESET_NS);
        wait_core_ready();
      end
      fork
        play_case("traffic");
        begin
          repeat (delay) @(posedge clk);
          $display("[%0t] resets: trial %0d after %0d cycles", $time, trial, delay);
          if (core) begin
            abort_case = 1'b1;
            send_queue.delete();
          end
          fork
            if (core) core_reset(CORE_RESET_NS);
            if (trial == 1 || trial == 3) ring_reset(RING_RESET_NS);
            if (trial == 2 || trial == 3) tap_reset(TAP_RESET_NS);
            begin
              automatic int status;
              automatic logic [7:0] data;
              if (trial != 2) ring_access(RING_READ, 8'h03, 8'h00, status, data, 1'b1);
            end
          join
        end
      join
      abort_case = 1'b0;
      wait_core_ready();
      repeat (12) @(posedge ring_clk);
      ring_expect_read(8'h03, STATUS_DONE, 8'h05);
      tdr_check(zero_segment);
      if (core) play_case("traffic");
    end

    // memory test, then traffic in a cleared window
    $display("[%0t] resets: MBIST", $time);
    mbist_check();
  endtask

  task automatic set_mbist_run(input logic value);
    @(posedge clk);
    #(0.2 * period_ns);
    mbist_run = value;
  endtask

  // Cut the traffic, as the top's drain does, and raise the run bit with the output held
  task automatic mbist_during_traffic(input int hold_cycles, input int run_cycles);
    int delay;
    delay = $urandom_range(600, 1200);
    fork
      play_case("traffic");
      begin
        repeat (delay) @(posedge clk);
        $display("[%0t] MBIST: run bit raised after %0d cycles of traffic, %0d packets in", $time, delay,
                 packets_received);
        abort_case = 1'b1;
        send_queue.delete();
        drain_mode = 2;
        set_mbist_run(1'b1);
        repeat (hold_cycles) @(posedge clk);
        drain_mode = 0;
        if (run_cycles > 0) begin
          repeat (run_cycles) @(posedge clk);
          set_mbist_run(1'b0);
        end
      end
    join
    abort_case = 1'b0;
  endtask

  task automatic check_packet_boundary(input string when);
    repeat (200) @(posedge clk);
    if (packet_word != 0) error($sformatf("packet cut after word %0d by %s", packet_word, when));
  endtask

  // Play March C- on one word of the SRAM model with the faults of the plusargs, and give the
  // first failing address, or -1. Every bank holds the same faults, so every field is the same.
  function automatic int march_first_failure();
    int stuck_address = -1;
    logic [31:0] alias_pairs = '0;
    bit memory [256];
    void'($value$plusargs("sram_stuck=%h", stuck_address));
    void'($value$plusargs("sram_alias=%h", alias_pairs));
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        automatic int address = (element == 3 || element == 4) ? 255 - step : step;
        automatic int operations = (element == 0 || element == 5) ? 1 : 2;
        for (int operation = 0; operation < operations; operation++) begin
          automatic bit value = (element == 2 || element == 4) ^ (operation == 1);
          if (element == 0) begin
            value = 1'b0;
          end else if (element == 5 || operation == 0) begin
            if ((memory[address] | (address == stuck_address)) != value) return address;
            continue;
          end
          memory[address] = value;
          for (int pair = 0; pair < 2; pair++) begin
            if (alias_pairs[16 * pair +: 16] != 16'h0000 && address == int'(alias_pairs[16 * pair + 8 +: 8])) begin
              memory[alias_pairs[16 * pair +: 8]] = value;
            end
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic logic [71:0] expected_segment();
    int failing = march_first_failure();
    expected_segment = '0;
    if (failing >= 0) begin
      for (int bank = 0; bank < 8; bank++) expected_segment[9 * bank +: 9] = {8'(failing), 1'b1};
    end
  endfunction

  task automatic mbist_wait_done();
    int waited = 0;
    while (!mbist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    $display("[%0t] MBIST done %0d cycles after the drain, fail %b", $time, waited, mbist_fail);
    if (!mbist_done) error("mbist_done did not rise");
    if (mbist_fail != (expected_segment() != 0)) error($sformatf("mbist_fail is %b", mbist_fail));
  endtask

  task automatic mbist_check();

    // Enter mid-traffic with the output held, and run to the end
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    mbist_during_traffic(300, 0);
    mbist_wait_done();
    check_packet_boundary("MBIST entry");
    repeat (4) @(posedge tck);
    tdr_check(expected_segment());
    set_mbist_run(1'b0);
    repeat (10) @(posedge clk);
    play_case("traffic");

    // Drop the run bit during the drain
    $display("[%0t] MBIST: run bit dropped during the drain", $time);
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    mbist_during_traffic(20, 10);
    check_packet_boundary("a dropped run bit");
    play_case("traffic");

    // Drop the run bit while the March test runs
    $display("[%0t] MBIST: run bit dropped midway", $time);
    set_mbist_run(1'b1);
    repeat (1000) @(posedge clk);
    set_mbist_run(1'b0);
    repeat (10) @(posedge clk);
    play_case("traffic");
  endtask

  // Memory test alone, for faults that would also corrupt traffic
  task automatic run_alias();
    logic [31:0] alias_pairs = '0;
    if (!$value$plusargs("sram_alias=%h", alias_pairs)) error("test alias needs +sram_alias=YYXXYYXX");
    reset_all();
    $display("[%0t] alias: writes to %h and %h also write %h and %h, first failure expected at %0d", $time,
             alias_pairs[31:24], alias_pairs[15:8], alias_pairs[23:16], alias_pairs[7:0], march_first_failure());
    set_mbist_run(1'b1);
    mbist_wait_done();
    repeat (4) @(posedge tck);
    tdr_check(expected_segment());
    set_mbist_run(1'b0);
    repeat (300) @(posedge clk);
  endtask

  // Markers that repeat the last one or fall below it
  task automatic run_window();
    reset_all();
    play_case("backward");
  endtask

  // Memory tests stopped after the March and started again before the clear has ended

  longint mbist_rise_cycle = 0;
  logic [63:0] stale_words [2];

  task automatic set_mbist_run_at(input logic value, input longint at);
    while (cycle < at) @(posedge clk);
    #(0.2 * period_ns);
    mbist_run = value;
    if (value) mbist_rise_cycle = cycle;
  endtask

  // Queue the two words of the stale case so that they reach the partition two cycles later
  task automatic send_stale_at(input longint at);
    while (cycle < at) @(posedge clk);
    #(0.2 * period_ns);
    send_queue.push_back(stale_words[0]);
    send_queue.push_back(stale_words[1]);
  endtask

  // Wait for mbist_done and require a whole March since the last rise and every input credit home
  task automatic restart_done(input string label, output longint took);
    int waited = 0;
    while (!mbist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    took = cycle - mbist_rise_cycle;
    if (!mbist_done) begin
      error($sformatf("%s: mbist_done did not rise", label));
      return;
    end
    $display("[%0t] %s: mbist_done %0d cycles after the run bit rose, %0d of %0d input credits home", $time, label,
             took, pt_credits, INPUT_CREDITS);
    if (took < longint'(MARCH_CYCLES)) begin
      error($sformatf("%s: mbist_done %0d cycles after the run bit rose, too early for a March of %0d cycles", label,
                      took, MARCH_CYCLES));
    end
    if (pt_credits != INPUT_CREDITS || send_queue.size() != 0) begin
      error($sformatf("%s: %0d of %0d input credits home at mbist_done, %0d words not sent", label, pt_credits,
                      INPUT_CREDITS, send_queue.size()));
    end
    if (mbist_fail != (expected_segment() != 0)) error($sformatf("%s: mbist_fail is %b", label, mbist_fail));
  endtask

  // Drop the run bit and check that the window starts at column 0 without the stale words
  task automatic restart_check();
    set_mbist_run(1'b0);
    repeat (10) @(posedge clk);
    play_case("restart");
  endtask

  task automatic run_restart();
    // Stops and restarts in cycles before the done of a whole test. The window clear of 256 cycles ends the test
    // and starts a few cycles after the March, so the first three steps stop and start between the two.
    int stop_before[RESTART_STEPS] = '{266, 261, 264, 258, 250, 200, 128, 64, 24, 12};
    int restart_before[RESTART_STEPS] = '{263, 258, 250, 200, 150, 20, 88, 14, 12, 4};
    int only_step = -1;
    longint start;
    longint whole;
    longint took;
    void'($value$plusargs("restart_step=%d", only_step));
    load_case("stale");
    stale_words = '{in_memory[1], in_memory[2]};
    reset_all();
    play_case("restart");

    // whole test for reference
    load_case("stale");
    start = cycle + 1;
    set_mbist_run_at(1'b1, start);
    restart_done("restart: whole test", whole);
    if (int'(whole) < MARCH_CYCLES + CLEAR_CYCLES) error($sformatf("whole test done after %0d cycles", whole));
    restart_check();

    // high for 2,590 cycles and low for 230, with two words 10 cycles before the rise
    if (only_step < 0) begin
      $display("[%0t] restart: run bit high for 2590 cycles (done of a whole test less %0d), low for 230", $time,
               whole - 2590);
      load_case("stale");
      start = cycle + 1;
      set_mbist_run_at(1'b1, start);
      set_mbist_run_at(1'b0, start + 2590);
      send_stale_at(start + 2590 + 230 - 12);
      set_mbist_run_at(1'b1, start + 2590 + 230);
      restart_done("restart: 2590 high, 230 low", took);
      repeat (4) @(posedge tck);
      tdr_check(expected_segment());
      restart_check();
    end

    // sweep the stop and the restart from the end of the March to the end of the clear
    for (int step = 0; step < RESTART_STEPS; step++) begin
      automatic longint stop = whole - longint'(stop_before[step]);
      automatic longint restart = whole - longint'(restart_before[step]);
      automatic bit words_while_low = restart - stop >= 8;
      automatic string label = $sformatf("restart: step %0d, stop at %0d and start at %0d of %0d", step, stop, restart,
                                         whole);
      automatic string words_when = words_while_low ? "while low" : "after the start";
      if (only_step >= 0 && step != only_step) continue;
      $display("[%0t] %s, two words %s", $time, label, words_when);
      load_case("stale");
      start = cycle + 1;
      set_mbist_run_at(1'b1, start);
      set_mbist_run_at(1'b0, start + stop);

      // send the words while the run bit is low, or after the start when it is low for only a few cycles
      if (words_while_low) send_stale_at(start + (stop + restart) / 2 - 2);
      set_mbist_run_at(1'b1, start + restart);
      if (!words_while_low) send_stale_at(start + restart + 1);
      restart_done(label, took);
      restart_check();
    end

    if (only_step < 0 || only_step == RESTART_STEPS) restart_during_drain();
    if (only_step < 0 || only_step == RESTART_STEPS + 1) restart_with_late_frame();
  endtask

  // Play the restart case from reset with output credits withheld, and cut it once the merge buffer is full, so that
  // a packet is held. Optionally raise the run bit then, and wait the given cycles.
  task automatic hold_restart_packet(input bit raise_run, input int settle_cycles);
    int waited = 0;
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    drain_mode = 2;
    fork
      play_case("restart");
      begin
        while (merge_fill < MERGE_ENTRIES && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        abort_case = 1'b1;
        send_queue.delete();
        if (raise_run) set_mbist_run(1'b1);
        repeat (settle_cycles) @(posedge clk);
      end
    join
    abort_case = 1'b0;
  endtask

  // Drop the run bit while a held packet keeps the drain open and the two stale words, sent after the rise, wait in
  // the input FIFO. They came before the write of 0, so they must go without a trace.
  task automatic restart_during_drain();
    int waited = 0;
    int held_packets;
    $display("[%0t] restart: run bit dropped during a held drain, two words in the FIFO", $time);
    hold_restart_packet(1'b1, 20);
    held_packets = packets_received;
    $display("[%0t] restart: run bit raised with packet %0d held at word %0d", $time, held_packets, packet_word);
    if (packet_word == 0) error("no packet held when the run bit rose");

    // send the words while the drain waits for the held packet
    send_stale_at(cycle + 1);
    waited = 0;
    while ((send_queue.size() != 0 || pt_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) error("the two words were not sent during the drain");
    repeat (50) @(posedge clk);
    set_mbist_run(1'b0);
    repeat (50) @(posedge clk);
    drain_mode = 0;

    // expect every credit home and the window cleared without the two words
    waited = 0;
    while (pt_credits != INPUT_CREDITS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (pt_credits != INPUT_CREDITS) error($sformatf("%0d of %0d input credits home after the drain", pt_credits,
                                                     INPUT_CREDITS));
    check_packet_boundary("the dropped run bit");
    if (packets_received != held_packets) begin
      error($sformatf("%0d packets after the held one, before new input", packets_received - held_packets));
    end
    play_case("restart");
  endtask

  // Queue the words of the loaded case from first up to the next bench command, and return the index of that command
  function automatic int queue_until_command(input int first);
    int index = first;
    while (index <= int'(in_memory[0]) && in_memory[index][63:62] != 2'b11) begin
      send_queue.push_back(in_memory[index]);
      index++;
    end
    return index;
  endfunction

  // Start the drain with words in the FIFO, drop the run bit while a held packet keeps it open, and send a new frame
  // before the release. The new words came after the write of 0, so they must wait and be taken after the clear.
  task automatic restart_with_late_frame();
    int waited = 0;
    int late;
    int late_words;
    int early_words;
    int early_markers = 0;
    int waiting_words;
    $display("[%0t] restart: run bit dropped during a held drain with words in the FIFO, new frame sent", $time);
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    drain_mode = 2;
    load_case("held_drain");

    // hold column 0 and let the points behind it wait for its slot
    late = queue_until_command(1) + 1;
    while ((send_queue.size() != 0 || pt_valid || merge_fill < MERGE_ENTRIES) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) error("case held_drain: the words ahead of the run bit were not sent, or no packet held");
    repeat (100) @(posedge clk);
    waiting_words = INPUT_CREDITS - pt_credits;
    $display("[%0t] restart: run bit raised with packet %0d held at word %0d and %0d words in the FIFO", $time,
             packets_received, packet_word, waiting_words);
    if (packet_word == 0) error("case held_drain: no packet held when the run bit rose");
    if (waiting_words == 0) error("case held_drain: no word in the FIFO when the run bit rose");
    set_mbist_run(1'b1);
    repeat (50) @(posedge clk);
    set_mbist_run(1'b0);
    repeat (20) @(posedge clk);

    // send the new frame while the drain is still open
    late_words = queue_until_command(late) - late;
    repeat (200) @(posedge clk);
    early_words = late_words - send_queue.size();
    for (int index = late; index < late + early_words; index++) early_markers += in_memory[index][63:62] == 2'b10;
    $display("[%0t] restart: %0d of %0d new words sent before the release, %0d of them markers", $time, early_words,
             late_words, early_markers);
    if (early_markers == 0 || early_markers == early_words) begin
      error("case held_drain: the words sent before the release are not points and a marker");
    end
    if (packet_word == 0) error("case held_drain: the held packet left before the release");
    drain_mode = 0;

    // expect the new frame in a cleared window, then every credit home
    case_running = 1'b1;
    for (int index = late + late_words; index <= int'(in_memory[0]); index++) run_command(in_memory[index]);
    wait_packets(expected_packets, 20000);
    case_running = 1'b0;
    $display("[%0t] case held_drain: %0d of %0d packets received and checked", $time, packets_received,
             expected_packets);
    waited = 0;
    while (pt_credits != INPUT_CREDITS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (pt_credits != INPUT_CREDITS) error($sformatf("%0d of %0d input credits home after the new frame", pt_credits,
                                                     INPUT_CREDITS));
  endtask

  // Words that reach the partition from the edge after it samples its run bit low, in a stop during the March and in
  // a stop during a held drain. All of them came after the write of 0, so every one must be taken into the cleared
  // window (case fall_edge).
  logic [63:0] fall_words [$];

  // Keep the words of the loaded case from first up to the next bench command, and return the index of that command
  function automatic int keep_until_command(input int first);
    int index = first;
    fall_words.delete();
    while (index <= int'(in_memory[0]) && in_memory[index][63:62] != 2'b11) begin
      fall_words.push_back(in_memory[index]);
      index++;
    end
    return index;
  endfunction

  // Drive the run bit low just after an edge and queue the kept words. The next edge, E, samples the run bit low,
  // and the port driver puts the first word on pt_valid at E, so the partition samples it at E+1.
  task automatic drop_run_and_send(input string label);
    set_mbist_run(1'b0);
    foreach (fall_words[k]) send_queue.push_back(fall_words[k]);
    @(posedge clk);
    @(posedge clk);
    if (pt_valid !== 1'b1 || pt_data !== fall_words[0]) begin
      error($sformatf("%s: the first word is not on the point port at the edge after the run bit fell", label));
    end
    $display("[%0t] %s: run bit sampled low, %0d words sent from the next edge with %0d credits", $time, label,
             fall_words.size(), pt_credits + 1);
  endtask

  // Expect the kept words' packets in a cleared window, then every input credit home
  task automatic fall_edge_expect(input string label, input int drain_index);
    int waited = 0;
    case_running = 1'b1;
    for (int index = drain_index; index <= int'(in_memory[0]); index++) run_command(in_memory[index]);
    case_running = 1'b0;
    $display("[%0t] case fall_edge (%s): %0d of %0d packets received and checked", $time, label, packets_received,
             expected_packets);
    while (pt_credits != INPUT_CREDITS && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (pt_credits != INPUT_CREDITS) begin
      error($sformatf("%s: %0d of %0d input credits home after the case", label, pt_credits, INPUT_CREDITS));
    end
  endtask

  task automatic run_fall_edge();
    int drain_index;
    int waited = 0;
    int held_packets;

    // stop during the March: matrix loaded, FIFO empty, every credit home
    reset_all();
    load_case("fall_edge");
    drain_index = queue_until_command(1) + 1;
    wait_sent();
    repeat (20) @(posedge clk);
    drain_index = keep_until_command(drain_index);
    if (pt_credits != INPUT_CREDITS) error($sformatf("%0d of %0d input credits home before the test", pt_credits,
                                                     INPUT_CREDITS));
    $display("[%0t] fall_edge: run bit high for 700 cycles, during the March", $time);
    set_mbist_run(1'b1);
    repeat (700) @(posedge clk);
    drop_run_and_send("fall_edge: stop in the March");
    fall_edge_expect("stop in the March", drain_index);

    // stop during a drain that a held packet keeps open
    $display("[%0t] fall_edge: run bit high for 200 cycles, during a held drain", $time);
    hold_restart_packet(1'b0, 100);
    held_packets = packets_received;
    $display("[%0t] fall_edge: run bit raised with packet %0d held at word %0d, %0d of %0d input credits home", $time,
             held_packets, packet_word, pt_credits, INPUT_CREDITS);
    if (packet_word == 0) error("fall_edge: no packet held when the run bit rose");
    if (pt_credits != INPUT_CREDITS) error("fall_edge: words in the FIFO when the run bit rose");
    set_mbist_run(1'b1);
    repeat (200) @(posedge clk);
    drop_run_and_send("fall_edge: stop in a held drain");
    wait_sent();
    repeat (20) @(posedge clk);
    if (packet_word == 0 || packets_received != held_packets) error("fall_edge: the held packet left before the release");
    drain_mode = 0;

    // let the held packet finish against its own case, then expect the kept words' packets
    waited = 0;
    while (packet_word != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (packet_word != 0) error("fall_edge: the held packet did not finish");
    load_case("fall_edge");
    drain_index = keep_until_command(keep_until_command(1) + 1);
    fall_edge_expect("stop in a held drain", drain_index);
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] lcp_cam_tb: test %s, seed %0d, clk period %0.3f ns", $time, test_name, seed, period_ns);
    run_clocks();
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "frames": run_frames();
      "ring": run_ring();
      "resets": run_resets();
      "alias": run_alias();
      "window": run_window();
      "restart": run_restart();
      "fall_edge": run_fall_edge();
      "case": run_single();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1.0;
    #(150_000.0 * period_ns);
    error($sformatf("watchdog: test %s still running after 150000 cycles", test_name));
    finish_run();
  end

endmodule
