// Partition reset testbench

`timescale 1ns/1ps

module reset_x_cam_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 40.0;
  localparam real ASSERT_NS = 6.3;
  localparam real RUN_AFTER_NS = 700.0;
  localparam int RELEASE_EDGES = 2;
  localparam int PROBES = 7;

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

  // Inputs, all known from the start
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  logic dep_credit = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic tdr_tdi = 1'b0;
  logic tdr_select = 1'b0;
  logic tdr_capture = 1'b0;
  logic tdr_shift = 1'b0;
  logic mbist_run = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  wire pt_credit;
  wire dep_valid;
  wire [63:0] dep_data;
  wire dep_last;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  wire tdr_tdo;
  wire mbist_done;
  wire mbist_fail;
  wire [3:0] scan_out;

  lcp_cam dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_credit      (pt_credit),
    .dep_valid      (dep_valid),
    .dep_data       (dep_data),
    .dep_last       (dep_last),
    .dep_credit     (dep_credit),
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
    .tdr_tdi        (tdr_tdi),
    .tdr_tdo        (tdr_tdo),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Count edges after each release; a domain leaves reset on the second edge
  int core_edges = 0;
  int ring_edges = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n && $realtime > ASSERT_NS) core_edges++;
    if (core_edges >= RELEASE_EDGES) core_armed = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $realtime > ASSERT_NS) ring_edges++;
    if (ring_edges >= RELEASE_EDGES) ring_armed = 1'b1;
  end

  // Count the input credits returned after the window clear
  int credits = 0;

  always @(posedge clk) begin
    if (core_armed && pt_credit === 1'b1) credits++;
  end

  // Probe every control output
  wire [PROBES-1:0] unknown;

  reset_x_probe #(.NAME("pt_credit"), .CLOCK("clk")) u_probe0 (clk, core_armed, pt_credit, unknown[0]);
  reset_x_probe #(.NAME("dep_valid"), .CLOCK("clk")) u_probe1 (clk, core_armed, dep_valid, unknown[1]);
  reset_x_probe #(.NAME("dep_last"), .CLOCK("clk")) u_probe2 (clk, core_armed, dep_last, unknown[2]);
  reset_x_probe #(.NAME("mbist_done"), .CLOCK("clk")) u_probe3 (clk, core_armed, mbist_done, unknown[3]);
  reset_x_probe #(.NAME("mbist_fail"), .CLOCK("clk")) u_probe4 (clk, core_armed, mbist_fail, unknown[4]);
  reset_x_probe #(.NAME("ring_out_valid"), .CLOCK("ring_clk"))
    u_probe5 (ring_clk, ring_armed, ring_out_valid, unknown[5]);
  reset_x_probe #(.NAME("ring_out_sop"), .CLOCK("ring_clk"))
    u_probe6 (ring_clk, ring_armed, ring_out_sop, unknown[6]);

  // Assert the three resets together for their minimum lengths, then run on
  initial begin
    $display("[%0.2f ns] reset_x: lcp_cam from an unknown state, inputs known", $realtime);
    #(ASSERT_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    $display("[%0.2f ns] reset_x: rst_n, ring_rst_n and trst_n asserted", $realtime);
    fork
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        $display("[%0.2f ns] reset_x: trst_n released after %0.1f ns", $realtime, TAP_RESET_NS);
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        $display("[%0.2f ns] reset_x: rst_n released after %0.1f ns", $realtime, CORE_RESET_NS);
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        $display("[%0.2f ns] reset_x: ring_rst_n released after %0.1f ns", $realtime, RING_RESET_NS);
      end
    join
    #(RUN_AFTER_NS);
    $display("[%0.2f ns] reset_x: %0d core edges and %0d ring edges after release, %0d of %0d control outputs unknown",
             $realtime, core_edges, ring_edges, $countones(unknown), PROBES);
    $display("[%0.2f ns] reset_x: %0d pt_credit pulses after the window clear", $realtime, credits);
    $display("reset_x: lcp_cam done");
    $finish;
  end

endmodule
