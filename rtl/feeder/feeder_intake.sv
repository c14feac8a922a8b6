// Sample word positions, sub-block ready tracking and frame-buffer write requests.
module feeder_intake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,          // word in the input register is accepted
  input  logic       over_rate,       // and it breaks the rate rule
  input  logic [4:0] slot_gap [16],   // frames left in each slot's spacing after its last launch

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
  logic       block_drop;    // word missing from the current sub-block's region so far
  logic       tail_flag;     // word 26 of the current sub-block was flagged
  logic       tail_lost;     // its pre-run copy for the next slot was not written

  logic       waiting;       // a complete sub-block waits for its post-run
  logic [6:0] age;           // cycles since its last body word
  logic [3:0] wait_slot;
  logic       wait_no_pre;
  logic       wait_drop;
  logic       post_drop;     // first post-run word was flagged or not written

  logic       body_done;
  logic       post_word0;
  logic       post_hit;
  logic       timeout;

  // WRITE DESTINATIONS
  // Bank group is bit 0 of the slot (engine parity), so the two copies of a
  // boundary word always land in different groups.
  logic       copy_pre;
  logic       copy_post;
  logic [3:0] copy_slot;
  logic [4:0] main_index;
  logic [4:0] copy_index;

  assign copy_pre   = position >= 5'd26;
  assign copy_post  = position <= 5'd1 && !first_block;
  assign copy_slot  = copy_pre ? slot + 4'd1 : slot - 4'd1;
  assign main_index = position + 5'd2;
  assign copy_index = copy_pre ? position - 5'd26 : position + 5'd30;

  // REGION GUARD
  // A slot's last span reads region index i 16i + 3 cycles after its launch
  // decision, and a write lands three cycles after its push at the earliest.
  // The write is kept only once i frames have passed since that decision
  // (gap + i <= 31), so it can't overtake the read. A stream that keeps the
  // rate rule always passes, and the span that needs a lost word is dropped.
  logic main_lost;
  logic copy_lost;

  assign main_lost = 6'(slot_gap[slot]) + 6'(main_index) > 6'd31;
  assign copy_lost = 6'(slot_gap[copy_slot]) + 6'(copy_index) > 6'd31;

  // WRITE REQUEST
  always_comb begin
    push_pend = '0;
    push_bank[0] = '0;
    push_bank[1] = '0;
    push_addr[0] = '0;
    push_addr[1] = '0;
    push_pend[slot[0]]  = !main_lost;
    push_bank[slot[0]]  = {slot[1], slot[2]};
    push_addr[slot[0]]  = {slot[3], main_index};
    push_pend[!slot[0]] = (copy_pre || copy_post) && !copy_lost;
    push_bank[!slot[0]] = {copy_slot[1], copy_slot[2]};
    push_addr[!slot[0]] = {copy_slot[3], copy_index};
    push = accept && !over_rate && push_pend != 2'b00;
  end

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position    <= '0;
      slot        <= '0;
      first_block <= 1'b1;
      block_drop  <= 1'b0;
      tail_flag   <= 1'b0;
      tail_lost   <= 1'b0;
    end else if (accept) begin
      if (position == 5'd27) begin
        position    <= '0;
        slot        <= slot + 4'd1;
        first_block <= 1'b0;
        block_drop  <= tail_flag || tail_lost || over_rate || copy_lost;
      end else begin
        position   <= position + 5'd1;
        block_drop <= block_drop || over_rate || main_lost;
      end
      if (position == 5'd26) begin
        tail_flag <= over_rate;
        tail_lost <= copy_lost;
      end
    end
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
        wait_drop   <= block_drop || over_rate || main_lost;
        post_drop   <= 1'b0;
      end else begin
        if (post_hit || timeout)
          waiting <= 1'b0;
        age <= age + 7'd1;
        if (post_word0)
          post_drop <= over_rate || copy_lost;
      end
    end
  end

  assign ready         = post_hit || timeout;
  assign ready_slot    = wait_slot;
  assign ready_no_pre  = wait_no_pre;
  assign ready_no_post = !post_hit;
  assign ready_drop    = wait_drop || (post_hit && (post_drop || over_rate || copy_lost));

`ifndef SYNTHESIS
  // Until a word is flagged, the guard may only refuse post-run words of a
  // span that was launched without them.
  logic flag_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flag_seen <= 1'b0;
    else if (accept && over_rate)
      flag_seen <= 1'b1;
  end

  always_ff @(posedge clk)
    if (rst_n && accept && !over_rate && !flag_seen)
      assert (!main_lost && !(copy_lost && (copy_pre || (copy_post && waiting))));
`endif

endmodule
