// Top register file

module lcp_top_regs (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [7:0]           reg_address,
  input  logic [7:0]           reg_write_data,
  output logic [7:0]           reg_read_data,
  output logic                 reg_known,

  input  logic [3:0]           mbist_status,
  input  logic [15:0]          unrouted_count,

  output logic [7:0]           camera_enable,
  output logic [7:0][1:0][7:0] edge_a,
  output logic [7:0][1:0][7:0] edge_b
);

  localparam logic [7:0] ADDRESS_STATUS        = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE        = 8'h01;
  localparam logic [7:0] ADDRESS_UNROUTED_LOW  = 8'h02;
  localparam logic [7:0] ADDRESS_UNROUTED_HIGH = 8'h03;
  localparam logic [7:0] ADDRESS_SCRATCH       = 8'h04;

  logic [7:0] scratch;
  logic [7:0] coefficient [32];
  logic       edge_address;
  logic [4:0] edge_index;
  logic       write_enable;

  // Map 0x10 to 0x2F onto the coefficient store
  assign edge_address = reg_address >= 8'h10 && reg_address < 8'h30;
  assign edge_index   = {reg_address[5], reg_address[3:0]};
  assign write_enable = reg_valid && reg_write;

  // Write the RW registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      camera_enable <= 8'hFF;
      scratch       <= 8'h00;
    end else if (write_enable && reg_address == ADDRESS_ENABLE) begin
      camera_enable <= reg_write_data;
    end else if (write_enable && reg_address == ADDRESS_SCRATCH) begin
      scratch <= reg_write_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (!reset_n) begin
        coefficient[index] <= 8'h00;
      end else if (write_enable && edge_address && edge_index == 5'(index)) begin
        coefficient[index] <= reg_write_data;
      end
    end
  end

  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      edge_a[camera][0] = coefficient[4*camera];
      edge_b[camera][0] = coefficient[4*camera+1];
      edge_a[camera][1] = coefficient[4*camera+2];
      edge_b[camera][1] = coefficient[4*camera+3];
    end
  end

  // Select the read data
  always_comb begin
    reg_known     = 1'b1;
    reg_read_data = 8'h00;
    if (edge_address) begin
      reg_read_data = coefficient[edge_index];
    end else begin
      case (reg_address)
        ADDRESS_STATUS:        reg_read_data = {4'd0, mbist_status};
        ADDRESS_ENABLE:        reg_read_data = camera_enable;
        ADDRESS_UNROUTED_LOW:  reg_read_data = unrouted_count[7:0];
        ADDRESS_UNROUTED_HIGH: reg_read_data = unrouted_count[15:8];
        ADDRESS_SCRATCH:       reg_read_data = scratch;
        default:               reg_known     = 1'b0;
      endcase
    end
  end

endmodule
