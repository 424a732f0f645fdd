// Memory test testbench on the top netlist

`timescale 1ns/1ps

module mbist_tb;

  localparam int CAMERAS = 8;
  localparam int BANKS = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real TAP_DRIVE_NS = 2.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESULT_BITS = 576;
  localparam int SEGMENT_BITS = 72;
  localparam int MARKER_BITS = 16;
  localparam int CYCLE_LIMIT = 50000;
  localparam int STATUS_TIMEOUT = 60000;
  localparam int STOP_CYCLES = 600;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1010;

  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  // Clocks, with phases that share no edge
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk = ~clk;
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end
  initial begin
    #7.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] pt_tdata = '0;
  logic pt_tvalid = 1'b0;
  logic dep_tready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;

  wire pt_tready;
  wire [63:0] dep_tdata;
  wire dep_tvalid;
  wire dep_tlast;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  wire tdo;
  wire [31:0] scan_out;

  lcp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_tdata       (pt_tdata),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready),
    .dep_tdata      (dep_tdata),
    .dep_tvalid     (dep_tvalid),
    .dep_tlast      (dep_tlast),
    .dep_tready     (dep_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TAP access. TMS and TDI change after the falling edge, and TDO is sampled on the rising edge.

  logic [RESULT_BITS+MARKER_BITS-1:0] tap_in;
  logic [RESULT_BITS+MARKER_BITS-1:0] tap_out;
  longint update_cycle = 0;
  longint mark_cycle = 0;
  int mark_bit = -1;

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
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_ir(logic [3:0] code);
    bit out;
    logic [3:0] captured;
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
    if (captured != 4'b0001) error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Scan a data register from Run-Test/Idle and return there
  task automatic tap_dr(int length);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, tap_in[index], out);
      tap_out[index] = out;
      if (index == mark_bit) mark_cycle = cycle;
    end
    tap_step(1'b1, 1'b0, out);

    // Update-DR acts on this falling edge
    @(negedge tck);
    update_cycle = cycle;
    #(TAP_DRIVE_NS);
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic mbist_write(bit run);
    tap_ir(IR_MBIST_CTRL);
    tap_in = '0;
    tap_in[0] = run;
    tap_dr(8);
  endtask

  task automatic mbist_status(output logic [7:0] status);
    tap_ir(IR_MBIST_STATUS);
    tap_in = '0;
    tap_dr(8);
    status = tap_out[7:0];
  endtask

  // Expected result of each SRAM, from the fault list that the run claims

  bit expect_fail [CAMERAS][BANKS];
  int expect_address [CAMERAS][BANKS];
  int expect_cycles = -1;
  int planted_faults = 0;

  // March C- reads 0 upward before it reads 1 upward, so a stuck-at-1 bit is seen first, at the lowest such
  // address, and a stuck-at-0 bit only when the SRAM has no stuck-at-1 bit
  task automatic read_expectation(string file_name);
    int file;
    string line;
    int camera;
    int bank;
    int address;
    int bit_index;
    int value;
    int best_one [CAMERAS][BANKS];
    int best_zero [CAMERAS][BANKS];

    for (int c = 0; c < CAMERAS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        best_one[c][b] = 256;
        best_zero[c][b] = 256;
      end
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      error($sformatf("cannot open expectation %s", file_name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "cycles %d", value) == 1) begin
        expect_cycles = value;
        continue;
      end
      if ($sscanf(line, "%d %d %h %d %d", camera, bank, address, bit_index, value) != 5) continue;
      if (camera < 0 || camera >= CAMERAS || bank < 0 || bank >= BANKS || address < 0 || address > 255) begin
        error($sformatf("bad line in %s: %s", file_name, line));
        continue;
      end
      planted_faults++;
      if (value != 0 && address < best_one[camera][bank]) best_one[camera][bank] = address;
      if (value == 0 && address < best_zero[camera][bank]) best_zero[camera][bank] = address;
    end
    $fclose(file);
    if (expect_cycles < 0) error($sformatf("no cycle count claimed in %s", file_name));
    for (int c = 0; c < CAMERAS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        expect_fail[c][b] = best_one[c][b] < 256 || best_zero[c][b] < 256;
        expect_address[c][b] = best_one[c][b] < 256 ? best_one[c][b] : best_zero[c][b];
        if (expect_fail[c][b]) begin
          $display("mbist: expect u_cam%0d bank %0d to fail first at %02h", c, b, expect_address[c][b]);
        end
      end
    end
  endtask

  // Run one memory test from the run bit to the result, and check every SRAM
  task automatic memory_test(bit faults);
    logic [7:0] status;
    logic [15:0] marker;
    bit saw_drain_or_run = 1'b0;
    longint start;
    int failures = 0;
    int matched = 0;
    int polls = 0;

    mbist_write(1'b1);
    start = update_cycle;
    $display("[%0t] mbist: run bit updated at cycle %0d", $time, start);

    // Poll MBIST_STATUS until done
    forever begin
      mbist_status(status);
      polls++;
      if (status[1:0] != 2'b00) saw_drain_or_run = 1'b1;
      if (status[2]) break;
      if (cycle - start > STATUS_TIMEOUT) begin
        error($sformatf("memory test not done after %0d cycles, MBIST_STATUS %b", STATUS_TIMEOUT, status));
        return;
      end
    end
    $display("[%0t] mbist: MBIST_STATUS %b after %0d polls, cycle %0d", $time, status, polls, cycle - start);
    if (!saw_drain_or_run) error("MBIST_STATUS never showed the drain or the run");
    if (status != (faults ? 8'h0C : 8'h04)) begin
      error($sformatf("MBIST_STATUS %b, expected %b", status, faults ? 8'h0C : 8'h04));
    end

    // Scan MBIST_RESULT and a marker behind it. The marker goes in first and must come out right after bit 575.
    tap_ir(IR_MBIST_RESULT);
    marker = 16'h8001 | 16'($urandom);
    tap_in = '0;
    tap_in[MARKER_BITS-1:0] = marker;
    mark_bit = RESULT_BITS - 1;
    tap_dr(RESULT_BITS + MARKER_BITS);
    mark_bit = -1;
    if (tap_out[RESULT_BITS +: MARKER_BITS] !== marker) begin
      error($sformatf("MBIST_RESULT is not %0d bits: marker %h came out as %h", RESULT_BITS, marker,
                      tap_out[RESULT_BITS +: MARKER_BITS]));
    end
    if ($isunknown(tap_out[RESULT_BITS-1:0])) error("MBIST_RESULT holds unknown bits");

    // Compare the fields of all 64 SRAMs
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int base = SEGMENT_BITS * camera + 9 * bank;
        bit fail = tap_out[base];
        int address = int'(tap_out[base + 1 +: 8]);
        bit wanted = faults && expect_fail[camera][bank];
        failures += fail;
        if (fail != wanted) begin
          error($sformatf("u_cam%0d bank %0d: fail %0d at %02h, expected %s", camera, bank, fail, address,
                          wanted ? $sformatf("a fail at %02h", expect_address[camera][bank]) : "a pass"));
        end else if (wanted && address != expect_address[camera][bank]) begin
          error($sformatf("u_cam%0d bank %0d: first failing address %02h, expected %02h", camera, bank, address,
                          expect_address[camera][bank]));
        end else begin
          matched++;
          if (fail) $display("mbist: u_cam%0d bank %0d failed first at %02h, as planted", camera, bank, address);
        end
      end
    end
    $display("[%0t] mbist: %0d of 64 SRAMs as expected, %0d failed", $time, matched, failures);

    $display("FIGURE mbist_cycles %0d", mark_cycle - start);
    if (mark_cycle - start != expect_cycles) error($sformatf("%0d cycles, expected %0d", mark_cycle - start,
                                                             expect_cycles));
    if (mark_cycle - start > CYCLE_LIMIT) error($sformatf("%0d cycles, over the limit of %0d", mark_cycle - start,
                                                          CYCLE_LIMIT));

    // Leave the test, and see the engines stop
    mbist_write(1'b0);
    repeat (STOP_CYCLES) @(posedge clk);
    mbist_status(status);
    if (status != 8'h00) error($sformatf("MBIST_STATUS %b after the run bit was cleared, expected 0", status));
    $display("[%0t] mbist: run bit cleared, MBIST_STATUS %b", $time, status);
  endtask

  initial begin
    string expect_file;
    logic [7:0] status;

    if (!$value$plusargs("expect=%s", expect_file)) error("no +expect=FILE");
    read_expectation(expect_file);
    $display("mbist: %0d faults and %0d cycles claimed in %s", planted_faults, expect_cycles, expect_file);

    // Power up with all three resets, then let the partitions clear their windows
    #100.0;
    trst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;
    tap_idle();
    repeat (CLEAR_CYCLES + 50) @(posedge clk);
    $display("[%0t] mbist: out of reset, pt_tready %b", $time, pt_tready);

    // Check the TAP by its identification
    tap_ir(IR_IDCODE);
    tap_in = '0;
    tap_dr(32);
    if (tap_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE %h, expected %h", tap_out[31:0], IDCODE_VALUE));
    else $display("[%0t] mbist: IDCODE %h", $time, tap_out[31:0]);

    memory_test(planted_faults > 0);

    if (errors == 0) $display("mbist: no errors");
    else $display("mbist: %0d errors", errors);
    $display("mbist: done");
    $finish;
  end

endmodule
