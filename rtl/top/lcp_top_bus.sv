// Top point bus

module lcp_top_bus (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [7:0]      launch_valid,
  input  logic [63:0]     launch_data,
  input  logic            ingress_busy,

  output logic [7:0]      pt_valid,
  output logic [3:0][63:0] column_data,
  input  logic [7:0]      pt_credit,

  output logic [7:0]      credit_return,
  output logic            bus_idle
);

  // Partitions K and K + 4 share column K mod 4
  function automatic logic [7:0] column_cameras(int column);
    logic [7:0] cameras;
    cameras = 8'b0;
    cameras[column] = 1'b1;
    cameras[column + 4] = 1'b1;
    return cameras;
  endfunction

  // Cameras served at a column or further east
  function automatic logic [7:0] east_cameras(int column);
    logic [7:0] cameras;
    cameras = 8'b0;
    for (int east = column; east < 4; east++) begin
      cameras |= column_cameras(east);
    end
    return cameras;
  endfunction

  // Forward stages, one per column

  logic [3:0][7:0]  stage_valid;
  logic [3:0][63:0] stage_data;

  // The ingress launch register is the stage of column 0
  assign stage_valid[0] = launch_valid;
  assign stage_data[0] = launch_data;

  for (genvar column = 1; column < 4; column++) begin : g_stage
    logic [7:0] forward;

    assign forward = stage_valid[column - 1] & east_cameras(column);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid[column] <= 8'b0;
      end else begin
        stage_valid[column] <= forward;
      end
    end

    always_ff @(posedge clk) begin
      stage_data[column] <= stage_data[column - 1];
    end
  end

  // Branch to the partitions

  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      pt_valid[camera] = stage_valid[camera % 4][camera];
    end
  end

  assign column_data = stage_data;

  // Capture credits at the boundary

  logic [7:0] credit_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_capture <= 8'b0;
    end else begin
      credit_capture <= pt_credit;
    end
  end

  // Return credits west, one register per column
  logic [3:0][7:0] credit_west;

  assign credit_west[3] = credit_capture & column_cameras(3);

  for (genvar column = 0; column < 3; column++) begin : g_credit
    logic [7:0] credit_hop;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_hop <= 8'b0;
      end else begin
        credit_hop <= credit_west[column + 1];
      end
    end

    assign credit_west[column] = credit_hop | (credit_capture & column_cameras(column));
  end

  assign credit_return = credit_west[0];

  // Idle when the ingress and every bus stage are empty
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_idle <= 1'b0;
    end else begin
      bus_idle <= !ingress_busy && (stage_valid[3:1] == '0);
    end
  end

endmodule
