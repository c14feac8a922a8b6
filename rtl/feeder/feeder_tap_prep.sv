// Tap sums, energy terms and scale of a launching slot, delivered to its lane on fixed cycles.
module feeder_tap_prep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,         // launch registered, cycle D + 1
  input  logic [2:0]   start_lane,
  input  logic [47:0]  taps,          // active set as it was at the decision
  input  logic [3:0]   scale,

  output logic [7:0]   sums_we,       // per lane, cycle D + 7
  output logic [71:0]  sums,          // 8 x 9 bits: per pol h0+hI, h0-hI, h0+hQ, h0-hQ
  output logic [7:0]   energy_we,     // per lane, cycle D + 8
  output logic [143:0] energy,        // 8 x 18 bits: per pol E++, E+-, E-+, E--
  output logic [3:0]   energy_scale
);

  logic [8:2]  stage_valid;           // stage s holds the set of cycle D + s
  logic [2:0]  stage_lane [2:8];
  logic [51:0] raw [2:5];
  logic [8:0]  tap_sum [8];
  logic [8:0]  tap_sum_q [8];
  logic [16:0] square [8];
  logic [3:0]  scale_q [6:8];

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[7:2], start};
  end

  always_ff @(posedge clk) begin
    stage_lane[2] <= start_lane;
    for (int s = 3; s < 9; s++)
      stage_lane[s] <= stage_lane[s - 1];
  end

  // RAW SET
  // The set is delayed as raw taps, its narrowest form, until the sums are due.
  always_ff @(posedge clk) begin
    raw[2] <= {scale, taps};
    for (int s = 3; s < 6; s++)
      raw[s] <= raw[s - 1];
  end

  // TAP SUMS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [8:0] h0;
      logic signed [8:0] hi;
      logic signed [8:0] hq;
      h0 = 9'(signed'(raw[5][24 * p +: 8]));
      hi = 9'(signed'(raw[5][24 * p + 8 +: 8]));
      hq = 9'(signed'(raw[5][24 * p + 16 +: 8]));
      tap_sum[4 * p + 0] <= h0 + hi;
      tap_sum[4 * p + 1] <= h0 - hi;
      tap_sum[4 * p + 2] <= h0 + hq;
      tap_sum[4 * p + 3] <= h0 - hq;
    end
    tap_sum_q  <= tap_sum;
    scale_q[6] <= raw[5][51:48];
    scale_q[7] <= scale_q[6];
    scale_q[8] <= scale_q[7];
  end

  // SQUARES AND ENERGY TERMS
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++)
      square[m] <= 17'(signed'(tap_sum[m]) * signed'(tap_sum[m]));
    for (int p = 0; p < 2; p++) begin
      energy[18 * (4 * p + 0) +: 18] <= 18'(square[4 * p + 0]) + 18'(square[4 * p + 2]);
      energy[18 * (4 * p + 1) +: 18] <= 18'(square[4 * p + 0]) + 18'(square[4 * p + 3]);
      energy[18 * (4 * p + 2) +: 18] <= 18'(square[4 * p + 1]) + 18'(square[4 * p + 2]);
      energy[18 * (4 * p + 3) +: 18] <= 18'(square[4 * p + 1]) + 18'(square[4 * p + 3]);
    end
  end

  // DELIVERY
  // A lane swaps its sets every cycle, so the write cycle picks the thread: D + 7
  // for the sums and D + 8 for the energy terms, each two cycles before first use.
  always_comb begin
    sums_we   = '0;
    energy_we = '0;
    sums_we[stage_lane[7]]   = stage_valid[7];
    energy_we[stage_lane[8]] = stage_valid[8];
    for (int m = 0; m < 8; m++)
      sums[9 * m +: 9] = tap_sum_q[m];
    energy_scale = scale_q[8];
  end

endmodule
