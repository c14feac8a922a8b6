// Branch-input former of one lane: 16 branch inputs per symbol, six register stages.
module feeder_former (
  input  logic         clk,             // gated clock, datapath only
  input  logic [31:0]  symbol,          // rXI, rXQ, rYI, rYQ
  input  logic [71:0]  sums,            // set of the symbol's thread, taken with the symbol
  input  logic [143:0] energy,          // set of the thread in the product stage
  input  logic [3:0]   scale,           // scale of the thread in the pair-sum stage
  input  logic         zero,            // send zeros for the step in the metric stage
  output logic [127:0] branch           // registered
);

  logic [31:0]  symbol_q;
  logic [71:0]  sums_q;
  logic [10:0]  part_high [8];
  logic [10:0]  part_mid [8];
  logic [10:0]  part_low [8];
  logic [16:0]  product [8];
  logic [17:0]  pair_sum [8];
  logic [143:0] energy_q;
  logic [3:0]   scale_q;
  logic [15:0]  scale_select;   // one-hot scale in the metric stage
  logic [18:0]  scale_range;    // bit b set when metric bit b must equal the sign
  logic [19:0]  metric [16];

  // SYMBOL
  always_ff @(posedge clk) begin
    symbol_q <= symbol;
    sums_q   <= sums;
  end

  // PRODUCTS, FIRST HALF
  // Product m of polarization p: r times sums[4p + m], rI for m < 2, rQ otherwise.
  // The 9-bit tap sum is split into a signed top part and two unsigned 3-bit parts.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 4; m++) begin
        logic signed [10:0] sample;
        logic        [8:0]  tap_sum;
        sample  = 11'(signed'(symbol_q[16 * p + 8 * (m / 2) +: 8]));
        tap_sum = sums_q[9 * (4 * p + m) +: 9];
        part_high[4 * p + m] <= 11'(sample * 11'(signed'(tap_sum[8:6])));
        part_mid[4 * p + m]  <= 11'(sample * signed'(11'(tap_sum[5:3])));
        part_low[4 * p + m]  <= 11'(sample * signed'(11'(tap_sum[2:0])));
      end
    end
  end

  // PRODUCTS, SECOND HALF
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++)
      product[m] <= (17'(signed'(part_high[m])) <<< 6) + (17'(signed'(part_mid[m])) <<< 3) +
                    17'(signed'(part_low[m]));
  end

  // PAIR SUMS
  // With P1 = r(h0 + h), P2 = r(h0 - h): S00 = P1I + P1Q, S01 = P1I - P2Q,
  // S10 = P1Q - P2I, S11 = -P2I - P2Q.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [17:0] p1i;
      logic signed [17:0] p2i;
      logic signed [17:0] p1q;
      logic signed [17:0] p2q;
      p1i = 18'(signed'(product[4 * p + 0]));
      p2i = 18'(signed'(product[4 * p + 1]));
      p1q = 18'(signed'(product[4 * p + 2]));
      p2q = 18'(signed'(product[4 * p + 3]));
      pair_sum[4 * p + 0] <= p1i + p1q;
      pair_sum[4 * p + 1] <= p1i - p2q;
      pair_sum[4 * p + 2] <= p1q - p2i;
      pair_sum[4 * p + 3] <= -p2i - p2q;
    end
    energy_q <= energy;
    scale_q  <= scale;
  end

  // METRICS
  // mu(0, i, q) = 2 S(iq) - E(iq) and mu(1, ~i, ~q) = -2 S(iq) - E(iq).
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int x = 0; x < 4; x++) begin
        logic signed [19:0] twice;
        logic signed [19:0] term;
        twice = 20'(signed'(pair_sum[4 * p + x])) <<< 1;
        term  = signed'(20'(energy_q[18 * (4 * p + x) +: 18]));
        metric[8 * p + x]           <= twice - term;
        metric[8 * p + 4 + (3 - x)] <= -twice - term;
      end
    end
    for (int b = 0; b < 16; b++)
      scale_select[b] <= scale_q == 4'(b);
    for (int b = 0; b < 19; b++)
      scale_range[b] <= 5'(b) >= 5'(scale_q) + 5'd7;
  end

  // SCALE AND SATURATE
  // The shifted value is in range when every metric bit from scale + 7 up equals
  // the sign, so the range test needs no shifter.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      logic       sign;
      logic       outside;
      logic [7:0] window;
      sign    = metric[n][19];
      outside = ((metric[n][18:0] ^ {19{sign}}) & scale_range) != 19'd0;
      window  = '0;
      for (int b = 0; b < 16; b++)
        window = window | (8'(signed'(metric[n]) >>> b) & {8{scale_select[b]}});
      if (zero)
        branch[8 * n +: 8] <= '0;
      else if (outside)
        branch[8 * n +: 8] <= sign ? 8'h80 : 8'h7f;
      else
        branch[8 * n +: 8] <= window;
    end
  end

endmodule
