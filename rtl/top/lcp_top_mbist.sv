// Top memory test control

module lcp_top_mbist (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       run_request,
  output logic       ingress_stop,
  input  logic       bus_idle,

  output logic [7:0] mbist_run,
  input  logic [7:0] mbist_done,
  input  logic [7:0] mbist_fail,

  output logic [3:0] mbist_status
);

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_DRAIN,
    CONTROL_RUN
  } control_state_t;

  // Cycles by which fail leads done and trails it in MBIST_STATUS. The bits cross into tck apart, bounded at 1 ns each,
  // so the lead must exceed 1 ns and a tck period of 20 ns.
  localparam int FAIL_LEAD = 32;

  control_state_t control_state;
  logic           run;
  logic [7:0]     done_captured;
  logic [7:0]     fail_captured;
  logic           all_done;
  logic [5:0]     settle;
  logic           settled;
  logic           fail_held;
  logic [2:0]     idle_count;

  // Bring the run bit into clk
  lcp_sync u_run_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (run_request),
    .data_out (run)
  );

  // Capture the partition flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_captured <= 8'h00;
      fail_captured <= 8'h00;
    end else begin
      done_captured <= mbist_done;
      fail_captured <= mbist_fail;
    end
  end

  // Stop the ingress and start the partitions, which discard what the point bus still delivers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_state <= CONTROL_IDLE;
      ingress_stop  <= 1'b0;
      mbist_run     <= 8'h00;
      idle_count    <= 3'd0;
    end else begin
      case (control_state)
        CONTROL_IDLE: begin
          idle_count <= 3'd0;
          if (run) begin
            ingress_stop  <= 1'b1;
            mbist_run     <= 8'hFF;
            control_state <= CONTROL_DRAIN;
          end
        end

        // Hold the partitions' run bit until the bus has been idle for eight cycles, more than a word needs from the
        // ingress register to the last bus stage, even when the run bit has been cleared. A partition discards every
        // word that it has not admitted by the time its test starts or its run bit falls.
        CONTROL_DRAIN: begin
          idle_count <= bus_idle ? idle_count + 3'd1 : 3'd0;
          if (bus_idle && idle_count == 3'd7) begin
            control_state <= CONTROL_RUN;
          end
        end

        default: begin
          if (!run) begin
            mbist_run     <= 8'h00;
            ingress_stop  <= 1'b0;
            control_state <= CONTROL_IDLE;
          end
        end
      endcase
    end
  end

  // Count the fail flag's lead over done, up while every partition is done and down after
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_done  <= 1'b0;
      settle    <= 6'd0;
      fail_held <= 1'b0;
    end else begin
      all_done <= control_state == CONTROL_RUN && &done_captured;
      if (all_done && !settled) begin
        settle <= settle + 6'd1;
      end else if (!all_done && settle != 6'd0) begin
        settle <= settle - 6'd1;
      end
      if (all_done && |fail_captured) begin
        fail_held <= 1'b1;
      end else if (!all_done && settle == 6'd0) begin
        fail_held <= 1'b0;
      end
    end
  end

  assign settled = settle == 6'(FAIL_LEAD);

  // Report status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_status <= 4'd0;
    end else begin
      mbist_status[0] <= control_state == CONTROL_DRAIN;
      mbist_status[1] <= control_state != CONTROL_IDLE && !(all_done && settled);
      mbist_status[2] <= all_done && settled;
      mbist_status[3] <= fail_held;
    end
  end

endmodule
