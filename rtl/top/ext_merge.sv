// Gathers the engines' extrinsic beats into whole words at the block pins.
module ext_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   beat_valid,       // one bit per engine
  input  logic [3:0]   beat_lane,
  input  logic [3:0]   beat_thread,
  input  logic [7:0]   beat_index,       // two bits per engine
  input  logic [3:0]   beat_first,
  input  logic [191:0] beat_data,        // 48 bits per engine
  output logic         ext_valid,
  output logic [191:0] ext_llr,
  output logic [3:0]   ext_slot,
  output logic         ext_first
);

  // INPUT REGISTERS
  logic [3:0]   in_valid;
  logic [3:0]   in_lane;
  logic [3:0]   in_thread;
  logic [7:0]   in_index;
  logic [3:0]   in_first;
  logic [191:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= '0;
    else
      in_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    in_lane   <= beat_lane;
    in_thread <= beat_thread;
    in_index  <= beat_index;
    in_first  <= beat_first;
    in_data   <= beat_data;
  end

  // BEAT SELECT
  // Engines deliver beats on fixed phases, so in any cycle each beat index comes
  // from at most one engine.
  logic [3:0]  index_hits [4];   // per beat index, one bit per engine
  logic [47:0] beat_word [4];
  logic [3:0]  last_slot;
  logic        last_first;

  always_comb begin
    last_slot  = '0;
    last_first = 1'b0;
    for (int b = 0; b < 4; b++) begin
      beat_word[b] = '0;
      for (int e = 0; e < 4; e++) begin
        index_hits[b][e] = in_valid[e] && in_index[2*e +: 2] == 2'(b);
        if (index_hits[b][e])
          beat_word[b] = beat_word[b] | in_data[48*e +: 48];
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (index_hits[3][e]) begin
        last_slot  = last_slot | {in_thread[e], in_lane[e], 2'(e)};
        last_first = last_first | in_first[e];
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
      for (int b = 0; b < 4; b++)
        assert ((index_hits[b] & (index_hits[b] - 4'd1)) == 4'd0);
    end
  end
`endif

  // HOLD LINES
  // Beats 0, 1 and 2 wait 12, 8 and 4 cycles for beat 3 of their word.
  logic [47:0] hold_0 [12];
  logic [47:0] hold_1 [8];
  logic [47:0] hold_2 [4];

  always_ff @(posedge clk) begin
    hold_0[0] <= beat_word[0];
    hold_1[0] <= beat_word[1];
    hold_2[0] <= beat_word[2];
    for (int i = 1; i < 12; i++)
      hold_0[i] <= hold_0[i-1];
    for (int i = 1; i < 8; i++)
      hold_1[i] <= hold_1[i-1];
    for (int i = 1; i < 4; i++)
      hold_2[i] <= hold_2[i-1];
  end

  // OUTPUT REGISTERS
  // The word pins return to zero between words and in reset instead of showing
  // partial words.
  logic word_done;

  assign word_done = |index_hits[3] && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ext_valid <= 1'b0;
    else
      ext_valid <= word_done;
  end

  always_ff @(posedge clk) begin
    ext_llr   <= word_done ? {beat_word[3], hold_2[3], hold_1[7], hold_0[11]} : '0;
    ext_slot  <= word_done ? last_slot : 4'd0;
    ext_first <= word_done && last_first;
  end

endmodule
