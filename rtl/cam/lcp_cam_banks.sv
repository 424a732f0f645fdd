// Depth banks and their schedule

module lcp_cam_banks (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,

  input  logic            clear_busy,
  input  logic [7:0]      clear_address,

  input  logic            insert_read_valid,
  input  logic [2:0]      insert_read_bank,
  input  logic [7:0]      insert_read_address,
  input  logic [7:0]      insert_write_reserve,
  input  logic            insert_write_valid,
  input  logic [7:0]      insert_write_address,
  input  logic [63:0]     insert_write_data,
  output logic [7:0]      bank_busy,

  input  logic [7:0]      retire_request,
  input  logic [7:0]      retire_write,
  input  logic [7:0][7:0] retire_address,
  output logic [7:0]      retire_grant,

  output logic [7:0][63:0] bank_read_data,

  input  logic            bist_select,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_address,
  input  logic            bist_background,
  input  logic            bist_compare,
  input  logic            bist_expect,
  output logic [7:0]      bist_mismatch
);

  logic [7:0]       write_slot;
  logic [7:0]       write_here;
  logic [7:0]       read_here;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_address;
  logic [7:0][63:0] bank_write_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    // Give the bank to the insert write, then retire, then the insert read
    assign write_slot[b]   = insert_write_reserve[b];
    assign write_here[b]   = write_slot[b] & insert_write_valid;
    assign bank_busy[b]    = clear_busy | write_slot[b] | retire_request[b];
    assign retire_grant[b] = retire_request[b] & ~write_slot[b] & ~clear_busy;
    assign read_here[b]    = insert_read_valid & (insert_read_bank == 3'(b)) & ~bank_busy[b];

    // Drive the collar from the winner
    assign bank_ce[b] = clear_busy | write_here[b] | retire_grant[b] | read_here[b];
    assign bank_we[b] = clear_busy | write_here[b] | (retire_grant[b] & retire_write[b]);

    always_comb begin
      if (clear_busy) begin
        bank_address[b] = clear_address;
      end else if (write_slot[b]) begin
        bank_address[b] = insert_write_address;
      end else if (retire_request[b]) begin
        bank_address[b] = retire_address[b];
      end else begin
        bank_address[b] = insert_read_address;
      end
    end

    // Write an empty word unless the insert write owns the bank
    assign bank_write_data[b] = insert_write_data | {64{~write_slot[b] | clear_busy}};

    lcp_sram u_sram (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .func_ce         (bank_ce[b]),
      .func_we         (bank_we[b]),
      .func_address    (bank_address[b]),
      .func_write_data (bank_write_data[b]),
      .func_read_data  (bank_read_data[b]),
      .bist_select     (bist_select),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_mismatch   (bist_mismatch[b])
    );

    // A read that reaches a busy bank would be lost
    read_wins : assert property (@(posedge clk)
      !reset_n || !(insert_read_valid && insert_read_bank == 3'(b)) || !bank_busy[b]);

  end

endmodule
