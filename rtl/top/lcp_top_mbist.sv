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

  control_state_t control_state;
  logic           run;
  logic [7:0]     done_captured;
  logic [7:0]     fail_captured;
  logic           all_done;
  logic           all_done_delayed;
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

  // Stop the ingress, drain the point bus, then start the partitions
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
            control_state <= CONTROL_DRAIN;
          end
        end

        // Require eight idle cycles, more than a word needs from the ingress
        // register to the last bus stage. Start the partitions even when the
        // run bit has been cleared, so that every drain ends with a clear.
        CONTROL_DRAIN: begin
          idle_count <= bus_idle ? idle_count + 3'd1 : 3'd0;
          if (bus_idle && idle_count == 3'd7) begin
            mbist_run     <= 8'hFF;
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

  // Report status with the fail flag settled a cycle ahead of done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_done         <= 1'b0;
      all_done_delayed <= 1'b0;
      mbist_status     <= 4'd0;
    end else begin
      all_done         <= control_state == CONTROL_RUN && &done_captured;
      all_done_delayed <= all_done;
      mbist_status[0]  <= control_state == CONTROL_DRAIN;
      mbist_status[1]  <= control_state == CONTROL_RUN && !all_done_delayed;
      mbist_status[2]  <= all_done_delayed && all_done;
      mbist_status[3]  <= all_done && |fail_captured;
    end
  end

endmodule
