// Column retire engine

module lcp_cam_retire (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             marker_execute_valid,
  input  logic [7:0]       marker_execute_column,
  input  logic [15:0]      marker_execute_slice,
  input  logic [2:0]       marker_execute_camera,

  output logic [7:0]       retire_request,
  output logic [7:0]       retire_write,
  output logic [7:0][7:0]  retire_address,
  input  logic [7:0]       retire_grant,
  input  logic [7:0][63:0] bank_read_data,

  output logic             slot_free_valid,
  output logic [7:0]       slot_free_column,

  input  logic [15:0]      fg_threshold,
  input  logic [3:0]       fill_min,
  input  logic             retire_hold,
  input  logic             retire_flush,
  output logic             retire_idle,

  input  logic             dep_credit,
  output logic             dep_valid,
  output logic [63:0]      dep_data,
  output logic             dep_last
);

  localparam logic [7:0]  LAST_COLUMN = 8'd239;
  localparam logic [7:0]  FRAME_END   = 8'd240;
  localparam logic [15:0] EMPTY       = 16'hFFFF;
  localparam int          READY_DEPTH = 16;

  // At most six rows between issue and the window keep every bank to one
  // center read and one right read in flight, because the bank offsets of six
  // consecutive rows are distinct modulo 8.
  localparam logic [2:0]  ROWS_IN_FLIGHT = 3'd6;

  function automatic logic [2:0] row_bank(logic [6:0] row);
    return row[2:0] + row[5:3] + {2'b00, row[6]};
  endfunction

  function automatic logic [7:0] following_column(logic [7:0] column);
    return (column == LAST_COLUMN) ? 8'd0 : column + 8'd1;
  endfunction

  logic restart;

  assign restart = ~reset_n | retire_flush;

  // Marker intake

  logic        marker_frame_end;
  logic [7:0]  marker_bound;
  logic [7:0]  accepted_bound;
  logic        grow_valid;
  logic [7:0]  grow_columns;
  logic [15:0] grow_slice;
  logic [2:0]  grow_camera;

  // Turn the marker column into the number of columns it lets retire
  always_comb begin
    marker_frame_end = marker_execute_column == FRAME_END;
    if (marker_frame_end) begin
      marker_bound = FRAME_END;
    end else if (marker_execute_column > FRAME_END) begin
      marker_bound = LAST_COLUMN;
    end else if (marker_execute_column == 8'd0) begin
      marker_bound = 8'd0;
    end else begin
      marker_bound = marker_execute_column - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      accepted_bound <= 8'd0;
      grow_valid     <= 1'b0;
    end else begin
      grow_valid <= 1'b0;
      if (marker_execute_valid && (marker_frame_end || marker_bound > accepted_bound)) begin
        grow_valid     <= 1'b1;
        grow_columns   <= marker_bound - accepted_bound;
        accepted_bound <= marker_frame_end ? 8'd0 : marker_bound;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_execute_valid) begin
      grow_slice  <= marker_execute_slice;
      grow_camera <= marker_execute_camera;
    end
  end

  // Ready columns, one entry for each run of columns with one label

  // Entries hold where their run ends, counted in columns since the last
  // restart, so a merge only moves the end and no entry needs an adder.
  logic [READY_DEPTH-1:0][15:0] ready_end;
  logic [READY_DEPTH-1:0][15:0] ready_slice;
  logic [READY_DEPTH-1:0][2:0]  ready_camera;
  logic [15:0]                  ready_total;
  logic [15:0]                  started_total;
  logic [15:0]                  grow_end;
  logic [3:0]                   ready_head;
  logic [3:0]                   ready_tail;
  logic [3:0]                   ready_newest;
  logic [4:0]                   ready_used;
  logic                         ready_any;
  logic                         ready_full;
  logic                         ready_same;
  logic                         ready_merge;
  logic                         ready_push;
  logic                         ready_pop;
  logic                         column_start;

  assign ready_any    = ready_used != 5'd0;
  assign ready_full   = ready_used == 5'(READY_DEPTH);
  assign ready_newest = ready_tail - 4'd1;
  assign ready_same   = (ready_slice[ready_newest] == grow_slice) & (ready_camera[ready_newest] == grow_camera);
  assign grow_end     = ready_total + 16'(grow_columns);

  // Fold a marker into the newest entry when its label is the same, or when
  // the queue is full, so its columns take that entry's slice. The window
  // holds at most 15 ready columns while every column has points, but markers
  // without points can arrive faster than columns retire.
  assign ready_merge = grow_valid & ready_any & (ready_same | ready_full);
  assign ready_push  = grow_valid & ~ready_merge;
  assign ready_pop   = column_start & (ready_end[ready_head] == started_total + 16'd1)
                     & ~(ready_merge & (ready_newest == ready_head));

  always_ff @(posedge clk) begin
    if (restart) begin
      ready_head    <= 4'd0;
      ready_tail    <= 4'd0;
      ready_used    <= 5'd0;
      ready_total   <= 16'd0;
      started_total <= 16'd0;
    end else begin
      if (ready_push) begin
        ready_tail <= ready_tail + 4'd1;
      end
      if (ready_pop) begin
        ready_head <= ready_head + 4'd1;
      end
      ready_used <= ready_used + 5'(ready_push) - 5'(ready_pop);
      if (grow_valid) begin
        ready_total <= grow_end;
      end
      if (column_start) begin
        started_total <= started_total + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_merge) begin
      ready_end[ready_newest] <= grow_end;
    end else if (ready_push) begin
      ready_end[ready_tail]    <= grow_end;
      ready_slice[ready_tail]  <= grow_slice;
      ready_camera[ready_tail] <= grow_camera;
    end
  end

  // Column issue

  logic       issue_active;
  logic [7:0] issue_column;
  logic [6:0] issue_row;
  logic [7:0] next_column;
  logic [2:0] rows_in_flight;
  logic [1:0] issued_unfreed;
  logic [1:0] descriptor_used;
  logic       issue_go;
  logic       issue_done;
  logic       issue_right;
  logic [2:0] issue_center_bank;
  logic [2:0] issue_right_bank;
  logic [7:0] issue_center_address;
  logic [7:0] issue_right_address;
  logic [7:0] back_valid;
  logic       take_row;

  assign column_start = ~issue_active & ready_any & ~retire_hold
                      & (issued_unfreed != 2'd2) & (descriptor_used != 2'd2);

  assign issue_center_bank    = row_bank(issue_row) + issue_column[2:0];
  assign issue_right_bank     = issue_center_bank + 3'd1;
  assign issue_right          = issue_column != LAST_COLUMN;
  assign issue_center_address = {issue_column[3:0], issue_row[6:3]};
  assign issue_right_address  = {issue_column[3:0] + 4'd1, issue_row[6:3]};

  assign issue_go = issue_active & (rows_in_flight != ROWS_IN_FLIGHT)
                  & ~back_valid[issue_center_bank]
                  & (~issue_right | ~back_valid[issue_right_bank]);

  assign issue_done = issue_go & (issue_row == 7'd127);

  always_ff @(posedge clk) begin
    if (restart) begin
      issue_active <= 1'b0;
      next_column  <= 8'd0;
    end else if (column_start) begin
      issue_active <= 1'b1;
      issue_column <= next_column;
      issue_row    <= 7'd0;
      next_column  <= following_column(next_column);
    end else if (issue_go) begin
      issue_row <= issue_row + 7'd1;
      if (issue_done) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      rows_in_flight <= 3'd0;
    end else begin
      rows_in_flight <= rows_in_flight + 3'(issue_go) - 3'(take_row);
    end
  end

  // Bank access queues

  logic [7:0]      enqueue;
  logic [7:0]      enqueue_center;
  logic [7:0]      front_center;
  logic [7:0]      front_parity;
  logic [7:0]      back_center;
  logic [7:0]      back_parity;
  logic [7:0][7:0] back_address;
  logic [7:0]      land_first;
  logic [7:0]      land_first_center;
  logic [7:0]      land_second;
  logic [7:0]      land_second_center;

  for (genvar b = 0; b < 8; b++) begin : g_queue

    logic       front_done;
    logic [7:0] enqueue_address;

    assign enqueue_center[b] = issue_center_bank == 3'(b);
    assign enqueue[b]        = issue_go & (enqueue_center[b] | (issue_right & (issue_right_bank == 3'(b))));
    assign enqueue_address   = enqueue_center[b] ? issue_center_address : issue_right_address;

    // Retire a right read after its read, a center read after its clear
    assign front_done = retire_grant[b] & (retire_write[b] | ~front_center[b]);

    always_ff @(posedge clk) begin
      if (restart) begin
        retire_request[b] <= 1'b0;
        retire_write[b]   <= 1'b0;
        back_valid[b]     <= 1'b0;
      end else if (retire_grant[b] && !retire_write[b] && front_center[b]) begin
        retire_write[b] <= 1'b1;
        if (enqueue[b]) begin
          back_valid[b] <= 1'b1;
        end
      end else if (!retire_request[b] || front_done) begin
        if (back_valid[b]) begin
          retire_request[b] <= 1'b1;
          retire_write[b]   <= 1'b0;
          back_valid[b]     <= enqueue[b];
        end else begin
          retire_request[b] <= enqueue[b];
          retire_write[b]   <= 1'b0;
        end
      end else if (enqueue[b]) begin
        back_valid[b] <= 1'b1;
      end
    end

    // Move the data fields with the valid bits above
    always_ff @(posedge clk) begin
      if (!(retire_grant[b] && !retire_write[b] && front_center[b])
          && (!retire_request[b] || front_done)) begin
        if (back_valid[b]) begin
          retire_address[b] <= back_address[b];
          front_center[b]   <= back_center[b];
          front_parity[b]   <= back_parity[b];
        end else if (enqueue[b]) begin
          retire_address[b] <= enqueue_address;
          front_center[b]   <= enqueue_center[b];
          front_parity[b]   <= issue_column[0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue[b]) begin
        back_address[b] <= enqueue_address;
        back_center[b]  <= enqueue_center[b];
        back_parity[b]  <= issue_column[0];
      end
    end

  end

  // Follow each granted read to its data
  always_ff @(posedge clk) begin
    if (restart) begin
      land_first  <= 8'd0;
      land_second <= 8'd0;
    end else begin
      land_first  <= retire_grant & ~retire_write;
      land_second <= land_first;
    end
  end

  always_ff @(posedge clk) begin
    land_first_center  <= front_center;
    land_second_center <= land_first_center;
  end

  // Read data registers, one center word and one right depth per bank

  logic [7:0]       center_full;
  logic [7:0]       right_full;
  logic [7:0][63:0] center_data;
  logic [7:0][15:0] right_data;
  logic [7:0]       center_taken;
  logic [7:0]       right_taken;

  for (genvar b = 0; b < 8; b++) begin : g_data

    always_ff @(posedge clk) begin
      if (land_second[b] && land_second_center[b]) begin
        center_data[b] <= bank_read_data[b];
      end
      if (land_second[b] && !land_second_center[b]) begin
        right_data[b] <= bank_read_data[b][15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (restart) begin
        center_full[b] <= 1'b0;
        right_full[b]  <= 1'b0;
      end else begin
        center_full[b] <= (center_full[b] & ~center_taken[b]) | (land_second[b] & land_second_center[b]);
        right_full[b]  <= (right_full[b] & ~right_taken[b]) | (land_second[b] & ~land_second_center[b]);
      end
    end

  end

  // Column descriptors from issue to the window

  logic [1:0][7:0]  descriptor_column;
  logic [1:0][15:0] descriptor_slice;
  logic [1:0][2:0]  descriptor_camera;
  logic             descriptor_head;
  logic             descriptor_tail;
  logic             descriptor_pop;

  always_ff @(posedge clk) begin
    if (restart) begin
      descriptor_head <= 1'b0;
      descriptor_tail <= 1'b0;
      descriptor_used <= 2'd0;
    end else begin
      if (column_start) begin
        descriptor_tail <= ~descriptor_tail;
      end
      if (descriptor_pop) begin
        descriptor_head <= ~descriptor_head;
      end
      descriptor_used <= descriptor_used + 2'(column_start) - 2'(descriptor_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      descriptor_column[descriptor_tail] <= next_column;
      descriptor_slice[descriptor_tail]  <= ready_slice[ready_head];
      descriptor_camera[descriptor_tail] <= ready_camera[ready_head];
    end
  end

  // Window stepping, header first and an empty row 128 last

  logic [7:0]  step;
  logic [7:0]  window_column;
  logic [2:0]  step_center_bank;
  logic [2:0]  step_right_bank;
  logic        step_blank;
  logic        window_first;
  logic        window_edge;
  logic        step_ready;
  logic        word_room;
  logic        advance;
  logic [63:0] center_word;
  logic [15:0] right_depth;
  logic [15:0] previous_depth;
  logic [63:0] header_word;

  assign window_column    = descriptor_column[descriptor_head];
  assign window_first     = window_column == 8'd0;
  assign window_edge      = window_column == LAST_COLUMN;
  assign step_blank       = step[7];
  assign step_center_bank = row_bank(step[6:0]) + window_column[2:0];
  assign step_right_bank  = step_center_bank + 3'd1;
  assign center_word      = center_data[step_center_bank];
  assign right_depth      = right_data[step_right_bank];

  assign step_ready = step_blank
                    | (center_full[step_center_bank] & (window_edge | right_full[step_right_bank]));
  assign advance    = (descriptor_used != 2'd0) & step_ready & word_room;
  assign take_row   = advance & ~step_blank;

  assign descriptor_pop = advance & step_blank;

  for (genvar b = 0; b < 8; b++) begin : g_take
    assign center_taken[b] = take_row & (step_center_bank == 3'(b));
    assign right_taken[b]  = take_row & ~window_edge & (step_right_bank == 3'(b));
  end

  assign header_word = {2'b10, descriptor_camera[descriptor_head], window_column, 3'b000,
                        descriptor_slice[descriptor_head], 32'd0};

  always_ff @(posedge clk) begin
    if (restart) begin
      step <= 8'd0;
    end else if (advance) begin
      step <= step_blank ? 8'd0 : step + 8'd1;
    end
  end

  lcp_cam_line_buffer u_line_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .shift       (take_row),
    .depth_in    (center_word[15:0]),
    .depth_out   (previous_depth)
  );

  // Window of three rows, nearest depths only except for the middle word

  logic        window_valid;
  logic        window_header;
  logic        window_last;
  logic [15:0] up_left;
  logic [15:0] up;
  logic [15:0] up_right;
  logic [15:0] middle_left;
  logic [63:0] middle_word;
  logic [15:0] middle_right;
  logic [15:0] down_left;
  logic [63:0] down_word;
  logic [15:0] down_right;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= advance;
    end
  end

  // Carry the header through the filter as the middle word of step 0, and
  // read row -1 as empty on the step after it
  always_ff @(posedge clk) begin
    if (advance) begin
      window_header <= step == 8'd0;
      window_last   <= step_blank;

      down_left  <= (step_blank | window_first) ? EMPTY : previous_depth;
      down_word  <= step_blank ? '1 : center_word;
      down_right <= (step_blank | window_edge) ? EMPTY : right_depth;

      middle_left  <= down_left;
      middle_word  <= (step == 8'd0) ? header_word : down_word;
      middle_right <= down_right;

      up_left  <= (step <= 8'd1) ? EMPTY : middle_left;
      up       <= (step <= 8'd1) ? EMPTY : middle_word[15:0];
      up_right <= (step <= 8'd1) ? EMPTY : middle_right;
    end
  end

  // Filter and output

  logic        result_valid;
  logic        result_last;
  logic [63:0] result_data;
  logic        output_idle;

  lcp_cam_filter u_filter (
    .clk           (clk),
    .reset_n       (reset_n),
    .fg_threshold  (fg_threshold),
    .fill_min      (fill_min),
    .window_valid  (window_valid),
    .window_header (window_header),
    .window_last   (window_last),
    .up_left       (up_left),
    .up            (up),
    .up_right      (up_right),
    .left          (middle_left),
    .word          (middle_word),
    .right         (middle_right),
    .down_left     (down_left),
    .down          (down_word[15:0]),
    .down_right    (down_right),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_data   (result_data)
  );

  lcp_cam_output u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .word_reserve (advance),
    .word_room    (word_room),
    .output_idle  (output_idle),
    .word_valid   (result_valid),
    .word_data    (result_data),
    .word_last    (result_last),
    .dep_credit   (dep_credit),
    .dep_valid    (dep_valid),
    .dep_data     (dep_data),
    .dep_last     (dep_last)
  );

  // Slot release after the last clear of each column

  logic [1:0] clear_pending;
  logic [7:0] free_column;
  logic       free_go;

  always_comb begin
    clear_pending = 2'b00;
    for (int b = 0; b < 8; b++) begin
      if (retire_request[b] && front_center[b]) begin
        clear_pending[front_parity[b]] = 1'b1;
      end
      if (back_valid[b] && back_center[b]) begin
        clear_pending[back_parity[b]] = 1'b1;
      end
    end
  end

  // Columns in flight alternate in parity, because a column starts only while
  // at most one issued column still waits for its release
  assign free_go = (issued_unfreed != 2'd0) & ~clear_pending[free_column[0]];

  always_ff @(posedge clk) begin
    if (restart) begin
      issued_unfreed  <= 2'd0;
      free_column     <= 8'd0;
      slot_free_valid <= 1'b0;
    end else begin
      issued_unfreed  <= issued_unfreed + 2'(issue_done) - 2'(free_go);
      slot_free_valid <= free_go;
      if (free_go) begin
        free_column <= following_column(free_column);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_go) begin
      slot_free_column <= free_column;
    end
  end

  // Report quiet once no column is in progress and the FIFO is empty
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_idle <= 1'b0;
    end else begin
      retire_idle <= ~issue_active & (descriptor_used == 2'd0) & output_idle & (issued_unfreed == 2'd0);
    end
  end

  // Checks
  flush_when_idle : assert property (@(posedge clk) disable iff (!reset_n)
    retire_flush |-> retire_idle);
  queue_room : assert property (@(posedge clk) disable iff (restart)
    |(enqueue & back_valid) == 1'b0);
  center_room : assert property (@(posedge clk) disable iff (restart)
    |(land_second & land_second_center & center_full & ~center_taken) == 1'b0);
  right_room : assert property (@(posedge clk) disable iff (restart)
    |(land_second & ~land_second_center & right_full & ~right_taken) == 1'b0);
  ready_limit : assert property (@(posedge clk) disable iff (restart)
    grow_valid |-> 16'(grow_end - started_total) < 16'hFF00);

endmodule
