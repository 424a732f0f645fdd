// Unknown-value probe on one control output

`timescale 1ns/1ps

module reset_x_probe #(
  parameter PREFIX = "",
  parameter NAME = "",
  parameter CLOCK = "",
  parameter bit FALLING = 1'b0
) (
  input  logic clock,
  input  logic armed,
  input  logic value,
  output logic unknown_seen
);

  int samples = 0;
  real first_time = 0.0;
  logic first_value;

  initial unknown_seen = 1'b0;

  function automatic string label();
    if (PREFIX == "") return $sformatf("%0s", NAME);
    return $sformatf("%0s.%0s", PREFIX, NAME);
  endfunction

  // Sample shortly after each active edge, once the domain is out of reset
  always @(clock) begin
    #0.25;
    if (armed && clock == !FALLING) begin
      samples++;
      if ($isunknown(value) && !unknown_seen) begin
        unknown_seen = 1'b1;
        first_time = $realtime;
        first_value = value;
        $display("[%0.2f ns] unknown control output %s = %b", $realtime, label(), value);
      end
    end
  end

  final begin
    if (samples == 0) begin
      $display("control %s %s never sampled", label(), CLOCK);
    end else if (unknown_seen) begin
      $display("control %s %s unknown from %0.2f ns, first value %b, %0d samples", label(), CLOCK, first_time,
               first_value, samples);
    end else begin
      $display("control %s %s known in %0d samples", label(), CLOCK, samples);
    end
  end

endmodule
