// Cull, window and bank hash

module lcp_cam_cull (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               point_in,
  input  logic signed [13:0] column_in,
  input  logic signed [13:0] row_in,
  input  logic        [15:0] depth_in,
  input  logic               depth_ok,

  input  logic               marker_in,
  input  logic        [7:0]  marker_column_in,
  input  logic        [15:0] marker_slice_in,
  input  logic        [2:0]  marker_camera_in,

  input  logic               window_reset,

  output logic               point_valid,
  output logic        [7:0]  point_column,
  output logic        [6:0]  point_row,
  output logic        [15:0] point_depth,
  output logic        [2:0]  point_bank,
  output logic        [7:0]  point_address,

  output logic               marker_valid,
  output logic        [7:0]  marker_column,
  output logic        [15:0] marker_slice,
  output logic        [2:0]  marker_camera,

  output logic        [15:0] drop_count,
  output logic        [15:0] cull_count
);

  logic [7:0] last_marker;
  logic [7:0] window_base;
  logic       inside_image;
  logic       inside_window;
  logic [7:0] column;
  logic [6:0] row;

  // Test the depth and the image bounds
  assign inside_image = depth_ok
                      && (column_in >= 14'sd0) && (column_in < 14'sd240)
                      && (row_in >= 14'sd0) && (row_in < 14'sd128);

  assign column = column_in[7:0];
  assign row    = row_in[6:0];

  // Judge the column against the window of the last marker
  assign window_base   = (last_marker == 8'd0) ? 8'd0 : last_marker - 8'd1;
  assign inside_window = (column >= window_base) && (9'(column) < 9'(window_base) + 9'd16);

  // Move the window only forward. A marker that does not pass the last one retires nothing, and taking its column
  // would drop the base below the next column to retire, whose points could then never be inserted.
  always_ff @(posedge clk) begin
    if (!reset_n || window_reset) begin
      last_marker <= 8'd0;
    end else if (marker_in && marker_column_in == 8'd240) begin
      last_marker <= 8'd0;
    end else if (marker_in && marker_column_in > last_marker) begin
      last_marker <= marker_column_in;
    end
  end

  // Register the point and its bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= point_in && inside_image && inside_window;
    end
  end

  always_ff @(posedge clk) begin
    point_column  <= column;
    point_row     <= row;
    point_depth   <= depth_in;
    point_bank    <= row[2:0] + row[5:3] + 3'(row[6]) + column[2:0];
    point_address <= {column[3:0], row[6:3]};
  end

  // Register the marker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= marker_in;
    end
  end

  always_ff @(posedge clk) begin
    marker_column <= marker_column_in;
    marker_slice  <= marker_slice_in;
    marker_camera <= marker_camera_in;
  end

  // Count culled and dropped points a cycle later
  logic cull_seen;
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cull_seen  <= 1'b0;
      drop_seen  <= 1'b0;
      cull_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      cull_seen <= point_in && !inside_image;
      drop_seen <= point_in && inside_image && !inside_window;
      if (cull_seen && cull_count != 16'hFFFF) begin
        cull_count <= cull_count + 16'd1;
      end
      if (drop_seen && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
