// Behavioural fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  int stuck_address = -1;
  logic [31:0] alias_pairs = '0;

  // Fill with arbitrary data, as the macro holds at power-up
  initial begin
    if (!$value$plusargs("sram_stuck=%h", stuck_address)) stuck_address = -1;
    if (!$value$plusargs("sram_alias=%h", alias_pairs)) alias_pairs = '0;
    for (int address = 0; address < 256; address++) begin
      mem[address] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // Read and write. The read data of a write cycle or of an idle cycle is not defined, so it
  // is scrambled to catch any use of it. With +sram_stuck=ADDRESS, bit 63 of that word reads
  // as 1. A pixel with fewer than four depths always holds 1 there, so only MBIST sees the fault.
  // With +sram_alias=YYXXYYXX, a write to address Y also writes address X, for each nonzero half.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      for (int pair = 0; pair < 2; pair++) begin
        if (alias_pairs[16 * pair +: 16] != 16'h0000 && addr_in == alias_pairs[16 * pair + 8 +: 8]) begin
          mem[alias_pairs[16 * pair +: 8]] <= wd_in;
        end
      end
      rd_out <= {$urandom, $urandom};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] | ((int'(addr_in) == stuck_address) ? 64'h8000_0000_0000_0000 : 64'h0);
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
