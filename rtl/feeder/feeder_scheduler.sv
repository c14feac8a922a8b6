// Per-slot pending sub-blocks and the launch scheduler on the 16-cycle frame.
module feeder_scheduler #(
  parameter int LEAD = 11          // cycles from the launch decision to step 0 at the ports
) (
  input  logic       clk,
  input  logic       rst_n,

  // sub-block ready, may launch from this cycle on
  input  logic       ready,
  input  logic [3:0] ready_slot,
  input  logic       ready_no_pre,
  input  logic       ready_no_post,
  input  logic       ready_drop,

  // launch decision, this cycle
  output logic       launch,
  output logic       skip,           // the slot's turn came less than 512 cycles after its last launch
  output logic [3:0] launch_slot,
  output logic       launch_no_pre,
  output logic       launch_no_post,
  output logic       launch_drop,

  // frames left before each slot may launch again, for the frame-buffer write check
  output logic [4:0] slot_gap [16]
);

  logic [3:0]  lead_phase;     // frame count LEAD cycles ahead
  logic [15:0] pending;
  logic [15:0] pend_no_pre;
  logic [15:0] pend_no_post;
  logic [15:0] pend_drop;
  logic [4:0]  gap [16];       // frames left before the slot may launch again

  logic [3:0]  candidate;
  logic        ready_now;

  // CANDIDATE SLOT
  // psi = 4e + 2l + h and k = e + 4l + 8h, so the slot is a bit permutation of the phase.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lead_phase <= 4'(LEAD);
    else
      lead_phase <= lead_phase + 4'd1;
  end

  assign candidate = {lead_phase[0], lead_phase[1], lead_phase[3:2]};

  // LAUNCH
  // A slot that becomes ready in this cycle may already launch LEAD cycles
  // later, so the event bypasses the pending state. A sub-block whose first
  // turn finds the slot still spaced from its last launch is skipped, which
  // keeps every launch within one frame of its ready cycle.
  assign ready_now      = ready && ready_slot == candidate;
  assign launch         = (pending[candidate] || ready_now) && gap[candidate] == 5'd0;
  assign skip           = (pending[candidate] || ready_now) && gap[candidate] != 5'd0;
  assign launch_slot    = candidate;
  assign launch_no_pre  = ready_now ? ready_no_pre : pend_no_pre[candidate];
  assign launch_no_post = ready_now ? ready_no_post : pend_no_post[candidate];
  assign launch_drop    = ready_now ? ready_drop : pend_drop[candidate];

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      pend_no_pre  <= '0;
      pend_no_post <= '0;
      pend_drop    <= '0;
      for (int k = 0; k < 16; k++)
        gap[k] <= '0;
    end else begin
      pending[candidate] <= 1'b0;
      if (launch)
        gap[candidate] <= 5'd31;
      else if (gap[candidate] != 5'd0)
        gap[candidate] <= gap[candidate] - 5'd1;

      if (ready && !ready_now) begin
        pending[ready_slot]      <= 1'b1;
        pend_no_pre[ready_slot]  <= ready_no_pre;
        pend_no_post[ready_slot] <= ready_no_post;
        pend_drop[ready_slot]    <= ready_drop;
      end
    end
  end

  assign slot_gap = gap;

`ifndef SYNTHESIS
  // A slot's sub-blocks are at least 448 words apart, so a pending one has had
  // its turn long before the next one is ready.
  always_ff @(posedge clk)
    if (rst_n && ready)
      assert (!pending[ready_slot]);
`endif

endmodule
