// Branch-input former of one lane: 16 branch inputs per symbol from tap sums and energy terms.
module feeder_former (
  input  logic         clk,             // gated clock, datapath only
  input  logic [31:0]  symbol,          // rXI, rXQ, rYI, rYQ of the step selected now
  input  logic [71:0]  sums,            // set of the thread in the product stage
  input  logic [143:0] energy,          // set of the thread in the metric stage
  input  logic [3:0]   scale,           // with the energy terms
  input  logic         zero,            // send zeros for the step in the metric stage
  output logic [127:0] branch           // registered
);

  logic [31:0] symbol_q [4];   // the symbol waits for its thread's tap sums
  logic [16:0] product [8];

  // SYMBOL DELAY
  always_ff @(posedge clk) begin
    symbol_q[0] <= symbol;
    for (int d = 1; d < 4; d++)
      symbol_q[d] <= symbol_q[d - 1];
  end

  // PRODUCTS
  // Product m of polarization p: r times sums[4p + m], rI for m < 2, rQ otherwise.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < 4; m++) begin
        logic signed [7:0] sample;
        logic signed [8:0] tap_sum;
        sample  = signed'(symbol_q[3][16 * p + 8 * (m / 2) +: 8]);
        tap_sum = signed'(sums[9 * (4 * p + m) +: 9]);
        product[4 * p + m] <= 17'(sample * tap_sum);
      end
    end
  end

  // METRICS
  // With P1 = r(h0 + h) and P2 = r(h0 - h) the pair sums are S00 = P1I + P1Q,
  // S01 = P1I - P2Q, S10 = P1Q - P2I and S11 = -P2I - P2Q. Then
  // mu(0, i, q) = 2 S(iq) - E(iq) and mu(1, ~i, ~q) = -2 S(iq) - E(iq).
  logic signed [19:0] metric [16];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [19:0] p1i;
      logic signed [19:0] p2i;
      logic signed [19:0] p1q;
      logic signed [19:0] p2q;
      logic signed [19:0] term [4];
      p1i = 20'(signed'(product[4 * p + 0])) <<< 1;
      p2i = 20'(signed'(product[4 * p + 1])) <<< 1;
      p1q = 20'(signed'(product[4 * p + 2])) <<< 1;
      p2q = 20'(signed'(product[4 * p + 3])) <<< 1;
      for (int x = 0; x < 4; x++)
        term[x] = signed'(20'(energy[18 * (4 * p + x) +: 18]));
      metric[8 * p + 0] = p1i + p1q - term[0];
      metric[8 * p + 1] = p1i - p2q - term[1];
      metric[8 * p + 2] = p1q - p2i - term[2];
      metric[8 * p + 3] = -p2i - p2q - term[3];
      metric[8 * p + 7] = -p1i - p1q - term[0];
      metric[8 * p + 6] = p2q - p1i - term[1];
      metric[8 * p + 5] = p2i - p1q - term[2];
      metric[8 * p + 4] = p2i + p2q - term[3];
    end
  end

  // SCALE AND SATURATE
  // The shifted value is in range when every metric bit from scale + 7 up equals
  // the sign, so the range test runs beside the shifter instead of after it.
  logic [18:0] scale_range;

  always_comb begin
    for (int b = 0; b < 19; b++)
      scale_range[b] = 5'(b) >= 5'(scale) + 5'd7;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      logic       sign;
      logic       outside;
      logic [7:0] window;
      sign    = metric[n][19];
      outside = ((metric[n][18:0] ^ {19{sign}}) & scale_range) != 19'd0;
      window  = 8'(metric[n] >>> scale);
      if (zero)
        branch[8 * n +: 8] <= '0;
      else if (outside)
        branch[8 * n +: 8] <= sign ? 8'h80 : 8'h7f;
      else
        branch[8 * n +: 8] <= window;
    end
  end

endmodule
