// One lane: forward, warmup and backward recursions, LLR unit and its banks, two threads interleaved.
module engine_lane #(
  parameter int LANE      = 0,
  parameter int LANE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 spine_valid,
  input  logic                 spine_thread,
  input  logic                 spine_first,
  input  logic                 spine_no_pre,
  input  logic                 spine_no_post,
  input  logic                 spine_drop,
  input  logic [127:0]         spine_data,
  input  logic                 early_valid,
  input  logic [LANE_BITS-1:0] early_lane,
  input  logic [23:0]          early_apriori,    // even symbol of the early beat
  input  logic                 late_valid,
  input  logic [LANE_BITS-1:0] late_lane,
  input  logic [23:0]          late_apriori,     // odd symbol of the late beat
  output logic                 reversal_write,
  output logic [6:0]           reversal_write_addr,
  output logic [47:0]          reversal_write_data,
  output logic                 reversal_read,
  output logic [6:0]           reversal_read_addr,
  output logic                 read_thread,
  output logic [1:0]           read_beat,
  output logic                 read_first,
  output logic                 read_drop,
  output logic                 busy
);

  logic            gated_clk;
  logic            in_valid;
  logic [127:0]    in_data;
  logic [23:0]     step_apriori;
  logic            apriori_taken;
  logic            early_match;
  logic            late_match;

  logic [1:0]      hold_capture;
  logic [1:0]      bank_ce;
  logic [1:0]      bank_we;
  logic [1:0][5:0] bank_addr;
  logic            forward_load;
  logic            metric_wen;
  logic [6:0]      metric_waddr;
  logic            metric_ren;
  logic [6:0]      metric_raddr;
  logic            warmup_load;
  logic [1:0]      warmup_high;
  logic [1:0]      warmup_low;
  logic            backward_load;
  logic            backward_skip;
  logic [1:0]      backward_high;
  logic [1:0]      backward_low;
  logic [1:0]      extrinsic_hold;
  logic            reversal_write_thread;
  logic            active;

  // SPINE AND A-PRIORI INPUT
  // These registers stay on the free clock because they must capture step 0 before the gate opens.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      apriori_taken <= 1'b0;
    end else begin
      in_valid      <= spine_valid;
      apriori_taken <= early_match || late_match;
    end
  end

  assign early_match = early_valid && early_lane == LANE_BITS'(LANE);
  assign late_match  = late_valid && late_lane == LANE_BITS'(LANE);

  // The even symbol of a beat belongs to the step that enters in_data with the early tap's
  // selection, and the odd symbol to the step two cycles later. Other steps find no beat of
  // their own lane there and get zeros.
  always_ff @(posedge clk) begin
    in_data   <= spine_data;
    if (early_match)
      step_apriori <= early_apriori;
    else if (late_match)
      step_apriori <= late_apriori;
    else
      step_apriori <= '0;
  end

  // SCHEDULE
  lane_schedule #(
    .LANE (LANE)
  ) u_schedule (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .spine_valid           (spine_valid),
    .spine_thread          (spine_thread),
    .spine_first           (spine_first),
    .spine_no_pre          (spine_no_pre),
    .spine_no_post         (spine_no_post),
    .spine_drop            (spine_drop),
    .hold_capture          (hold_capture),
    .bank_ce               (bank_ce),
    .bank_we               (bank_we),
    .bank_addr             (bank_addr),
    .forward_load         (forward_load),
    .metric_wen            (metric_wen),
    .metric_waddr          (metric_waddr),
    .metric_ren            (metric_ren),
    .metric_raddr          (metric_raddr),
    .warmup_load          (warmup_load),
    .warmup_high           (warmup_high),
    .warmup_low            (warmup_low),
    .backward_load        (backward_load),
    .backward_skip         (backward_skip),
    .backward_high         (backward_high),
    .backward_low          (backward_low),
    .extrinsic_hold        (extrinsic_hold),
    .reversal_write        (reversal_write),
    .reversal_write_thread (reversal_write_thread),
    .reversal_write_addr   (reversal_write_addr),
    .reversal_read         (reversal_read),
    .reversal_read_addr    (reversal_read_addr),
    .read_thread           (read_thread),
    .read_beat             (read_beat),
    .read_first            (read_first),
    .read_drop             (read_drop),
    .active                (active),
    .busy                  (busy)
  );

  // CLOCK GATE
  // Held open during reset so that every gated register sees it.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (active || in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BRANCH-INPUT BANKS
  logic [127:0] even_step [2];
  logic [255:0] bank_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : g_bank
    always_ff @(posedge gated_clk) begin
      if (hold_capture[h])
        even_step[h] <= in_data;
    end

    sram_sp_64x256 u_bank (
      .clk   (gated_clk),
      .ce    (bank_ce[h]),
      .we    (bank_we[h]),
      .addr  (bank_addr[h]),
      .wdata ({in_data, even_step[h]}),
      .rdata (bank_rdata[h])
    );
  end

  // FORWARD
  logic [159:0] forward_branch;
  logic [39:0]  forward_metrics;
  logic [39:0]  forward_next;
  logic [23:0]  apriori_reduce;
  logic [23:0]  apriori_branch;

  branch_reduce #(
    .APRIORI (1'b1)
  ) u_forward_reduce (
    .clk     (gated_clk),
    .inputs  (in_data),
    .apriori (step_apriori),
    .branch  (forward_branch)
  );

  recursion_unit #(
    .BACKWARD (1'b0)
  ) u_forward (
    .clk           (gated_clk),
    .branch        (forward_branch),
    .load          (forward_load),
    .load_metrics  (40'd0),
    .metrics_next  (forward_next),
    .metrics       (forward_metrics)
  );

  always_ff @(posedge gated_clk) begin
    apriori_reduce <= step_apriori;
    apriori_branch <= apriori_reduce;
  end

  // FORWARD-METRIC BANK
  logic [63:0] metric_rdata;
  logic [63:0] metric_word;

  sram_2p_128x64 u_metric_bank (
    .clk   (gated_clk),
    .wen   (metric_wen),
    .waddr (metric_waddr),
    .wdata ({apriori_branch, forward_metrics}),
    .ren   (metric_ren),
    .raddr (metric_raddr),
    .rdata (metric_rdata)
  );

  always_ff @(posedge gated_clk) begin
    metric_word <= metric_rdata;
  end

  // WARMUP
  logic [127:0] warmup_step;
  logic [127:0] warmup_even [2];
  logic [159:0] warmup_branch;
  logic [39:0]  warmup_metrics;
  logic [39:0]  warmup_next;

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (warmup_high[h])
        warmup_even[h] <= bank_rdata[h][127:0];
    end
    if (warmup_high[0])
      warmup_step <= bank_rdata[0][255:128];
    else if (warmup_high[1])
      warmup_step <= bank_rdata[1][255:128];
    else if (warmup_low[0])
      warmup_step <= warmup_even[0];
    else if (warmup_low[1])
      warmup_step <= warmup_even[1];
  end

  branch_reduce #(
    .APRIORI (1'b0)
  ) u_warmup_reduce (
    .clk     (gated_clk),
    .inputs  (warmup_step),
    .apriori (24'd0),
    .branch  (warmup_branch)
  );

  recursion_unit #(
    .BACKWARD (1'b1)
  ) u_warmup (
    .clk           (gated_clk),
    .branch        (warmup_branch),
    .load          (warmup_load),
    .load_metrics  (40'd0),
    .metrics_next  (warmup_next),
    .metrics       (warmup_metrics)
  );

  // BACKWARD
  logic [127:0] backward_step;
  logic [127:0] backward_even [2];
  logic [159:0] backward_branch;
  logic [39:0]  backward_metrics;
  logic [39:0]  backward_next;

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (backward_high[h])
        backward_even[h] <= bank_rdata[h][127:0];
    end
    if (backward_high[0])
      backward_step <= bank_rdata[0][255:128];
    else if (backward_high[1])
      backward_step <= bank_rdata[1][255:128];
    else if (backward_low[0])
      backward_step <= backward_even[0];
    else if (backward_low[1])
      backward_step <= backward_even[1];
  end

  branch_reduce #(
    .APRIORI (1'b1)
  ) u_backward_reduce (
    .clk     (gated_clk),
    .inputs  (backward_step),
    .apriori (metric_word[63:40]),
    .branch  (backward_branch)
  );

  recursion_unit #(
    .BACKWARD (1'b1)
  ) u_backward (
    .clk           (gated_clk),
    .branch        (backward_branch),
    .load          (backward_load),
    .load_metrics  (backward_skip ? 40'd0 : warmup_next),
    .metrics_next  (backward_next),
    .metrics       (backward_metrics)
  );

  // LLR
  logic [127:0] llr_step;
  logic [39:0]  llr_forward [2];
  logic [23:0]  llr_apriori;
  logic [23:0]  extrinsic;
  logic [23:0]  odd_extrinsic [2];

  always_ff @(posedge gated_clk) begin
    llr_step       <= backward_step;
    llr_apriori    <= metric_word[63:40];
    llr_forward[0] <= metric_word[39:0];
    llr_forward[1] <= llr_forward[0];
  end

  llr_unit u_llr (
    .clk       (gated_clk),
    .inputs    (llr_step),
    .apriori   (llr_apriori),
    .forward   (llr_forward[1]),
    .backward  (backward_metrics),
    .extrinsic (extrinsic)
  );

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (extrinsic_hold[h])
        odd_extrinsic[h] <= extrinsic;
    end
  end

  assign reversal_write_data = {reversal_write_thread ? odd_extrinsic[1] : odd_extrinsic[0], extrinsic};

  // UNUSED LOOP AND METRIC OUTPUTS
  logic unused_loops;
  assign unused_loops = ^{forward_next, warmup_metrics, backward_next};

  // FORWARD-METRIC REFILL ORDER
  // Every word is written once by the forward recursion and read once by the backward one.
  logic [127:0] metric_unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_unread <= '0;
    end else begin
      if (metric_ren)
        metric_unread[metric_raddr] <= 1'b0;
      if (metric_wen)
        metric_unread[metric_waddr] <= 1'b1;
    end
  end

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

  metric_write_after_read: assert property (@(posedge clk) disable iff (!checks_on)
    metric_wen |-> !metric_unread[metric_waddr]);
  metric_read_after_write: assert property (@(posedge clk) disable iff (!checks_on)
    metric_ren |-> metric_unread[metric_raddr]);
  apriori_one_tap: assert property (@(posedge clk) disable iff (!checks_on) !(early_match && late_match));
  apriori_with_step: assert property (@(posedge clk) disable iff (!checks_on)
    apriori_taken |-> in_valid);
`endif

endmodule
