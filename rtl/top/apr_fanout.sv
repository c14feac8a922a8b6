// Takes a-priori words at the pins and hands them to the engines as four beats.
module apr_fanout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apr_enable,
  input  logic         apr_valid,
  input  logic [191:0] apr_llr,
  input  logic         due,              // announcement, four cycles ahead of the due cycle
  input  logic [3:0]   due_slot,
  output logic [3:0]   beat_valid,       // one bit per engine
  output logic [3:0]   beat_lane,
  output logic [191:0] beat_data,        // 48 bits per engine
  output logic         missing,
  output logic         unexpected
);

  // INPUT REGISTER
  logic         word_valid;
  logic [191:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= apr_valid;
  end

  always_ff @(posedge clk) begin
    word <= apr_llr;
  end

  // DUE ALIGNMENT
  // Five stages bring the announcement to the cycle in which the due word sits in
  // the input register.
  localparam int ALIGN = 5;

  logic [ALIGN-1:0] align_valid;
  logic [3:0]       align_slot [ALIGN];
  logic             word_due;
  logic [3:0]       word_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      align_valid <= '0;
    else
      align_valid <= {align_valid[ALIGN-2:0], due};
  end

  always_ff @(posedge clk) begin
    align_slot[0] <= due_slot;
    for (int i = 1; i < ALIGN; i++)
      align_slot[i] <= align_slot[i-1];
  end

  assign word_due  = align_valid[ALIGN-1];
  assign word_slot = align_slot[ALIGN-1];

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing    <= 1'b0;
      unexpected <= 1'b0;
    end else begin
      missing    <= apr_enable && word_due && !word_valid;
      unexpected <= apr_enable && !word_due && word_valid;
    end
  end

  // BEAT DELAY LINE
  // Beat b leaves 4b cycles after beat 0, so beats 1 to 3 are held for 4, 8 and
  // 12 cycles. Every stage carries the slot of its word.
  logic         word_taken;
  logic [191:0] word_used;
  logic [143:0] hold_a [4];   // beats 1 to 3, delays 1 to 4
  logic [95:0]  hold_b [4];   // beats 2 and 3, delays 5 to 8
  logic [47:0]  hold_c [4];   // beat 3, delays 9 to 12
  logic [11:0]  tag_valid;    // delays 1 to 12
  logic [3:0]   tag_slot [12];

  assign word_taken = apr_enable && word_due && word_valid;
  assign word_used  = word_taken ? word : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[10:0], word_due};
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= word_slot;
    for (int i = 1; i < 12; i++)
      tag_slot[i] <= tag_slot[i-1];

    hold_a[0] <= word_used[191:48];
    hold_b[0] <= hold_a[3][143:48];
    hold_c[0] <= hold_b[3][95:48];
    for (int i = 1; i < 4; i++) begin
      hold_a[i] <= hold_a[i-1];
      hold_b[i] <= hold_b[i-1];
      hold_c[i] <= hold_c[i-1];
    end
  end

  // ENGINE PORTS
  // Due cycles of one engine's slots fall on four consecutive phases, so in any
  // cycle at most one of the four taps belongs to a given engine.
  logic        tap_valid [4];
  logic [3:0]  tap_slot  [4];
  logic [47:0] tap_data [4];

  assign tap_valid[0] = word_due;
  assign tap_slot[0]  = word_slot;
  assign tap_data[0]  = word_used[47:0];
  assign tap_valid[1] = tag_valid[3];
  assign tap_slot[1]  = tag_slot[3];
  assign tap_data[1]  = hold_a[3][47:0];
  assign tap_valid[2] = tag_valid[7];
  assign tap_slot[2]  = tag_slot[7];
  assign tap_data[2]  = hold_b[3][47:0];
  assign tap_valid[3] = tag_valid[11];
  assign tap_slot[3]  = tag_slot[11];
  assign tap_data[3]  = hold_c[3];

  logic [3:0]   tap_hits [4];   // per engine, one bit per tap
  logic [3:0]   next_valid;
  logic [3:0]   next_lane;
  logic [191:0] next_data;

  always_comb begin
    next_valid  = '0;
    next_lane   = '0;
    next_data   = '0;
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 4; b++) begin
        tap_hits[e][b] = tap_valid[b] && tap_slot[b][1:0] == 2'(e);
        if (tap_hits[e][b]) begin
          next_valid[e]         = 1'b1;
          next_lane[e]          = next_lane[e] | tap_slot[b][2];
          next_data[48*e +: 48] = next_data[48*e +: 48] | tap_data[b];
        end
      end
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
      for (int e = 0; e < 4; e++)
        assert ((tap_hits[e] & (tap_hits[e] - 4'd1)) == 4'd0);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= '0;
    else
      beat_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    beat_lane   <= next_lane;
    beat_data   <= next_data;
  end

endmodule
