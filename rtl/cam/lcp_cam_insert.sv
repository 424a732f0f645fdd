// Insert engine

module lcp_cam_insert #(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear_busy,
  input  logic             drain,

  input  logic             point_valid,
  input  logic [7:0]       point_column,
  input  logic [15:0]      point_depth,
  input  logic [2:0]       point_bank,
  input  logic [7:0]       point_address,
  input  logic             marker_valid,
  input  logic [7:0]       marker_column,
  input  logic [15:0]      marker_slice,
  input  logic [2:0]       marker_camera,

  input  logic             slot_free_valid,
  input  logic [7:0]       slot_free_column,

  input  logic [7:0]       bank_busy,
  input  logic [7:0][63:0] bank_read_data,
  output logic             read_valid,
  output logic [2:0]       read_bank,
  output logic [7:0]       read_address,
  output logic [7:0]       write_reserve,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,

  output logic [5:0]       replay_free,
  output logic [2:0]       marker_free,
  output logic             insert_idle,

  output logic             marker_execute_valid,
  output logic [7:0]       marker_execute_column,
  output logic [15:0]      marker_execute_slice,
  output logic [2:0]       marker_execute_camera
);

  localparam logic [7:0] FRAME_END = 8'd240;

  typedef struct packed {
    logic [7:0]  column;
    logic [2:0]  frame;
    logic [2:0]  epoch;
    logic [2:0]  bank;
    logic [3:0]  row_group;
    logic [15:0] depth;
  } operation_t;

  typedef struct packed {
    logic [7:0]  column;
    logic [15:0] slice;
    logic [2:0]  camera;
    logic [2:0]  epoch;
  } marker_t;

  // Rebuild the word address, whose upper half is the column slot
  function automatic logic [7:0] address_of(operation_t operation);
    return {operation.column[3:0], operation.row_group};
  endfunction

  // Insert a depth behind every layer that is not farther, dropping the last layer
  function automatic logic [63:0] insert_depth(logic [63:0] word, logic [15:0] depth);
    logic [3:0]  farther;
    logic [63:0] result;
    for (int i = 0; i < 4; i++) begin
      farther[i] = word[16*i +: 16] > depth;
    end
    result[15:0] = farther[0] ? depth : word[15:0];
    for (int i = 1; i < 4; i++) begin
      if (farther[i-1]) begin
        result[16*i +: 16] = word[16*(i-1) +: 16];
      end else if (farther[i]) begin
        result[16*i +: 16] = depth;
      end else begin
        result[16*i +: 16] = word[16*i +: 16];
      end
    end
    return result;
  endfunction

  logic flush;

  assign flush = ~reset_n | clear_busy;

  // Slot tags and arrival counters

  logic [15:0][7:0] tag_column;
  logic [15:0][2:0] tag_frame;
  logic [2:0]       arrive_frame;
  logic [2:0]       arrive_epoch;
  logic [3:0]       freed_slot;
  logic [7:0]       freed_next_column;
  logic [2:0]       freed_next_frame;

  // Hand a freed slot to the column 16 ahead, in the next frame past column 239
  assign freed_slot = slot_free_column[3:0];

  always_comb begin
    if (slot_free_column >= FRAME_END - 8'd16) begin
      freed_next_column = slot_free_column - (FRAME_END - 8'd16);
      freed_next_frame  = tag_frame[freed_slot] + 3'd1;
    end else begin
      freed_next_column = slot_free_column + 8'd16;
      freed_next_frame  = tag_frame[freed_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int s = 0; s < 16; s++) begin
        tag_column[s] <= 8'(s);
        tag_frame[s]  <= 3'd0;
      end
    end else if (slot_free_valid) begin
      tag_column[freed_slot] <= freed_next_column;
      tag_frame[freed_slot]  <= freed_next_frame;
    end
  end

  // Count frames and markers in arrival order
  always_ff @(posedge clk) begin
    if (flush) begin
      arrive_frame <= 3'd0;
      arrive_epoch <= 3'd0;
    end else if (marker_valid) begin
      arrive_epoch <= arrive_epoch + 3'd1;
      if (marker_column == FRAME_END) begin
        arrive_frame <= arrive_frame + 3'd1;
      end
    end
  end

  // Pipeline after issue: access, insert, write

  logic        access_valid;
  operation_t  access_point;
  logic        access_near;
  logic        access_far;
  logic        insert_valid;
  operation_t  insert_point;
  logic [7:0]  insert_slot;
  logic        insert_drop;
  logic        insert_near;
  logic        insert_far;
  logic        write_stage_valid;
  logic [63:0] write_result;
  logic [63:0] written_result;

  // New point

  operation_t new_point;
  logic       new_owned;
  logic       new_claimed;
  logic       new_match_access;
  logic       new_match_insert;
  logic       new_ready;

  always_comb begin
    new_point.column    = point_column;
    new_point.frame     = arrive_frame;
    new_point.epoch     = arrive_epoch;
    new_point.bank      = point_bank;
    new_point.row_group = point_address[3:0];
    new_point.depth     = point_depth;
  end

  assign new_owned   = (tag_column[point_column[3:0]] == point_column) & (tag_frame[point_column[3:0]] == arrive_frame);
  assign new_claimed = slot_free_valid & (freed_next_column == point_column) & (freed_next_frame == arrive_frame);

  assign new_match_access = access_valid & (access_point.bank == point_bank) & (address_of(access_point) == point_address);
  assign new_match_insert = insert_valid & (insert_point.bank == point_bank) & (address_of(insert_point) == point_address);

  assign new_ready = point_valid & new_owned & (new_match_access | new_match_insert | ~bank_busy[point_bank]);

  // Replay queue, oldest entry at index 0

  operation_t                entry [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0]   entry_valid;
  logic [REPLAY_DEPTH-1:0]   entry_owned;
  logic [REPLAY_DEPTH-1:0]   entry_claimed;
  logic [REPLAY_DEPTH-1:0]   entry_match_access;
  logic [REPLAY_DEPTH-1:0]   entry_match_insert;
  logic [REPLAY_DEPTH-1:0]   entry_ready;
  logic [REPLAY_DEPTH-1:0]   entry_select;
  logic [REPLAY_DEPTH-1:0]   entry_shift;

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    assign entry_claimed[i] = slot_free_valid & (entry[i].column == freed_next_column) & (entry[i].frame == freed_next_frame);
    assign entry_match_access[i] = access_valid & (entry[i].bank == access_point.bank) & (address_of(entry[i]) == address_of(access_point));
    assign entry_match_insert[i] = insert_valid & (entry[i].bank == insert_point.bank) & (address_of(entry[i]) == address_of(insert_point));

    // Forwarding needs no bank, so a matching entry is ready whatever the bank does
    assign entry_ready[i] = entry_valid[i] & entry_owned[i]
                          & (entry_match_access[i] | entry_match_insert[i] | ~bank_busy[entry[i].bank]);
  end

  // Pick the oldest ready entry and close the gap behind it

  // Build the prefix OR as a tree, because a ripple chain here sets the issue cycle
  always_comb begin
    logic [REPLAY_DEPTH-1:0] prefix;
    prefix = entry_ready;
    for (int span = 1; span < REPLAY_DEPTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    entry_shift = prefix;
  end

  assign entry_select = entry_ready & ~(entry_shift << 1);

  // Issue

  logic       replay_issue;
  logic       new_issue;
  logic       to_replay;
  logic       issue_valid;
  operation_t issue_point;
  logic       issue_match_access;
  logic       issue_match_insert;
  operation_t replay_point;
  logic       replay_match_access;
  logic       replay_match_insert;

  assign replay_issue = |entry_ready;
  assign new_issue    = new_ready & ~replay_issue;
  assign to_replay    = point_valid & ~new_issue;
  assign issue_valid  = replay_issue | new_issue;

  always_comb begin
    replay_point        = '0;
    replay_match_access = 1'b0;
    replay_match_insert = 1'b0;
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      replay_point        = replay_point | ({$bits(operation_t){entry_select[i]}} & entry[i]);
      replay_match_access = replay_match_access | (entry_select[i] & entry_match_access[i]);
      replay_match_insert = replay_match_insert | (entry_select[i] & entry_match_insert[i]);
    end
  end

  assign issue_point        = replay_issue ? replay_point : new_point;
  assign issue_match_access = replay_issue ? replay_match_access : new_match_access;
  assign issue_match_insert = replay_issue ? replay_match_insert : new_match_insert;

  // Read only when there is nothing to forward from
  assign read_valid   = issue_valid & ~issue_match_access & ~issue_match_insert;
  assign read_bank    = issue_point.bank;
  assign read_address = address_of(issue_point);

  // Close the gap behind the issued entry and append a new point after the last valid one

  operation_t              shifted_entry [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] shifted_valid;
  logic [REPLAY_DEPTH-1:0] shifted_owned;
  logic [REPLAY_DEPTH-1:0] append;

  always_comb begin
    for (int i = 0; i < REPLAY_DEPTH - 1; i++) begin
      if (entry_shift[i]) begin
        shifted_entry[i] = entry[i+1];
        shifted_valid[i] = entry_valid[i+1];
        shifted_owned[i] = entry_owned[i+1] | entry_claimed[i+1];
      end else begin
        shifted_entry[i] = entry[i];
        shifted_valid[i] = entry_valid[i];
        shifted_owned[i] = entry_owned[i] | entry_claimed[i];
      end
    end
    shifted_entry[REPLAY_DEPTH-1] = entry[REPLAY_DEPTH-1];
    shifted_valid[REPLAY_DEPTH-1] = entry_valid[REPLAY_DEPTH-1] & ~entry_shift[REPLAY_DEPTH-1];
    shifted_owned[REPLAY_DEPTH-1] = entry_owned[REPLAY_DEPTH-1] | entry_claimed[REPLAY_DEPTH-1];

    append[0] = to_replay & ~shifted_valid[0];
    for (int i = 1; i < REPLAY_DEPTH; i++) begin
      append[i] = to_replay & shifted_valid[i-1] & ~shifted_valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      entry_valid <= '0;
      entry_owned <= '0;
    end else begin
      entry_valid <= shifted_valid | append;
      entry_owned <= (shifted_owned & ~append) | ({REPLAY_DEPTH{new_owned | new_claimed}} & append);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      entry[i] <= append[i] ? new_point : shifted_entry[i];
    end
  end

  // Count free entries
  always_ff @(posedge clk) begin
    if (flush) begin
      replay_free <= 6'(REPLAY_DEPTH);
    end else begin
      replay_free <= replay_free + 6'(replay_issue) - 6'(to_replay);
    end
  end

  // Advance the pipeline, dropping the write of an update that was forwarded
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid      <= 1'b0;
      insert_valid      <= 1'b0;
      write_stage_valid <= 1'b0;
    end else begin
      access_valid      <= issue_valid;
      insert_valid      <= access_valid;
      write_stage_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_point <= issue_point;
    access_near  <= issue_match_access;
    access_far   <= issue_match_insert & ~issue_match_access;
    insert_point <= access_point;
    for (int b = 0; b < 8; b++) begin
      insert_slot[b] <= access_point.bank == 3'(b);
    end
    insert_drop  <= issue_valid & issue_match_access;
    insert_near  <= access_near;
    insert_far   <= access_far;
  end

  // Insert stage

  logic [63:0] insert_base;
  logic [63:0] insert_result;

  // Take the newest copy of the word, selecting the bank one-hot to keep the read data path short
  always_comb begin
    logic [63:0] read_word;
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      read_word = read_word | ({64{insert_slot[b]}} & bank_read_data[b]);
    end
    if (insert_near) begin
      insert_base = write_result;
    end else if (insert_far) begin
      insert_base = written_result;
    end else begin
      insert_base = read_word;
    end
  end

  assign insert_result = insert_depth(insert_base, insert_point.depth);

  // The slot is reserved a cycle ahead, so a late drop leaves the bank idle instead of looping into the schedule
  assign write_reserve = insert_slot & {8{insert_valid & ~insert_drop}};
  assign write_valid   = insert_valid & ~insert_drop & ~(issue_valid & issue_match_insert);
  assign write_address = address_of(insert_point);
  assign write_data    = insert_result;

  // Keep the last two results for forwarding
  always_ff @(posedge clk) begin
    write_result   <= insert_result;
    written_result <= write_result;
  end

  // Marker queue

  marker_t    marker_entry [4];
  logic [1:0] marker_head;
  logic [1:0] marker_tail;
  logic [2:0] marker_count;
  logic [2:0] marker_count_next;
  logic [2:0] frame_ends_open;
  logic [2:0] frame_ends_open_next;
  logic       marker_pending;
  logic       marker_ready;

  // Hold the oldest marker while a point that arrived before it is still in flight
  always_comb begin
    logic [2:0] epoch;
    epoch          = marker_entry[marker_head].epoch;
    marker_pending = (access_valid & (access_point.epoch == epoch))
                   | (insert_valid & ~insert_drop & (insert_point.epoch == epoch));
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      marker_pending = marker_pending | (entry_valid[i] & (entry[i].epoch == epoch));
    end
  end

  assign marker_ready = (marker_count != 3'd0) & ~marker_pending;

  always_ff @(posedge clk) begin
    if (flush) begin
      marker_head  <= 2'd0;
      marker_tail  <= 2'd0;
      marker_count <= 3'd0;
    end else begin
      if (marker_valid) begin
        marker_tail <= marker_tail + 2'd1;
      end
      if (marker_ready) begin
        marker_head <= marker_head + 2'd1;
      end
      marker_count <= marker_count_next;
    end
  end

  assign marker_count_next = marker_count + 3'(marker_valid) - 3'(marker_ready);

  // Count frame ends that arrived while column 239 of their frame has not been retired
  assign frame_ends_open_next = frame_ends_open
                              + 3'(marker_valid && marker_column == FRAME_END)
                              - 3'(slot_free_valid && slot_free_column == FRAME_END - 8'd1);

  always_ff @(posedge clk) begin
    if (flush) begin
      frame_ends_open <= 3'd0;
    end else begin
      frame_ends_open <= frame_ends_open_next;
    end
  end

  // Admit no marker while a frame end is open, because a slot tag must not alias a frame that is still retiring.
  // Release the hold in a drain, since retire then starts no column and the window is cleared afterwards.
  always_ff @(posedge clk) begin
    if (flush) begin
      marker_free <= 3'd4;
    end else if (frame_ends_open_next != 3'd0 && !drain) begin
      marker_free <= 3'd0;
    end else begin
      marker_free <= 3'd4 - marker_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_valid) begin
      marker_entry[marker_tail].column <= marker_column;
      marker_entry[marker_tail].slice  <= marker_slice;
      marker_entry[marker_tail].camera <= marker_camera;
      marker_entry[marker_tail].epoch  <= arrive_epoch;
    end
  end

  // Pass the executed marker to retire
  always_ff @(posedge clk) begin
    if (flush) begin
      marker_execute_valid <= 1'b0;
    end else begin
      marker_execute_valid <= marker_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_ready) begin
      marker_execute_column <= marker_entry[marker_head].column;
      marker_execute_slice  <= marker_entry[marker_head].slice;
      marker_execute_camera <= marker_entry[marker_head].camera;
    end
  end

  // Report quiet once nothing can issue or execute

  // Entries that wait for their slot are left for the clear that follows a memory test
  always_ff @(posedge clk) begin
    if (flush) begin
      insert_idle <= 1'b0;
    end else begin
      insert_idle <= ~point_valid & ~marker_valid & ~access_valid & ~insert_valid & ~write_stage_valid
                   & ~|(entry_valid & (entry_owned | entry_claimed)) & ~marker_ready;
    end
  end

  // Checks
  replay_room : assert property (@(posedge clk)
    flush || !to_replay || !(&entry_valid) || replay_issue);
  marker_room : assert property (@(posedge clk)
    flush || !marker_valid || marker_count != 3'd4 || marker_ready);

endmodule
