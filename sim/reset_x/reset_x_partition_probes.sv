// Unknown-value probes on one partition's ports inside the top

`timescale 1ns/1ps

module reset_x_partition_probes #(
  parameter PREFIX = ""
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        tck,
  input  logic        core_armed,
  input  logic        ring_armed,
  input  logic        tap_armed,
  input  logic        pt_valid,
  input  logic        pt_credit,
  input  logic        dep_valid,
  input  logic        dep_last,
  input  logic        dep_credit,
  input  logic        mbist_run,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic        tdr_select,
  input  logic        tdr_capture,
  input  logic        tdr_shift,
  output logic [12:0] unknown
);

  // Driven by the partition
  reset_x_probe #(.PREFIX(PREFIX), .NAME("pt_credit"), .CLOCK("clk"))
    u_pt_credit (clk, core_armed, pt_credit, unknown[0]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("dep_valid"), .CLOCK("clk"))
    u_dep_valid (clk, core_armed, dep_valid, unknown[1]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("dep_last"), .CLOCK("clk"))
    u_dep_last (clk, core_armed, dep_last, unknown[2]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("mbist_done"), .CLOCK("clk"))
    u_mbist_done (clk, core_armed, mbist_done, unknown[3]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("mbist_fail"), .CLOCK("clk"))
    u_mbist_fail (clk, core_armed, mbist_fail, unknown[4]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("ring_out_valid"), .CLOCK("ring_clk"))
    u_ring_out_valid (ring_clk, ring_armed, ring_out_valid, unknown[5]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("ring_out_sop"), .CLOCK("ring_clk"))
    u_ring_out_sop (ring_clk, ring_armed, ring_out_sop, unknown[6]);

  // Driven by the top
  reset_x_probe #(.PREFIX(PREFIX), .NAME("pt_valid"), .CLOCK("clk"))
    u_pt_valid (clk, core_armed, pt_valid, unknown[7]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("dep_credit"), .CLOCK("clk"))
    u_dep_credit (clk, core_armed, dep_credit, unknown[8]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("mbist_run"), .CLOCK("clk"))
    u_mbist_run (clk, core_armed, mbist_run, unknown[9]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("tdr_select"), .CLOCK("tck"))
    u_tdr_select (tck, tap_armed, tdr_select, unknown[10]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("tdr_capture"), .CLOCK("tck"))
    u_tdr_capture (tck, tap_armed, tdr_capture, unknown[11]);
  reset_x_probe #(.PREFIX(PREFIX), .NAME("tdr_shift"), .CLOCK("tck"))
    u_tdr_shift (tck, tap_armed, tdr_shift, unknown[12]);

endmodule
