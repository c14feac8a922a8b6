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

  // RESET AND SAMPLE INPUT
  // The sample registers take the pins directly, without reset or enable.
  always_ff @(posedge clk) begin
    rst_q       <= rst_n;
    rst_prev    <= rst_q;
    smp_valid_q <= smp_valid;
    smp_data_q  <= smp_data;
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
  logic       ready_tentative;
  logic [3:0] ready_slot;
  logic       ready_no_pre;
  logic       ready_no_post;
  logic       ready_drop;
  logic       post_hit;
  logic       settle;
  logic       deadline_arm;
  logic [3:0] wait_slot;

  feeder_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_q),
    .accept          (accept),
    .over_rate       (over_rate),
    .rst_pin_ok      (rst_q),
    .push            (push),
    .push_pend       (push_pend),
    .push_bank       (push_bank),
    .push_addr       (push_addr),
    .ready           (ready),
    .ready_tentative (ready_tentative),
    .ready_slot      (ready_slot),
    .ready_no_pre    (ready_no_pre),
    .ready_no_post   (ready_no_post),
    .ready_drop      (ready_drop),
    .post_hit        (post_hit),
    .settle          (settle),
    .deadline_arm    (deadline_arm),
    .wait_slot_out   (wait_slot)
  );

  // SCHEDULER
  logic       launch;
  logic [3:0] launch_slot;
  logic       launch_no_pre;
  logic       launch_no_post;
  logic       launch_drop;
  logic       kill;
  logic [3:0] kill_slot;
  logic       fired_tentative;

  feeder_scheduler #(
    .LEAD (LEAD)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_q),
    .ready                (ready),
    .ready_tentative      (ready_tentative),
    .ready_slot           (ready_slot),
    .ready_no_pre         (ready_no_pre),
    .ready_no_post        (ready_no_post),
    .ready_drop           (ready_drop),
    .post_hit             (post_hit),
    .settle               (settle),
    .launch               (launch),
    .launch_slot          (launch_slot),
    .launch_no_pre        (launch_no_pre),
    .launch_no_post       (launch_no_post),
    .launch_drop          (launch_drop),
    .kill                 (kill),
    .kill_slot            (kill_slot),
    .fired_tentative_wait (fired_tentative)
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

  logic [7:0] kill_lane [2];
  logic [7:0] arm_lane [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      kill_lane[h] = '0;
      arm_lane[h]  = '0;
    end
    kill_lane[kill_slot[3]][lane_of(kill_slot[2:0])] = kill;
    arm_lane[wait_slot[3]][lane_of(wait_slot[2:0])]  = deadline_arm && fired_tentative;
  end

  // TAP SETS
  logic [15:0]  sums_we;
  logic [71:0]  sums;
  logic [15:0]  energy_we;
  logic [143:0] energy;
  logic [15:0]  scale_we;
  logic [3:0]   scale;

  feeder_tap_prep u_tap_prep (
    .clk           (clk),
    .rst_n         (rst_q),
    .launch        (launch),
    .launch_lane   (lane_of(launch_slot[2:0])),
    .launch_thread (launch_slot[3]),
    .cfg_taps      (cfg_taps),
    .cfg_scale     (cfg_scale),
    .sums_we       (sums_we),
    .sums          (sums),
    .energy_we     (energy_we),
    .energy        (energy),
    .scale_we      (scale_we),
    .scale         (scale)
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
      .kill          ({kill_lane[1][g], kill_lane[0][g]}),
      .deadline_arm  ({arm_lane[1][g], arm_lane[0][g]}),
      .smp_valid     (smp_valid),
      .bank_write    (bank_write[g]),
      .bus_addr      (bus_addr[g / 2 % 2]),
      .bus_data      (bus_data[g / 2 % 2]),
      .bank_read_soon (bank_read_soon[g]),
      .sums_we       (sums_we[2 * g +: 2]),
      .sums          (sums),
      .energy_we     (energy_we[2 * g +: 2]),
      .energy        (energy),
      .scale_we      (scale_we[2 * g +: 2]),
      .scale         (scale),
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
  // The dropped pulse follows the launch by one cycle, once a tentative launch can no longer be cancelled.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stat_over_rate <= 1'b0;
      stat_dropped   <= 1'b0;
    end else begin
      stat_over_rate <= over_rate;
      stat_dropped   <= (spine_first & spine_drop) != 8'd0;
    end
  end

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

endmodule
