// Ondesa-LCP top

module lcp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tvalid,
  output logic        pt_tready,
  output logic [63:0] dep_tdata,
  output logic        dep_tvalid,
  output logic        dep_tlast,
  input  logic        dep_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Reset synchronizers

  logic core_reset_n;
  logic ring_reset_n;

  lcp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  lcp_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Ring node and registers

  logic [8:0][7:0] ring_link_data;
  logic [8:0]      ring_link_valid;
  logic [8:0]      ring_link_sop;

  logic                 reg_valid;
  logic                 reg_write;
  logic [7:0]           reg_address;
  logic [7:0]           reg_write_data;
  logic [7:0]           reg_read_data;
  logic                 reg_known;
  logic [3:0]           mbist_status;
  logic [15:0]          unrouted_count;
  logic [7:0]           camera_enable;
  logic [7:0][1:0][7:0] edge_a;
  logic [7:0][1:0][7:0] edge_b;

  lcp_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .in_sop         (ring_in_sop),
    .out_data       (ring_link_data[0]),
    .out_valid      (ring_link_valid[0]),
    .out_sop        (ring_link_sop[0]),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known)
  );

  lcp_top_regs u_regs (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known),
    .mbist_status   (mbist_status),
    .unrouted_count (unrouted_count),
    .camera_enable  (camera_enable),
    .edge_a         (edge_a),
    .edge_b         (edge_b)
  );

  // Leave the ring from the last partition, so that every node adds exactly one cycle
  assign ring_out_data = ring_link_data[8];
  assign ring_out_valid = ring_link_valid[8];
  assign ring_out_sop = ring_link_sop[8];

  // TAP and memory test control

  logic       run_request;
  logic       tdr_select;
  logic       tdr_capture;
  logic       tdr_shift;
  logic [8:0] tdr_link;
  logic       ingress_stop;
  logic       bus_idle;
  logic [7:0] mbist_run;
  logic [7:0] mbist_done;
  logic [7:0] mbist_fail;

  lcp_top_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .run_request  (run_request),
    .mbist_status (mbist_status),
    .tdr_select   (tdr_select),
    .tdr_capture  (tdr_capture),
    .tdr_shift    (tdr_shift),
    .tdr_return   (tdr_link[0])
  );

  // Shift the result chain from TDI through u_cam7 down to u_cam0
  assign tdr_link[8] = tdi;

  lcp_top_mbist u_mbist (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .run_request  (run_request),
    .ingress_stop (ingress_stop),
    .bus_idle     (bus_idle),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status)
  );

  // Ingress and point bus

  logic [7:0]       launch_valid;
  logic [63:0]      launch_data;
  logic [7:0]       credit_return;
  logic             ingress_busy;
  logic [7:0]       cam_pt_valid;
  logic [3:0][63:0] column_data;
  logic [7:0]       cam_pt_credit;

  lcp_top_ingress u_ingress (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .pt_tdata       (pt_tdata),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready),
    .ingress_stop   (ingress_stop),
    .camera_enable  (camera_enable),
    .edge_a         (edge_a),
    .edge_b         (edge_b),
    .credit_return  (credit_return),
    .launch_valid   (launch_valid),
    .launch_data    (launch_data),
    .unrouted_count (unrouted_count),
    .ingress_busy   (ingress_busy)
  );

  lcp_top_bus u_bus (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .ingress_busy  (ingress_busy),
    .pt_valid      (cam_pt_valid),
    .column_data   (column_data),
    .pt_credit     (cam_pt_credit),
    .credit_return (credit_return),
    .bus_idle      (bus_idle)
  );

  // Merge chain and egress

  logic [7:0]       cam_dep_valid;
  logic [7:0][63:0] cam_dep_data;
  logic [7:0]       cam_dep_last;
  logic [7:0]       cam_dep_credit;
  logic [4:0]       chain_valid;
  logic [4:0][63:0] chain_data;
  logic [4:0]       chain_last;
  logic [4:0]       chain_credit;

  // Node 0 has no stream from the west
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = 64'd0;
  assign chain_last[0] = 1'b0;

  for (genvar column = 0; column < 4; column++) begin : g_merge
    lcp_top_merge u_merge (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .test_enable  (scan_en),
      .west_valid   (chain_valid[column]),
      .west_data    (chain_data[column]),
      .west_last    (chain_last[column]),
      .west_credit  (chain_credit[column]),
      .north_valid  (cam_dep_valid[column]),
      .north_data   (cam_dep_data[column]),
      .north_last   (cam_dep_last[column]),
      .north_credit (cam_dep_credit[column]),
      .south_valid  (cam_dep_valid[column + 4]),
      .south_data   (cam_dep_data[column + 4]),
      .south_last   (cam_dep_last[column + 4]),
      .south_credit (cam_dep_credit[column + 4]),
      .east_valid   (chain_valid[column + 1]),
      .east_data    (chain_data[column + 1]),
      .east_last    (chain_last[column + 1]),
      .east_credit  (chain_credit[column + 1])
    );
  end

  lcp_top_egress u_egress (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .merge_valid  (chain_valid[4]),
    .merge_data   (chain_data[4]),
    .merge_last   (chain_last[4]),
    .merge_credit (chain_credit[4]),
    .dep_tdata    (dep_tdata),
    .dep_tvalid   (dep_tvalid),
    .dep_tlast    (dep_tlast),
    .dep_tready   (dep_tready)
  );

  // Camera partitions

  // Scan pins pass straight through in the RTL. The top segments and lockup latches are stitched into the netlist
  // after synthesis.

  lcp_cam u_cam0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[0]),
    .pt_data        (column_data[0]),
    .pt_credit      (cam_pt_credit[0]),
    .dep_valid      (cam_dep_valid[0]),
    .dep_data       (cam_dep_data[0]),
    .dep_last       (cam_dep_last[0]),
    .dep_credit     (cam_dep_credit[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[0]),
    .ring_in_valid  (ring_link_valid[0]),
    .ring_in_sop    (ring_link_sop[0]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_valid (ring_link_valid[1]),
    .ring_out_sop   (ring_link_sop[1]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[1]),
    .tdr_tdo        (tdr_link[0]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[0]),
    .mbist_done     (mbist_done[0]),
    .mbist_fail     (mbist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  lcp_cam u_cam1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[1]),
    .pt_data        (column_data[1]),
    .pt_credit      (cam_pt_credit[1]),
    .dep_valid      (cam_dep_valid[1]),
    .dep_data       (cam_dep_data[1]),
    .dep_last       (cam_dep_last[1]),
    .dep_credit     (cam_dep_credit[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_valid  (ring_link_valid[1]),
    .ring_in_sop    (ring_link_sop[1]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_valid (ring_link_valid[2]),
    .ring_out_sop   (ring_link_sop[2]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[2]),
    .tdr_tdo        (tdr_link[1]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[1]),
    .mbist_done     (mbist_done[1]),
    .mbist_fail     (mbist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  lcp_cam u_cam2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[2]),
    .pt_data        (column_data[2]),
    .pt_credit      (cam_pt_credit[2]),
    .dep_valid      (cam_dep_valid[2]),
    .dep_data       (cam_dep_data[2]),
    .dep_last       (cam_dep_last[2]),
    .dep_credit     (cam_dep_credit[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_in_sop    (ring_link_sop[2]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_valid (ring_link_valid[3]),
    .ring_out_sop   (ring_link_sop[3]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[3]),
    .tdr_tdo        (tdr_link[2]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[2]),
    .mbist_done     (mbist_done[2]),
    .mbist_fail     (mbist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  lcp_cam u_cam3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[3]),
    .pt_data        (column_data[3]),
    .pt_credit      (cam_pt_credit[3]),
    .dep_valid      (cam_dep_valid[3]),
    .dep_data       (cam_dep_data[3]),
    .dep_last       (cam_dep_last[3]),
    .dep_credit     (cam_dep_credit[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_valid  (ring_link_valid[3]),
    .ring_in_sop    (ring_link_sop[3]),
    .ring_out_data  (ring_link_data[4]),
    .ring_out_valid (ring_link_valid[4]),
    .ring_out_sop   (ring_link_sop[4]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[4]),
    .tdr_tdo        (tdr_link[3]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[3]),
    .mbist_done     (mbist_done[3]),
    .mbist_fail     (mbist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  lcp_cam u_cam4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[4]),
    .pt_data        (column_data[0]),
    .pt_credit      (cam_pt_credit[4]),
    .dep_valid      (cam_dep_valid[4]),
    .dep_data       (cam_dep_data[4]),
    .dep_last       (cam_dep_last[4]),
    .dep_credit     (cam_dep_credit[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[7]),
    .ring_in_valid  (ring_link_valid[7]),
    .ring_in_sop    (ring_link_sop[7]),
    .ring_out_data  (ring_link_data[8]),
    .ring_out_valid (ring_link_valid[8]),
    .ring_out_sop   (ring_link_sop[8]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[5]),
    .tdr_tdo        (tdr_link[4]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[4]),
    .mbist_done     (mbist_done[4]),
    .mbist_fail     (mbist_fail[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  lcp_cam u_cam5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[5]),
    .pt_data        (column_data[1]),
    .pt_credit      (cam_pt_credit[5]),
    .dep_valid      (cam_dep_valid[5]),
    .dep_data       (cam_dep_data[5]),
    .dep_last       (cam_dep_last[5]),
    .dep_credit     (cam_dep_credit[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[6]),
    .ring_in_valid  (ring_link_valid[6]),
    .ring_in_sop    (ring_link_sop[6]),
    .ring_out_data  (ring_link_data[7]),
    .ring_out_valid (ring_link_valid[7]),
    .ring_out_sop   (ring_link_sop[7]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[6]),
    .tdr_tdo        (tdr_link[5]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[5]),
    .mbist_done     (mbist_done[5]),
    .mbist_fail     (mbist_fail[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  lcp_cam u_cam6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[6]),
    .pt_data        (column_data[2]),
    .pt_credit      (cam_pt_credit[6]),
    .dep_valid      (cam_dep_valid[6]),
    .dep_data       (cam_dep_data[6]),
    .dep_last       (cam_dep_last[6]),
    .dep_credit     (cam_dep_credit[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[5]),
    .ring_in_valid  (ring_link_valid[5]),
    .ring_in_sop    (ring_link_sop[5]),
    .ring_out_data  (ring_link_data[6]),
    .ring_out_valid (ring_link_valid[6]),
    .ring_out_sop   (ring_link_sop[6]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[7]),
    .tdr_tdo        (tdr_link[6]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[6]),
    .mbist_done     (mbist_done[6]),
    .mbist_fail     (mbist_fail[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  lcp_cam u_cam7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (cam_pt_valid[7]),
    .pt_data        (column_data[3]),
    .pt_credit      (cam_pt_credit[7]),
    .dep_valid      (cam_dep_valid[7]),
    .dep_data       (cam_dep_data[7]),
    .dep_last       (cam_dep_last[7]),
    .dep_credit     (cam_dep_credit[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_valid  (ring_link_valid[4]),
    .ring_in_sop    (ring_link_sop[4]),
    .ring_out_data  (ring_link_data[5]),
    .ring_out_valid (ring_link_valid[5]),
    .ring_out_sop   (ring_link_sop[5]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tdr_tdi        (tdr_link[8]),
    .tdr_tdo        (tdr_link[7]),
    .tdr_select     (tdr_select),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .mbist_run      (mbist_run[7]),
    .mbist_done     (mbist_done[7]),
    .mbist_fail     (mbist_fail[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

endmodule
