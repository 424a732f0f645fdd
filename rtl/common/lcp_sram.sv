// SRAM with test collar

module lcp_sram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_address,
  input  logic [63:0] func_write_data,
  output logic [63:0] func_read_data,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        macro_clk;

  logic        compare_access;
  logic        compare_expect_access;
  logic        compare_read;
  logic        compare_expect_read;

  // Select and register the macro inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (bist_select) begin
      macro_ce <= bist_ce;
      macro_we <= bist_we;
    end else begin
      macro_ce <= func_ce;
      macro_we <= func_we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_select) begin
      macro_address    <= bist_address;
      macro_write_data <= {64{bist_background}};
    end else begin
      macro_address    <= func_address;
      macro_write_data <= func_write_data;
    end
  end

  // Gate the macro clock with the registered enable
  lcp_icg u_icg (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  assign func_read_data = macro_read_data;

  // Follow a test read to its data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_access <= 1'b0;
      compare_read   <= 1'b0;
    end else begin
      compare_access <= bist_select & bist_ce & ~bist_we & bist_compare;
      compare_read   <= compare_access;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect_access <= bist_expect;
    compare_expect_read   <= compare_expect_access;
  end

  // Compare the read word with its background
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= compare_read & (macro_read_data != {64{compare_expect_read}});
    end
  end

endmodule
