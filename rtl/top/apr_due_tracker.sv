// Announces every a-priori word of each launched span four cycles before it is due.
module apr_due_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] spine_valid,     // feeder outputs, cycle F at a launch
  input  logic [7:0] spine_first,
  input  logic [7:0] spine_thread,
  output logic       due,             // apr_due
  output logic [3:0] due_slot,
  output logic       due_first
);

  localparam logic [4:0] LAST_WORD = 5'd27;
  localparam logic [4:0] WAITING   = 5'd31;

  // The entry written one cycle after F is visited first at F + 7, which only arms
  // it, so the announcement registers load on the second visit at F + 23.
  localparam logic [3:0] ENTRY_LEAD = 4'd6;

  // LAUNCH CAPTURE
  logic [7:0] launch_lanes;
  logic [3:0] launch_slot_next;
  logic       launch;
  logic [3:0] launch_slot;

  assign launch_lanes = spine_valid & spine_first;

  always_comb begin
    launch_slot_next = '0;
    for (int g = 0; g < 8; g++) begin
      if (launch_lanes[g])
        launch_slot_next = launch_slot_next | {spine_thread[g], 1'(g % 2), 2'(g / 2)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch <= 1'b0;
    else
      launch <= |launch_lanes;
  end

  always_ff @(posedge clk) begin
    launch_slot <= launch_slot_next;
  end

  // FRAME TABLE
  // One entry per phase of the 16-cycle frame, visited when the frame count
  // equals its index. Slots launch on distinct phases, so entries never clash.
  logic [3:0]  frame;
  logic [15:0] entry_active;
  logic [3:0]  entry_slot [16];
  logic [4:0]  entry_word [16];
  logic [3:0]  launch_entry;
  logic        visit_active;
  logic [4:0]  visit_word;
  logic [3:0]  visit_slot;

  assign launch_entry = frame + ENTRY_LEAD;
  assign visit_active = entry_active[frame];
  assign visit_word   = entry_word[frame];
  assign visit_slot   = entry_slot[frame];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame        <= '0;
      entry_active <= '0;
    end else begin
      frame <= frame + 4'd1;
      if (visit_active && visit_word == LAST_WORD)
        entry_active[frame] <= 1'b0;
      if (launch)
        entry_active[launch_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_active)
      entry_word[frame] <= visit_word + 5'd1;
    if (launch) begin
      entry_word[launch_entry] <= WAITING;
      entry_slot[launch_entry] <= launch_slot;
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

  always @(posedge clk) begin
    if (checks_on) begin
      assert ((launch_lanes & (launch_lanes - 8'd1)) == 8'd0);
      assert (!launch || !entry_active[launch_entry]);
    end
  end
`endif

  // ANNOUNCEMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due       <= 1'b0;
      due_slot  <= '0;
      due_first <= 1'b0;
    end else begin
      due       <= visit_active && visit_word != WAITING;
      due_slot  <= visit_active ? visit_slot : 4'd0;
      due_first <= visit_active && visit_word == 5'd0;
    end
  end

endmodule
