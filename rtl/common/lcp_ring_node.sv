// Register ring node

module lcp_ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  input  logic       in_sop,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sop,

  input  logic       clk,
  input  logic       core_reset_n,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_address,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data,
  input  logic       reg_known
);

  // A node answers with hop 8 and every later node decrements it, so a
  // response leaves the ring carrying the hop of the node that answered.
  localparam logic [3:0] RESPONSE_HOP = 4'd8;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  typedef enum logic [1:0] {
    PACKET_PASS,
    PACKET_TAKE,
    PACKET_DROP
  } packet_mode_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE,
    ACCESS_RESPOND
  } access_state_t;

  packet_mode_t  packet_mode;
  access_state_t access_state;
  logic [1:0]    position;
  logic          request;
  logic          request_write;
  logic [7:0]    request_address;
  logic [7:0]    request_data;
  logic [1:0]    response_status;
  logic [7:0]    response_read_data;
  logic [1:0]    response_index;
  logic          ready_ring;
  logic          acknowledge_ring;

  logic          request_core;
  logic          request_seen;
  logic          acknowledge;
  logic          core_ready;
  logic          answer_known;
  logic [7:0]    answer_data;

  // Classify the incoming symbol
  logic busy;
  logic symbol_header;
  logic symbol_body;
  logic header_taken;
  logic take_done;
  logic forward;

  assign busy          = access_state != ACCESS_IDLE;
  assign symbol_header = in_valid && in_sop;
  assign symbol_body   = in_valid && !in_sop && position != 2'd0;
  assign header_taken  = !in_data[5] && in_data[3:0] == 4'd0;
  assign take_done     = symbol_body && packet_mode == PACKET_TAKE && position == 2'd2;
  assign forward       = !busy && ((symbol_header && !header_taken) || (symbol_body && packet_mode == PACKET_PASS));

  // Track the packet position
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      position    <= 2'd0;
      packet_mode <= PACKET_DROP;
    end else if (symbol_header) begin
      position <= 2'd1;
      if (busy) begin
        packet_mode <= PACKET_DROP;
      end else if (header_taken) begin
        packet_mode <= PACKET_TAKE;
      end else begin
        packet_mode <= PACKET_PASS;
      end
    end else if (symbol_body) begin
      position <= position == 2'd2 ? 2'd0 : position + 2'd1;
    end
  end

  // Capture a request for this node
  always_ff @(posedge ring_clk) begin
    if (symbol_header && !busy) begin
      request_write <= in_data[4];
    end
    if (symbol_body && packet_mode == PACKET_TAKE && position == 2'd1) begin
      request_address <= in_data;
    end
    if (take_done) begin
      request_data <= in_data;
    end
  end

  // Run the access
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      access_state   <= ACCESS_IDLE;
      request        <= 1'b0;
      response_index <= 2'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take_done) begin
            if (ready_ring) begin
              access_state <= ACCESS_REQUEST;
            end else begin
              response_status    <= STATUS_NOT_READY;
              response_read_data <= 8'd0;
              access_state       <= ACCESS_RESPOND;
            end
          end
        end

        ACCESS_REQUEST: begin
          if (!ready_ring) begin
            request            <= 1'b0;
            response_status    <= STATUS_NOT_READY;
            response_read_data <= 8'd0;
            access_state       <= ACCESS_RELEASE;
          end else if (!request) begin
            request <= 1'b1;
          end else if (acknowledge_ring) begin
            request            <= 1'b0;
            response_status    <= answer_known ? STATUS_DONE : STATUS_UNKNOWN;
            response_read_data <= answer_known ? answer_data : 8'd0;
            access_state       <= ACCESS_RELEASE;
          end
        end

        ACCESS_RELEASE: begin
          if (!acknowledge_ring) begin
            access_state <= ACCESS_RESPOND;
          end
        end

        default: begin
          response_index <= response_index + 2'd1;
          if (response_index == 2'd2) begin
            response_index <= 2'd0;
            access_state   <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
    end else if (access_state == ACCESS_RESPOND) begin
      out_valid <= 1'b1;
      out_sop   <= response_index == 2'd0;
    end else begin
      out_valid <= forward;
      out_sop   <= in_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_RESPOND) begin
      case (response_index)
        2'd0:    out_data <= {response_status, 1'b1, request_write, RESPONSE_HOP};
        2'd1:    out_data <= request_address;
        default: out_data <= request_write ? request_data : response_read_data;
      endcase
    end else if (symbol_header) begin
      out_data <= {in_data[7:4], in_data[3:0] - 4'd1};
    end else begin
      out_data <= in_data;
    end
  end

  // Bring core flags into the ring clock
  lcp_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  ({core_ready, acknowledge}),
    .data_out ({ready_ring, acknowledge_ring})
  );

  // Bring the request into the core clock
  lcp_sync u_core_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_core)
  );

  // Answer the request in the core
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready   <= 1'b0;
      request_seen <= 1'b0;
      reg_valid    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      core_ready   <= 1'b1;
      request_seen <= request_core;
      reg_valid    <= request_core && !request_seen;
      acknowledge  <= request_core && (acknowledge || reg_valid);
    end
  end

  // Hold the request fields and the answer for the other clock
  always_ff @(posedge clk) begin
    if (request_core && !request_seen) begin
      reg_write      <= request_write;
      reg_address    <= request_address;
      reg_write_data <= request_data;
    end
    if (reg_valid) begin
      answer_known <= reg_known;
      answer_data  <= reg_read_data;
    end
  end

endmodule
