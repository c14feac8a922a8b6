// Reduced branch metrics of one step: maximum over the Q bits, a-priori LLRs folded in.
module branch_reduce #(
  parameter bit APRIORI = 1'b1   // 0: no a-priori input, one register stage instead of two
) (
  input  logic         clk,
  input  logic [127:0] inputs,    // branch input of polarization p, index n in [8*(8p+n) +: 8]
  input  logic [23:0]  apriori,   // XI 5:0, XQ 11:6, YI 17:12, YQ 23:18
  output logic [159:0] branch     // st -> nx in [10*(4*st+nx) +: 10]
);

  // Index [p][s][i] holds the best of the two Q points of polarization p.
  logic signed [9:0] best [2][2][2];
  logic signed [9:0] best_q [2][2][2];
  logic [159:0]      branch_next;

  // MAXIMUM OVER Q
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 2; i++) begin
          logic signed [9:0] with_q;
          logic signed [9:0] without_q;
          logic signed [9:0] larger;
          with_q    = 10'(signed'(inputs[8*(8*p + 4*s + 2*i) +: 8]));
          without_q = 10'(signed'(inputs[8*(8*p + 4*s + 2*i + 1) +: 8]));
          if (APRIORI)
            with_q = with_q + 10'(signed'(apriori[12*p + 6 +: 6]));
          larger = (with_q >= without_q) ? with_q : without_q;
          if (APRIORI && i == 0)
            larger = larger + 10'(signed'(apriori[12*p +: 6]));
          best[p][s][i] = larger;
        end
      end
    end
  end

  // TRANSITION SUMS
  always_comb begin
    for (int st = 0; st < 4; st++) begin
      for (int nx = 0; nx < 4; nx++)
        branch_next[10*(4*st+nx) +: 10] = best_q[0][st % 2][nx % 2] + best_q[1][st / 2][nx / 2];
    end
  end

  generate
    if (APRIORI) begin : g_two_stage
      always_ff @(posedge clk) begin
        best_q <= best;
        branch <= branch_next;
      end
    end else begin : g_one_stage
      logic unused_apriori;
      assign unused_apriori = ^apriori;
      assign best_q = best;
      always_ff @(posedge clk) begin
        branch <= branch_next;
      end
    end
  endgenerate

endmodule
