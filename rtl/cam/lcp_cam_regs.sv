// Partition register file

module lcp_cam_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [7:0]  reg_write_data,
  output logic [7:0]  reg_read_data,
  output logic        reg_known,

  input  logic        clear_busy,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] drop_count,
  input  logic [15:0] cull_count,

  output logic [15:0] fg_threshold,
  output logic [3:0]  fill_min
);

  localparam logic [7:0] ADDRESS_STATUS         = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD_LOW  = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD_HIGH = 8'h02;
  localparam logic [7:0] ADDRESS_FILL_MIN       = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_LOW       = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_HIGH      = 8'h05;
  localparam logic [7:0] ADDRESS_CULL_LOW       = 8'h06;
  localparam logic [7:0] ADDRESS_CULL_HIGH      = 8'h07;
  localparam logic [7:0] ADDRESS_SCRATCH        = 8'h08;

  logic [7:0] fill_min_register;
  logic [7:0] scratch;
  logic       write_enable;

  assign write_enable = reg_valid && reg_write;

  // Write the RW registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fg_threshold      <= 16'h0032;
      fill_min_register <= 8'h05;
      scratch           <= 8'h00;
    end else if (write_enable) begin
      case (reg_address)
        ADDRESS_THRESHOLD_LOW:  fg_threshold[7:0]  <= reg_write_data;
        ADDRESS_THRESHOLD_HIGH: fg_threshold[15:8] <= reg_write_data;
        ADDRESS_FILL_MIN:       fill_min_register  <= reg_write_data;
        ADDRESS_SCRATCH:        scratch            <= reg_write_data;
        default: ;
      endcase
    end
  end

  // Clamp to four bits, since every value of 9 or more disables the fill
  assign fill_min = fill_min_register > 8'd15 ? 4'd15 : fill_min_register[3:0];

  // Select the read data
  always_comb begin
    reg_known     = 1'b1;
    reg_read_data = 8'h00;
    case (reg_address)
      ADDRESS_STATUS:         reg_read_data = {4'd0, mbist_fail, mbist_done, mbist_running, clear_busy};
      ADDRESS_THRESHOLD_LOW:  reg_read_data = fg_threshold[7:0];
      ADDRESS_THRESHOLD_HIGH: reg_read_data = fg_threshold[15:8];
      ADDRESS_FILL_MIN:       reg_read_data = fill_min_register;
      ADDRESS_DROP_LOW:       reg_read_data = drop_count[7:0];
      ADDRESS_DROP_HIGH:      reg_read_data = drop_count[15:8];
      ADDRESS_CULL_LOW:       reg_read_data = cull_count[7:0];
      ADDRESS_CULL_HIGH:      reg_read_data = cull_count[15:8];
      ADDRESS_SCRATCH:        reg_read_data = scratch;
      default:                reg_known     = 1'b0;
    endcase
  end

endmodule
