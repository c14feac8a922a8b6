// Shared frame-buffer write queue of eight words with one write bus per bank group.
module feeder_write_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [1:0]   push_pend,        // destination valid, per bank group
  input  logic [1:0]   push_bank [2],    // {g[2], g[0]} within the group
  input  logic [5:0]   push_addr [2],

  input  logic [7:0]   bank_read_soon,   // banks taken by a read two cycles later

  output logic [7:0]   bank_write,       // registered: bank g writes this cycle
  output logic [5:0]   bus_addr [2],     // registered, per group
  output logic [255:0] bus_data [2]      // per group, from the granted entry
);

  logic [255:0] entry_data [8];
  logic [1:0]   entry_pend [8];
  logic [1:0]   entry_bank [8][2];
  logic [5:0]   entry_addr [8][2];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [3:0]   count;

  logic [1:0]   grant_valid;
  logic [7:0]   grant [2];       // one-hot entry per group
  logic [2:0]   grant_bank [2];
  logic [1:0]   retire;

  // OLDEST ELIGIBLE ENTRY PER GROUP
  // Group is bit 1 of the bank index, so group 0 holds banks 0, 1, 4 and 5. The
  // request vector is doubled so that a plain priority search starts at the head.
  logic [7:0] from_head;

  always_comb begin
    for (int e = 0; e < 8; e++)
      from_head[e] = 3'(e) >= head;
  end

  always_comb begin
    for (int grp = 0; grp < 2; grp++) begin
      logic [7:0]  eligible;
      logic [15:0] ordered;
      logic [15:0] first;
      for (int e = 0; e < 8; e++)
        eligible[e] = entry_pend[e][grp] &&
                      !bank_read_soon[{entry_bank[e][grp][1], 1'(grp), entry_bank[e][grp][0]}];
      ordered = {eligible, eligible & from_head};
      first   = ordered & (~ordered + 16'd1);
      grant[grp]       = first[15:8] | first[7:0];
      grant_valid[grp] = eligible != 8'd0;
      grant_bank[grp]  = '0;
      for (int e = 0; e < 8; e++)
        if (grant[grp][e])
          grant_bank[grp] = grant_bank[grp] | {entry_bank[e][grp][1], 1'(grp), entry_bank[e][grp][0]};
    end
  end

  // RETIREMENT
  logic [2:0] head_next;

  // Up to two finished entries leave the head per cycle. An entry granted in
  // this cycle stays one more cycle, because the bus reads its data then.
  always_comb begin
    retire[0] = count != 4'd0 && entry_pend[head] == 2'b00;
    retire[1] = retire[0] && count > 4'd1 && entry_pend[head + 3'd1] == 2'b00;
  end

  assign head_next = head + 3'(retire[0]) + 3'(retire[1]);

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      for (int e = 0; e < 8; e++)
        entry_pend[e] <= '0;
    end else begin
      for (int grp = 0; grp < 2; grp++)
        for (int e = 0; e < 8; e++)
          if (grant[grp][e])
            entry_pend[e][grp] <= 1'b0;
      if (push)
        entry_pend[tail] <= push_pend;
      head  <= head_next;
      tail  <= tail + 3'(push);
      count <= count + 4'(push) - 4'(retire[0]) - 4'(retire[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail]    <= push_data;
      entry_bank[tail][0] <= push_bank[0];
      entry_bank[tail][1] <= push_bank[1];
      entry_addr[tail][0] <= push_addr[0];
      entry_addr[tail][1] <= push_addr[1];
    end
  end

  // WRITE BUSES
  // The grant is registered twice, so a bus write reaches its bank two cycles
  // after the grant.
  logic [1:0] grant_valid_q;
  logic [7:0] grant_q [2];
  logic [7:0] grant_q2 [2];
  logic [2:0] grant_bank_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      bank_write    <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      for (int b = 0; b < 8; b++)
        bank_write[b] <= grant_valid_q[(b / 2) % 2] && grant_bank_q[(b / 2) % 2] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int grp = 0; grp < 2; grp++) begin
      grant_q[grp]      <= grant[grp];
      grant_q2[grp]     <= grant_q[grp];
      grant_bank_q[grp] <= grant_bank[grp];
    end
  end

  always_ff @(posedge clk) begin
    for (int grp = 0; grp < 2; grp++) begin
      logic [5:0] addr;
      addr = '0;
      for (int e = 0; e < 8; e++)
        addr = addr | (entry_addr[e][grp] & {6{grant_q[grp][e]}});
      if (grant_valid_q[grp])
        bus_addr[grp] <= addr;
    end
  end

  // The data is taken from the entry itself in the write cycle. The entry has
  // retired by then, but only a push into a full queue could overwrite it.
  always_comb begin
    for (int grp = 0; grp < 2; grp++) begin
      bus_data[grp] = '0;
      for (int e = 0; e < 8; e++)
        bus_data[grp] = bus_data[grp] | (entry_data[e] & {256{grant_q2[grp][e]}});
    end
  end

`ifndef SYNTHESIS
  // CHECK START
  // Every register, the reset synchronizer's too, may start at any value, so the checks
  // below hold from the first cycle after the synchronized reset has been seen low.
  logic reset_seen;
  logic checks_on;
  initial reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  assign checks_on = reset_seen && rst_n === 1'b1;

  // CHECKS
  // A full queue must never take another word, not even into an entry that
  // retires in the same cycle, whose data may still be on a write bus. The rate
  // rule keeps the queue at about five words.
  queue_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    !(push && count == 4'd8));
`endif

endmodule
