// Sequential cell models for shift simulation

// The kit's models update a flop's output in the active region, so in a simulation without delays a flop behind a
// deeper clock buffer samples its neighbour's new value. These models update through nonblocking assignments and
// take the place of the kit's sequential models. The run script writes a copy for each threshold flavour.

`timescale 1ns/10ps

// A scan flop also keeps the value that it takes at the probe edges, which the run script passes as plusargs, and
// prints them after the last one. The edges are counted in the model because Verilator allows no delays inside the
// partition's separately built block. An edge at time 0 is ignored, because no shift edge comes before 5 ns. That block
// first evaluates with the random value of its own clock port, before the bench's clock reaches it, and a gated clock
// inside it can then rise at time 0.
`define SCAN_FLOP(name, edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  bit started = 1'b0; \
  bit [31:0] until_probe; \
  bit [31:0] probe_period; \
  bit [31:0] probe_count; \
  bit [31:0] probe_index; \
  bit [31:0] probe; \
  always @(edge CLK) begin \
    if (!started) begin \
      if ($time != 0) begin \
        started = 1'b1; \
        probe_index = '0; \
        probe = '0; \
        if (!$value$plusargs("probe_start=%d", until_probe)) until_probe = '0; \
        if (!$value$plusargs("probe_period=%d", probe_period)) probe_period = '0; \
        if (!$value$plusargs("probe_count=%d", probe_count)) probe_count = '0; \
      end \
    end \
    if (started) begin \
      QN <= ~(SE ? SI : D); \
      if (until_probe == 32'd1) begin \
        probe[probe_index[4:0]] = ~(SE ? SI : D); \
        probe_index = probe_index + 32'd1; \
        until_probe = probe_index == probe_count ? '0 : probe_period; \
        if (probe_index == probe_count) $display("probe %m %0d", probe); \
      end else if (until_probe != '0) begin \
        until_probe = until_probe - 32'd1; \
      end \
    end \
  end \
endmodule

`define FLOP_QN(name, edge) \
module name (output reg QN, input D, input CLK); \
  always @(edge CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge) \
module name (output reg Q, input D, input CLK); \
  always @(edge CLK) Q <= D; \
endmodule

`define LATCH(name, open) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK == open) Q <= D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Set at SETN low, which wins over RESETN as in the cell's Liberty
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
