// Feeder partition: sample intake, frame buffer, launch scheduler and branch-input formers.
module feeder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          smp_valid,
  input  logic [255:0]  smp_data,
  input  logic [3:0]    cfg_scale,
  input  logic [47:0]   cfg_taps,
  output logic          stat_over_rate,
  output logic          stat_dropped,
  output logic [7:0]    spine_valid,
  output logic [7:0]    spine_thread,
  output logic [7:0]    spine_first,
  output logic [7:0]    spine_no_pre,
  output logic [7:0]    spine_no_post,
  output logic [7:0]    spine_drop,
  output logic [1023:0] spine_data,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  localparam int LEAD = 11;

  logic         rst_q;           // the partition's own reset register
  logic         rst_prev;
  logic         smp_valid_q;
  logic [255:0] smp_data_q;
  logic [47:0]  taps_q;
  logic [3:0]   scale_q;

  // INPUT REGISTERS
  // Every input pin goes straight into a register, without reset or enable.
  always_ff @(posedge clk) begin
    rst_q       <= rst_n;
    rst_prev    <= rst_q;
    smp_valid_q <= smp_valid;
    smp_data_q  <= smp_data;
    taps_q      <= cfg_taps;
    scale_q     <= cfg_scale;
  end

  // A word is accepted when the partition was out of reset in its pin cycle.
  logic accept;
  logic over_rate;

  assign accept = smp_valid_q && rst_prev;

  feeder_rate_check u_rate_check (
    .clk       (clk),
    .rst_n     (rst_q),
    .accept    (accept),
    .over_rate (over_rate)
  );

  // INTAKE
  logic       push;
  logic [1:0] push_pend;
  logic [1:0] push_bank [2];
  logic [5:0] push_addr [2];
  logic       ready;
  logic [3:0] ready_slot;
  logic       ready_no_pre;
  logic       ready_no_post;
  logic       ready_drop;

  logic [4:0] slot_gap [16];

  feeder_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_q),
    .accept          (accept),
    .over_rate       (over_rate),
    .slot_gap        (slot_gap),
    .push            (push),
    .push_pend       (push_pend),
    .push_bank       (push_bank),
    .push_addr       (push_addr),
    .ready           (ready),
    .ready_slot      (ready_slot),
    .ready_no_pre    (ready_no_pre),
    .ready_no_post   (ready_no_post),
    .ready_drop      (ready_drop)
  );

  // SCHEDULER
  logic       launch;
  logic       skip;
  logic [3:0] launch_slot;
  logic       launch_no_pre;
  logic       launch_no_post;
  logic       launch_drop;

  feeder_scheduler #(
    .LEAD (LEAD)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_q),
    .ready          (ready),
    .ready_slot     (ready_slot),
    .ready_no_pre   (ready_no_pre),
    .ready_no_post  (ready_no_post),
    .ready_drop     (ready_drop),
    .launch         (launch),
    .skip           (skip),
    .launch_slot    (launch_slot),
    .launch_no_pre  (launch_no_pre),
    .launch_no_post (launch_no_post),
    .launch_drop    (launch_drop),
    .slot_gap       (slot_gap)
  );

  // Slot k runs on lane g = 2e + l with e = k mod 4, l = (k div 4) mod 2, thread h = k div 8.
  function automatic logic [2:0] lane_of(input logic [2:0] k);
    return {k[1:0], k[2]};
  endfunction

  logic       start;
  logic [2:0] start_lane;
  logic       start_thread;
  logic       start_no_pre;
  logic       start_no_post;
  logic       start_drop;

  always_ff @(posedge clk) begin
    if (!rst_q)
      start <= 1'b0;
    else
      start <= launch;
  end

  always_ff @(posedge clk) begin
    start_lane    <= lane_of(launch_slot[2:0]);
    start_thread  <= launch_slot[3];
    start_no_pre  <= launch_no_pre;
    start_no_post <= launch_no_post;
    start_drop    <= launch_drop;
  end

  // TAP SETS
  // The registered configuration in the cycle after the decision is the set as
  // it was at the decision.
  logic [7:0]   sums_we;
  logic [71:0]  sums;
  logic [7:0]   energy_we;
  logic [143:0] energy;
  logic [3:0]   energy_scale;

  feeder_tap_prep u_tap_prep (
    .clk          (clk),
    .rst_n        (rst_q),
    .start        (start),
    .start_lane   (start_lane),
    .taps         (taps_q),
    .scale        (scale_q),
    .sums_we      (sums_we),
    .sums         (sums),
    .energy_we    (energy_we),
    .energy       (energy),
    .energy_scale (energy_scale)
  );

  // WRITE QUEUE
  logic [7:0]   bank_read_soon;
  logic [7:0]   bank_write;
  logic [5:0]   bus_addr [2];
  logic [255:0] bus_data [2];

  feeder_write_queue u_write_queue (
    .clk        (clk),
    .rst_n      (rst_q),
    .push       (push),
    .push_data  (smp_data_q),
    .push_pend  (push_pend),
    .push_bank  (push_bank),
    .push_addr  (push_addr),
    .bank_read_soon (bank_read_soon),
    .bank_write (bank_write),
    .bus_addr   (bus_addr),
    .bus_data   (bus_data)
  );

  // FORMER CLOCK GATE
  // Open while any lane has a span in flight, and throughout reset.
  logic [7:0] lane_busy;
  logic       former_enable;
  logic       former_clk;

  always_ff @(posedge clk)
    former_enable <= lane_busy != 8'd0 || start || !rst_q;

  clock_gate u_former_gate (
    .clk         (clk),
    .enable      (former_enable),
    .test_enable (scan_en),
    .gated_clk   (former_clk)
  );

  // LANES
  for (genvar g = 0; g < 8; g++) begin : g_lane
    feeder_lane u_lane (
      .clk           (clk),
      .former_clk    (former_clk),
      .rst_n         (rst_q),
      .start         (start && start_lane == 3'(g)),
      .start_thread  (start_thread),
      .start_no_pre  (start_no_pre),
      .start_no_post (start_no_post),
      .start_drop    (start_drop),
      .bank_write    (bank_write[g]),
      .bus_addr      (bus_addr[g / 2 % 2]),
      .bus_data      (bus_data[g / 2 % 2]),
      .bank_read_soon (bank_read_soon[g]),
      .sums_we       (sums_we[g]),
      .sums          (sums),
      .energy_we     (energy_we[g]),
      .energy        (energy),
      .scale         (energy_scale),
      .busy          (lane_busy[g]),
      .spine_valid   (spine_valid[g]),
      .spine_thread  (spine_thread[g]),
      .spine_first   (spine_first[g]),
      .spine_no_pre  (spine_no_pre[g]),
      .spine_no_post (spine_no_post[g]),
      .spine_drop    (spine_drop[g]),
      .spine_data    (spine_data[128 * g +: 128])
    );
  end

  // STATUS
  // A skipped sub-block is counted in the cycle its step 0 would have left, which
  // no other slot's launch can share.
  logic [LEAD-1:0] skip_line;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      skip_line      <= '0;
      stat_over_rate <= 1'b0;
      stat_dropped   <= 1'b0;
    end else begin
      skip_line      <= {skip_line[LEAD-2:0], skip};
      stat_over_rate <= over_rate;
      stat_dropped   <= (spine_first & spine_drop) != 8'd0 || skip_line[LEAD-1];
    end
  end

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

endmodule
