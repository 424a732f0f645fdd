// Status lead of the memory test control

`timescale 1ns/1ps

module status_lead_tb;

  localparam int CAMERAS = 8;
  localparam int TIMEOUT = 2000;
  localparam int HOLD = 100;
  localparam int MARCH = 300;

  logic       clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       run_request = 1'b0;
  logic       bus_idle = 1'b0;
  logic [7:0] mbist_done = '0;
  logic [7:0] mbist_fail = '0;
  wire        ingress_stop;
  wire  [7:0] mbist_run;
  wire  [3:0] mbist_status;

  always #0.5 clk = ~clk;

  lcp_top_mbist dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .run_request  (run_request),
    .ingress_stop (ingress_stop),
    .bus_idle     (bus_idle),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status)
  );

  // Limits, in ps, from the constraints
  int bound_ps = -1;
  int tck_ps = -1;
  int clk_ps = -1;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("status_lead: %s", message);
  endfunction

  // Cycle count and the edges of each status bit
  longint cycle = 0;
  logic [3:0] status_before = '0;
  longint rise_cycle [4];
  longint fall_cycle [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample the status between edges, where it is stable
  always @(negedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (mbist_status[bit_index] && !status_before[bit_index]) rise_cycle[bit_index] = cycle;
      if (!mbist_status[bit_index] && status_before[bit_index]) fall_cycle[bit_index] = cycle;
    end
    status_before = mbist_status;
  end

  // Change inputs a quarter period after the edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.25;
  endtask

  // Wait for a condition on the status, or fail after TIMEOUT cycles. Return after the monitor has seen it.
  task automatic wait_status(logic [3:0] mask, logic [3:0] value, string what, output bit reached);
    reached = 1'b0;
    for (int waited = 0; waited < TIMEOUT; waited++) begin
      if ((mbist_status & mask) == value) begin
        reached = 1'b1;
        @(negedge clk);
        #0.01;
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("%s: MBIST_STATUS %b after %0d cycles", what, mbist_status, TIMEOUT));
  endtask

  // Partitions raise done with their fail flag when asked, and drop both the cycle after their run bit falls
  logic [7:0] report = '0;
  logic [7:0] failing = '0;

  always @(posedge clk) begin
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (!mbist_run[camera]) begin
        mbist_done[camera] <= 1'b0;
        mbist_fail[camera] <= 1'b0;
      end else if (report[camera]) begin
        mbist_done[camera] <= 1'b1;
        mbist_fail[camera] <= failing[camera];
      end
    end
  end

  // Write the run bit, with the top's point bus busy for a while after a write of 1
  task automatic start_test(int busy_cycles);
    bit reached;
    bus_idle = 1'b0;
    #0.37 run_request = 1'b1;
    wait_cycles(busy_cycles);
    bus_idle = 1'b1;
    for (int waited = 0; waited < TIMEOUT && mbist_run != 8'hFF; waited++) wait_cycles(1);
    if (mbist_run != 8'hFF) fail($sformatf("mbist_run %h after the write of 1", mbist_run));
  endtask

  // Each partition reports done a cycle after the one before, with its fail flag on the same edge
  task automatic report_done(logic [7:0] flags);
    failing = flags;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      report[camera] = 1'b1;
      wait_cycles(1);
    end
  endtask

  task automatic clear_run();
    #0.61 run_request = 1'b0;
    report = '0;
  endtask

  // A whole test with a failing SRAM: fail must rise ahead of done and fall after it
  task automatic failing_test(string label, logic [7:0] failing, output int lead, output int lag);
    bit reached;
    lead = -1;
    lag = -1;
    start_test(20);
    wait_cycles(MARCH);
    report_done(failing);
    wait_status(4'b0100, 4'b0100, {label, ": done"}, reached);
    if (!reached) return;
    if (!mbist_status[3]) fail($sformatf("%s: done without the fail flag", label));
    lead = int'(rise_cycle[2] - rise_cycle[3]);
    wait_cycles(HOLD);
    clear_run();
    wait_status(4'b1111, 4'b0000, {label, ": status clear after the write of 0"}, reached);
    if (!reached) return;
    lag = int'(fall_cycle[3] - fall_cycle[2]);
    $display("status_lead: %s: fail leads done by %0d cycles and stays %0d cycles after done falls", label, lead, lag);
  endtask

  // A passing test: done without fail
  task automatic passing_test();
    bit reached;
    longint fail_before = rise_cycle[3];
    start_test(5);
    wait_cycles(MARCH);
    report_done(8'h00);
    wait_status(4'b0100, 4'b0100, "passing test: done", reached);
    if (reached && (mbist_status[3] || rise_cycle[3] != fail_before)) fail("passing test: fail flag shown");
    wait_cycles(HOLD);
    clear_run();
    wait_status(4'b1111, 4'b0000, "passing test: status clear after the write of 0", reached);
    $display("status_lead: passing test: done without the fail flag");
  endtask

  // A test stopped by a write of 0 as soon as the fail flag shows, so that the next test starts from an abort
  task automatic aborted_test();
    bit reached;
    longint done_before = rise_cycle[2];
    start_test(10);
    wait_cycles(MARCH);
    report_done(8'h04);
    wait_status(4'b1000, 4'b1000, "aborted test: fail flag", reached);
    if (!reached) return;
    clear_run();
    wait_status(4'b1111, 4'b0000, "aborted test: status clear after the write of 0", reached);
    if (!reached) return;
    if (rise_cycle[2] == done_before) begin
      $display("status_lead: aborted test: fail flag shown for %0d cycles, done never shown", fall_cycle[3] - rise_cycle[3]);
    end else begin
      $display("status_lead: aborted test: fail flag shown for %0d cycles, done shown before the write of 0 took effect",
               fall_cycle[3] - rise_cycle[3]);
    end
  endtask

  initial begin
    int lead [2];
    int lag [2];
    int lead_min;
    int lag_min;
    int limit_ps;

    if (!$value$plusargs("bound_ps=%d", bound_ps) || !$value$plusargs("tck_ps=%d", tck_ps)
        || !$value$plusargs("clk_ps=%d", clk_ps)) begin
      $display("status_lead: +bound_ps, +tck_ps and +clk_ps are needed");
      $display("STATUS_LEAD FAIL");
      $finish;
    end
    limit_ps = bound_ps + tck_ps;
    $display("status_lead: crossing bound %0d ps, tck period %0d ps, clk period %0d ps", bound_ps, tck_ps, clk_ps);

    #10.25 reset_n = 1'b1;
    wait_cycles(10);

    failing_test("test with a failing SRAM", 8'h20, lead[0], lag[0]);
    aborted_test();
    wait_cycles(3);
    failing_test("test after the aborted one", 8'h81, lead[1], lag[1]);
    passing_test();

    // Judge the worst lead and lag against the bound plus a tck period
    lead_min = lead[0] < lead[1] ? lead[0] : lead[1];
    lag_min = lag[0] < lag[1] ? lag[0] : lag[1];
    if (lead_min * clk_ps <= limit_ps) begin
      fail($sformatf("fail leads done by %0d ps (clk cycles: %0d), not more than the bound of %0d ps plus a tck period of %0d ps",
                     lead_min * clk_ps, lead_min, bound_ps, tck_ps));
    end
    if (lag_min * clk_ps <= limit_ps) begin
      fail($sformatf("fail stays %0d ps (clk cycles: %0d) after done falls, not more than the bound of %0d ps plus a tck period of %0d ps",
                     lag_min * clk_ps, lag_min, bound_ps, tck_ps));
    end
    $display("status_lead: worst lead %0d ps, worst lag %0d ps, against %0d ps", lead_min * clk_ps, lag_min * clk_ps,
             limit_ps);
    $display("FIGURE status_fail_lead_cycles %0d", lead_min);
    if (failures == 0) $display("STATUS_LEAD PASS");
    else $display("STATUS_LEAD FAIL");
    $finish;
  end

endmodule
