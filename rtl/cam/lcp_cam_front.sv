// Partition front end

module lcp_cam_front (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pt_valid,
  input  logic [63:0] pt_data,
  output logic        pt_credit,

  input  logic        admit_enable,
  input  logic        discard_start,
  input  logic        flush,
  input  logic        drain_start,
  input  logic        draining,
  input  logic [5:0]  replay_free,
  input  logic [2:0]  marker_free,
  input  logic        credit_start,
  input  logic        window_reset,

  output logic        front_idle,
  output logic [15:0] drop_count,
  output logic [15:0] cull_count,

  output logic        point_valid,
  output logic [7:0]  point_column,
  output logic [6:0]  point_row,
  output logic [15:0] point_depth,
  output logic [2:0]  point_bank,
  output logic [7:0]  point_address,

  output logic        marker_valid,
  output logic [7:0]  marker_column,
  output logic [15:0] marker_slice,
  output logic [2:0]  marker_camera
);

  localparam logic [1:0] KIND_POINT  = 2'b00;
  localparam logic [1:0] KIND_MATRIX = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic [4:0]  occupancy;

  lcp_cam_input_fifo u_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .pt_valid     (pt_valid),
    .pt_data      (pt_data),
    .pt_credit    (pt_credit),
    .credit_start (credit_start),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .occupancy    (occupancy)
  );

  // Admit a word only if its queue at the insert engine has room for it
  logic [1:0] head_kind;
  logic [3:0] points_in_flight;
  logic [3:0] markers_in_flight;
  logic       head_allowed;
  logic       admit_point;
  logic       admit_marker;
  logic       admit_matrix;

  assign head_kind = head_data[63:62];

  always_comb begin
    case (head_kind)
      KIND_POINT:  head_allowed = 6'(points_in_flight) < replay_free;
      KIND_MARKER: head_allowed = markers_in_flight < 4'(marker_free);
      default:     head_allowed = 1'b1;
    endcase
  end

  // Count the words that wait in the FIFO when a drain starts. The drain admits only those, because the words behind
  // them are discarded with the test or with a write of 0 (design review row T2).
  logic [4:0] held_count;
  logic       held_empty;
  logic       drain_closed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count <= 5'd0;
    end else if (drain_start) begin
      held_count <= occupancy - 5'(head_pop);
    end else if (head_pop && !held_empty) begin
      held_count <= held_count - 5'd1;
    end
  end

  assign held_empty   = held_count == 5'd0;
  assign drain_closed = draining & held_empty;

  // Count the words in the FIFO when the run bit falls, which all came before the write of 0. Discard those, once
  // any drain has ended, and every word that reaches the head while the test runs, since their columns go with the
  // window. Matrix words among them still load, and every word returns its credit.
  logic [4:0] stale_count;
  logic       discarding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stale_count <= 5'd0;
    end else if (discard_start) begin
      stale_count <= occupancy - 5'(head_pop);
    end else if (head_pop && stale_count != 5'd0) begin
      stale_count <= stale_count - 5'd1;
    end
  end

  assign discarding = (stale_count != 5'd0 && !draining) || flush;

  assign head_pop     = head_valid & (discarding | (admit_enable & ~drain_closed & head_allowed));
  assign admit_point  = head_pop & ~discarding & (head_kind == KIND_POINT);
  assign admit_marker = head_pop & ~discarding & (head_kind == KIND_MARKER);
  assign admit_matrix = head_pop & (head_kind == KIND_MATRIX);

  // Track points and markers up to the output register
  logic [9:1] point_token;
  logic [9:1] marker_token;
  logic       point_token_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_token       <= '0;
      marker_token      <= '0;
      point_token_last  <= 1'b0;
      points_in_flight  <= 4'd0;
      markers_in_flight <= 4'd0;
    end else begin
      point_token       <= {point_token[8:1], admit_point};
      marker_token      <= {marker_token[8:1], admit_marker};
      point_token_last  <= point_token[9];
      points_in_flight  <= points_in_flight + 4'(admit_point) - 4'(point_token_last);
      markers_in_flight <= markers_in_flight + 4'(admit_marker) - 4'(marker_valid);
    end
  end

  // A head word that waits for a replay entry or a marker entry counts as idle: in a memory test's drain retire starts
  // no column, so that entry is never freed, and the word is discarded when the test starts (design review row T1).
  // So does a word that arrived after the drain started.
  assign front_idle = (~head_valid | ~head_allowed | drain_closed) & (points_in_flight == 4'd0)
                    & (markers_in_flight == 4'd0);

  // Carry the marker fields alongside
  logic [26:0] marker_fields [9:1];

  always_ff @(posedge clk) begin
    marker_fields[1] <= {head_data[61:51], head_data[47:32]};
    for (int k = 2; k <= 9; k++) begin
      marker_fields[k] <= marker_fields[k - 1];
    end
  end

  // Apply a new matrix from the word after its word 3
  logic signed [17:0] coefficient [12];

  lcp_cam_matrix u_matrix (
    .clk         (clk),
    .reset_n     (reset_n),
    .word_valid  (admit_matrix),
    .word_data   (head_data),
    .coefficient (coefficient)
  );

  // Project
  logic signed [34:0] accumulator [3];
  logic        [3:0]  shift;
  logic        [15:0] depth;
  logic               depth_ok;
  logic        [15:0] reciprocal;
  logic signed [13:0] image_position [2];

  lcp_cam_rows u_rows (
    .clk         (clk),
    .point_data  (head_data[41:0]),
    .coefficient (coefficient),
    .accumulator (accumulator)
  );

  lcp_cam_reciprocal u_reciprocal (
    .clk               (clk),
    .depth_accumulator (accumulator[2]),
    .shift             (shift),
    .depth             (depth),
    .depth_ok          (depth_ok),
    .reciprocal        (reciprocal)
  );

  lcp_cam_perspective u_perspective (
    .clk               (clk),
    .image_accumulator (accumulator[0:1]),
    .shift             (shift),
    .reciprocal        (reciprocal),
    .image_position    (image_position)
  );

  // Hold the depth until the pixel position is known
  logic [15:0] depth_delayed [2];
  logic [1:0]  depth_ok_delayed;

  always_ff @(posedge clk) begin
    depth_delayed[0]    <= depth;
    depth_delayed[1]    <= depth_delayed[0];
    depth_ok_delayed[0] <= depth_ok;
    depth_ok_delayed[1] <= depth_ok_delayed[0];
  end

  lcp_cam_cull u_cull (
    .clk              (clk),
    .reset_n          (reset_n),
    .point_in         (point_token[9]),
    .column_in        (image_position[0]),
    .row_in           (image_position[1]),
    .depth_in         (depth_delayed[1]),
    .depth_ok         (depth_ok_delayed[1]),
    .marker_in        (marker_token[9]),
    .marker_column_in (marker_fields[9][23:16]),
    .marker_slice_in  (marker_fields[9][15:0]),
    .marker_camera_in (marker_fields[9][26:24]),
    .window_reset     (window_reset),
    .point_valid      (point_valid),
    .point_column     (point_column),
    .point_row        (point_row),
    .point_depth      (point_depth),
    .point_bank       (point_bank),
    .point_address    (point_address),
    .marker_valid     (marker_valid),
    .marker_column    (marker_column),
    .marker_slice     (marker_slice),
    .marker_camera    (marker_camera),
    .drop_count       (drop_count),
    .cull_count       (cull_count)
  );

endmodule
