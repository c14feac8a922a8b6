// Register ring node: forwards passing packets and serves requests with hop 0.
module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        req,                // to the clk domain
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [7:0]  req_wdata,
  input  logic        ack,                // from the clk domain
  input  logic        core_ready,
  input  logic [15:0] rsp_data,
  input  logic        rsp_error
);

  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_WRITE    = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    REPLY_HEAD,
    REPLY_DATA
  } state_t;

  // INPUT REGISTER
  // Left out of reset on purpose: a packet sent in the first cycle after the
  // ring reset pin rises is then still parsed once the synchronized reset ends.
  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge ring_clk) begin
    word_valid <= in_valid;
    word       <= in_data;
  end

  // SYNCHRONIZERS
  // Both run on the free clock and stay out of reset, so they track the core
  // side while the node is gated or held in reset.
  logic ack_seen;
  logic ready_seen;

  sync_bit u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit u_ready_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // CLOCK GATE
  state_t state;
  logic   in_packet;      // the next valid word is word 1 of a packet
  logic   node_enable;
  logic   node_clk;

  assign node_enable = word_valid || in_packet || out_valid || state != IDLE || !rst_n;

  clock_gate u_gate (
    .clk         (ring_clk),
    .enable      (node_enable),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  // PACKET PARSE
  logic       head;
  logic       tail;
  logic [1:0] head_op;
  logic [5:0] head_hop;
  logic       head_request;
  logic       head_for_node;
  logic       tail_forward;   // word 1 of the current packet is forwarded
  logic       tail_take;      // word 1 of the current packet completes a request

  assign head          = word_valid && !in_packet;
  assign tail          = word_valid && in_packet;
  assign head_op       = word[15:14];
  assign head_hop      = word[13:8];
  assign head_request  = head_op == OP_READ || head_op == OP_WRITE;
  assign head_for_node = head_request && head_hop == 6'd0;

  // Framing follows the input stream even during reset, so a request whose first
  // word arrives in the last reset cycle is still served. Only the forwarding of
  // a packet that started in reset is suppressed, to avoid a lone second word.
  always_ff @(posedge node_clk) begin
    in_packet <= head;
    if (head) begin
      tail_forward <= !head_for_node && rst_n;
      tail_take    <= head_for_node && state == IDLE;
    end
  end

  // FORWARDING
  logic        forward;
  logic [15:0] forward_word;

  assign forward      = rst_n && (head ? !head_for_node : tail && tail_forward);
  assign forward_word = head && head_request ? {head_op, head_hop - 6'd1, word[7:0]} : word;

  // REQUEST
  // The request fields change only while req is low and are held through the
  // handshake, which is what makes them safe to sample in the clk domain.
  always_ff @(posedge node_clk) begin
    if (head && head_for_node && state == IDLE) begin
      req_write <= head_op == OP_WRITE;
      req_addr  <= word[7:0];
    end
    if (tail && tail_take && state == IDLE)
      req_wdata <= word[7:0];
  end

  // ACCESS AND REPLY
  logic        reply_error;
  logic [15:0] reply_data;
  logic        send_head;
  logic        send_data;

  // A reply starts only after an idle cycle on both sides of the node. Forwarded
  // words always keep their two-cycle latency.
  assign send_head = state == REPLY_HEAD && !word_valid && !out_valid;
  assign send_data = state == REPLY_DATA && !forward;

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (tail && tail_take)
            state <= START;
        end
        START: begin
          if (!ack_seen) begin
            if (ready_seen) begin
              req   <= 1'b1;
              state <= WAIT;
            end else begin
              state <= REPLY_HEAD;
            end
          end
        end
        WAIT: begin
          if (ack_seen || !ready_seen) begin
            req   <= 1'b0;
            state <= REPLY_HEAD;
          end
        end
        REPLY_HEAD: begin
          if (send_head)
            state <= REPLY_DATA;
        end
        REPLY_DATA: begin
          if (send_data)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge node_clk) begin
    if (state == START && !ack_seen && !ready_seen) begin
      reply_error <= 1'b1;
      reply_data  <= '0;
    end else if (state == WAIT && ack_seen) begin
      reply_error <= rsp_error;
      reply_data  <= rsp_data;
    end else if (state == WAIT && !ready_seen) begin
      reply_error <= 1'b1;
      reply_data  <= '0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge node_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= forward || send_head || send_data;
  end

  always_ff @(posedge node_clk) begin
    if (forward)
      out_data <= forward_word;
    else if (send_head)
      out_data <= {OP_RESPONSE, reply_error, 5'd0, req_addr};
    else if (send_data)
      out_data <= reply_data;
    else
      out_data <= '0;
  end

endmodule
