// Configuration and status registers with the core side of the ring handshake.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,                // from the ring_clk domain
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [7:0]  req_wdata,
  output logic        ack,
  output logic        ready,              // out of reset and handshake idle
  output logic [15:0] rsp_data,
  output logic        rsp_error,
  input  logic        stat_over_rate,
  input  logic        stat_dropped,
  input  logic [7:0]  stat_busy,
  input  logic        apr_missing,
  input  logic        apr_unexpected,
  output logic        apr_enable,
  output logic [3:0]  cfg_scale,
  output logic [47:0] cfg_taps
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_SCALE          = 8'h02;
  localparam logic [7:0] ADDR_COMMIT         = 8'h03;
  localparam logic [7:0] ADDR_TAP_X0         = 8'h04;
  localparam logic [7:0] ADDR_TAP_YQ         = 8'h09;
  localparam logic [7:0] ADDR_STATUS         = 8'h10;
  localparam logic [7:0] ADDR_APR_MISSING    = 8'h11;
  localparam logic [7:0] ADDR_APR_UNEXPECTED = 8'h12;
  localparam logic [7:0] ADDR_DROPPED        = 8'h13;

  localparam logic [15:0] BLOCK_ID    = 16'hBC71;
  localparam logic [3:0]  SCALE_RESET = 4'd9;
  localparam logic [47:0] TAPS_RESET  = 48'h0000_2800_0028;

  // HANDSHAKE
  // The request synchronizer is left out of reset so that a request still held
  // high across a core reset is seen as high, and is not taken as a new one.
  logic        req_seen;
  logic        take;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [7:0]  access_wdata;
  logic        start;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  assign start = ready && req_seen && !ack && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      take  <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!req_seen)
        ready <= 1'b1;
      take <= start;
      if (take)
        ack <= 1'b1;
      else if (!req_seen)
        ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // DECODE
  logic       is_tap;
  logic [3:0] tap_index;
  logic       mapped;
  logic write_control;
  logic write_scale;
  logic write_commit;
  logic write_tap;
  logic write_status;
  logic write_missing;
  logic write_unexpected;
  logic write_dropped;

  assign is_tap = access_addr >= ADDR_TAP_X0 && access_addr <= ADDR_TAP_YQ;
  assign tap_index = access_addr[3:0] - 4'd4;
  assign mapped = access_addr <= ADDR_TAP_YQ
               || (access_addr >= ADDR_STATUS && access_addr <= ADDR_DROPPED);

  assign write_control    = take && access_write && access_addr == ADDR_CONTROL;
  assign write_scale      = take && access_write && access_addr == ADDR_SCALE;
  assign write_commit     = take && access_write && access_addr == ADDR_COMMIT;
  assign write_tap        = take && access_write && is_tap;
  assign write_status     = take && access_write && access_addr == ADDR_STATUS;
  assign write_missing    = take && access_write && access_addr == ADDR_APR_MISSING;
  assign write_unexpected = take && access_write && access_addr == ADDR_APR_UNEXPECTED;
  assign write_dropped    = take && access_write && access_addr == ADDR_DROPPED;

  // CONFIGURATION
  logic [3:0]  shadow_scale;
  logic [47:0] shadow_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apr_enable   <= 1'b0;
      shadow_scale <= SCALE_RESET;
      shadow_taps  <= TAPS_RESET;
      cfg_scale    <= SCALE_RESET;
      cfg_taps     <= TAPS_RESET;
    end else begin
      if (write_control)
        apr_enable <= access_wdata[0];
      if (write_scale)
        shadow_scale <= access_wdata[3:0];
      for (int t = 0; t < 6; t++) begin
        if (write_tap && tap_index == 4'(t))
          shadow_taps[8*t +: 8] <= access_wdata[7:0];
      end
      if (write_commit) begin
        cfg_scale <= shadow_scale;
        cfg_taps  <= shadow_taps;
      end
    end
  end

  // STATUS
  logic over_rate;
  logic span_dropped;
  logic [7:0] busy;
  logic [15:0] missing_count;
  logic [15:0] unexpected_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_rate    <= 1'b0;
      span_dropped <= 1'b0;
      busy         <= '0;
    end else begin
      if (write_status && access_wdata[0])
        over_rate <= 1'b0;
      else if (stat_over_rate)
        over_rate <= 1'b1;
      if (write_status && access_wdata[1])
        span_dropped <= 1'b0;
      else if (stat_dropped)
        span_dropped <= 1'b1;
      busy <= stat_busy;
    end
  end

  saturating_counter u_missing (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_missing),
    .event_pulse (apr_missing),
    .count       (missing_count)
  );

  saturating_counter u_unexpected (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_unexpected),
    .event_pulse (apr_unexpected),
    .count       (unexpected_count)
  );

  saturating_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_dropped),
    .event_pulse (stat_dropped),
    .count       (dropped_count)
  );

  // READ DATA
  logic [7:0]  tap_value;
  logic [15:0] read_value;

  always_comb begin
    tap_value = '0;
    for (int t = 0; t < 6; t++) begin
      if (tap_index == 4'(t))
        tap_value = shadow_taps[8*t +: 8];
    end
    case (access_addr)
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_CONTROL:        read_value = {15'd0, apr_enable};
      ADDR_SCALE:          read_value = {12'd0, shadow_scale};
      ADDR_STATUS:         read_value = {busy, 6'd0, span_dropped, over_rate};
      ADDR_APR_MISSING:    read_value = missing_count;
      ADDR_APR_UNEXPECTED: read_value = unexpected_count;
      ADDR_DROPPED:        read_value = dropped_count;
      default:             read_value = is_tap ? {8'd0, tap_value} : 16'd0;
    endcase
  end

  // Write responses and errors carry zero data.
  always_ff @(posedge clk) begin
    if (take) begin
      rsp_data  <= (access_write || !mapped) ? 16'd0 : read_value;
      rsp_error <= !mapped;
    end
  end

endmodule
