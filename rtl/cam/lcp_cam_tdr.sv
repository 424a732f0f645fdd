// Partition MBIST result segment

module lcp_cam_tdr (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdr_tdi,
  output logic        tdr_tdo,
  input  logic        tdr_select,
  input  logic        tdr_capture,
  input  logic        tdr_shift,

  input  logic        mbist_done,
  input  logic [71:0] mbist_result
);

  logic        done_tck;
  logic [71:0] segment;

  // Bring the done flag into tck
  lcp_sync u_done_sync (
    .clk      (tck),
    .reset_n  (trst_n),
    .data_in  (mbist_done),
    .data_out (done_tck)
  );

  // Capture the held result, or zeros before the test is done
  always_ff @(posedge tck) begin
    if (tdr_select && tdr_capture) begin
      segment <= done_tck ? mbist_result : 72'd0;
    end else if (tdr_select && tdr_shift) begin
      segment <= {tdr_tdi, segment[71:1]};
    end
  end

  assign tdr_tdo = segment[0];

endmodule
