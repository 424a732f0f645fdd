// Partition memory test engine

module lcp_cam_mbist (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        front_idle,
  input  logic        insert_idle,
  input  logic        retire_idle,
  input  logic        clear_busy,
  input  logic        clear_done,
  output logic        admit_enable,
  output logic        discard_start,
  output logic        flush,
  output logic        drain_start,
  output logic        draining,
  output logic        retire_hold,
  output logic        retire_flush,
  output logic        window_reset,
  output logic        clear_start,
  output logic        mbist_active,
  output logic        mbist_running,

  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_address,
  output logic        bist_background,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [7:0]  bist_mismatch,

  output logic [71:0] mbist_result
);

  // Cycles from a read on the bist bus to its registered mismatch
  localparam int COMPARE_LATENCY = 3;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_SELECT,
    TEST_MARCH,
    TEST_FINISH,
    TEST_DESELECT,
    TEST_CLEAR,
    TEST_DONE
  } test_state_t;

  test_state_t test_state;
  logic        run;
  logic        run_delayed;
  logic        testing;
  logic [2:0]  guard;
  logic        quiet;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;
  logic        clear_results;
  logic        march_complete;
  logic        element_single;
  logic        element_down;
  logic        operation_read;
  logic        operation_bit;
  logic        last_operation;
  logic        last_address;
  logic        last_element;

  logic [7:0]  address_delay [COMPARE_LATENCY];
  logic        compare_delay [COMPARE_LATENCY];
  logic [7:0]  fail;
  logic [7:0]  first_address [8];

  // Capture the run port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run         <= 1'b0;
      run_delayed <= 1'b0;
    end else begin
      run         <= mbist_run;
      run_delayed <= run;
    end
  end

  assign quiet = front_idle && insert_idle && retire_idle && !clear_busy;

  // Decode the March C- element
  assign element_single = element == 3'd0 || element == 3'd5;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign operation_read = element_single ? element[2] : !phase;
  assign operation_bit  = element_single ? 1'b0 : (element == 3'd2 || element == 3'd4) ^ phase;
  assign last_operation = element_single || phase;
  assign last_address   = address == 8'hFF;
  assign last_element   = element == 3'd5;

  // Sequence the test
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_state     <= TEST_IDLE;
      guard          <= 3'd0;
      admit_enable   <= 1'b1;
      retire_hold    <= 1'b0;
      retire_flush   <= 1'b0;
      window_reset   <= 1'b0;
      clear_start    <= 1'b0;
      bist_select    <= 1'b0;
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      march_complete <= 1'b0;
      testing        <= 1'b0;
      element        <= 3'd0;
      phase          <= 1'b0;
      address        <= 8'h00;
    end else begin
      retire_flush  <= 1'b0;
      window_reset  <= 1'b0;
      clear_start   <= 1'b0;

      case (test_state)
        TEST_IDLE: begin
          guard          <= 3'd0;
          march_complete <= 1'b0;
          testing        <= 1'b0;
          if (run) begin
            retire_hold <= 1'b1;
            test_state  <= TEST_DRAIN;
          end
        end

        // Let the packet in progress and every point in flight finish. The
        // idle flags must hold for four cycles, so that a word passing
        // between two units is not missed.
        TEST_DRAIN: begin
          guard <= quiet ? guard + 3'd1 : 3'd0;
          if (quiet && guard == 3'd3) begin
            admit_enable <= 1'b0;
            guard        <= 3'd0;
            if (run) begin
              bist_select <= 1'b1;
              testing     <= 1'b1;
              test_state  <= TEST_SELECT;
            end else begin
              retire_flush  <= 1'b1;
              window_reset  <= 1'b1;
              clear_start   <= 1'b1;
              test_state    <= TEST_CLEAR;
            end
          end
        end

        TEST_SELECT: begin
          guard <= guard + 3'd1;
          if (guard == 3'd2) begin
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= 8'h00;
            test_state <= TEST_MARCH;
          end
        end

        TEST_MARCH: begin
          guard <= 3'd0;
          if (!run || (last_element && last_address && last_operation)) begin
            test_state <= TEST_FINISH;
          end
          if (last_element && last_address && last_operation) begin
            march_complete <= 1'b1;
          end
          if (last_operation) begin
            phase   <= 1'b0;
            address <= address + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end

        // Wait for the last compare, then hold ce low around the select change
        TEST_FINISH: begin
          guard <= guard + 3'd1;
          if (guard == 3'd5) begin
            guard       <= 3'd0;
            bist_select <= 1'b0;
            test_state  <= TEST_DESELECT;
          end
        end

        TEST_DESELECT: begin
          guard <= guard + 3'd1;
          if (guard == 3'd2) begin
            retire_flush <= 1'b1;
            window_reset <= 1'b1;
            clear_start  <= 1'b1;
            test_state   <= TEST_CLEAR;
          end
        end

        // Report done only for a March that ran to its end in this pass. A run bit that was written 0 and then 1
        // again during the drain or the clear starts a new drain and test instead.
        TEST_CLEAR: begin
          if (clear_done) begin
            admit_enable <= 1'b1;
            retire_hold  <= 1'b0;
            if (run && march_complete) begin
              mbist_done <= 1'b1;
              mbist_fail <= |fail;
              test_state <= TEST_DONE;
            end else begin
              test_state <= TEST_IDLE;
            end
          end
        end

        default: begin
          if (!run) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            test_state <= TEST_IDLE;
          end
        end
      endcase

      // Forget a finished March once the run bit falls, so that a new write of 1 gets a test of its own
      if (!run) begin
        march_complete <= 1'b0;
      end
    end
  end

  // Mark the words in the FIFO for discard in the cycle after the edge that samples the run bit low during a test or
  // drain, so that the front counts the words written up to that edge. A word written on the next edge came after
  // the write of 0 and is taken once the window is cleared.
  assign discard_start = run_delayed && !run && test_state != TEST_IDLE;

  assign drain_start   = test_state == TEST_IDLE && run;
  assign draining      = test_state == TEST_DRAIN;
  assign mbist_active  = test_state != TEST_IDLE;
  assign mbist_running = mbist_active && !mbist_done;
  assign clear_results = test_state == TEST_SELECT;

  // Discard every word that reaches the FIFO head from the test start until the run bit falls, because the top
  // still delivers its point bus while the partitions test
  assign flush = testing && run;

  // Issue one operation a cycle to all eight banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_ce      <= test_state == TEST_MARCH;
      bist_we      <= test_state == TEST_MARCH && !operation_read;
      bist_compare <= test_state == TEST_MARCH && operation_read;
    end
  end

  // Count up in every element and invert the address for the descending ones
  always_ff @(posedge clk) begin
    bist_address    <= element_down ? ~address : address;
    bist_background <= operation_bit;
    bist_expect     <= operation_bit;
  end

  // Line up each read with its mismatch
  always_ff @(posedge clk) begin
    address_delay[0] <= bist_address;
    compare_delay[0] <= bist_compare;
    for (int stage = 1; stage < COMPARE_LATENCY; stage++) begin
      address_delay[stage] <= address_delay[stage-1];
      compare_delay[stage] <= compare_delay[stage-1];
    end
  end

  // Keep the first failing address of each bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!reset_n || clear_results) begin
        fail[bank]          <= 1'b0;
        first_address[bank] <= 8'h00;
      end else if (bist_mismatch[bank] && compare_delay[COMPARE_LATENCY-1] && !fail[bank]) begin
        fail[bank]          <= 1'b1;
        first_address[bank] <= address_delay[COMPARE_LATENCY-1];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mbist_result[9*bank]        = fail[bank];
      mbist_result[9*bank+1 +: 8] = first_address[bank];
    end
  end

endmodule
