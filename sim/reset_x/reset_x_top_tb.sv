// Top reset testbench

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 40.0;
  localparam real ASSERT_NS = 6.3;
  localparam real RUN_AFTER_NS = 700.0;
  localparam int RELEASE_EDGES = 2;
  localparam int PROBES = 6;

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

  // The TAP is reset directly, and TDO is launched on the falling edge
  int tap_edges = 0;
  logic tap_armed = 1'b0;

  always @(negedge tck) begin
    if (trst_n && $realtime > ASSERT_NS) tap_edges++;
    if (tap_edges >= 1) tap_armed = 1'b1;
  end

  // Note when the top first takes input
  real ready_time = 0.0;

  always @(posedge clk) begin
    if (core_armed && pt_tready === 1'b1 && ready_time == 0.0) ready_time = $realtime;
  end

  // Probe every control output of the top
  wire [PROBES-1:0] unknown;

  reset_x_probe #(.NAME("pt_tready"), .CLOCK("clk")) u_probe0 (clk, core_armed, pt_tready, unknown[0]);
  reset_x_probe #(.NAME("dep_tvalid"), .CLOCK("clk")) u_probe1 (clk, core_armed, dep_tvalid, unknown[1]);
  reset_x_probe #(.NAME("dep_tlast"), .CLOCK("clk")) u_probe2 (clk, core_armed, dep_tlast, unknown[2]);
  reset_x_probe #(.NAME("ring_out_valid"), .CLOCK("ring_clk"))
    u_probe3 (ring_clk, ring_armed, ring_out_valid, unknown[3]);
  reset_x_probe #(.NAME("ring_out_sop"), .CLOCK("ring_clk"))
    u_probe4 (ring_clk, ring_armed, ring_out_sop, unknown[4]);
  reset_x_probe #(.NAME("tdo"), .CLOCK("tck"), .FALLING(1'b1)) u_probe5 (tck, tap_armed, tdo, unknown[5]);

  // Probe the ports of every partition
  wire [7:0][12:0] partition_unknown;

`define PARTITION_PROBES(INDEX, INSTANCE) \
  reset_x_partition_probes #(.PREFIX(`"INSTANCE`")) u_``INSTANCE``_probes ( \
    .clk (clk), .ring_clk (ring_clk), .tck (tck), \
    .core_armed (core_armed), .ring_armed (ring_armed), .tap_armed (tap_armed), \
    .pt_valid (dut.INSTANCE.pt_valid), .pt_credit (dut.INSTANCE.pt_credit), \
    .dep_valid (dut.INSTANCE.dep_valid), .dep_last (dut.INSTANCE.dep_last), .dep_credit (dut.INSTANCE.dep_credit), \
    .mbist_run (dut.INSTANCE.mbist_run), .mbist_done (dut.INSTANCE.mbist_done), .mbist_fail (dut.INSTANCE.mbist_fail), \
    .ring_out_valid (dut.INSTANCE.ring_out_valid), .ring_out_sop (dut.INSTANCE.ring_out_sop), \
    .tdr_select (dut.INSTANCE.tdr_select), .tdr_capture (dut.INSTANCE.tdr_capture), \
    .tdr_shift (dut.INSTANCE.tdr_shift), .unknown (partition_unknown[INDEX]));

  `PARTITION_PROBES(0, u_cam0)
  `PARTITION_PROBES(1, u_cam1)
  `PARTITION_PROBES(2, u_cam2)
  `PARTITION_PROBES(3, u_cam3)
  `PARTITION_PROBES(4, u_cam4)
  `PARTITION_PROBES(5, u_cam5)
  `PARTITION_PROBES(6, u_cam6)
  `PARTITION_PROBES(7, u_cam7)

  // Assert the three resets together for their minimum lengths, then run on
  initial begin
    $display("[%0.2f ns] reset_x: lcp_top from an unknown state, inputs known", $realtime);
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
    $display("[%0.2f ns] reset_x: %0d core edges and %0d ring edges after release", $realtime, core_edges, ring_edges);
    $display("[%0.2f ns] reset_x: %0d of %0d top and %0d of %0d partition control signals unknown", $realtime,
             $countones(unknown), PROBES, $countones(partition_unknown), 8 * 13);
    if (ready_time > 0.0) $display("[%0.2f ns] reset_x: pt_tready first high at %0.2f ns", $realtime, ready_time);
    else $display("[%0.2f ns] reset_x: pt_tready never high", $realtime);
    $display("reset_x: lcp_top done");
    $finish;
  end

endmodule
