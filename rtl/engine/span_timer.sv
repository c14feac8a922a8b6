// Cycle counts of one lane-thread's span, split so that consecutive spans never share a counter.
module span_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,            // spine_first of this thread at the ports
  input  logic       no_pre,
  input  logic       no_post,
  input  logic       drop,
  output logic       front_active,     // forward and bank writes, span cycles 1 to 511
  output logic [9:0] front_age,
  output logic       front_no_pre,
  output logic       middle_active,    // warmup, backward and LLR, span cycles 128 to 630
  output logic [9:0] middle_age,
  output logic       middle_no_post,
  output logic       out_active,       // reversal reads, span cycles 250 to 703
  output logic [9:0] out_age,
  output logic       out_drop
);

  localparam logic [9:0] FRONT_LAST   = 10'd511;
  localparam logic [9:0] MIDDLE_FIRST = 10'd128;
  localparam logic [9:0] MIDDLE_LAST  = 10'd630;
  localparam logic [9:0] OUT_FIRST    = 10'd250;
  localparam logic [9:0] OUT_LAST     = 10'd703;

  logic front_no_post;
  logic front_drop;
  logic middle_drop;

  // FRONT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_active <= 1'b0;
    end else if (start) begin
      front_active <= 1'b1;
    end else if (front_age == FRONT_LAST) begin
      front_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      front_age     <= 10'd1;
      front_no_pre  <= no_pre;
      front_no_post <= no_post;
      front_drop    <= drop;
    end else if (front_active) begin
      front_age <= front_age + 10'd1;
    end
  end

  // MIDDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_active <= 1'b0;
    end else if (front_active && front_age == MIDDLE_FIRST - 10'd1) begin
      middle_active <= 1'b1;
    end else if (middle_age == MIDDLE_LAST) begin
      middle_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_active && front_age == MIDDLE_FIRST - 10'd1) begin
      middle_age     <= MIDDLE_FIRST;
      middle_no_post <= front_no_post;
      middle_drop    <= front_drop;
    end else if (middle_active) begin
      middle_age <= middle_age + 10'd1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
    end else if (middle_active && middle_age == OUT_FIRST - 10'd1) begin
      out_active <= 1'b1;
    end else if (out_age == OUT_LAST) begin
      out_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_active && middle_age == OUT_FIRST - 10'd1) begin
      out_age  <= OUT_FIRST;
      out_drop <= middle_drop;
    end else if (out_active) begin
      out_age <= out_age + 10'd1;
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

  // SPAN SPACING
  // A lane-thread's spans start at least 512 cycles apart, so each counter is idle when reloaded.
  front_free: assert property (@(posedge clk) disable iff (!checks_on) start |-> !front_active);
  middle_free: assert property (@(posedge clk) disable iff (!checks_on)
    (front_active && front_age == MIDDLE_FIRST - 10'd1) |-> !middle_active);
  out_free: assert property (@(posedge clk) disable iff (!checks_on)
    (middle_active && middle_age == OUT_FIRST - 10'd1) |-> !out_active);
`endif

endmodule
