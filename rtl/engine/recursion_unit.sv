// Max-log state-metric recursion over the four-state trellis, two threads on alternate cycles.
module recursion_unit #(
  parameter bit BACKWARD = 1'b0   // 0: metrics run st -> nx, 1: nx -> st
) (
  input  logic         clk,
  input  logic [159:0] branch,          // reduced metric st -> nx in [10*(4*st+nx) +: 10]
  input  logic         load,            // put load_metrics into the loop register instead
  input  logic [39:0]  load_metrics,
  output logic [39:0]  metrics_next,    // normalized result before the loop register
  output logic [39:0]  metrics          // metrics entering this cycle's step
);

  // Largest of four, selected in parallel from all six comparisons.
  function automatic logic signed [10:0] max4(
    input logic signed [10:0] v0,
    input logic signed [10:0] v1,
    input logic signed [10:0] v2,
    input logic signed [10:0] v3
  );
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    logic pick0;
    logic pick1;
    logic pick2;
    logic pick3;
    ge01 = v0 >= v1;
    ge02 = v0 >= v2;
    ge03 = v0 >= v3;
    ge12 = v1 >= v2;
    ge13 = v1 >= v3;
    ge23 = v2 >= v3;
    pick0 = ge01 & ge02 & ge03;
    pick1 = !ge01 & ge12 & ge13;
    pick2 = !ge02 & !ge12 & ge23;
    pick3 = !ge03 & !ge13 & !ge23;
    max4 = ({11{pick0}} & v0) | ({11{pick1}} & v1) | ({11{pick2}} & v2) | ({11{pick3}} & v3);
  endfunction

  logic signed [10:0] sum [4][4];
  logic signed [10:0] total [4];
  logic signed [10:0] total_q [4];
  logic signed [11:0] diff [4][4];
  logic [3:0]         top;
  logic signed [11:0] level [4];

  // ADD AND SELECT
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        if (BACKWARD)
          sum[x][y] = 11'(signed'(metrics[10*y +: 10])) + 11'(signed'(branch[10*(4*x+y) +: 10]));
        else
          sum[x][y] = 11'(signed'(metrics[10*y +: 10])) + 11'(signed'(branch[10*(4*y+x) +: 10]));
      end
      total[x] = max4(sum[x][0], sum[x][1], sum[x][2], sum[x][3]);
    end
  end

  always_ff @(posedge clk) begin
    total_q <= total;
  end

  // NORMALIZE TO THE LARGEST AND CLAMP
  // Every difference is formed at once, and the largest total is picked from their signs.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++)
        diff[x][y] = 12'(total_q[x]) - 12'(total_q[y]);
    end
    top[0] = !diff[0][1][11] & !diff[0][2][11] & !diff[0][3][11];
    top[1] = diff[0][1][11] & !diff[1][2][11] & !diff[1][3][11];
    top[2] = diff[0][2][11] & diff[1][2][11] & !diff[2][3][11];
    top[3] = diff[0][3][11] & diff[1][3][11] & diff[2][3][11];
    for (int x = 0; x < 4; x++) begin
      level[x] = ({12{top[0]}} & diff[x][0]) | ({12{top[1]}} & diff[x][1])
               | ({12{top[2]}} & diff[x][2]) | ({12{top[3]}} & diff[x][3]);
      if (level[x][11] && !(level[x][10] && level[x][9]))
        metrics_next[10*x +: 10] = 10'h200;
      else
        metrics_next[10*x +: 10] = level[x][9:0];
    end
  end

  // The start value enters behind the normalize stage to keep the add and compare free of it.
  always_ff @(posedge clk) begin
    metrics <= load ? load_metrics : metrics_next;
  end

endmodule
