// Top merge node

module lcp_top_merge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        west_valid,
  input  logic [63:0] west_data,
  input  logic        west_last,
  output logic        west_credit,

  input  logic        north_valid,
  input  logic [63:0] north_data,
  input  logic        north_last,
  output logic        north_credit,

  input  logic        south_valid,
  input  logic [63:0] south_data,
  input  logic        south_last,
  output logic        south_credit,

  output logic        east_valid,
  output logic [63:0] east_data,
  output logic        east_last,
  input  logic        east_credit
);

  localparam int INPUTS = 3;
  localparam int WEST = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;

  // The credit loop between neighbouring nodes is four cycles, so four west entries keep one word per cycle.
  localparam int DEPTH [INPUTS] = '{4, 8, 8};

  // Capture partition ports

  logic        north_capture_valid;
  logic [64:0] north_capture;
  logic        south_capture_valid;
  logic [64:0] south_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_capture_valid <= 1'b0;
      south_capture_valid <= 1'b0;
    end else begin
      north_capture_valid <= north_valid;
      south_capture_valid <= south_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_capture <= {north_last, north_data};
    south_capture <= {south_last, south_data};
  end

  logic [INPUTS-1:0]       write;
  logic [INPUTS-1:0][64:0] write_word;

  assign write[WEST] = west_valid;
  assign write_word[WEST] = {west_last, west_data};
  assign write[NORTH] = north_capture_valid;
  assign write_word[NORTH] = north_capture;
  assign write[SOUTH] = south_capture_valid;
  assign write_word[SOUTH] = south_capture;

  // Input buffers

  logic [INPUTS-1:0][7:0][64:0] stored;
  logic [INPUTS-1:0][2:0]       write_pointer;
  logic [INPUTS-1:0][2:0]       read_pointer;
  logic [INPUTS-1:0][3:0]       fill;
  logic [INPUTS-1:0]            occupied;
  logic [INPUTS-1:0]            pop;

  for (genvar source = 0; source < INPUTS; source++) begin : g_buffer
    localparam logic [2:0] LAST_ENTRY = 3'(DEPTH[source] - 1);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[source] <= 3'd0;
        read_pointer[source] <= 3'd0;
        fill[source] <= 4'd0;
      end else begin
        write_pointer[source] <= (write_pointer[source] + 3'(write[source])) & LAST_ENTRY;
        read_pointer[source] <= (read_pointer[source] + 3'(pop[source])) & LAST_ENTRY;
        fill[source] <= fill[source] + 4'(write[source]) - 4'(pop[source]);
      end
    end

    // Clock each entry only when it is written
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      if (entry >= DEPTH[source]) begin : g_unused
        assign stored[source][entry] = '0;
      end else begin : g_used
        logic        entry_clk;
        logic [64:0] word;

        lcp_icg u_entry_gate (
          .clk         (clk),
          .enable      (write[source] && write_pointer[source] == 3'(entry)),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          word <= write_word[source];
        end

        assign stored[source][entry] = word;
      end
    end

    assign occupied[source] = fill[source] != 4'd0;
  end

  // Announce the free entries of each input after reset

  logic [3:0] startup_count;
  logic       announce_four;
  logic       announce_eight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup_count <= 4'd0;
    end else if (startup_count != 4'd10) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  // Pulses leave the credit flops from the fourth cycle after the synchronized reset rises.
  assign announce_four = (startup_count >= 4'd2) && (startup_count <= 4'd5);
  assign announce_eight = (startup_count >= 4'd2) && (startup_count <= 4'd9);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_credit <= 1'b0;
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      west_credit <= announce_four | pop[WEST];
      north_credit <= announce_eight | pop[NORTH];
      south_credit <= announce_eight | pop[SOUTH];
    end
  end

  // Credits toward the next node

  logic [3:0] east_credit_count;
  logic       send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_credit_count <= 4'd0;
    end else begin
      east_credit_count <= east_credit_count + 4'(east_credit) - 4'(send);
    end
  end

  // Packet arbitration

  logic       locked;
  logic [1:0] owner;
  logic [1:0] choice;
  logic       choice_valid;

  // Keep the owner until its last word leaves, otherwise take the next occupied input after it
  always_comb begin
    choice = owner;
    choice_valid = 1'b0;
    if (locked) begin
      choice_valid = occupied[owner];
    end else begin
      for (int step = INPUTS; step >= 1; step--) begin
        if (occupied[(int'(owner) + step) % INPUTS]) begin
          choice = 2'((int'(owner) + step) % INPUTS);
          choice_valid = 1'b1;
        end
      end
    end
  end

  assign send = choice_valid && (east_credit_count != 4'd0);

  always_comb begin
    pop = '0;
    pop[choice] = send;
  end

  // Select the head of the chosen input in one AND-OR level over every entry, first within each input's buffer, then
  // across the three. Synthesis keeps each input's head as a net (keep), so that the select's levels stand beside the
  // buffer's entries and only one word an input leaves them: without it, synthesis mixed the inputs' entries from the
  // first level, and 204 entry words of the north and south buffers ran into merge node 0's core across the center
  // channel (runs/top_regions.rst, run 12).
  (* keep *) logic [INPUTS-1:0][64:0] source_head;
  logic [64:0] head;

  for (genvar source = 0; source < INPUTS; source++) begin : g_select
    logic [7:0] entry_select;

    always_comb begin
      for (int entry = 0; entry < 8; entry++) begin
        entry_select[entry] = choice == 2'(source) && read_pointer[source] == 3'(entry);
      end
    end

    lcp_top_merge_select u_select (
      .stored       (stored[source]),
      .entry_select (entry_select),
      .head         (source_head[source])
    );
  end

  assign head = source_head[WEST] | source_head[NORTH] | source_head[SOUTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      owner <= 2'd0;
    end else if (send) begin
      locked <= ~head[64];
      owner <= choice;
    end
  end

  // Output register

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    {east_last, east_data} <= head;
  end

endmodule

// One input's head: the AND-OR of its entries with their one-hot select
module lcp_top_merge_select (
  input  logic [7:0][64:0] stored,
  input  logic [7:0]       entry_select,
  output logic [64:0]      head
);

  always_comb begin
    head = '0;
    for (int entry = 0; entry < 8; entry++) begin
      head = head | (stored[entry] & {65{entry_select[entry]}});
    end
  end

endmodule
