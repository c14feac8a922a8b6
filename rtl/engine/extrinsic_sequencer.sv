// Reversal-buffer reads in output order and the extrinsic beat registers shared by the lanes.
module extrinsic_sequencer #(
  parameter int LANES     = 2,
  parameter int LANE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      read_request,
  input  logic [LANES-1:0][6:0] read_addr,
  input  logic [LANES-1:0]      read_thread,
  input  logic [LANES-1:0][1:0] read_beat,
  input  logic [LANES-1:0]      read_first,
  input  logic [LANES-1:0]      read_drop,
  output logic                  ren,
  output logic [6:0]            raddr,
  input  logic [63:0]           rdata,
  output logic                  ext_valid,
  output logic [LANE_BITS-1:0]  ext_lane,
  output logic                  ext_thread,
  output logic [1:0]            ext_beat,
  output logic                  ext_first,
  output logic [47:0]           ext_data
);

  // Beat tags: lane, thread, beat, first, drop.
  localparam int TAG_BITS = LANE_BITS + 5;

  logic [TAG_BITS-1:0] read_tag;
  logic [TAG_BITS-1:0] data_tag;
  logic [TAG_BITS-1:0] beat_tag;
  logic                data_valid;
  logic                beat_valid;
  logic [47:0]         beat_data;

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      ren <= 1'b0;
    else
      ren <= |read_request;
  end

  always_ff @(posedge clk) begin
    raddr    <= '0;
    read_tag <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (read_request[l]) begin
        raddr    <= read_addr[l];
        read_tag <= {LANE_BITS'(l), read_thread[l], read_beat[l], read_first[l], read_drop[l]};
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      data_valid <= ren;
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_tag  <= read_tag;
    beat_tag  <= data_tag;
    beat_data <= rdata[47:0];
  end

  // OUTPUT BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
      ext_lane  <= '0;
      ext_thread <= 1'b0;
      ext_beat  <= '0;
      ext_first <= 1'b0;
      ext_data  <= '0;
    end else begin
      ext_valid <= beat_valid;
      {ext_lane, ext_thread, ext_beat, ext_first} <= beat_valid ? beat_tag[TAG_BITS-1:1] : '0;
      ext_data  <= (beat_valid && !beat_tag[0]) ? beat_data : 48'd0;
    end
  end

  logic unused_rdata;
  assign unused_rdata = ^rdata[63:48];

  function automatic logic at_most_one(input logic [LANES-1:0] request);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count = count + int'(request[l]);
    at_most_one = count <= 1;
  endfunction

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

  read_once: assert property (@(posedge clk) disable iff (!checks_on) at_most_one(read_request));
`endif

endmodule
