// Engine partition: LANES lanes of max-log BCJR recursions sharing the a-priori and extrinsic links.
module engine #(
  parameter int LANES = 2,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     spine_valid,
  input  logic [LANES-1:0]     spine_thread,
  input  logic [LANES-1:0]     spine_first,
  input  logic [LANES-1:0]     spine_no_pre,
  input  logic [LANES-1:0]     spine_no_post,
  input  logic [LANES-1:0]     spine_drop,
  input  logic [128*LANES-1:0] spine_data,
  input  logic                 apr_valid,
  input  logic [LANE_BITS-1:0] apr_lane,
  input  logic [47:0]          apr_data,
  output logic                 ext_valid,
  output logic [LANE_BITS-1:0] ext_lane,
  output logic                 ext_thread,
  output logic [1:0]           ext_beat,
  output logic                 ext_first,
  output logic [47:0]          ext_data,
  output logic [LANES-1:0]     stat_busy,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // A-PRIORI BEATS
  logic                 early_valid;
  logic [LANE_BITS-1:0] early_lane;
  logic [47:0]          early_data;
  logic                 late_valid;
  logic [LANE_BITS-1:0] late_lane;
  logic [47:0]          late_data;

  apriori_buffer #(
    .LANE_BITS (LANE_BITS)
  ) u_apriori (
    .clk          (clk),
    .rst_n        (rst_q),
    .apr_valid    (apr_valid),
    .apr_lane     (apr_lane),
    .apr_data     (apr_data),
    .early_valid  (early_valid),
    .early_lane   (early_lane),
    .early_data   (early_data),
    .late_valid   (late_valid),
    .late_lane    (late_lane),
    .late_data    (late_data)
  );

  // LANES
  logic [LANES-1:0]       write_request;
  logic [LANES-1:0][6:0]  write_addr;
  logic [LANES-1:0][47:0] write_data;
  logic [LANES-1:0]       read_request;
  logic [LANES-1:0][6:0]  read_addr;
  logic [LANES-1:0]       read_thread;
  logic [LANES-1:0][1:0]  read_beat;
  logic [LANES-1:0]       read_first;
  logic [LANES-1:0]       read_drop;
  logic [LANES-1:0]       lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    engine_lane #(
      .LANE      (l),
      .LANE_BITS (LANE_BITS)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_q),
      .scan_en             (scan_en),
      .spine_valid         (spine_valid[l]),
      .spine_thread        (spine_thread[l]),
      .spine_first         (spine_first[l]),
      .spine_no_pre        (spine_no_pre[l]),
      .spine_no_post       (spine_no_post[l]),
      .spine_drop          (spine_drop[l]),
      .spine_data          (spine_data[128*l +: 128]),
      .early_valid         (early_valid),
      .early_lane          (early_lane),
      .early_apriori       (early_data[23:0]),
      .late_valid          (late_valid),
      .late_lane           (late_lane),
      .late_apriori        (late_data[47:24]),
      .reversal_write      (write_request[l]),
      .reversal_write_addr (write_addr[l]),
      .reversal_write_data (write_data[l]),
      .reversal_read       (read_request[l]),
      .reversal_read_addr  (read_addr[l]),
      .read_thread         (read_thread[l]),
      .read_beat           (read_beat[l]),
      .read_first          (read_first[l]),
      .read_drop           (read_drop[l]),
      .busy                (lane_busy[l])
    );
  end

  // REVERSAL BUFFER AND OUTPUT
  logic        reversal_ren;
  logic [6:0]  reversal_raddr;
  logic [63:0] reversal_rdata;

  reversal_buffer #(
    .LANES (LANES)
  ) u_reversal (
    .clk           (clk),
    .rst_n         (rst_q),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .ren           (reversal_ren),
    .raddr         (reversal_raddr),
    .rdata         (reversal_rdata)
  );

  extrinsic_sequencer #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_q),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_thread  (read_thread),
    .read_beat    (read_beat),
    .read_first   (read_first),
    .read_drop    (read_drop),
    .ren          (reversal_ren),
    .raddr        (reversal_raddr),
    .rdata        (reversal_rdata),
    .ext_valid    (ext_valid),
    .ext_lane     (ext_lane),
    .ext_thread   (ext_thread),
    .ext_beat     (ext_beat),
    .ext_first    (ext_first),
    .ext_data     (ext_data)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_q)
      stat_busy <= '0;
    else
      stat_busy <= lane_busy;
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, early_data[47:24], late_data[23:0]};

endmodule
