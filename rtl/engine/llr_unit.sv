// Branch sums, per-bit max trees and extrinsic subtraction of one step per cycle.
module llr_unit (
  input  logic         clk,
  input  logic [127:0] inputs,      // branch inputs of the step, one cycle ahead of the metrics
  input  logic [23:0]  apriori,     // XI, XQ, YI, YQ, one cycle ahead of the metrics
  input  logic [39:0]  forward,     // metrics entering the step, state 0 lowest
  input  logic [39:0]  backward,    // metrics leaving the step
  output logic [23:0]  extrinsic    // XI, XQ, YI, YQ, seven cycles after the metrics
);

  // Branch index bits: 0 qX, 1 qY, 2 iX, 3 iY, 4 sX, 5 sY.
  localparam int BIT_POSITION [4] = '{2, 0, 3, 1};   // XI, XQ, YI, YQ

  function automatic logic signed [11:0] max2(input logic signed [11:0] v0, input logic signed [11:0] v1);
    max2 = (v0 >= v1) ? v0 : v1;
  endfunction

  function automatic int branch_of(input int rank, input int position, input int value);
    int low;
    low = rank % (1 << position);
    branch_of = ((rank >> position) << (position + 1)) | (value << position) | low;
  endfunction

  logic signed [9:0]  gain [2][8];
  logic signed [11:0] forward_gain [4][4];    // [st][2*iX+qX]
  logic signed [11:0] backward_gain [4][4];   // [nx][2*sY+qY]
  logic signed [11:0] sigma [64];
  logic signed [11:0] quarter [4][2][8];
  logic signed [11:0] half [4][2][2];
  logic signed [11:0] best [4][2];
  logic signed [12:0] posterior [4];
  logic [23:0]        apriori_delay [7];

  // BRANCH GAINS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 8; n++) begin
        gain[p][n] <= 10'(signed'(inputs[8*(8*p + n) +: 8]))
                    + ((n & 2) == 0 ? 10'(signed'(apriori[12*p +: 6])) : 10'sd0)
                    + ((n & 1) == 0 ? 10'(signed'(apriori[12*p + 6 +: 6])) : 10'sd0);
      end
    end
  end

  // HALF SUMS
  // The X gains join the forward metrics and the Y gains the backward ones, so that every sum
  // below has two inputs.
  always_ff @(posedge clk) begin
    for (int st = 0; st < 4; st++) begin
      for (int k = 0; k < 4; k++) begin
        forward_gain[st][k] <= 12'(signed'(forward[10*st +: 10])) + 12'(gain[0][4*(st % 2) + k]);
        backward_gain[st][k] <= 12'(signed'(backward[10*st +: 10]))
                              + 12'(gain[1][4*(k / 2) + 2*(st / 2) + (k % 2)]);
      end
    end
  end

  // BRANCH SUMS
  always_ff @(posedge clk) begin
    for (int n = 0; n < 64; n++) begin
      sigma[n] <= forward_gain[2*((n >> 5) & 1) + ((n >> 4) & 1)][2*((n >> 2) & 1) + (n & 1)]
                + backward_gain[2*((n >> 3) & 1) + ((n >> 2) & 1)][2*((n >> 5) & 1) + ((n >> 1) & 1)];
    end
  end

  // MAX TREES
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 2; v++) begin
        for (int k = 0; k < 8; k++) begin
          quarter[u][v][k] <= max2(max2(sigma[branch_of(4*k, BIT_POSITION[u], v)],
                                        sigma[branch_of(4*k + 1, BIT_POSITION[u], v)]),
                                   max2(sigma[branch_of(4*k + 2, BIT_POSITION[u], v)],
                                        sigma[branch_of(4*k + 3, BIT_POSITION[u], v)]));
        end
        for (int k = 0; k < 2; k++) begin
          half[u][v][k] <= max2(max2(quarter[u][v][4*k], quarter[u][v][4*k + 1]),
                                max2(quarter[u][v][4*k + 2], quarter[u][v][4*k + 3]));
        end
        best[u][v] <= max2(half[u][v][0], half[u][v][1]);
      end
    end
  end

  // EXTRINSIC
  always_ff @(posedge clk) begin
    apriori_delay[0] <= apriori;
    for (int d = 1; d < 7; d++)
      apriori_delay[d] <= apriori_delay[d - 1];
    for (int u = 0; u < 4; u++) begin
      logic signed [13:0] difference;
      posterior[u] <= 13'(best[u][0]) - 13'(best[u][1]);
      difference = 14'(posterior[u]) - 14'(signed'(apriori_delay[6][6*u +: 6]));
      if (difference > 14'sd31)
        extrinsic[6*u +: 6] <= 6'h1f;
      else if (difference < -14'sd32)
        extrinsic[6*u +: 6] <= 6'h20;
      else
        extrinsic[6*u +: 6] <= difference[5:0];
    end
  end

endmodule
