// Fixed-cycle controls of one lane, decoded one cycle ahead from the span timers of its two threads.
module lane_schedule #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            spine_valid,
  input  logic            spine_thread,
  input  logic            spine_first,
  input  logic            spine_no_pre,
  input  logic            spine_no_post,
  input  logic            spine_drop,
  output logic [1:0]      hold_capture,          // keep the even step for the bank write
  output logic [1:0]      bank_ce,
  output logic [1:0]      bank_we,
  output logic [1:0][5:0] bank_addr,
  output logic            forward_load,
  output logic            metric_wen,
  output logic [6:0]      metric_waddr,
  output logic            metric_ren,
  output logic [6:0]      metric_raddr,
  output logic            warmup_load,
  output logic [1:0]      warmup_high,           // take the odd step from the bank output
  output logic [1:0]      warmup_low,            // take the even step from its hold register
  output logic            backward_load,
  output logic            backward_skip,         // window 6 without post-run starts from equal metrics
  output logic [1:0]      backward_high,
  output logic [1:0]      backward_low,
  output logic [1:0]      extrinsic_hold,
  output logic            reversal_write,
  output logic            reversal_write_thread,
  output logic [6:0]      reversal_write_addr,
  output logic            reversal_read,
  output logic [6:0]      reversal_read_addr,
  output logic            read_thread,
  output logic [1:0]      read_beat,
  output logic            read_first,
  output logic            read_drop,
  output logic            active,                // forward, warmup or backward running
  output logic            busy                   // any part of a span in progress
);

  // Span cycles of the first event of each kind, counted from the cycle of spine_first.
  localparam int BANK_WRITE      = 3;     // steps s, s+1 (s even) written in cycle 2s+3
  localparam int FORWARD_LOAD    = 2;     // metrics entering step 0 loaded for cycle 3
  localparam int FORWARD_BODY    = 35;    // metrics entering step 16, written in cycle 35
  localparam int FORWARD_LAST    = 481;   // metrics entering step 239
  localparam int WARMUP_READ     = 130;   // window w in cycles 130+64w+4j, j = 0 to 7
  localparam int WARMUP_LOAD     = 132;
  localparam int BACKWARD_READ   = 161;   // window w in cycles 161+64w+4j, j = 0 to 15
  localparam int METRIC_READ     = 161;   // window w in cycles 161+64w+2i, i = 0 to 31
  localparam int BACKWARD_LOAD   = 164;
  localparam int EXTRINSIC_FIRST = 172;   // extrinsic of backward step i ready in 172+64w+2i
  localparam int REVERSAL_READ   = 252;   // request for the read in 253+64w+4i

  logic [1:0] start;
  logic [1:0] front_active;
  logic [1:0] middle_active;
  logic [1:0] out_active;
  logic [9:0] front_age [2];
  logic [9:0] middle_age [2];
  logic [9:0] out_age [2];
  logic [1:0] front_no_pre;
  logic [1:0] middle_no_post;
  logic [1:0] out_drop;

  // SPAN TIMERS
  for (genvar h = 0; h < 2; h++) begin : g_thread
    assign start[h] = spine_valid && spine_first && (spine_thread == 1'(h));

    span_timer u_timer (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (start[h]),
      .no_pre         (spine_no_pre),
      .no_post        (spine_no_post),
      .drop           (spine_drop),
      .front_active   (front_active[h]),
      .front_age      (front_age[h]),
      .front_no_pre   (front_no_pre[h]),
      .middle_active  (middle_active[h]),
      .middle_age     (middle_age[h]),
      .middle_no_post (middle_no_post[h]),
      .out_active     (out_active[h]),
      .out_age        (out_age[h]),
      .out_drop       (out_drop[h])
    );
  end

  // EVENT DECODE
  // Each event is decoded from the span cycle it falls on, one cycle ahead, and registered below.
  logic [1:0]      hold_next;
  logic [1:0]      bank_write_next;
  logic [1:0]      warmup_read_next;
  logic [1:0]      backward_read_next;
  logic [5:0]      bank_write_addr [2];
  logic [5:0]      warmup_read_addr [2];
  logic [5:0]      backward_read_addr [2];
  logic [1:0]      forward_load_next;
  logic [1:0]      metric_write_next;
  logic [6:0]      metric_write_addr [2];
  logic [1:0]      metric_read_next;
  logic [6:0]      metric_read_addr [2];
  logic [1:0]      warmup_load_next;
  logic [1:0]      warmup_high_next;
  logic [1:0]      warmup_low_next;
  logic [1:0]      backward_load_next;
  logic [1:0]      backward_skip_next;
  logic [1:0]      backward_high_next;
  logic [1:0]      backward_low_next;
  logic [1:0]      extrinsic_hold_next;
  logic [1:0]      reversal_write_next;
  logic [6:0]      reversal_write_addr_next [2];
  logic [1:0]      reversal_read_next;
  logic [6:0]      reversal_read_addr_next [2];
  logic [1:0]      read_beat_next [2];
  logic [1:0]      read_first_next;

  // True when cycle lies in a window pattern: first, plus 64 per window up to window 6,
  // within span positions 0 to length-1 of the window, on the given step spacing.
  function automatic logic on_pattern(input logic [9:0] cycle, input logic [9:0] first, input int length,
                                      input int spacing);
    logic [9:0] offset;
    offset = cycle - first;
    on_pattern = (cycle >= first) && (offset[8:6] != 3'd7) && (offset[9] == 1'b0)
              && (int'(offset[5:0]) < length) && (int'(offset[5:0]) % spacing == 0);
  endfunction

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [9:0] front_next;
      logic [9:0] middle_next;
      logic [9:0] out_next;
      logic [8:0] offset;
      logic [1:0] window;

      front_next  = front_age[h] + 10'd1;
      middle_next = middle_age[h] + 10'd1;
      out_next    = out_age[h] + 10'd1;

      // branch-input bank writes
      hold_next[h] = start[h] || (front_active[h] && front_next[1:0] == 2'd1 && front_next <= 10'd509);
      bank_write_next[h] = front_active[h] && front_next[1:0] == 2'(BANK_WRITE)
                         && front_next >= 10'(BANK_WRITE) && front_next <= 10'd511;
      bank_write_addr[h] = front_next[7:2];

      // forward recursion and forward-metric writes
      forward_load_next[h] = front_active[h]
                            && (front_next == 10'(FORWARD_LOAD)
                                || (front_no_pre[h] && front_next == 10'(FORWARD_BODY - 1)));
      metric_write_next[h] = front_active[h] && front_next[0]
                           && front_next >= 10'(FORWARD_BODY) && front_next <= 10'(FORWARD_LAST);
      offset = 9'((front_next - 10'(FORWARD_BODY)) >> 1);
      window = offset[6:5];
      metric_write_addr[h] = {1'(h), window[0], window[1] ? ~offset[4:0] : offset[4:0]};

      // warmup reads, steps 62+32w-2j and 63+32w-2j
      warmup_read_next[h] = middle_active[h] && on_pattern(middle_next, 10'(WARMUP_READ), 32, 4);
      offset = 9'(middle_next - 10'(WARMUP_READ));
      warmup_read_addr[h] = 6'd31 + {offset[7:6], 4'd0} - 6'(offset[4:2]);
      warmup_high_next[h] = middle_active[h] && on_pattern(middle_next, 10'(WARMUP_READ + 1), 32, 4);
      warmup_low_next[h]  = middle_active[h] && on_pattern(middle_next, 10'(WARMUP_READ + 3), 32, 4);
      warmup_load_next[h] = middle_active[h] && on_pattern(middle_next, 10'(WARMUP_LOAD), 1, 1);

      // backward reads, steps 46+32w-2j and 47+32w-2j
      backward_read_next[h] = middle_active[h] && on_pattern(middle_next, 10'(BACKWARD_READ), 64, 4);
      offset = 9'(middle_next - 10'(BACKWARD_READ));
      backward_read_addr[h] = 6'd23 + {offset[7:6], 4'd0} - 6'(offset[5:2]);
      backward_high_next[h] = middle_active[h] && on_pattern(middle_next, 10'(BACKWARD_READ + 1), 64, 4);
      backward_low_next[h]  = middle_active[h] && on_pattern(middle_next, 10'(BACKWARD_READ + 3), 64, 4);

      // forward-metric reads, window step 31-i
      metric_read_next[h] = middle_active[h] && on_pattern(middle_next, 10'(METRIC_READ), 64, 2);
      offset = 9'(middle_next - 10'(METRIC_READ));
      window = offset[7:6];
      metric_read_addr[h] = {1'(h), window[0], window[1] ? offset[5:1] : ~offset[5:1]};

      backward_load_next[h] = middle_active[h] && on_pattern(middle_next, 10'(BACKWARD_LOAD), 1, 1);
      offset = 9'(middle_next - 10'(BACKWARD_LOAD));
      backward_skip_next[h] = middle_no_post[h] && offset[8:6] == 3'd6;

      // extrinsic pairs into the reversal buffer, odd step held until the even one arrives
      extrinsic_hold_next[h] = middle_active[h] && on_pattern(middle_next, 10'(EXTRINSIC_FIRST), 64, 4);
      reversal_write_next[h] = middle_active[h] && on_pattern(middle_next, 10'(EXTRINSIC_FIRST + 2), 64, 4);
      offset = 9'(middle_next - 10'(EXTRINSIC_FIRST + 2));
      window = offset[7:6];
      reversal_write_addr_next[h] = {1'(LANE), 1'(h), window[0], window[1] ? offset[5:2] : ~offset[5:2]};

      // reversal reads in output order
      reversal_read_next[h] = out_active[h] && on_pattern(out_next, 10'(REVERSAL_READ), 64, 4);
      offset = 9'(out_next - 10'(REVERSAL_READ));
      window = offset[7:6];
      reversal_read_addr_next[h] = {1'(LANE), 1'(h), window[0], window[1] ? ~offset[5:2] : offset[5:2]};
      read_beat_next[h]  = offset[3:2];
      read_first_next[h] = offset[8:4] == 5'd0;
    end
  end

  // REGISTERED CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_capture    <= '0;
      bank_ce         <= '0;
      bank_we         <= '0;
      forward_load   <= 1'b0;
      metric_wen      <= 1'b0;
      metric_ren      <= 1'b0;
      warmup_load    <= 1'b0;
      warmup_high     <= '0;
      warmup_low      <= '0;
      backward_load  <= 1'b0;
      backward_high   <= '0;
      backward_low    <= '0;
      extrinsic_hold  <= '0;
      reversal_write  <= 1'b0;
      reversal_read   <= 1'b0;
      active          <= 1'b0;
      busy            <= 1'b0;
    end else begin
      hold_capture    <= hold_next;
      bank_ce         <= bank_write_next | warmup_read_next | backward_read_next;
      bank_we         <= bank_write_next;
      forward_load   <= |forward_load_next;
      metric_wen      <= |metric_write_next;
      metric_ren      <= |metric_read_next;
      warmup_load    <= |warmup_load_next;
      warmup_high     <= warmup_high_next;
      warmup_low      <= warmup_low_next;
      backward_load  <= |backward_load_next;
      backward_high   <= backward_high_next;
      backward_low    <= backward_low_next;
      extrinsic_hold  <= extrinsic_hold_next;
      reversal_write  <= |reversal_write_next;
      reversal_read   <= |reversal_read_next;
      active          <= |(front_active | middle_active) || |start;
      busy            <= |(front_active | middle_active | out_active) || |start;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      bank_addr[h] <= ({6{bank_write_next[h]}} & bank_write_addr[h])
                    | ({6{warmup_read_next[h]}} & warmup_read_addr[h])
                    | ({6{backward_read_next[h]}} & backward_read_addr[h]);
    end
    metric_waddr          <= metric_write_next[1] ? metric_write_addr[1] : metric_write_addr[0];
    metric_raddr          <= metric_read_next[1] ? metric_read_addr[1] : metric_read_addr[0];
    backward_skip         <= backward_load_next[1] ? backward_skip_next[1] : backward_skip_next[0];
    reversal_write_thread <= reversal_write_next[1];
    reversal_write_addr   <= reversal_write_next[1] ? reversal_write_addr_next[1] : reversal_write_addr_next[0];
    read_thread           <= reversal_read_next[1];
    reversal_read_addr    <= reversal_read_next[1] ? reversal_read_addr_next[1] : reversal_read_addr_next[0];
    read_beat             <= reversal_read_next[1] ? read_beat_next[1] : read_beat_next[0];
    read_first            <= reversal_read_next[1] ? read_first_next[1] : read_first_next[0];
    read_drop             <= reversal_read_next[1] ? out_drop[1] : out_drop[0];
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

  // FIXED ACCESS CYCLES
  // The threads' spans run on opposite parities, so no port below is ever asked for twice.
  for (genvar h = 0; h < 2; h++) begin : g_bank_check
    bank_write_warmup: assert property (@(posedge clk) disable iff (!checks_on)
      !(bank_write_next[h] && warmup_read_next[h]));
    bank_write_backward: assert property (@(posedge clk) disable iff (!checks_on)
      !(bank_write_next[h] && backward_read_next[h]));
    bank_warmup_backward: assert property (@(posedge clk) disable iff (!checks_on)
      !(warmup_read_next[h] && backward_read_next[h]));
  end

  metric_write_once: assert property (@(posedge clk) disable iff (!checks_on) !(&metric_write_next));
  metric_read_once: assert property (@(posedge clk) disable iff (!checks_on) !(&metric_read_next));
  forward_load_once: assert property (@(posedge clk) disable iff (!checks_on) !(&forward_load_next));
  warmup_load_once: assert property (@(posedge clk) disable iff (!checks_on) !(&warmup_load_next));
  backward_load_once: assert property (@(posedge clk) disable iff (!checks_on) !(&backward_load_next));
  warmup_step_once: assert property (@(posedge clk) disable iff (!checks_on)
    !(|warmup_high_next && |warmup_low_next) && !(&warmup_high_next) && !(&warmup_low_next));
  backward_step_once: assert property (@(posedge clk) disable iff (!checks_on)
    !(|backward_high_next && |backward_low_next) && !(&backward_high_next) && !(&backward_low_next));
  reversal_write_once: assert property (@(posedge clk) disable iff (!checks_on) !(&reversal_write_next));
  reversal_read_once: assert property (@(posedge clk) disable iff (!checks_on) !(&reversal_read_next));
`endif

endmodule
