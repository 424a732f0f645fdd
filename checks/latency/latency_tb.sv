// Latency to commit

`timescale 1ns/1ps

module latency_tb;

  localparam int CAMERAS = 8;
  localparam int BANKS = 8;
  localparam int ROWS = 128;
  localparam int CREDITS = 16;
  localparam int LIMIT = 24;
  localparam int TIMEOUT = 500;
  localparam int SETTLE = 100;
  localparam int MAX_POINTS = 64;
  localparam real PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Top ports
  logic [63:0] pt_tdata = '0;
  logic        pt_tvalid = 1'b0;
  wire         pt_tready;
  wire  [63:0] dep_tdata;
  wire         dep_tvalid;
  wire         dep_tlast;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire         tdo;
  wire  [31:0] scan_out;

  lcp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_tdata       (pt_tdata),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready),
    .dep_tdata      (dep_tdata),
    .dep_tvalid     (dep_tvalid),
    .dep_tlast      (dep_tlast),
    .dep_tready     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Pixel placement, as the interface document gives it
  function automatic int bank_of(int column, int row);
    return ((row & 7) + ((row >> 3) & 7) + ((row >> 6) & 1) + column) % BANKS;
  endfunction

  function automatic int address_of(int column, int row);
    return ((column % 16) << 4) | (row >> 3);
  endfunction

  // Word formats
  function automatic logic [63:0] point_word(int x, int y, int z);
    return {22'd0, 14'(z), 14'(y), 14'(x)};
  endfunction

  function automatic logic [63:0] matrix_word(int camera, int index, int first, int second, int third);
    return {2'b01, 3'(camera), 2'(index), 3'd0, 18'(third), 18'(second), 18'(first)};
  endfunction

  // Cycle count and the measured point
  longint cycle = 0;
  logic [63:0] watched_word = '1;
  logic [15:0] watched_depth = '1;
  bit taken = 1'b0;
  bit top_seen = 1'b0;
  longint top_cycle = 0;
  bit port_seen [CAMERAS];
  longint port_cycle [CAMERAS];
  bit commit_seen [CAMERAS];
  longint commit_cycle [CAMERAS];
  int commit_bank [CAMERAS];
  int commit_address [CAMERAS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watch the top's input port
  always @(posedge clk) begin
    taken = pt_tvalid && pt_tready;
    if (taken && pt_tdata == watched_word && !top_seen) begin
      top_seen = 1'b1;
      top_cycle = cycle;
    end
  end

  // Match a word that carries the watched depth in any layer
  function automatic bit holds_depth(logic [63:0] word, logic [15:0] depth);
    for (int layer = 0; layer < 4; layer++) begin
      if (word[16 * layer +: 16] == depth) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Record the first such write after the point reached the partition
  function automatic void note_write(int camera, int bank, int address);
    if (port_seen[camera] && !commit_seen[camera]) begin
      commit_seen[camera] = 1'b1;
      commit_cycle[camera] = cycle;
      commit_bank[camera] = bank;
      commit_address[camera] = address;
    end
  endfunction

  // Watch each partition's input port and the pins of its eight SRAMs
`define WATCH_PARTITION(K) \
  always @(posedge clk) begin \
    if (dut.u_cam``K.pt_valid && dut.u_cam``K.pt_data == watched_word && !port_seen[K]) begin \
      port_seen[K] = 1'b1; \
      port_cycle[K] = cycle; \
    end \
  end \
  for (genvar b = 0; b < BANKS; b++) begin : g_watch``K \
    always @(posedge clk) begin \
      if (dut.u_cam``K.u_banks.g_bank[b].u_sram.u_macro.ce_in \
          && dut.u_cam``K.u_banks.g_bank[b].u_sram.u_macro.we_in \
          && holds_depth(dut.u_cam``K.u_banks.g_bank[b].u_sram.u_macro.wd_in, watched_depth)) begin \
        note_write(K, b, int'(dut.u_cam``K.u_banks.g_bank[b].u_sram.u_macro.addr_in)); \
      end \
    end \
  end

  `WATCH_PARTITION(0)
  `WATCH_PARTITION(1)
  `WATCH_PARTITION(2)
  `WATCH_PARTITION(3)
  `WATCH_PARTITION(4)
  `WATCH_PARTITION(5)
  `WATCH_PARTITION(6)
  `WATCH_PARTITION(7)

  // Send one word a quarter period after an edge and hold it until the top takes it
  task automatic send_word(input logic [63:0] word);
    pt_tdata = word;
    pt_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      #(PERIOD / 4.0);
      if (taken) break;
    end
    pt_tvalid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  // Point list
  int point_count = 0;
  int point_column [MAX_POINTS];
  int point_row [MAX_POINTS];
  int point_depth [MAX_POINTS];
  int point_ahead [MAX_POINTS];

  task automatic read_points(input string file_name);
    int handle;
    int fields;
    int column;
    int row;
    int depth;
    int ahead;
    string line;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("latency: cannot read %s", file_name);
      $display("LATENCY FAIL");
      $finish;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %d %d %d", column, row, depth, ahead);
      if (fields != 4 || point_count == MAX_POINTS) begin
        $display("latency: unreadable line in %s: %s", file_name, line);
        $display("LATENCY FAIL");
        $finish;
      end
      point_column[point_count] = column;
      point_row[point_count] = row;
      point_depth[point_count] = depth;
      point_ahead[point_count] = ahead;
      point_count++;
    end
    $fclose(handle);
    if (point_count == 0) begin
      $display("latency: no points in %s", file_name);
      $display("LATENCY FAIL");
      $finish;
    end
  endtask

  // Measure
  string points_file;
  int failures = 0;
  int worst_total = -1;
  int worst_partition = -1;
  int worst_top = -1;

  initial begin
    if (!$value$plusargs("points=%s", points_file)) points_file = "checks/latency/points.txt";
    read_points(points_file);
    $display("latency: %0d points from %s, limit %0d cycles", point_count, points_file, LIMIT);

    // Release the resets
    #60.25;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // Wait for the window clear and every input credit
    wait_cycles(300);
    for (int waited = 0; waited < 200; waited++) begin
      automatic bit full = 1'b1;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (dut.u_ingress.credit_count[camera] != 5'(CREDITS)) full = 1'b0;
      end
      if (full) break;
      wait_cycles(1);
    end
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (dut.u_ingress.credit_count[camera] != 5'(CREDITS)) begin
        $display("latency: camera %0d holds %0d input credits after the clear", camera,
                 dut.u_ingress.credit_count[camera]);
        failures++;
      end
    end
    $display("latency: window clear done at cycle %0d", cycle);

    // Load every camera with a matrix that takes x as the depth, so u = y / x and v = z / x
    for (int camera = 0; camera < CAMERAS; camera++) begin
      send_word(matrix_word(camera, 0, 0, 256, 0));
      send_word(matrix_word(camera, 1, 0, 0, 0));
      send_word(matrix_word(camera, 2, 256, 0, 65536));
      send_word(matrix_word(camera, 3, 0, 0, 0));
    end
    wait_cycles(SETTLE);

    $display("  point  column  row  depth  bank  address  ahead  camera  top  partition  total");
    for (int index = 0; index < point_count; index++) begin
      automatic int column = point_column[index];
      automatic int row = point_row[index];
      automatic int depth = point_depth[index];
      automatic int bank = bank_of(column, row);
      automatic int address = address_of(column, row);
      automatic int filler_row = row;

      watched_word = point_word(depth, depth * column + depth / 2, depth * row + depth / 2);
      watched_depth = 16'(depth);
      top_seen = 1'b0;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        port_seen[camera] = 1'b0;
        commit_seen[camera] = 1'b0;
      end

      // Put other points of the same bank ahead of it where the list asks for contention
      for (int filler = 0; filler < point_ahead[index]; filler++) begin
        do filler_row = (filler_row + 1) % ROWS; while (bank_of(column, filler_row) != bank || filler_row == row);
        send_word(point_word(depth + 1, (depth + 1) * column + (depth + 1) / 2,
                             (depth + 1) * filler_row + (depth + 1) / 2));
      end
      send_word(watched_word);

      for (int waited = 0; waited < TIMEOUT; waited++) begin
        automatic bit all = 1'b1;
        for (int camera = 0; camera < CAMERAS; camera++) begin
          if (!commit_seen[camera]) all = 1'b0;
        end
        if (all) break;
        wait_cycles(1);
      end

      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (!port_seen[camera] || !commit_seen[camera]) begin
          automatic string missing = "arrival";
          if (port_seen[camera]) missing = "commit";
          $display("  %5d  %6d  %3d  %5d  %4d  %7h  %5d  %6d  no %s within %0d cycles", index, column, row, depth,
                   bank, address, point_ahead[index], camera, missing, TIMEOUT);
          failures++;
          continue;
        end
        begin
          automatic int top = int'(port_cycle[camera] - top_cycle);
          automatic int partition = int'(commit_cycle[camera] - port_cycle[camera]);
          automatic int total = top + partition;
          $display("  %5d  %6d  %3d  %5d  %4d  %7h  %5d  %6d  %3d  %9d  %5d", index, column, row, depth, bank, address,
                   point_ahead[index], camera, top, partition, total);
          if (commit_bank[camera] != bank || commit_address[camera] != address) begin
            $display("  written to bank %0d address %0h, not to the pixel's bank %0d address %0h",
                     commit_bank[camera], commit_address[camera], bank, address);
            failures++;
          end
          if (total > LIMIT) begin
            $display("  point %0d takes %0d cycles to commit in camera %0d, above %0d", index, total, camera, LIMIT);
          end
          if (total > worst_total) worst_total = total;
          if (partition > worst_partition) worst_partition = partition;
          if (top > worst_top) worst_top = top;
        end
      end
      wait_cycles(SETTLE);
    end

    $display("latency: worst top %0d, worst partition %0d, worst total %0d cycles against %0d",
             worst_top, worst_partition, worst_total, LIMIT);
    $display("FIGURE latency_to_commit_cycles %0d", worst_total);
    if (failures == 0 && worst_total >= 0 && worst_total <= LIMIT) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
