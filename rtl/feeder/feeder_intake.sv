// Sample word positions, sub-block ready tracking and frame-buffer write requests.
module feeder_intake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,          // word in the input register is accepted
  input  logic       over_rate,       // and it breaks the rate rule

  // write request for the word in the input register
  output logic       push,
  output logic [1:0] push_pend,       // destination valid, per bank group
  output logic [1:0] push_bank [2],   // bank within the group: {g[2], g[0]}
  output logic [5:0] push_addr [2],

  // sub-block ready, may launch from this cycle on
  output logic       ready,
  output logic [3:0] ready_slot,
  output logic       ready_no_pre,
  output logic       ready_no_post,
  output logic       ready_drop
);

  logic [4:0] position;      // position of the next word in its sub-block
  logic [3:0] slot;          // slot of the next word
  logic       first_block;   // next word belongs to the first sub-block after reset
  logic       block_drop;    // flagged word seen in the current sub-block or its pre-run
  logic       tail_flag;     // word 26 of the current sub-block was flagged

  logic       waiting;       // a complete sub-block waits for its post-run
  logic [6:0] age;           // cycles since its last body word
  logic [3:0] wait_slot;
  logic       wait_no_pre;
  logic       wait_drop;
  logic       post_drop;     // first post-run word was flagged

  logic       body_done;
  logic       post_word0;
  logic       post_hit;
  logic       timeout;

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position    <= '0;
      slot        <= '0;
      first_block <= 1'b1;
      block_drop  <= 1'b0;
      tail_flag   <= 1'b0;
    end else if (accept) begin
      if (position == 5'd27) begin
        position    <= '0;
        slot        <= slot + 4'd1;
        first_block <= 1'b0;
        block_drop  <= tail_flag || over_rate;
      end else begin
        position   <= position + 5'd1;
        block_drop <= block_drop || over_rate;
      end
      if (position == 5'd26)
        tail_flag <= over_rate;
    end
  end

  // WRITE REQUEST
  // Bank group is bit 0 of the slot (engine parity), so the two copies of a
  // boundary word always land in different groups.
  logic [3:1] next_slot;
  logic [3:1] prev_slot;
  logic       copy_pre;
  logic       copy_post;
  logic [3:1] copy_slot;
  logic [4:0] copy_index;

  // Bit 0 of the neighbour slots is the complement of slot[0].
  assign next_slot  = slot[3:1] + 3'(slot[0]);
  assign prev_slot  = slot[3:1] - 3'(!slot[0]);
  assign copy_pre   = position >= 5'd26;
  assign copy_post  = position <= 5'd1 && !first_block;
  assign copy_slot  = copy_pre ? next_slot : prev_slot;
  assign copy_index = copy_pre ? position - 5'd26 : position + 5'd30;

  always_comb begin
    push      = accept && !over_rate;
    push_pend = '0;
    push_bank[0] = '0;
    push_bank[1] = '0;
    push_addr[0] = '0;
    push_addr[1] = '0;
    push_pend[slot[0]]  = 1'b1;
    push_bank[slot[0]]  = {slot[1], slot[2]};
    push_addr[slot[0]]  = {slot[3], position + 5'd2};
    push_pend[!slot[0]] = copy_pre || copy_post;
    push_bank[!slot[0]] = {copy_slot[1], copy_slot[2]};
    push_addr[!slot[0]] = {copy_slot[3], copy_index};
  end

  // READY TRACKING
  // Age 116 is the acceptance of a word that was on the pins at t27 + 116, the
  // last one that still counts as post-run, and also the earliest decision of a
  // timeout launch, so both outcomes are known in the decision cycle.
  assign body_done  = accept && position == 5'd27;
  assign post_word0 = accept && waiting && position == 5'd0;
  assign post_hit   = accept && waiting && position == 5'd1;
  assign timeout    = waiting && age == 7'd116 && !post_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      age         <= '0;
      wait_slot   <= '0;
      wait_no_pre <= 1'b0;
      wait_drop   <= 1'b0;
      post_drop   <= 1'b0;
    end else begin
      if (body_done) begin
        waiting     <= 1'b1;
        age         <= 7'd1;
        wait_slot   <= slot;
        wait_no_pre <= first_block;
        wait_drop   <= block_drop || over_rate;
        post_drop   <= 1'b0;
      end else begin
        if (post_hit || timeout)
          waiting <= 1'b0;
        age <= age + 7'd1;
        if (post_word0)
          post_drop <= over_rate;
      end
    end
  end

  assign ready         = post_hit || timeout;
  assign ready_slot    = wait_slot;
  assign ready_no_pre  = wait_no_pre;
  assign ready_no_post = !post_hit;
  assign ready_drop    = wait_drop || (post_hit && (post_drop || over_rate));

endmodule
