// Camera partition

module lcp_cam #(
  parameter int REPLAY_DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pt_valid,
  input  logic [63:0] pt_data,
  output logic        pt_credit,

  output logic        dep_valid,
  output logic [63:0] dep_data,
  output logic        dep_last,
  input  logic        dep_credit,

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
  input  logic        tdr_tdi,
  output logic        tdr_tdo,
  input  logic        tdr_select,
  input  logic        tdr_capture,
  input  logic        tdr_shift,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Resets

  logic reset_n;
  logic ring_reset_n;

  lcp_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  lcp_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Register ring and registers

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [7:0]  reg_write_data;
  logic [7:0]  reg_read_data;
  logic        reg_known;
  logic [15:0] fg_threshold;
  logic [3:0]  fill_min;
  logic [15:0] drop_count;
  logic [15:0] cull_count;

  lcp_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .in_sop         (ring_in_sop),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .out_sop        (ring_out_sop),
    .clk            (clk),
    .core_reset_n   (reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known)
  );

  logic mbist_running;
  logic clear_busy;

  lcp_cam_regs u_regs (
    .clk            (clk),
    .reset_n        (reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known),
    .clear_busy     (clear_busy),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .drop_count     (drop_count),
    .cull_count     (cull_count),
    .fg_threshold   (fg_threshold),
    .fill_min       (fill_min)
  );

  // Front: input FIFO, projection and cull

  logic        admit_enable;
  logic        discard_start;
  logic        fifo_flush;
  logic        drain_start;
  logic        draining;
  logic        retire_hold;
  logic [5:0]  replay_free;
  logic [2:0]  marker_free;
  logic        credit_start;
  logic        window_reset;
  logic        front_idle;
  logic        point_valid;
  logic [7:0]  point_column;
  logic [15:0] point_depth;
  logic [2:0]  point_bank;
  logic [7:0]  point_address;
  logic        marker_valid;
  logic [7:0]  marker_column;
  logic [15:0] marker_slice;
  logic [2:0]  marker_camera;

  lcp_cam_front u_front (
    .clk           (clk),
    .reset_n       (reset_n),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .pt_credit     (pt_credit),
    .admit_enable  (admit_enable),
    .discard_start (discard_start),
    .flush         (fifo_flush),
    .drain_start   (drain_start),
    .draining      (draining),
    .replay_free   (replay_free),
    .marker_free   (marker_free),
    .credit_start  (credit_start),
    .window_reset  (window_reset),
    .front_idle    (front_idle),
    .drop_count    (drop_count),
    .cull_count    (cull_count),
    .point_valid   (point_valid),
    .point_column  (point_column),
    .point_row     (),
    .point_depth   (point_depth),
    .point_bank    (point_bank),
    .point_address (point_address),
    .marker_valid  (marker_valid),
    .marker_column (marker_column),
    .marker_slice  (marker_slice),
    .marker_camera (marker_camera)
  );

  // Insert engine

  logic             slot_free_valid;
  logic [7:0]       slot_free_column;
  logic [7:0]       bank_busy;
  logic [7:0][63:0] bank_read_data;
  logic             read_valid;
  logic [2:0]       read_bank;
  logic [7:0]       read_address;
  logic [7:0]       write_reserve;
  logic             write_valid;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic             insert_idle;
  logic             marker_execute_valid;
  logic [7:0]       marker_execute_column;
  logic [15:0]      marker_execute_slice;
  logic [2:0]       marker_execute_camera;

  lcp_cam_insert #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_insert (
    .clk                   (clk),
    .reset_n               (reset_n),
    .clear_busy            (clear_busy),
    .drain                 (retire_hold),
    .point_valid           (point_valid),
    .point_column          (point_column),
    .point_depth           (point_depth),
    .point_bank            (point_bank),
    .point_address         (point_address),
    .marker_valid          (marker_valid),
    .marker_column         (marker_column),
    .marker_slice          (marker_slice),
    .marker_camera         (marker_camera),
    .slot_free_valid       (slot_free_valid),
    .slot_free_column      (slot_free_column),
    .bank_busy             (bank_busy),
    .bank_read_data        (bank_read_data),
    .read_valid            (read_valid),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .write_reserve         (write_reserve),
    .write_valid           (write_valid),
    .write_address         (write_address),
    .write_data            (write_data),
    .replay_free           (replay_free),
    .marker_free           (marker_free),
    .insert_idle           (insert_idle),
    .marker_execute_valid  (marker_execute_valid),
    .marker_execute_column (marker_execute_column),
    .marker_execute_slice  (marker_execute_slice),
    .marker_execute_camera (marker_execute_camera)
  );

  // Window clear

  logic [7:0] clear_address;
  logic       clear_done;
  logic       clear_start;

  lcp_cam_clear u_clear (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .clear_address (clear_address),
    .clear_done    (clear_done),
    .credit_start  (credit_start)
  );

  // Banks

  logic [7:0]      retire_request;
  logic [7:0]      retire_write;
  logic [7:0][7:0] retire_address;
  logic [7:0]      retire_grant;
  logic            bist_select;
  logic            bist_ce;
  logic            bist_we;
  logic [7:0]      bist_address;
  logic            bist_background;
  logic            bist_compare;
  logic            bist_expect;
  logic [7:0]      bist_mismatch;

  lcp_cam_banks u_banks (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (scan_en),
    .clear_busy           (clear_busy),
    .clear_address        (clear_address),
    .insert_read_valid    (read_valid),
    .insert_read_bank     (read_bank),
    .insert_read_address  (read_address),
    .insert_write_reserve (write_reserve),
    .insert_write_valid   (write_valid),
    .insert_write_address (write_address),
    .insert_write_data    (write_data),
    .bank_busy            (bank_busy),
    .retire_request       (retire_request),
    .retire_write         (retire_write),
    .retire_address       (retire_address),
    .retire_grant         (retire_grant),
    .bank_read_data       (bank_read_data),
    .bist_select          (bist_select),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_address         (bist_address),
    .bist_background      (bist_background),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_mismatch        (bist_mismatch)
  );

  // Retire and output

  logic retire_flush;
  logic retire_idle;

  lcp_cam_retire u_retire (
    .clk                   (clk),
    .reset_n               (reset_n),
    .test_enable           (scan_en),
    .marker_execute_valid  (marker_execute_valid),
    .marker_execute_column (marker_execute_column),
    .marker_execute_slice  (marker_execute_slice),
    .marker_execute_camera (marker_execute_camera),
    .retire_request        (retire_request),
    .retire_write          (retire_write),
    .retire_address        (retire_address),
    .retire_grant          (retire_grant),
    .bank_read_data        (bank_read_data),
    .slot_free_valid       (slot_free_valid),
    .slot_free_column      (slot_free_column),
    .fg_threshold          (fg_threshold),
    .fill_min              (fill_min),
    .retire_hold           (retire_hold),
    .retire_flush          (retire_flush),
    .retire_idle           (retire_idle),
    .dep_credit            (dep_credit),
    .dep_valid             (dep_valid),
    .dep_data              (dep_data),
    .dep_last              (dep_last)
  );

  // Memory test

  logic [71:0] mbist_result;

  lcp_cam_mbist u_mbist (
    .clk             (clk),
    .reset_n         (reset_n),
    .mbist_run       (mbist_run),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .front_idle      (front_idle),
    .insert_idle     (insert_idle),
    .retire_idle     (retire_idle),
    .clear_busy      (clear_busy),
    .clear_done      (clear_done),
    .admit_enable    (admit_enable),
    .discard_start   (discard_start),
    .flush           (fifo_flush),
    .drain_start     (drain_start),
    .draining        (draining),
    .retire_hold     (retire_hold),
    .retire_flush    (retire_flush),
    .window_reset    (window_reset),
    .clear_start     (clear_start),
    .mbist_active    (),
    .mbist_running   (mbist_running),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_mismatch   (bist_mismatch),
    .mbist_result    (mbist_result)
  );

  lcp_cam_tdr u_tdr (
    .tck          (tck),
    .trst_n       (trst_n),
    .tdr_tdi      (tdr_tdi),
    .tdr_tdo      (tdr_tdo),
    .tdr_select   (tdr_select),
    .tdr_capture  (tdr_capture),
    .tdr_shift    (tdr_shift),
    .mbist_done   (mbist_done),
    .mbist_result (mbist_result)
  );

  // Stitch the scan segments after synthesis
  assign scan_out = 4'd0;

endmodule
