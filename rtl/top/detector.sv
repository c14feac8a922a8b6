// Celosia-BCJR detector top level with the feeder, four engines and the register ring.
module detector (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         smp_valid,
  input  logic [255:0] smp_data,
  input  logic         apr_valid,
  input  logic [191:0] apr_llr,
  output logic         apr_due,
  output logic [3:0]   apr_due_slot,
  output logic         apr_due_first,
  output logic         ext_valid,
  output logic [191:0] ext_llr,
  output logic [3:0]   ext_slot,
  output logic         ext_first,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       ring_node_rst_n;
  logic       feeder_rst_n;
  logic [3:0] engine_rst_n;

  sync_reset u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sync_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_node_rst_n)
  );

  always_ff @(posedge clk) begin
    feeder_rst_n <= core_rst_n;
    engine_rst_n <= {4{core_rst_n}};
  end

  // FEEDER
  logic [3:0]    cfg_scale;
  logic [47:0]   cfg_taps;
  logic          stat_over_rate;
  logic          stat_dropped;
  logic [7:0]    spine_valid;
  logic [7:0]    spine_thread;
  logic [7:0]    spine_first;
  logic [7:0]    spine_no_pre;
  logic [7:0]    spine_no_post;
  logic [7:0]    spine_drop;
  logic [1023:0] spine_data;

  feeder u_feeder (
    .clk            (clk),
    .rst_n          (feeder_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .cfg_scale      (cfg_scale),
    .cfg_taps       (cfg_taps),
    .stat_over_rate (stat_over_rate),
    .stat_dropped   (stat_dropped),
    .spine_valid    (spine_valid),
    .spine_thread   (spine_thread),
    .spine_first    (spine_first),
    .spine_no_pre   (spine_no_pre),
    .spine_no_post  (spine_no_post),
    .spine_drop     (spine_drop),
    .spine_data     (spine_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  // ENGINES WITH THEIR SPINE BANKS
  logic [3:0]   engine_apr_valid;
  logic [3:0]   engine_apr_lane;
  logic [191:0] engine_apr_data;
  logic [3:0]   engine_ext_valid;
  logic [3:0]   engine_ext_lane;
  logic [3:0]   engine_ext_thread;
  logic [7:0]   engine_ext_beat;
  logic [3:0]   engine_ext_first;
  logic [191:0] engine_ext_data;
  logic [7:0]   engine_busy;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [1:0]   bank_valid;
    logic [1:0]   bank_thread;
    logic [1:0]   bank_first;
    logic [1:0]   bank_no_pre;
    logic [1:0]   bank_no_post;
    logic [1:0]   bank_drop;
    logic [255:0] bank_data;

    spine_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .in_valid    (spine_valid[2*e +: 2]),
      .in_thread   (spine_thread[2*e +: 2]),
      .in_first    (spine_first[2*e +: 2]),
      .in_no_pre   (spine_no_pre[2*e +: 2]),
      .in_no_post  (spine_no_post[2*e +: 2]),
      .in_drop     (spine_drop[2*e +: 2]),
      .in_data     (spine_data[256*e +: 256]),
      .out_valid   (bank_valid),
      .out_thread  (bank_thread),
      .out_first   (bank_first),
      .out_no_pre  (bank_no_pre),
      .out_no_post (bank_no_post),
      .out_drop    (bank_drop),
      .out_data    (bank_data)
    );

    engine u_engine (
      .clk           (clk),
      .rst_n         (engine_rst_n[e]),
      .spine_valid   (bank_valid),
      .spine_thread  (bank_thread),
      .spine_first   (bank_first),
      .spine_no_pre  (bank_no_pre),
      .spine_no_post (bank_no_post),
      .spine_drop    (bank_drop),
      .spine_data    (bank_data),
      .apr_valid     (engine_apr_valid[e]),
      .apr_lane      (engine_apr_lane[e]),
      .apr_data      (engine_apr_data[48*e +: 48]),
      .ext_valid     (engine_ext_valid[e]),
      .ext_lane      (engine_ext_lane[e]),
      .ext_thread    (engine_ext_thread[e]),
      .ext_beat      (engine_ext_beat[2*e +: 2]),
      .ext_first     (engine_ext_first[e]),
      .ext_data      (engine_ext_data[48*e +: 48]),
      .stat_busy     (engine_busy[2*e +: 2]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2*e+2 +: 2]),
      .scan_out      (scan_out[2*e+2 +: 2])
    );
  end

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[11:10] = 2'b00;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[11:10];

  // A-PRIORI FAN-OUT
  logic       apr_enable;
  logic       apr_missing;
  logic       apr_unexpected;

  apr_due_tracker u_apr_due (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .spine_valid  (spine_valid),
    .spine_first  (spine_first),
    .spine_thread (spine_thread),
    .due          (apr_due),
    .due_slot     (apr_due_slot),
    .due_first    (apr_due_first)
  );

  apr_fanout u_apr_fanout (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apr_enable  (apr_enable),
    .apr_valid   (apr_valid),
    .apr_llr     (apr_llr),
    .due         (apr_due),
    .due_slot    (apr_due_slot),
    .beat_valid  (engine_apr_valid),
    .beat_lane   (engine_apr_lane),
    .beat_data   (engine_apr_data),
    .missing     (apr_missing),
    .unexpected  (apr_unexpected)
  );

  // EXTRINSIC MERGE
  ext_merge u_ext_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_valid  (engine_ext_valid),
    .beat_lane   (engine_ext_lane),
    .beat_thread (engine_ext_thread),
    .beat_index  (engine_ext_beat),
    .beat_first  (engine_ext_first),
    .beat_data   (engine_ext_data),
    .ext_valid   (ext_valid),
    .ext_llr     (ext_llr),
    .ext_slot    (ext_slot),
    .ext_first   (ext_first)
  );

  // REGISTER RING
  logic        ring_req;
  logic        ring_req_write;
  logic [7:0]  ring_req_addr;
  logic [7:0]  ring_req_wdata;
  logic        core_ack;
  logic        core_ready;
  logic [15:0] core_rsp_data;
  logic        core_rsp_error;

  ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .rst_n      (ring_node_rst_n),
    .scan_en    (scan_en),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .req        (ring_req),
    .req_write  (ring_req_write),
    .req_addr   (ring_req_addr),
    .req_wdata  (ring_req_wdata),
    .ack        (core_ack),
    .core_ready (core_ready),
    .rsp_data   (core_rsp_data),
    .rsp_error  (core_rsp_error)
  );

  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ready          (core_ready),
    .rsp_data       (core_rsp_data),
    .rsp_error      (core_rsp_error),
    .stat_over_rate (stat_over_rate),
    .stat_dropped   (stat_dropped),
    .stat_busy      (engine_busy),
    .apr_missing    (apr_missing),
    .apr_unexpected (apr_unexpected),
    .apr_enable     (apr_enable),
    .cfg_scale      (cfg_scale),
    .cfg_taps       (cfg_taps)
  );

endmodule
