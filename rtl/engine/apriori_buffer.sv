// Input register and short delay line for the a-priori beats of all lanes.
module apriori_buffer #(
  parameter int LANE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apr_valid,
  input  logic [LANE_BITS-1:0] apr_lane,
  input  logic [47:0]          apr_data,
  output logic                 early_valid,    // beat that reached the ports three cycles ago
  output logic [LANE_BITS-1:0] early_lane,
  output logic [47:0]          early_data,
  output logic                 late_valid,     // beat that reached the ports five cycles ago
  output logic [LANE_BITS-1:0] late_lane,
  output logic [47:0]          late_data
);

  localparam int DEPTH = 5;

  logic                 valid  [DEPTH];
  logic [LANE_BITS-1:0] lane   [DEPTH];
  logic [47:0]          data   [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DEPTH; d++)
        valid[d] <= 1'b0;
    end else begin
      valid[0] <= apr_valid;
      for (int d = 1; d < DEPTH; d++)
        valid[d] <= valid[d - 1];
    end
  end

  always_ff @(posedge clk) begin
    lane[0]   <= apr_lane;
    data[0]   <= apr_data;
    for (int d = 1; d < DEPTH; d++) begin
      lane[d]   <= lane[d - 1];
      data[d]   <= data[d - 1];
    end
  end

  assign early_valid  = valid[2];
  assign early_lane   = lane[2];
  assign early_data   = data[2];
  assign late_valid   = valid[4];
  assign late_lane    = lane[4];
  assign late_data    = data[4];

endmodule
