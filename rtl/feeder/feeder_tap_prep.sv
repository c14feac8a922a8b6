// Tap sums, energy terms and scale of a launching slot, delivered to its lane on fixed cycles.
module feeder_tap_prep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         launch,        // decision cycle D
  input  logic [2:0]   launch_lane,
  input  logic         launch_thread,
  input  logic [47:0]  cfg_taps,
  input  logic [3:0]   cfg_scale,

  output logic [15:0]  sums_we,       // per lane and thread, bit 2g+h
  output logic [71:0]  sums,          // 8 x 9 bits: per pol h0+hI, h0-hI, h0+hQ, h0-hQ
  output logic [15:0]  energy_we,
  output logic [143:0] energy,        // 8 x 18 bits: per pol E++, E+-, E-+, E--
  output logic [15:0]  scale_we,
  output logic [3:0]   scale
);

  // Stage valid and target, one entry per cycle after the decision.
  logic [7:1] stage_valid;
  logic [3:0] stage_target [1:7];

  logic [47:0] taps_q;
  logic [3:0]  scale_q [1:7];
  logic [8:0]  sums_q1 [8];
  logic [8:0]  sums_q2 [8];
  logic [8:0]  sums_q3 [8];
  logic [9:0]  square_high [8];
  logic [8:0]  square_cross [8];
  logic [7:0]  square_low [8];
  logic [16:0] square [8];
  logic [17:0] energy_q1 [8];
  logic [17:0] energy_q2 [8];
  logic [17:0] energy_q3 [8];

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], launch};
    end
  end

  always_ff @(posedge clk) begin
    stage_target[1] <= {launch_lane, launch_thread};
    for (int s = 2; s < 8; s++)
      stage_target[s] <= stage_target[s - 1];
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (launch) begin
      taps_q     <= cfg_taps;
      scale_q[1] <= cfg_scale;
    end
    for (int s = 2; s < 8; s++)
      scale_q[s] <= scale_q[s - 1];
  end

  // TAP SUMS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sums_q1[4 * p + 0] <= 9'(signed'(taps_q[24 * p +: 8])) + 9'(signed'(taps_q[24 * p + 8 +: 8]));
      sums_q1[4 * p + 1] <= 9'(signed'(taps_q[24 * p +: 8])) - 9'(signed'(taps_q[24 * p + 8 +: 8]));
      sums_q1[4 * p + 2] <= 9'(signed'(taps_q[24 * p +: 8])) + 9'(signed'(taps_q[24 * p + 16 +: 8]));
      sums_q1[4 * p + 3] <= 9'(signed'(taps_q[24 * p +: 8])) - 9'(signed'(taps_q[24 * p + 16 +: 8]));
    end
    sums_q2 <= sums_q1;
    sums_q3 <= sums_q2;
  end

  // SQUARES
  // Magnitude split into a 5-bit high and 4-bit low part, squared over two cycles.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic [8:0] magnitude;
      magnitude = sums_q1[m][8] ? 9'(-sums_q1[m]) : sums_q1[m];
      square_high[m]  <= 10'(magnitude[8:4]) * 10'(magnitude[8:4]);
      square_cross[m] <= 9'(magnitude[8:4]) * 9'(magnitude[3:0]);
      square_low[m]   <= 8'(magnitude[3:0]) * 8'(magnitude[3:0]);
    end
    for (int m = 0; m < 8; m++)
      square[m] <= (17'(square_high[m]) << 8) + (17'(square_cross[m]) << 5) + 17'(square_low[m]);
  end

  // ENERGY TERMS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      energy_q1[4 * p + 0] <= 18'(square[4 * p + 0]) + 18'(square[4 * p + 2]);
      energy_q1[4 * p + 1] <= 18'(square[4 * p + 0]) + 18'(square[4 * p + 3]);
      energy_q1[4 * p + 2] <= 18'(square[4 * p + 1]) + 18'(square[4 * p + 2]);
      energy_q1[4 * p + 3] <= 18'(square[4 * p + 1]) + 18'(square[4 * p + 3]);
    end
    energy_q2 <= energy_q1;
    energy_q3 <= energy_q2;
  end

  // DELIVERY
  // Each value reaches the lane one cycle before its first use by the new span
  // and after the last use by the slot's previous span (D + 5 and D + 8).
  always_comb begin
    sums_we   = '0;
    energy_we = '0;
    scale_we  = '0;
    sums_we[stage_target[4]]   = stage_valid[4];
    energy_we[stage_target[7]] = stage_valid[7];
    scale_we[stage_target[7]]  = stage_valid[7];
    for (int m = 0; m < 8; m++) begin
      sums[9 * m +: 9]     = sums_q3[m];
      energy[18 * m +: 18] = energy_q3[m];
    end
    scale = scale_q[7];
  end

endmodule
