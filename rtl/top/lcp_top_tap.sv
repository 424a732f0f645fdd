// IEEE 1149.1 test access port

module lcp_top_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       run_request,
  input  logic [3:0] mbist_status,

  output logic       tdr_select,
  output logic       tdr_capture,
  output logic       tdr_shift,
  input  logic       tdr_return
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_0001;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_CTRL   = 4'b1000;
  localparam logic [3:0] INSTRUCTION_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_RESULT = 4'b1010;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  next_instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] idcode_shift;
  logic [7:0]  byte_shift;
  logic        bypass;
  logic [3:0]  status_tck;
  logic        data_out;

  // Step the controller on TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      next_instruction = INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      next_instruction = instruction_shift;
    end else begin
      next_instruction = instruction;
    end
  end

  // Reset directly from trst_n so the TAP resets with tck stopped
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state       <= TEST_LOGIC_RESET;
      instruction <= INSTRUCTION_IDCODE;
      run_request <= 1'b0;
      tdr_select  <= 1'b0;
      tdr_capture <= 1'b0;
      tdr_shift   <= 1'b0;
    end else begin
      state       <= next_state;
      instruction <= next_instruction;
      if (state == TEST_LOGIC_RESET) begin
        run_request <= 1'b0;
      end else if (state == UPDATE_DR && instruction == INSTRUCTION_CTRL) begin
        run_request <= byte_shift[0];
      end
      tdr_select  <= next_instruction == INSTRUCTION_RESULT;
      tdr_capture <= next_state == CAPTURE_DR;
      tdr_shift   <= next_state == SHIFT_DR;
    end
  end

  // Shift the instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Bring the MBIST status into tck
  lcp_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (tck),
    .reset_n  (1'b1),
    .data_in  (mbist_status),
    .data_out (status_tck)
  );

  // Capture and shift the data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass       <= 1'b0;
      byte_shift   <= instruction == INSTRUCTION_STATUS ? {4'd0, status_tck} : {7'd0, run_request};
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass       <= tdi;
      byte_shift   <= {tdi, byte_shift[7:1]};
    end
  end

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE: data_out = idcode_shift[0];
      INSTRUCTION_CTRL:   data_out = byte_shift[0];
      INSTRUCTION_STATUS: data_out = byte_shift[0];
      INSTRUCTION_RESULT: data_out = tdr_return;
      default:            data_out = bypass;
    endcase
  end

  // Launch TDO on the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
