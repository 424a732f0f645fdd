// Top-level testbench

`timescale 1ns/1ps

module lcp_top_tb;

  localparam int CAMERAS = 8;
  localparam int BANKS = 8;
  localparam int ROWS = 128;
  localparam int PACKET_WORDS = ROWS + 1;
  localparam int CASE_WORDS = 16384;
  localparam int MAX_ERRORS = 20;
  localparam logic [63:0] EMPTY_WORD = '1;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 40.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 2560;
  localparam int RING_TIMEOUT = 400;
  localparam real RING_DRIVE_NS = 2.0;
  localparam real TAP_DRIVE_NS = 2.0;

  // Bench commands carried on reserved words of the case files
  localparam int COMMAND_RING_WRITE = 1;
  localparam int COMMAND_RING_READ = 2;
  localparam int COMMAND_FIGURE_START = 3;
  localparam int COMMAND_FIGURE_END = 4;
  localparam int COMMAND_SEGMENT_END = 5;
  localparam int COMMAND_DRAIN = 6;
  localparam int COMMAND_PADDING = 7;

  // Ring fields
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_NO_REGISTER = 2;
  localparam int LAST_HOP = 8;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_0001;
  localparam int RESULT_BITS = 576;
  localparam int SEGMENT_BITS = 72;
  localparam int MBIST_TIMEOUT = 60000;
  localparam int MBIST_LIMIT = 50000;
  localparam int TAP_PAUSE_STEPS = 4;
  localparam int INPUT_STALL_LIMIT = 20000;
  localparam int RESTART_ZERO_TCK = 129;
  localparam int RESTART_INPUT_CYCLES = 204;
  localparam int RESTART_IDLE_TCK = 5;
  localparam int FRAME_END_WAIT = 200;

  string test_name;
  int unsigned seed = 1;
  real period_ns = 1.0;
  int errors = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;

  // Start the resets high, so that power_up lowers them at time 0 as an edge. A simulator acts on an asynchronous reset
  // only at an edge, and the partitions' assertions otherwise judge the random start state before reset has acted.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Top ports
  logic [63:0] pt_tdata = '0;
  logic pt_tvalid = 1'b0;
  wire pt_tready;
  wire [63:0] dep_tdata;
  wire dep_tvalid;
  wire dep_tlast;
  logic dep_tready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  lcp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pt_tdata      (pt_tdata),
    .pt_tvalid     (pt_tvalid),
    .pt_tready     (pt_tready),
    .dep_tdata     (dep_tdata),
    .dep_tvalid    (dep_tvalid),
    .dep_tlast     (dep_tlast),
    .dep_tready    (dep_tready),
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
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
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

  always @(posedge clk) begin
    if (errors > MAX_ERRORS) finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    error("watchdog: the run did not finish");
    finish_run();
  end

  // Clock generators

  task automatic start_clocks();
    real ring_phase;
    real tck_phase;
    ring_phase = $urandom_range(0, 9999) / 1000.0;
    tck_phase = $urandom_range(0, 19999) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(tck_phase);
        forever begin
          #(TCK_PERIOD / 2.0);
          if (tck_running || tck) tck = ~tck;
        end
      end
    join_none
  endtask

  // Edge counters around each reset. A domain leaves reset on the second edge after its
  // port rises, so a count of 2 seen at an edge marks the first edge that can take a transfer.

  longint cycle = 0;
  longint ring_cycle = 0;
  int core_high_edges = 0;
  int core_low_edges = 0;
  int ring_high_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_high_edges <= 0;
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000) core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_high_edges <= 0;
      ring_low_edges <= ring_low_edges + 1;
    end else begin
      ring_low_edges <= 0;
      if (ring_high_edges < 1000000) ring_high_edges <= ring_high_edges + 1;
    end
  end

  // Inputs change a little after the edge. Verilator may let a process that resumes on an edge
  // update its outputs before the design samples them, so the bench never drives on an edge.
  task automatic core_edge();
    @(posedge clk);
    #(0.25 * period_ns);
  endtask

  // Check that nothing moves while a domain is in reset
  always @(posedge clk) begin
    if (!rst_n && core_low_edges >= 1) begin
      if (pt_tready === 1'b1) error("pt_tready high during rst_n");
      if (dep_tvalid === 1'b1) error("dep_tvalid high during rst_n");
    end
    if (rst_n && core_high_edges < 2 && pt_tready === 1'b1) begin
      error($sformatf("pt_tready high on edge %0d after rst_n rose", core_high_edges + 1));
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_low_edges >= 1 && ring_out_valid === 1'b1) error("ring_out_valid high during ring_rst_n");
  end

  // Case files

  logic [63:0] case_in [CASE_WORDS];
  logic [63:0] case_out [CASE_WORDS];
  int expected_packets [CAMERAS][$];
  int feed_index = 1;

  task automatic load_case(string name);
    int offset;
    int packets;
    string path;
    path = {"tests/cases/lcp_top/", name, "_in.hex"};
    case_in[0] = '0;
    case_out[0] = '0;
    $readmemh(path, case_in);
    path = {"tests/cases/lcp_top/", name, "_out.hex"};
    $readmemh(path, case_out);
    if (case_in[0] == 0) begin
      error($sformatf("case %s is missing or empty", name));
      finish_run();
    end

    // Sort the expected packets by camera
    packets = int'(case_out[0]);
    offset = 1;
    for (int packet = 0; packet < packets; packet++) begin
      expected_packets[case_out[offset + 1][61:59]].push_back(offset);
      offset += 3 + 2 * int'(case_out[offset + 2]);
    end
    feed_index = 1;
    $display("[%0t] case %s: %0d words, %0d packets", $time, name, case_in[0], packets);
  endtask

  function automatic int pending_packets(int segment);
    int count = 0;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      foreach (expected_packets[camera][index]) begin
        if (int'(case_out[expected_packets[camera][index]]) <= segment) count++;
      end
    end
    return count;
  endfunction

  // Drop the packets that an interrupted segment never released
  function automatic int abandon_segment(int segment);
    int count = 0;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      while (expected_packets[camera].size() > 0 && int'(case_out[expected_packets[camera][0]]) <= segment) begin
        void'(expected_packets[camera].pop_front());
        count++;
      end
    end
    return count;
  endfunction

  // Depth stream checker

  bit packet_open = 1'b0;
  int packet_words = 0;
  int packet_camera = 0;
  int packet_offset = -1;
  int packet_row_errors = 0;
  int packets_received = 0;
  int packets_cut = 0;
  logic [63:0] packet_expected [ROWS];
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int header_cameras [$];
  int header_columns [$];

  task automatic check_depth_word(logic [63:0] data, logic last);
    int row;
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_words = 1;
      packet_row_errors = 0;
      packet_camera = data[61:59];
      packet_offset = -1;
      header_cameras.push_back(packet_camera);
      header_columns.push_back(int'(data[58:51]));
      if (data[63:62] != 2'b10) error($sformatf("packet header %h is not of kind 10", data));
      if (last) error("dep_tlast on a packet header");
      if (expected_packets[packet_camera].size() == 0) begin
        error($sformatf("unexpected packet, camera %0d column %0d", packet_camera, data[58:51]));
      end else begin
        packet_offset = expected_packets[packet_camera].pop_front();
        if (data != case_out[packet_offset + 1]) begin
          error($sformatf("camera %0d: header %h, expected %h", packet_camera, data, case_out[packet_offset + 1]));
        end
        for (int index = 0; index < ROWS; index++) packet_expected[index] = EMPTY_WORD;
        for (int index = 0; index < int'(case_out[packet_offset + 2]); index++) begin
          packet_expected[case_out[packet_offset + 3 + 2 * index][6:0]] = case_out[packet_offset + 4 + 2 * index];
        end
      end
      return;
    end

    row = packet_words - 1;
    packet_words++;
    if (packet_offset >= 0 && data != packet_expected[row]) begin
      packet_row_errors++;
      if (packet_row_errors <= 3) begin
        error($sformatf("camera %0d column %0d row %0d: %h, expected %h", packet_camera,
                        case_out[packet_offset + 1][58:51], row, data, packet_expected[row]));
      end
    end
    if (packet_words == PACKET_WORDS) begin
      if (!last) error($sformatf("camera %0d: dep_tlast missing on the last word", packet_camera));
      packet_open = 1'b0;
      packets_received++;
    end else if (last) begin
      error($sformatf("camera %0d: dep_tlast on word %0d of a packet", packet_camera, packet_words - 1));
      packet_open = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (packet_open) packets_cut++;
      packet_open = 1'b0;
      held_valid = 1'b0;
    end else begin
      if (held_valid && !(dep_tvalid === 1'b1 && dep_tdata === held_data && dep_tlast === held_last)) begin
        error("dep_tdata or dep_tvalid changed while dep_tready was low");
      end
      if (dep_tvalid === 1'b1 && dep_tready) check_depth_word(dep_tdata, dep_tlast);
      held_valid = dep_tvalid === 1'b1 && !dep_tready;
      held_data = dep_tdata;
      held_last = dep_tlast;
    end
  end

  task automatic wait_packets(int segment, int timeout_cycles);
    int waited = 0;
    while ((pending_packets(segment) > 0 || packet_open) && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      error($sformatf("segment %0d: %0d packets still missing after %0d cycles", segment, pending_packets(segment),
                      timeout_cycles));
      show_missing();
    end
  endtask

  function automatic void show_missing();
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (expected_packets[camera].size() > 0) begin
        $display("  camera %0d: %0d missing from column %0d", camera, expected_packets[camera].size(),
                 case_out[expected_packets[camera][0] + 1][58:51]);
      end
    end
  endfunction

  // Point stream feeder

  bit feed_abort = 1'b0;
  bit feed_busy = 1'b0;
  bit feed_padding = 1'b0;
  bit feed_when_ready = 1'b0;
  int feed_gap_max = 0;
  longint words_accepted = 0;
  bit figure_armed = 1'b0;
  longint figure_first = -1;
  longint figure_last = 0;
  longint figure_words = 0;
  longint first_accept_edge = 0;
  longint last_accept_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && pt_tvalid && pt_tready === 1'b1) begin
      words_accepted++;
      last_accept_cycle = cycle;
      if (first_accept_edge == 0) first_accept_edge = core_high_edges + 1;
      if (figure_armed) begin
        if (figure_first < 0) figure_first = cycle;
        figure_last = cycle;
        figure_words++;
      end
    end
  end

  // Present a word, off the edge, and hold it until the monitor has seen it taken. With feed_when_ready set, wait
  // for pt_tready first, so that the word moves on the next edge and the stream can stop between any two words.
  task automatic present_word(logic [63:0] word);
    longint accepted_before = words_accepted;
    while (feed_when_ready && pt_tready !== 1'b1) begin
      pt_tvalid = 1'b0;
      core_edge();
      if (feed_abort) return;
    end
    pt_tdata = word;
    pt_tvalid = 1'b1;
    forever begin
      core_edge();
      if (feed_abort) return;
      if (words_accepted != accepted_before) break;
    end
    if (feed_gap_max > 0) begin
      int gap = $urandom_range(0, feed_gap_max);
      if (gap > 0) begin
        pt_tvalid = 1'b0;
        repeat (gap) core_edge();
      end
    end
  endtask

  task automatic run_segment(int segment, bit immediate = 1'b0);
    logic [63:0] word;
    int opcode;
    if (!immediate) core_edge();
    forever begin
      word = case_in[feed_index];
      feed_index++;
      opcode = (word[63:62] == 2'b11) ? int'(word[61:56]) : 0;
      if (opcode == COMMAND_SEGMENT_END) begin
        if (int'(word[7:0]) != segment) error($sformatf("case file reached segment %0d, bench expected %0d", word[7:0], segment));
        pt_tvalid = 1'b0;
        feed_padding = 1'b0;
        return;
      end
      if (feed_abort) continue;
      if (opcode == 0) begin
        present_word(word);
        continue;
      end

      pt_tvalid = 1'b0;
      case (opcode)
        COMMAND_RING_WRITE: ring_write_check(int'(word[23:16]), word[15:8], word[7:0]);
        COMMAND_RING_READ: ring_read_check(int'(word[23:16]), word[15:8], word[7:0]);
        COMMAND_FIGURE_START: begin
          figure_armed = 1'b1;
          figure_first = -1;
          figure_words = 0;
        end
        COMMAND_FIGURE_END: begin
          longint span;
          figure_armed = 1'b0;
          span = figure_last - figure_first + 1;
          $display("[%0t] ingress: %0d words in %0d cycles", $time, figure_words, span);
          $display("FIGURE ingress_points_per_kcycle %0d", figure_words * 1000 / span);
        end
        COMMAND_DRAIN: begin
          wait_packets(segment, 100000);
          repeat (200) core_edge();
        end
        COMMAND_PADDING: feed_padding = 1'b1;
        default: error($sformatf("unknown case command %0d", opcode));
      endcase
      core_edge();
    end
  endtask

  task automatic start_segment(int segment, bit immediate = 1'b0);
    feed_busy = 1'b1;
    fork
      begin
        run_segment(segment, immediate);
        feed_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_feeder(int timeout_cycles);
    int waited = 0;
    while (feed_busy && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (feed_busy) error("point stream stalled");
  endtask

  // Stop the run when a presented word waits too long while input_watch is set
  bit input_watch = 1'b0;
  int input_stall = 0;

  always @(posedge clk) begin
    if (input_watch && pt_tvalid && pt_tready !== 1'b1) input_stall++;
    else input_stall = 0;
    if (input_stall == INPUT_STALL_LIMIT) begin
      error($sformatf("the top took no word for %0d cycles, %0d packets received", INPUT_STALL_LIMIT, packets_received));
      show_missing();
      finish_run();
    end
  end

  // Register ring

  logic [7:0] ring_responses [$];
  logic [7:0] ring_assembly [3];
  int ring_assembled = 0;
  bit ring_open = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_open = 1'b0;
      ring_assembled = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_sop) begin
        if (ring_open) error("ring_out packet cut short by a new start");
        ring_open = 1'b1;
        ring_assembled = 0;
      end else if (!ring_open) begin
        error($sformatf("ring_out symbol %h outside a packet", ring_out_data));
      end
      if (ring_open) begin
        ring_assembly[ring_assembled] = ring_out_data;
        ring_assembled++;
        if (ring_assembled == 3) begin
          foreach (ring_assembly[index]) ring_responses.push_back(ring_assembly[index]);
          ring_open = 1'b0;
        end
      end
    end
  end

  // Drive one symbol for one edge, starting on the next edge, or on the coming one when now is set
  task automatic ring_symbol(logic [7:0] data, bit sop, bit now = 1'b0);
    if (!now) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = data;
    ring_in_sop = sop;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [7:0] data, bit now = 1'b0);
    if (!now) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = header;
    ring_in_sop = 1'b1;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = address;
    ring_in_sop = 1'b0;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = data;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(output logic [7:0] header, output logic [7:0] address, output logic [7:0] data,
                              output int latency, input int timeout = RING_TIMEOUT);
    longint start = ring_cycle;
    while (ring_responses.size() < 3 && ring_cycle - start < timeout) @(posedge ring_clk);
    latency = int'(ring_cycle - start);
    if (ring_responses.size() < 3) begin
      header = 8'hFF;
      address = 8'hFF;
      data = 8'hFF;
      latency = -1;
      return;
    end
    header = ring_responses.pop_front();
    address = ring_responses.pop_front();
    data = ring_responses.pop_front();
  endtask

  task automatic ring_access(int hop, int operation, logic [7:0] address, logic [7:0] data, output int status,
                             output logic [7:0] read_data, output int latency, input bit now = 1'b0);
    logic [7:0] header;
    logic [7:0] echo;
    if (ring_responses.size() != 0) begin
      error("ring response left over before a request");
      ring_responses.delete();
    end
    ring_send(8'(hop) | 8'(operation << 4), address, data, now);
    ring_receive(header, echo, read_data, latency);
    if (latency < 0) begin
      error($sformatf("no ring response from hop %0d address %h", hop, address));
      status = -1;
      return;
    end
    status = int'(header[7:6]);
    if (int'(header[3:0]) != hop || int'(header[5:4]) != operation + 2 || echo != address) begin
      error($sformatf("hop %0d address %h: response header %h address %h", hop, address, header, echo));
    end
    if (operation == RING_WRITE && status == STATUS_DONE && read_data != data) begin
      error($sformatf("hop %0d address %h: write response carries %h, written %h", hop, address, read_data, data));
    end
  endtask

  task automatic ring_write_check(int hop, logic [7:0] address, logic [7:0] data);
    int status;
    int latency;
    logic [7:0] echo;
    ring_access(hop, RING_WRITE, address, data, status, echo, latency);
    if (status != STATUS_DONE) error($sformatf("write hop %0d address %h: status %0d", hop, address, status));
  endtask

  task automatic ring_read_check(int hop, logic [7:0] address, logic [7:0] expected);
    int status;
    int latency;
    logic [7:0] data;
    ring_access(hop, RING_READ, address, 8'h00, status, data, latency);
    if (status != STATUS_DONE) error($sformatf("read hop %0d address %h: status %0d", hop, address, status));
    else if (data != expected) error($sformatf("read hop %0d address %h: %h, expected %h", hop, address, data, expected));
  endtask

  // TAP

  logic [3:0] tap_instruction = IR_IDCODE;
  logic [1023:0] tap_out;
  logic [1023:0] tap_in = '0;
  longint tap_update_cycle = 0;
  longint tap_capture_cycle = 0;
  longint tap_mark_cycle = 0;
  bit tap_paused = 1'b0;
  bit tap_release = 1'b0;
  int tap_mark_bit = -1;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #(TAP_DRIVE_NS);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_instruction = IR_IDCODE;
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_instruction = code;
  endtask

  task automatic tap_select(logic [3:0] code);
    logic [3:0] captured;
    if (tap_instruction == code) return;
    tap_ir(code, captured);
    if (captured != 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Scan a data register from Run-Test/Idle back to Run-Test/Idle, shifting tap_in and filling tap_out.
  // With pause_after set, the scan rests in Pause-DR after that bit.
  task automatic tap_dr(int length, int pause_after = -1);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_capture_cycle = cycle;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1 || index == pause_after, tap_in[index], out);
      tap_out[index] = out;
      if (index == tap_mark_bit) tap_mark_cycle = cycle;

      // Exit1-DR, Pause-DR, Exit2-DR and back to Shift-DR
      if (index == pause_after && index != length - 1) begin
        repeat (TAP_PAUSE_STEPS) tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);

    // Update-DR acts on this falling edge
    @(negedge tck);
    tap_update_cycle = cycle;
    #(TAP_DRIVE_NS);
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_check_idcode(string when);
    tap_in = '0;
    tap_dr(32);
    if (tap_out[31:0] != IDCODE_VALUE) error($sformatf("%s: IDCODE %h, expected %h", when, tap_out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [15:0] pattern;
    tap_select(code);
    pattern = 16'($urandom) | 16'h0001;
    tap_in = '0;
    tap_in[15:0] = pattern;
    tap_dr(17);
    if (tap_out[0] !== 1'b0 || tap_out[16:1] !== pattern) begin
      error($sformatf("instruction %b: bypass gave %h for %h", code, tap_out[16:0], pattern));
    end
  endtask

  task automatic mbist_write(bit run);
    tap_select(IR_MBIST_CTRL);
    tap_in = '0;
    tap_in[0] = run;
    tap_dr(8);
  endtask

  // Shift the run bit into MBIST_CTRL and rest in Pause-DR until tap_release is set, so that the update follows
  // an event within about three tck periods
  task automatic mbist_write_held(bit run);
    bit out;
    tap_select(IR_MBIST_CTRL);
    tap_in = '0;
    tap_in[0] = run;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 8; index++) tap_step(index == 7, tap_in[index], out);
    tap_step(1'b0, 1'b0, out);
    tap_paused = 1'b1;
    while (!tap_release) tap_step(1'b0, 1'b0, out);
    tap_paused = 1'b0;

    // Exit2-DR and Update-DR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    tap_update_cycle = cycle;
    #(TAP_DRIVE_NS);
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Shift the run bit into MBIST_CTRL and stop right after the falling edge in Update-DR. With from_update set, the
  // scan starts from Update-DR through Select-DR-Scan, so that two updates lie 12 tck cycles apart, the fewest the
  // TAP allows.
  task automatic mbist_shift_run(bit run, bit from_update);
    bit out;
    if (from_update) begin
      #(TAP_DRIVE_NS);
      tms = 1'b1;
      @(posedge tck);
    end else begin
      tap_select(IR_MBIST_CTRL);
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 8; index++) tap_step(index == 7, index == 0 ? run : 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    tap_update_cycle = cycle;
  endtask

  // Leave Update-DR for Run-Test/Idle
  task automatic tap_leave_update();
    #(TAP_DRIVE_NS);
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic mbist_status(output logic [7:0] status);
    tap_select(IR_MBIST_STATUS);
    tap_in = '0;
    tap_dr(8);
    status = tap_out[7:0];
  endtask

  task automatic mbist_wait_done(output logic [7:0] status, output bit saw_running);
    longint start = cycle;
    saw_running = 1'b0;
    forever begin
      mbist_status(status);
      if (status[1]) saw_running = 1'b1;
      if (status[2]) return;
      if (cycle - start > MBIST_TIMEOUT) begin
        error($sformatf("memory test not done after %0d cycles, status %b", MBIST_TIMEOUT, status));
        return;
      end
    end
  endtask

  // Scan MBIST_RESULT and a marker pattern behind it, and compare every bank's fields
  task automatic mbist_check_result(bit faulty, int fault_address, int pause_after = -1);
    logic [15:0] pattern;
    int failures = 0;
    tap_select(IR_MBIST_RESULT);
    pattern = 16'($urandom) | 16'h8001;
    tap_in = '0;
    tap_in[15:0] = pattern;
    tap_mark_bit = RESULT_BITS - 1;
    tap_dr(RESULT_BITS + 16, pause_after);
    tap_mark_bit = -1;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int base = SEGMENT_BITS * camera + 9 * bank;
        bit fail = tap_out[base];
        int address = int'(tap_out[base + 1 +: 8]);
        if (faulty) begin
          if (!fail || address != fault_address) begin
            error($sformatf("u_cam%0d bank %0d: fail %0d address %0d, expected a fail at %0d", camera, bank, fail,
                            address, fault_address));
          end
        end else if (fail) begin
          error($sformatf("u_cam%0d bank %0d: fail at address %0d", camera, bank, address));
        end
        failures += fail;
      end
    end
    if (tap_out[RESULT_BITS +: 16] != pattern) begin
      error($sformatf("MBIST_RESULT is not %0d bits long: %h came out for %h", RESULT_BITS, tap_out[RESULT_BITS +: 16],
                      pattern));
    end
    $display("[%0t] MBIST_RESULT: %0d of 64 SRAMs failed", $time, failures);
  endtask

  // Resets

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(100.0 + $urandom_range(0, 9999) / 1000.0);
    trst_n = 1'b1;
    #($urandom_range(0, 9999) / 1000.0);
    ring_rst_n = 1'b1;
    #($urandom_range(0, 9999) / 1000.0);
    rst_n = 1'b1;
    tap_idle();
    repeat (CLEAR_CYCLES + 50) @(posedge clk);
  endtask

  // Cut the stream and hold rst_n low; the stream's valid goes low with it
  task automatic core_reset_assert();
    if (feed_busy) feed_abort = 1'b1;
    pt_tvalid = 1'b0;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    wait (!feed_busy);
    feed_abort = 1'b0;
    rst_n = 1'b1;
    first_accept_edge = 0;
  endtask

  // Release trst_n with TMS low, and let the first tck edge after it move the TAP to Run-Test/Idle
  task automatic tap_reset_release();
    tms = 1'b0;
    trst_n = 1'b1;
    tap_instruction = IR_IDCODE;
    @(posedge tck);
  endtask

  // Pulse trst_n with tck stopped, and present TMS low for the first edge after release
  task automatic tap_reset_stopped();
    tck_running = 1'b0;
    wait (!tck);
    #(TCK_PERIOD);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    #(3.0);
    tms = 1'b0;
    tap_instruction = IR_IDCODE;
    tck_running = 1'b1;
  endtask

  // Tests

  task automatic test_ingress();
    power_up();
    load_case("ingress");
    run_segment(0);
    $display("[%0t] ingress: routing registers and matrices loaded", $time);
    run_segment(1);
    wait_packets(1, 20000);
    $display("[%0t] ingress: %0d packets received", $time, packets_received);

    // Replays, a stalled camera, a marker run and a saturated row, one segment each
    run_segment(2);
    $display("[%0t] ingress: replays from the fourth entry in camera 3", $time);
    run_segment(3);
    wait_packets(3, 20000);
    $display("[%0t] ingress: camera 2 stalled while camera 5 took words", $time);
    run_segment(4);
    wait_packets(4, 20000);
    $display("[%0t] ingress: marker run in camera 1 and a saturated row in camera 5, %0d packets received", $time,
             packets_received);
  endtask

  task automatic test_mbist();
    logic [7:0] status;
    bit saw_running;
    int held_words;
    int lost;
    longint start;

    power_up();
    load_case("mbist");
    run_segment(0);
    tap_select(IR_MBIST_CTRL);

    // Stop the depth stream in the middle of a packet, with points still flowing
    start_segment(1);
    wait (packet_open && packet_words >= 40);
    core_edge();
    dep_tready = 1'b0;
    wait (feed_padding);
    if (!packet_open) error("no packet in progress at the memory test request");
    held_words = packet_words;
    $display("[%0t] mbist: dep_tready low at word %0d of a camera %0d packet", $time, held_words, packet_camera);

    // Request the test, which must wait for the packet
    mbist_write(1'b1);
    start = tap_update_cycle;
    repeat (1000) @(posedge clk);
    mbist_status(status);
    if (status[1:0] == 2'b00 || status[2]) error($sformatf("MBIST_STATUS %b with dep_tready low, expected drain or run", status));
    $display("[%0t] mbist: MBIST_STATUS %b after 1000 cycles with dep_tready low", $time, status);
    if (pt_tready !== 1'b0) error("pt_tready high while the memory test drains");
    if (packet_words != held_words) error("packet advanced while dep_tready was low");
    core_edge();
    dep_tready = 1'b1;

    // Run to the end and read the result
    mbist_wait_done(status, saw_running);
    if (status[3:0] != 4'b0100) error($sformatf("MBIST_STATUS %b at the end, expected done without fail", status));
    if (packet_open) error("packet still open after the memory test");
    lost = abandon_segment(1);
    $display("[%0t] mbist: done, %0d packets whole, %0d columns discarded", $time, packets_received, lost);
    mbist_check_result(1'b0, 0);
    $display("[%0t] mbist: entered with dep_tready low, %0d cycles to the last result bit", $time,
             tap_mark_cycle - start);

    // Leave with points waiting at pt_tdata
    mbist_write(1'b0);
    wait_feeder(5000);
    run_segment(2);
    wait_packets(2, 20000);
    $display("[%0t] mbist: left the test with points flowing, window empty", $time);

    // Enter again with dep_tready high and traffic flowing, for the figure
    start_segment(3);
    wait (feed_padding);
    mbist_write(1'b1);
    start = tap_update_cycle;
    mbist_wait_done(status, saw_running);
    if (status[3:0] != 4'b0100) error($sformatf("MBIST_STATUS %b at the end, expected done without fail", status));
    if (!saw_running) error("MBIST_STATUS never showed the test running");
    mbist_check_result(1'b0, 0);
    $display("FIGURE mbist_cycles %0d", tap_mark_cycle - start);
    lost = abandon_segment(3);
    mbist_write(1'b0);
    wait_feeder(5000);
    run_segment(4);
    wait_packets(4, 20000);
    $display("[%0t] mbist: function after the second test", $time);

    // Stop a third test midway through the March, with a new frame waiting at the port
    mbist_abort_march();
  endtask

  // Write 0 midway through the March with a new frame for every camera waiting at pt_tdata. The top takes the frame
  // as soon as its run bit falls, so the words reach the partitions while they stop and clear their windows, and
  // each partition must keep every one of them.
  task automatic mbist_abort_march();
    logic [7:0] status;
    longint first_update;
    longint zero_update;
    longint first_taken = -1;
    longint taken_before;
    int shift_cycles;
    bit out;

    load_case("mbist_abort");
    run_segment(0);

    // Request the test, then present the new frame, which the top must hold until the run bit falls
    mbist_write(1'b1);
    first_update = tap_update_cycle;
    mbist_status(status);
    if (status[3:0] != 4'b0010) begin
      error($sformatf("MBIST_STATUS %b %0d cycles after the write of 1, expected running", status,
                      tap_capture_cycle - first_update));
    end
    tap_select(IR_MBIST_CTRL);
    taken_before = words_accepted;
    start_segment(1);

    // Write 0 half a March after the write of 1, and watch the first new words through the window clear
    shift_cycles = int'(13.0 * TCK_PERIOD / period_ns);
    while (cycle + shift_cycles < first_update + MARCH_CYCLES / 2) tap_step(1'b0, 1'b0, out);
    mbist_shift_run(1'b0, 1'b0);
    zero_update = tap_update_cycle;
    if (words_accepted != taken_before) begin
      error($sformatf("the top took %0d words during the memory test", words_accepted - taken_before));
    end
    fork
      tap_leave_update();
      while (cycle - zero_update < CLEAR_CYCLES) begin
        core_edge();
        if (first_taken < 0 && words_accepted != taken_before) first_taken = last_accept_cycle;
      end
    join

    // The case holds only if the words reach the partitions well before their clear ends
    if (first_taken < 0) begin
      error($sformatf("the top took no new word within %0d cycles of the write of 0", CLEAR_CYCLES));
    end else if (first_taken - zero_update > CLEAR_CYCLES / 2) begin
      error($sformatf("the top took the first new word %0d cycles after the write of 0, not within %0d",
                      first_taken - zero_update, CLEAR_CYCLES / 2));
    end
    $display("[%0t] mbist: run bit written 0 %0d cycles after the write of 1, first new word taken %0d cycles later",
             $time, zero_update - first_update, first_taken - zero_update);
    $display("[%0t] mbist: %0d new words taken within %0d cycles of the write of 0", $time,
             words_accepted - taken_before, CLEAR_CYCLES);

    // Every camera's new columns must match the model on a cleared window
    input_watch = 1'b1;
    wait_feeder(20000);
    wait_packets(1, 20000);
    input_watch = 1'b0;
    mbist_status(status);
    if (status[1:0] != 2'b00) error($sformatf("MBIST_STATUS %b after the new frame, expected the engines stopped", status));
    $display("[%0t] mbist: new frame after the abort compared in every camera, %0d packets received, MBIST_STATUS %b",
             $time, packets_received, status);
  endtask

  task automatic test_mbist_fault();
    logic [7:0] status;
    bit saw_running;
    int stuck_address = -1;

    if (!$value$plusargs("sram_stuck=%h", stuck_address)) error("mbist_fault needs +sram_stuck=ADDRESS");
    $display("[%0t] mbist_fault: bit 63 stuck at 1 at address %h of every SRAM", $time, stuck_address);

    power_up();
    mbist_write(1'b1);
    mbist_wait_done(status, saw_running);
    if (status[3:0] != 4'b1100) error($sformatf("MBIST_STATUS %b at the end, expected done with fail", status));

    // Rest in Pause-DR inside the segment of u_cam1, which must hold every segment still
    mbist_check_result(1'b1, stuck_address, SEGMENT_BITS + 28);
    for (int hop = 0; hop <= LAST_HOP; hop++) ring_read_check(hop, 8'h00, 8'h0C);
    mbist_write(1'b0);
  endtask

  // Abort a memory test once it runs, by trst_n or by writing 0, and check that it stopped
  task automatic mbist_abort(bit by_reset);
    logic [7:0] status;
    longint start = cycle;
    mbist_write(1'b1);
    do begin
      mbist_status(status);
      if (cycle - start > MBIST_TIMEOUT) begin
        error("memory test never showed running");
        break;
      end
    end while (!status[1]);
    if (status[2]) error("memory test was done before it could be aborted");
    if (by_reset) begin
      tap_reset_stopped();
      tap_check_idcode("after trst_n during the memory test");
    end else begin
      mbist_write(1'b0);
    end
    mbist_status(status);
    if (status[1:0] != 2'b00) error($sformatf("MBIST_STATUS %b after the abort, expected the engines stopped", status));
    ring_read_check(0, 8'h00, 8'h00);
    if (by_reset) $display("[%0t] tap: memory test aborted by trst_n, status %b", $time, status);
    else $display("[%0t] tap: memory test aborted by writing 0, status %b", $time, status);
  endtask

  // Abort by trst_n while camera 3 drains behind a packet held on dep_tready
  task automatic mbist_abort_draining();
    logic [7:0] status;
    int lost;

    // Hold the first packet of camera 3 with the rest of its traffic queued
    start_segment(2);
    wait (packet_open && packet_camera == 3 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);

    // Request the test, then stop it while camera 3 still drains
    mbist_write(1'b1);
    mbist_status(status);
    if (status[1:0] == 2'b00 || status[2]) begin
      error($sformatf("MBIST_STATUS %b with a packet held, expected drain or run", status));
    end
    tap_reset_stopped();
    tap_check_idcode("after trst_n during the drain");

    // Release the packet and let the drain end in a window clear
    core_edge();
    dep_tready = 1'b1;
    wait (!packet_open);
    mbist_status(status);
    if (status[1:0] != 2'b00) error($sformatf("MBIST_STATUS %b after the abort, expected the engines stopped", status));
    lost = abandon_segment(2);
    $display("[%0t] tap: memory test aborted by trst_n during the drain, held packet whole, %0d columns discarded",
             $time, lost);
  endtask

  // A memory test requested while camera 0 holds the packet of one column and the next column, ready behind it,
  // keeps its slot from the points queued for it. The specification's limit holds with dep_tready high, so the
  // bound adds the cycles for which the bench holds it low.
  task automatic drain_test(int segment, bit read_result);
    logic [7:0] status;
    int held_column;
    int held_packets;
    int headers_before;
    int lost;
    longint start;
    longint bound;

    // Hold the first packet of the segment with the rest of the stream queued behind it
    start_segment(segment);
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);
    held_column = int'(case_out[packet_offset + 1][58:51]);
    held_packets = packets_received;
    headers_before = header_columns.size();
    $display("[%0t] drain: dep_tready low at word %0d of column %0d, stream queued behind it", $time, packet_words,
             held_column);

    // Every word of the segment is in the partition, so the top must start the partitions at once. A word that
    // camera 0 has no credit for would stay in the top and keep the status at draining.
    mbist_write(1'b1);
    start = tap_update_cycle;
    repeat (500) @(posedge clk);
    mbist_status(status);
    if (status[3:0] != 4'b0010) begin
      error($sformatf("MBIST_STATUS %b with dep_tready low, expected running with the point bus empty", status));
    end
    core_edge();
    dep_tready = 1'b1;
    bound = MBIST_LIMIT + (cycle - start);
    $display("[%0t] drain: MBIST_STATUS %b, dep_tready high after %0d cycles, bound %0d cycles", $time, status,
             cycle - start, bound);

    // Poll until done, and stop the run at the bound
    do begin
      mbist_status(status);
    end while (!status[2] && cycle - start < bound);
    if (!status[2]) begin
      error($sformatf("memory test not done %0d cycles after the run bit, MBIST_STATUS %b", cycle - start, status));
      finish_run();
      return;
    end
    if (status[3:0] != 4'b0100) error($sformatf("MBIST_STATUS %b at the end, expected done without fail", status));
    if (read_result) begin
      mbist_check_result(1'b0, 0);
      if (tap_mark_cycle - start > bound) error($sformatf("last result bit %0d cycles after the run bit", tap_mark_cycle - start));
      $display("[%0t] drain: done, %0d cycles from the run bit to the last result bit", $time, tap_mark_cycle - start);
    end else begin
      $display("[%0t] drain: done %0d cycles after the run bit", $time, cycle - start);
    end
    if (packet_open) error("packet still open after the memory test");
    if (packets_received == held_packets) error($sformatf("the held packet of column %0d never finished", held_column));

    // Leave the test. Between the run bit and the next segment only the column behind the held one may leave, and
    // only if it had started.
    mbist_write(1'b0);
    repeat (200) @(posedge clk);
    for (int index = headers_before; index < header_columns.size(); index++) begin
      if (index > headers_before || header_cameras[index] != 0 || header_columns[index] != held_column + 1) begin
        error($sformatf("camera %0d column %0d left between the run bit and the next segment", header_cameras[index],
                        header_columns[index]));
      end
    end
    lost = abandon_segment(segment);
    $display("[%0t] drain: %0d packets after the run bit, %0d columns discarded", $time,
             header_columns.size() - headers_before, lost);
  endtask

  task automatic test_drain();
    power_up();
    load_case("drain");

    // Leave points in the input FIFO behind a full replay queue, then check new columns and DROP_COUNT
    drain_test(0, 1'b1);
    run_segment(1);
    $display("[%0t] drain: new columns after the test, DROP_COUNT as before it", $time);

    // Leave markers in the input FIFO behind a full marker queue, then check new columns and DROP_COUNT
    drain_test(2, 1'b0);
    run_segment(3);
    $display("[%0t] drain: new columns after the second test, DROP_COUNT as before it", $time);
  endtask

  // A memory test stopped by writing 0 while camera 0 drains behind a held packet, with its input FIFO full of
  // words that wait for a replay or marker entry, and camera 4 drains behind it with a packet that it has started.
  // The new frame is presented at once and starts with camera 4, which has credits, so its words arrive while it
  // still drains.
  task automatic drain_abort_test(int segment);
    logic [7:0] status;
    int held_column;
    int behind_column;
    int headers_before;
    int lost;
    int quiet;
    longint start;

    // Hold the first packet of the segment with the rest of the stream queued behind it
    start_segment(segment);
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);
    held_column = int'(case_out[packet_offset + 1][58:51]);
    behind_column = int'(case_out[expected_packets[4][0] + 1][58:51]);
    headers_before = header_columns.size();
    $display("[%0t] drain_abort: dep_tready low at word %0d of column %0d, camera 4 column %0d behind it", $time,
             packet_words, held_column, behind_column);

    // Request the test and stop it while the partitions still drain
    mbist_write(1'b1);
    repeat (500) @(posedge clk);
    mbist_status(status);
    if (status[3:0] != 4'b0010) begin
      error($sformatf("MBIST_STATUS %b with dep_tready low, expected the partitions draining", status));
    end
    mbist_write(1'b0);
    start = tap_update_cycle;
    start_segment(segment + 1, 1'b1);
    $display("[%0t] drain_abort: run bit cleared during the drain, new frame presented", $time);

    // Release the held packet and let every started packet leave. The new frame can't reach the output before the
    // window clear, which takes 256 cycles.
    repeat (100) @(posedge clk);
    core_edge();
    dep_tready = 1'b1;
    quiet = 0;
    while (quiet < 64 && cycle - start < 5000) begin
      @(posedge clk);
      quiet = packet_open ? 0 : quiet + 1;
    end
    if (packet_open) error("a packet still open 5000 cycles after the run bit was cleared");

    // Only the column behind the held one and camera 4's started column may have left, once each
    for (int index = headers_before; index < header_columns.size(); index++) begin
      bit allowed;
      allowed = (header_cameras[index] == 0 && header_columns[index] == held_column + 1)
             || (header_cameras[index] == 4 && header_columns[index] == behind_column);
      for (int earlier = headers_before; earlier < index; earlier++) begin
        if (header_cameras[earlier] == header_cameras[index] && header_columns[earlier] == header_columns[index]) begin
          allowed = 1'b0;
        end
      end
      if (!allowed) begin
        error($sformatf("camera %0d column %0d left after the run bit was cleared", header_cameras[index],
                        header_columns[index]));
      end
    end
    lost = abandon_segment(segment);
    $display("[%0t] drain_abort: held packet whole, %0d packets after it, %0d columns discarded", $time,
             header_columns.size() - headers_before, lost);

    // The new frame must match the model on the cleared windows, DROP_COUNT included. Its drain command waits up to
    // 100,000 cycles for missing packets.
    wait_feeder(120000);
    mbist_status(status);
    if (status[1:0] != 2'b00) error($sformatf("MBIST_STATUS %b after the new frame, expected the engines stopped", status));
    $display("[%0t] drain_abort: new frame done, %0d packets received, MBIST_STATUS %b", $time, packets_received,
             status);
  endtask

  task automatic test_drain_abort();
    power_up();
    load_case("drain_abort");
    run_segment(0);

    // Points wait in the FIFO, then markers and a matrix
    drain_abort_test(1);
    drain_abort_test(3);

    // Fill the replay queue and the FIFO again, which takes every credit of camera 0
    start_segment(5);
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);
    core_edge();
    dep_tready = 1'b1;
    run_segment(6);
    $display("[%0t] drain_abort: every credit back, DROP_COUNT as before the aborts", $time);
  endtask

  // A memory test stopped by writing 0 while camera 0 drains behind a held packet, and requested again while its
  // window clears. The partition must run a whole March before it reports done. Every SRAM has a stuck bit and a
  // whole test runs first, so a report without a March shows early with the old fail flags, and a report without
  // flags shows in the result.
  task automatic test_drain_rerun();
    logic [7:0] status;
    bit saw_running;
    int stuck_address = -1;
    int held_column;
    int headers_before;
    int status_polls = 0;
    int result_polls = 0;
    int lost;
    longint release_cycle = 0;
    longint held_end_cycle = 0;
    longint rerun_cycle;

    if (!$value$plusargs("sram_stuck=%h", stuck_address)) error("drain_rerun needs +sram_stuck=ADDRESS");
    power_up();

    // Run a whole test, which leaves a fail flag in every bank
    mbist_write(1'b1);
    mbist_wait_done(status, saw_running);
    if (status[3:0] != 4'b1100) error($sformatf("MBIST_STATUS %b after the first test, expected done with fail", status));
    tap_select(IR_MBIST_RESULT);
    tap_in = '0;
    tap_dr(9);
    if (tap_out[0] !== 1'b1 || int'(tap_out[8:1]) != stuck_address) begin
      error($sformatf("u_cam0 bank 0 after the first test: fail %b address %h, expected a fail at %h", tap_out[0],
                      tap_out[8:1], stuck_address));
    end
    mbist_write(1'b0);
    $display("[%0t] drain_rerun: first test done, u_cam0 bank 0 failed at %h", $time, stuck_address);

    load_case("drain_rerun");
    run_segment(0);

    // Hold camera 0's packet with the replay queue and the FIFO full behind it
    start_segment(1);
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);
    held_column = int'(case_out[packet_offset + 1][58:51]);
    headers_before = header_columns.size();
    $display("[%0t] drain_rerun: dep_tready low at word %0d of column %0d, stream queued behind it", $time,
             packet_words, held_column);

    // Request the test and stop it while camera 0 still drains
    mbist_write(1'b1);
    repeat (500) @(posedge clk);
    mbist_status(status);
    if (status[3:0] != 4'b0010) error($sformatf("MBIST_STATUS %b with dep_tready low, expected running", status));
    mbist_write(1'b0);
    $display("[%0t] drain_rerun: run bit written 0 during the drain", $time);

    // Present 16 new words for camera 0, which has no credit left, and shift the run bit in, held in Pause-DR.
    // Release the packet only then, and write the run bit once the last new word is taken.
    start_segment(2, 1'b1);
    tap_release = 1'b0;
    fork
      mbist_write_held(1'b1);
      begin
        wait (tap_paused);
        core_edge();
        if (!feed_busy) error("the new words were taken before camera 0 could return a credit");
        dep_tready = 1'b1;
        release_cycle = cycle;
        wait (!packet_open);
        held_end_cycle = cycle;
        wait_feeder(5000);
        tap_release = 1'b1;
      end
    join
    tap_release = 1'b0;
    rerun_cycle = tap_update_cycle;

    // The last new word needs the credit of a word that camera 0 discards as its drain ends, right before the
    // 256-cycle clear, and the drain ends only after the held packet has left. The write must follow that word and
    // come within half the clear of the packet's last word, which leaves the run bit the other half to reach the
    // partition before the clear ends.
    if (rerun_cycle <= last_accept_cycle) begin
      error("run bit written 1 again before the last new word was taken");
    end
    if (rerun_cycle - held_end_cycle > CLEAR_CYCLES / 2) begin
      error($sformatf("run bit written 1 again %0d cycles after the held packet ended, not within %0d",
                      rerun_cycle - held_end_cycle, CLEAR_CYCLES / 2));
    end
    $display("[%0t] drain_rerun: held packet ended %0d cycles after dep_tready rose, last new word taken %0d cycles later",
             $time, held_end_cycle - release_cycle, last_accept_cycle - held_end_cycle);
    $display("[%0t] drain_rerun: run bit written 1 again %0d cycles after the held packet ended", $time,
             rerun_cycle - held_end_cycle);

    // Poll until a whole March could have run. MBIST_STATUS must not show done, and bank 0 of u_cam0 must capture
    // zeros, as it does until the partition reports done.
    do begin
      mbist_status(status);
      if (tap_capture_cycle - rerun_cycle < MARCH_CYCLES) begin
        status_polls++;
        if (status[2] || status[1:0] == 2'b00) begin
          error($sformatf("MBIST_STATUS %b %0d cycles after the run bit was written 1 again, expected drain or run",
                          status, tap_capture_cycle - rerun_cycle));
        end
      end
      tap_select(IR_MBIST_RESULT);
      tap_in = '0;
      tap_dr(9);
      if (tap_capture_cycle - rerun_cycle < MARCH_CYCLES) begin
        result_polls++;
        if (tap_out[8:0] != '0) begin
          error($sformatf("u_cam0 bank 0 reported fail %b address %h %0d cycles after the run bit was written 1 again",
                          tap_out[0], tap_out[8:1], tap_capture_cycle - rerun_cycle));
        end
      end
    end while (tap_capture_cycle - rerun_cycle < MARCH_CYCLES);
    $display("[%0t] drain_rerun: not done in %0d status and %0d result captures within %0d cycles of the run bit", $time,
             status_polls, result_polls, MARCH_CYCLES);

    // Run to done, and compare every bank with the stuck bit
    mbist_wait_done(status, saw_running);
    if (status[3:0] != 4'b1100) error($sformatf("MBIST_STATUS %b at the end, expected done with fail", status));
    $display("[%0t] drain_rerun: done %0d cycles after the run bit was written 1 again", $time, cycle - rerun_cycle);
    mbist_check_result(1'b1, stuck_address);
    if (packet_open) error("packet still open after the memory test");

    // Leave the test. Since the first run bit only the column behind the held one may have left, once.
    mbist_write(1'b0);
    repeat (200) @(posedge clk);
    for (int index = headers_before; index < header_columns.size(); index++) begin
      if (index > headers_before || header_cameras[index] != 0 || header_columns[index] != held_column + 1) begin
        error($sformatf("camera %0d column %0d left after the first run bit", header_cameras[index],
                        header_columns[index]));
      end
    end
    lost = abandon_segment(2);
    $display("[%0t] drain_rerun: %0d packets after the first run bit, %0d columns discarded", $time,
             header_columns.size() - headers_before, lost);

    // Check new columns and DROP_COUNT
    run_segment(3);
    $display("[%0t] drain_rerun: new columns after the test, DROP_COUNT as before it", $time);

    // Fill the replay queue and the FIFO again, which takes every credit of camera 0
    start_segment(4);
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    wait_feeder(5000);
    core_edge();
    dep_tready = 1'b1;
    run_segment(5);
    $display("[%0t] drain_rerun: every credit back, DROP_COUNT as before the tests", $time);
  endtask

  // Poll MBIST_STATUS after a write of 1 until done. Done must not show before a whole March could have run, and must
  // come with the fail flag of the stuck bit, which bank 0 of u_cam0 must then report.
  task automatic restart_wait_done(longint update, int stuck_address, string label);
    logic [7:0] status;
    int early = 0;
    int polls = 0;
    do begin
      mbist_status(status);
      polls++;
      if (tap_capture_cycle - update < MARCH_CYCLES && (status[2] || status[1:0] == 2'b00)) begin
        early++;
        if (early == 1) begin
          error($sformatf("%s: MBIST_STATUS %b %0d cycles after the write of 1, expected drain or run until a whole March could have run",
                          label, status, tap_capture_cycle - update));
        end
      end
    end while (!status[2] && cycle - update < MBIST_TIMEOUT);
    if (status[3:0] != 4'b1100) error($sformatf("%s: MBIST_STATUS %b at the end, expected done with fail", label, status));
    $display("[%0t] %s: done %0d cycles after the write of 1, %0d status reads", $time, label, tap_capture_cycle - update,
             polls);
    tap_select(IR_MBIST_RESULT);
    tap_in = '0;
    tap_dr(9);
    if (tap_out[0] !== 1'b1 || int'(tap_out[8:1]) != stuck_address) begin
      error($sformatf("%s: u_cam0 bank 0 reports fail %b address %h, expected a fail at %h", label, tap_out[0],
                      tap_out[8:1], stuck_address));
    end
  endtask

  // Case a: the run bit falls after the March has ended and rises again 12 tck cycles later, while the partitions
  // clear their windows. The 16 words taken in between, among them camera 0's point at column 0, row 35, must go with
  // a new test.
  task automatic restart_in_clear(int stuck_address);
    longint first_update;
    longint zero_update = 0;
    longint rerun_update;
    longint taken_before;
    bit out;

    mbist_write(1'b1);
    first_update = tap_update_cycle;
    repeat (RESTART_ZERO_TCK - 13) tap_step(1'b0, 1'b0, out);
    taken_before = words_accepted;
    fork
      begin
        mbist_shift_run(1'b0, 1'b0);
        zero_update = tap_update_cycle;
        mbist_shift_run(1'b1, 1'b1);
        tap_leave_update();
      end
      begin
        wait (zero_update != 0);
        repeat (RESTART_INPUT_CYCLES) @(posedge clk);
        #(0.25 * period_ns);
        run_segment(1, 1'b1);
      end
    join
    rerun_update = tap_update_cycle;
    $display("[%0t] restart in clear: run bit written 0 %0d cycles after the write of 1 and 1 again %0d cycles later",
             $time, zero_update - first_update, rerun_update - zero_update);
    if (words_accepted - taken_before != 16 || last_accept_cycle >= rerun_update) begin
      error($sformatf("restart in clear: %0d words taken, the last %0d cycles after the write of 0, expected 16 before the write of 1",
                      words_accepted - taken_before, last_accept_cycle - zero_update));
    end
    $display("[%0t] restart in clear: 16 words taken from %0d cycles after the write of 0", $time,
             last_accept_cycle - 15 - zero_update);

    restart_wait_done(rerun_update, stuck_address, "restart in clear");
    mbist_write(1'b0);
    void'(abandon_segment(1));

    // Camera 0's packet of column 0 must hold an empty word in row 35
    input_watch = 1'b1;
    run_segment(2);
    wait_packets(2, 20000);
    input_watch = 1'b0;
    $display("[%0t] restart in clear: new traffic from column 0 compared, %0d packets received", $time, packets_received);
  endtask

  // Case b: the run bit is written 1 while points flow to every camera, 0 five tck cycles later while the top still
  // drains its point bus, and 1 again 12 tck cycles after that update. Camera 0 holds a packet on dep_tready with its
  // input FIFO full behind it, so a padding word waits in the top for its credit, and every other camera has started
  // a packet that waits behind the held one. The held packet is released at the write of 0, and the top takes the
  // next segment's words between the two updates, points in column 0 of every camera and a marker for column 7 of
  // camera 6. Each of them must go with the second test.
  task automatic restart_in_drain(int stuck_address);
    longint first_update;
    longint zero_update;
    longint rerun_update;
    longint taken_before;
    int stalled = 0;
    int waited = 0;
    bit out;

    // Feed the held frame and the late words as one stream
    feed_busy = 1'b1;
    fork
      begin
        run_segment(3);
        run_segment(4, 1'b1);
        feed_busy = 1'b0;
      end
    join_none
    wait (packet_open && packet_camera == 0 && packet_words >= 20);
    core_edge();
    dep_tready = 1'b0;
    while (stalled < 100 && waited < 5000) begin
      @(posedge clk);
      waited++;
      stalled = (feed_padding && pt_tvalid && pt_tready === 1'b0) ? stalled + 1 : 0;
    end
    if (stalled < 100) begin
      error("restart in drain: the stream did not stop at its padding behind camera 0's full FIFO");
      finish_run();
    end
    taken_before = words_accepted;
    $display("[%0t] restart in drain: dep_tready low at word %0d of camera 0's packet, the top holds padding", $time,
             packet_words);

    // Write 1, 0 and 1, releasing the held packet at the write of 0
    mbist_write(1'b1);
    first_update = tap_update_cycle;
    repeat (RESTART_IDLE_TCK) tap_step(1'b0, 1'b0, out);
    mbist_shift_run(1'b0, 1'b0);
    zero_update = tap_update_cycle;
    if (words_accepted != taken_before || !feed_padding) error("restart in drain: the top took words before the write of 0");
    fork
      begin
        core_edge();
        dep_tready = 1'b1;
      end
    join_none
    mbist_shift_run(1'b1, 1'b1);
    tap_leave_update();
    rerun_update = tap_update_cycle;
    $display("[%0t] restart in drain: run bit written 0 %0d cycles after the write of 1 and 1 again %0d cycles later",
             $time, zero_update - first_update, rerun_update - zero_update);

    // The case holds only if the top took every late word between the two updates
    if (feed_busy || last_accept_cycle >= rerun_update) begin
      error("restart in drain: the top had not taken every late word by the second write of 1");
    end
    $display("[%0t] restart in drain: %0d words taken between the updates, the last %0d cycles after the write of 0",
             $time, words_accepted - taken_before, last_accept_cycle - zero_update);

    restart_wait_done(rerun_update, stuck_address, "restart in drain");
    mbist_write(1'b0);
    void'(abandon_segment(4));
    $display("[%0t] restart in drain: %0d packets received before the new traffic", $time, packets_received);

    // Every camera from column 0, with none of the late words
    input_watch = 1'b1;
    run_segment(5);
    wait_packets(5, 20000);
    input_watch = 1'b0;
    $display("[%0t] restart in drain: new traffic from column 0 compared in every camera, %0d packets received", $time,
             packets_received);
  endtask

  task automatic test_drain_restart();
    int stuck_address = -1;
    if (!$value$plusargs("sram_stuck=%h", stuck_address)) error("drain_restart needs +sram_stuck=ADDRESS");
    power_up();
    load_case("drain_restart");
    run_segment(0);
    restart_in_clear(stuck_address);
    restart_in_drain(stuck_address);
  endtask

  // Hold dep_tready low at random, changing it off the edge
  bit ready_random = 1'b0;

  task automatic start_random_ready();
    ready_random = 1'b1;
    fork
      while (ready_random) begin
        core_edge();
        dep_tready = $urandom_range(0, 1) == 1;
      end
    join_none
  endtask

  task automatic stop_random_ready();
    ready_random = 1'b0;
    repeat (2) core_edge();
    dep_tready = 1'b1;
  endtask

  // The frame end case: a memory test requested 200 cycles after the top has taken the last word that it can, with
  // the next frame's points waiting in every partition for the slots of the old frame's last columns. The test must
  // reach the last bit of MBIST_RESULT within the specification's limit.
  task automatic frame_end_test(int segment, bit random_ready, string figure, output bit passed);
    logic [7:0] status;
    longint start;
    longint taken_before;
    longint cycles;
    int lost;

    passed = 1'b0;
    run_segment(segment);
    if (random_ready) start_random_ready();
    taken_before = words_accepted;
    feed_when_ready = 1'b1;
    start_segment(segment + 1);
    wait (words_accepted != taken_before);
    while (cycle - last_accept_cycle < FRAME_END_WAIT) @(posedge clk);
    feed_abort = 1'b1;
    wait (!feed_busy);
    feed_abort = 1'b0;
    feed_when_ready = 1'b0;
    $display("[%0t] frame end: the top took %0d words, %0d packets received", $time, words_accepted - taken_before,
             packets_received);

    // Reset the TAP, select MBIST_CTRL, write 1, poll until done and read the result
    tap_idle();
    tap_select(IR_MBIST_CTRL);
    mbist_write(1'b1);
    start = tap_update_cycle;
    do begin
      mbist_status(status);
    end while (!status[2] && cycle - start < MBIST_LIMIT);
    if (!status[2]) begin
      error($sformatf("frame end: memory test not done %0d cycles after the run bit, MBIST_STATUS %b", cycle - start,
                      status));
    end else begin
      if (status[3:0] != 4'b0100) error($sformatf("frame end: MBIST_STATUS %b at the end, expected done without fail", status));
      mbist_check_result(1'b0, 0);
      cycles = tap_mark_cycle - start;
      $display("FIGURE %s %0d", figure, cycles);
      if (cycles >= MBIST_LIMIT) error($sformatf("frame end: last result bit %0d cycles after the run bit", cycles));
      else passed = 1'b1;
    end
    mbist_write(1'b0);
    if (random_ready) stop_random_ready();
    if (packet_open) error("frame end: a packet still open after the memory test");
    lost = abandon_segment(segment + 1);
    $display("[%0t] frame end: %0d packets received, %0d columns discarded", $time, packets_received, lost);
  endtask

  // New traffic after the frame end test, which a failed test leaves unplayed
  task automatic frame_end_function(int segment, bit passed);
    if (!passed) feed_abort = 1'b1;
    run_segment(segment);
    feed_abort = 1'b0;
    if (passed) wait_packets(segment, 20000);
    void'(abandon_segment(segment));
    $display("[%0t] frame end: new traffic after the test, %0d packets received", $time, packets_received);
  endtask

  task automatic test_mbist_frame_end();
    bit passed;
    power_up();
    load_case("mbist_frame_end");
    frame_end_test(0, 1'b0, "mbist_frame_end_cycles", passed);
    frame_end_function(2, passed);

    // Reset, then the same with dep_tready low at random
    core_reset_assert();
    #(CORE_RESET_NS);
    core_reset_release();
    repeat (CLEAR_CYCLES + 50) @(posedge clk);
    frame_end_test(3, 1'b1, "mbist_frame_end_random_cycles", passed);
    frame_end_function(5, passed);
  endtask

  task automatic test_precision();
    power_up();
    load_case("precision");
    run_segment(0);
    $display("[%0t] precision: %0d packets, every point on a pixel edge in every camera", $time, packets_received);
  endtask

  task automatic test_tap();
    logic [3:0] captured;

    power_up();
    load_case("tap");

    // trst_n with tck stopped, TMS low on the first edge after release
    tap_reset_stopped();
    tap_check_idcode("first scan after trst_n");
    tap_ir(IR_BYPASS, captured);
    if (captured != 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured));
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b1011);
    tap_select(IR_IDCODE);
    tap_check_idcode("IDCODE loaded by instruction");
    $display("[%0t] tap: IDCODE and BYPASS checked", $time);

    run_segment(0);
    wait_packets(0, 20000);
    mbist_abort(1'b1);
    run_segment(1);
    wait_packets(1, 20000);
    mbist_abort(1'b0);
    mbist_abort_draining();
    run_segment(3);
    wait_packets(3, 20000);
    $display("[%0t] tap: function after the three aborts", $time);
  endtask

  // A ring write to the top with rst_n released at each nanosecond of one ring_clk period
  task automatic sweep_core_release_ring();
    int status;
    int latency;
    int outcome [2] = '{0, 0};
    logic [7:0] data;
    for (int step = 0; step < 10; step++) begin
      rst_n = 1'b0;
      #(CORE_RESET_NS + 10.0);
      @(posedge ring_clk);
      fork
        ring_access(0, RING_WRITE, 8'h04, 8'(8'h60 + step), status, data, latency, 1'b1);
        begin
          #(0.5 + step);
          rst_n = 1'b1;
        end
      join
      if (status == STATUS_DONE || status == STATUS_IN_RESET) begin
        outcome[status]++;
        repeat (4) @(posedge ring_clk);
        ring_read_check(0, 8'h04, status == STATUS_DONE ? 8'(8'h60 + step) : 8'h00);
      end else begin
        error($sformatf("rst_n release sweep step %0d: status %0d", step, status));
      end
    end
    $display("[%0t] resets: rst_n release across a ring write, %0d done, %0d in reset", $time, outcome[0], outcome[1]);
  endtask

  // A ring write to the top with rst_n asserted at each nanosecond from its last symbol to its response
  task automatic sweep_core_assert_ring();
    int status;
    int latency;
    int outcome [2] = '{0, 0};
    logic [7:0] data;
    for (int step = 0; step < 30; step++) begin
      @(posedge ring_clk);
      fork
        ring_access(0, RING_WRITE, 8'h04, 8'(8'hB0 + step), status, data, latency, 1'b1);
        begin
          #(30.5 + step);
          rst_n = 1'b0;
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end
      join
      if (status == STATUS_DONE || status == STATUS_IN_RESET) outcome[status]++;
      else error($sformatf("rst_n assertion sweep step %0d: status %0d", step, status));
      repeat (6) @(posedge ring_clk);
      ring_read_check(0, 8'h04, 8'h00);
    end
    $display("[%0t] resets: rst_n asserted across a ring write, %0d done, %0d in reset", $time, outcome[0], outcome[1]);
  endtask

  // A ring write to the top with ring_rst_n asserted at each nanosecond of one ring_clk period
  task automatic sweep_ring_reset_ring();
    int taken = 0;
    int status;
    int latency;
    logic [7:0] data;
    logic [7:0] previous;
    previous = 8'h00;
    ring_write_check(0, 8'h04, previous);
    for (int step = 0; step < 10; step++) begin
      logic [7:0] value = 8'(8'h90 + step);
      @(posedge ring_clk);
      fork
        ring_send(8'h10, 8'h04, value, 1'b1);
        begin
          #(35.5 + step);
          ring_rst_n = 1'b0;
          #(RING_RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      repeat (30) @(posedge ring_clk);
      if (ring_responses.size() != 0) error($sformatf("ring_rst_n sweep step %0d: the cut write was answered", step));
      ring_responses.delete();
      ring_access(0, RING_READ, 8'h04, 8'h00, status, data, latency);
      if (status != STATUS_DONE || (data != previous && data != value)) begin
        error($sformatf("ring_rst_n sweep step %0d: status %0d, SCRATCH %h, expected %h or %h", step, status, data,
                        previous, value));
      end
      if (data == value) taken++;
      previous = data;
    end
    ring_write_check(0, 8'h04, 8'h3C);
    ring_read_check(0, 8'h04, 8'h3C);
    $display("[%0t] resets: ring_rst_n across a ring write, %0d of 10 writes landed", $time, taken);
  endtask

  // trst_n asserted at each nanosecond around the Update-DR of the run bit
  task automatic sweep_tap_reset_run_bit();
    logic [7:0] status;
    bit out;
    for (int step = 0; step < 11; step++) begin
      tap_select(IR_MBIST_CTRL);
      tap_in = '0;
      tap_in[0] = 1'b1;
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int index = 0; index < 8; index++) tap_step(index == 7, tap_in[index], out);
      tap_step(1'b1, 1'b0, out);

      // Update-DR falls 10 ns after this rising edge
      #(8.0 + step);
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      tap_reset_release();
      tap_check_idcode($sformatf("trst_n sweep step %0d", step));
      repeat (600) @(posedge clk);
      mbist_status(status);
      if (status[1:0] != 2'b00) error($sformatf("trst_n sweep step %0d: MBIST_STATUS %b", step, status));
    end
    $display("[%0t] resets: trst_n across the run bit's Update-DR, engines stopped every time", $time);
  endtask

  // rst_n released at each nanosecond of the tck period that holds Capture-DR of MBIST_STATUS
  task automatic sweep_core_release_capture();
    bit out;
    tap_select(IR_MBIST_STATUS);
    for (int step = 0; step < 20; step++) begin
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      tap_step(1'b1, 1'b0, out);
      fork
        begin
          #(10.0 + step);
          rst_n = 1'b1;
        end
        begin
          tap_step(1'b0, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
          for (int index = 0; index < 8; index++) begin
            tap_step(index == 7, 1'b0, out);
            tap_out[index] = out;
          end
          tap_step(1'b1, 1'b0, out);
          tap_step(1'b0, 1'b0, out);
        end
      join
      if (tap_out[7:0] != 8'h00) error($sformatf("rst_n capture sweep step %0d: MBIST_STATUS %b", step, tap_out[7:0]));
    end
    $display("[%0t] resets: rst_n release across Capture-DR of MBIST_STATUS, status clean", $time);
  endtask

  task automatic test_resets();
    int lost;
    int status;
    int latency;
    logic [7:0] data;

    power_up();
    load_case("resets");
    feed_gap_max = 6;

    // rst_n alone in mid-traffic, at its minimum length
    start_segment(0);
    wait (packets_received >= 1 && packet_open);
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_assert();
    #(CORE_RESET_NS);
    core_reset_release();
    start_segment(1, 1'b1);
    lost = abandon_segment(0);
    $display("[%0t] resets: rst_n in mid-traffic, %0d packets whole, %0d cut, %0d never sent", $time, packets_received,
             packets_cut, lost);

    // ring_rst_n and trst_n alone while the stream runs on
    repeat (300) @(posedge clk);
    if (first_accept_edge < 3) error($sformatf("first word after rst_n taken on edge %0d", first_accept_edge));
    $display("[%0t] resets: first word after rst_n taken on edge %0d", $time, first_accept_edge);
    fork
      begin
        fork
          ring_send(8'h00, 8'h04, 8'h00);
          begin
            #(60.0);
            ring_rst_n = 1'b0;
            #(RING_RESET_NS);
            ring_rst_n = 1'b1;
          end
        join
        wait (ring_high_edges == 2);
        ring_responses.delete();
        ring_access(0, RING_WRITE, 8'h04, 8'hA5, status, data, latency, 1'b1);
        if (status != STATUS_DONE) error($sformatf("write on the first edge after ring_rst_n: status %0d", status));
        ring_read_check(0, 8'h04, 8'hA5);
        $display("[%0t] resets: ring_rst_n in mid-access, write on the first edge after it", $time);
      end
      begin
        bit out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        repeat (12) tap_step(1'b0, 1'b0, out);
        #(3.0);
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        tap_reset_release();
        tap_check_idcode("first scan after trst_n in mid-scan");
        $display("[%0t] resets: trst_n in mid-scan, TMS on the first edge after it", $time);
      end
    join
    if (!feed_busy) error("stream ended before the ring and TAP resets");
    wait_feeder(20000);
    wait_packets(1, 20000);
    $display("[%0t] resets: stream whole through ring_rst_n and trst_n", $time);

    // All three together at their minimum lengths, at a random point of the traffic
    start_segment(2);
    repeat ($urandom_range(300, 1500)) @(posedge clk);
    #($urandom_range(100, 900) / 1000.0 * period_ns);
    fork
      begin
        core_reset_assert();
        #(CORE_RESET_NS);
        core_reset_release();
      end
      begin
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        tap_reset_release();
      end
    join
    lost = abandon_segment(2);
    tap_check_idcode("after all three resets");
    repeat (20) @(posedge ring_clk);
    ring_read_check(0, 8'h04, 8'h00);
    $display("[%0t] resets: all three together, %0d packets cut, %0d never sent", $time, packets_cut, lost);

    // Resets in each cycle of a crossing
    feed_gap_max = 0;
    sweep_core_release_ring();
    sweep_core_assert_ring();
    sweep_ring_reset_ring();
    sweep_tap_reset_run_bit();
    sweep_core_release_capture();

    repeat (CLEAR_CYCLES) @(posedge clk);
    run_segment(3);
    wait_packets(3, 20000);
    $display("[%0t] resets: function after the sweeps", $time);
  endtask

  task automatic test_ring();
    int unknown_hops [4] = '{0, 0, 4, 8};
    logic [7:0] unknown_addresses [4] = '{8'h05, 8'h30, 8'h09, 8'hFF};
    int reset_hops [5] = '{0, 1, 4, 5, 8};
    int status;
    int latency;
    int ready_latency;
    logic [7:0] data;

    power_up();
    load_case("ring");

    // Reset values on every node, before any point
    ring_read_check(0, 8'h00, 8'h00);
    ring_read_check(0, 8'h01, 8'hFF);
    ring_read_check(0, 8'h02, 8'h00);
    ring_read_check(0, 8'h03, 8'h00);
    ring_read_check(0, 8'h04, 8'h00);
    ring_read_check(0, 8'h10, 8'h00);
    ring_read_check(0, 8'h2F, 8'h00);
    for (int hop = 1; hop <= LAST_HOP; hop++) begin
      ring_read_check(hop, 8'h01, 8'h32);
      ring_read_check(hop, 8'h03, 8'h05);
      ring_read_check(hop, 8'h08, 8'h00);
    end
    ring_read_check(1, 8'h00, 8'h00);
    ring_read_check(1, 8'h02, 8'h00);
    ring_read_check(8, 8'h06, 8'h00);

    // Unknown addresses
    for (int index = 0; index < 4; index++) begin
      int hop = unknown_hops[index];
      logic [7:0] address = unknown_addresses[index];
      ring_access(hop, RING_READ, address, 8'h00, status, data, latency);
      if (status != STATUS_NO_REGISTER || data != 8'h00) begin
        error($sformatf("read hop %0d address %h: status %0d data %h, expected status 2", hop, address, status, data));
      end
    end

    // Writes to every node, read back afterwards
    for (int hop = 0; hop <= LAST_HOP; hop++) ring_write_check(hop, hop == 0 ? 8'h04 : 8'h08, 8'(8'h30 + 7 * hop));
    ring_write_check(0, 8'h10, 8'h81);
    ring_write_check(0, 8'h2F, 8'h7F);
    ring_write_check(0, 8'h01, 8'h5A);
    for (int hop = 0; hop <= LAST_HOP; hop++) ring_read_check(hop, hop == 0 ? 8'h04 : 8'h08, 8'(8'h30 + 7 * hop));
    ring_read_check(0, 8'h10, 8'h81);
    ring_read_check(0, 8'h2F, 8'h7F);
    ring_read_check(0, 8'h01, 8'h5A);
    ring_access(3, RING_READ, 8'h08, 8'h00, status, data, ready_latency);
    $display("[%0t] ring: every hop read and written, %0d ring cycles for hop 3", $time, ready_latency);

    // Requests beyond the last node pass through with their hop down by nine
    for (int hop = 9; hop <= 15; hop += 3) begin
      logic [7:0] header;
      logic [7:0] address;
      ring_send(8'(hop), 8'h04, 8'hC3);
      ring_receive(header, address, data, latency);
      if (latency < 0 || header != 8'(hop - 9) || address != 8'h04 || data != 8'hC3) begin
        error($sformatf("hop %0d request came out as %h %h %h", hop, header, address, data));
      end
    end

    // Symbols without a start are dropped
    @(posedge ring_clk);
    ring_symbol(8'h04, 1'b0);
    ring_symbol(8'h01, 1'b0);
    ring_symbol(8'h11, 1'b0);
    repeat (60) @(posedge ring_clk);
    if (ring_responses.size() != 0) error("ring answered symbols that had no start");
    ring_responses.delete();

    // A packet cut by ring_rst_n, its tail sent on the first edge after, then a write on that edge
    ring_symbol(8'h15, 1'b1);
    ring_symbol(8'h04, 1'b0, 1'b1);
    #(1.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    wait (ring_high_edges == 2);
    ring_symbol(8'h66, 1'b0, 1'b1);
    repeat (60) @(posedge ring_clk);
    if (ring_responses.size() != 0) error("ring answered the tail of a packet cut by ring_rst_n");
    ring_responses.delete();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    wait (ring_high_edges == 2);
    ring_access(5, RING_WRITE, 8'h08, 8'h5C, status, data, latency, 1'b1);
    if (status != STATUS_DONE) error($sformatf("write on the first edge after ring_rst_n: status %0d", status));
    for (int hop = 0; hop <= LAST_HOP; hop++) begin
      ring_read_check(hop, hop == 0 ? 8'h04 : 8'h08, hop == 5 ? 8'h5C : 8'(8'h30 + 7 * hop));
    end
    $display("[%0t] ring: ring_rst_n kept every register, cut packet dropped", $time);

    // Cores in reset answer at once with status 1
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    for (int index = 0; index < 5; index++) begin
      int hop = reset_hops[index];
      ring_access(hop, index == 2 ? RING_WRITE : RING_READ, 8'h08, 8'h77, status, data, latency);
      if (status != STATUS_IN_RESET) error($sformatf("hop %0d during rst_n: status %0d, expected 1", hop, status));
      if (latency > ready_latency) error($sformatf("hop %0d during rst_n: %0d ring cycles, more than a ready core's %0d",
                                                   hop, latency, ready_latency));
    end
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    ring_read_check(0, 8'h04, 8'h00);
    ring_read_check(0, 8'h01, 8'hFF);
    ring_read_check(0, 8'h10, 8'h00);
    for (int hop = 1; hop <= LAST_HOP; hop++) ring_read_check(hop, 8'h08, 8'h00);
    $display("[%0t] ring: status 1 during rst_n, registers back to reset values after it", $time);

    run_segment(0);
    wait_packets(0, 40000);
    $display("[%0t] ring: every camera through one matrix of negative coefficients, replay queues full", $time);
    run_segment(1);
    wait_packets(1, 20000);
    $display("[%0t] ring: function after the ring test", $time);
    run_segment(2);
    $display("[%0t] ring: routing at the edge lines counted", $time);
  endtask

  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "ingress";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("[%0t] test %s, seed %0d, clk %0.3f ns", $time, test_name, seed, period_ns);
    start_clocks();

    case (test_name)
      "ingress": test_ingress();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "tap": test_tap();
      "drain": test_drain();
      "drain_abort": test_drain_abort();
      "drain_rerun": test_drain_rerun();
      "drain_restart": test_drain_restart();
      "mbist_frame_end": test_mbist_frame_end();
      "precision": test_precision();
      "resets": test_resets();
      "ring": test_ring();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    // Every expected packet must have come out
    repeat (100) @(posedge clk);
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (expected_packets[camera].size() != 0) begin
        error($sformatf("camera %0d: %0d packets never came out", camera, expected_packets[camera].size()));
      end
    end
    if (packet_open) error("a packet was still open at the end");
    finish_run();
  end

endmodule
