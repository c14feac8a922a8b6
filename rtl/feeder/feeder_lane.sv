// One feeder lane: frame-buffer bank, two thread sequencers, word buffers, former and spine registers.
module feeder_lane (
  input  logic         clk,
  input  logic         former_clk,      // gated clock of the former datapath
  input  logic         rst_n,

  // launch, registered, for thread start_thread
  input  logic         start,
  input  logic         start_thread,
  input  logic         start_no_pre,
  input  logic         start_no_post,
  input  logic         start_drop,

  // frame-buffer writes
  input  logic         bank_write,
  input  logic [5:0]   bus_addr,
  input  logic [255:0] bus_data,
  output logic         bank_read_soon,  // a read takes the bank two cycles later

  // tap set of a launching slot
  input  logic         sums_we,
  input  logic [71:0]  sums,
  input  logic         energy_we,       // with the scale
  input  logic [143:0] energy,
  input  logic [3:0]   scale,

  output logic         busy,
  output logic         spine_valid,
  output logic         spine_thread,
  output logic         spine_first,
  output logic         spine_no_pre,
  output logic         spine_no_post,
  output logic         spine_drop,
  output logic [127:0] spine_data
);

  // Pipeline tag of one step.
  typedef struct packed {
    logic valid;
    logic thread;
    logic first;
    logic zero;
    logic no_pre;
    logic no_post;
    logic drop;
  } tag_t;

  logic [1:0]   seq_active;
  logic [1:0]   seq_read_soon;
  logic [1:0]   seq_read;
  logic [4:0]   seq_index [2];
  logic [1:0]   seq_load;
  logic [1:0]   seq_step;
  logic [1:0]   seq_first;
  logic [1:0]   seq_zero;
  logic [1:0]   seq_no_pre;
  logic [1:0]   seq_no_post;
  logic [1:0]   seq_drop;

  logic         read_q;
  logic [5:0]   read_addr_q;
  logic [255:0] bank_data;
  logic [255:0] word_buffer [2];

  logic [71:0]  sums_now;        // set of the thread whose turn it is, then the other
  logic [71:0]  sums_next;
  logic [147:0] energy_now;
  logic [147:0] energy_next;

  tag_t         tag_select;
  tag_t         tag [1:5];      // symbol delay, product and metric stages
  logic [31:0]  symbol;

  // SEQUENCERS
  for (genvar h = 0; h < 2; h++) begin : g_thread
    feeder_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start && start_thread == 1'(h)),
      .start_no_pre  (start_no_pre),
      .start_no_post (start_no_post),
      .start_drop    (start_drop),
      .active        (seq_active[h]),
      .read_soon     (seq_read_soon[h]),
      .read          (seq_read[h]),
      .read_index    (seq_index[h]),
      .load          (seq_load[h]),
      .step          (seq_step[h]),
      .step_first    (seq_first[h]),
      .step_zero     (seq_zero[h]),
      .span_no_pre   (seq_no_pre[h]),
      .span_no_post  (seq_no_post[h]),
      .span_drop     (seq_drop[h])
    );
  end

  // FRAME-BUFFER BANK
  // The two threads read on opposite parities; writes only use cycles without a read.
  assign bank_read_soon = seq_read_soon[0] || seq_read_soon[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= seq_read[0] || seq_read[1];
  end

  always_ff @(posedge clk)
    read_addr_q <= seq_read[1] ? {1'b1, seq_index[1]} : {1'b0, seq_index[0]};

  sram_sp_64x256 u_bank (
    .clk   (clk),
    .ce    (read_q || bank_write),
    .we    (!read_q),
    .addr  (read_q ? read_addr_q : bus_addr),
    .wdata (bus_data),
    .rdata (bank_data)
  );

  // WORD BUFFERS
  // Each buffer moves down by half a symbol every cycle, so the thread's next
  // symbol is in the low bits whenever its step comes up.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      word_buffer[h] <= seq_load[h] ? bank_data : {16'd0, word_buffer[h][255:16]};
  end

  // TAP SETS
  // The threads of a lane take turns every cycle, so each pair of registers
  // swaps every cycle and a write replaces the set that is due two cycles later.
  // The set therefore belongs to the thread by the parity of its write cycle.
  always_ff @(posedge clk) begin
    sums_now    <= sums_next;
    sums_next   <= sums_we ? sums : sums_now;
    energy_now  <= energy_next;
    energy_next <= energy_we ? {scale, energy} : energy_now;
  end

  // STEP SELECT
  always_comb begin
    logic h;
    h = seq_step[1];
    tag_select.valid   = seq_step[0] || seq_step[1];
    tag_select.thread  = h;
    tag_select.first   = seq_first[h];
    tag_select.zero    = seq_zero[h];
    tag_select.no_pre  = seq_no_pre[h];
    tag_select.no_post = seq_no_post[h];
    tag_select.drop    = seq_drop[h];
    symbol             = h ? word_buffer[1][31:0] : word_buffer[0][31:0];
  end

  // TAG PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < 6; s++)
        tag[s] <= '0;
    end else begin
      tag[1] <= tag_select;
      for (int s = 2; s < 6; s++)
        tag[s] <= tag[s - 1];
    end
  end

  // FORMER
  feeder_former u_former (
    .clk    (former_clk),
    .symbol (symbol),
    .sums   (sums_now),
    .energy (energy_now[143:0]),
    .scale  (energy_now[147:144]),
    .zero   (tag[5].zero),
    .branch (spine_data)
  );

  // SPINE REGISTERS
  logic send;

  assign send = tag[5].valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid   <= 1'b0;
      spine_thread  <= 1'b0;
      spine_first   <= 1'b0;
      spine_no_pre  <= 1'b0;
      spine_no_post <= 1'b0;
      spine_drop    <= 1'b0;
    end else begin
      spine_valid   <= send;
      spine_thread  <= tag[5].thread;
      spine_first   <= send && tag[5].first;
      spine_no_pre  <= tag[5].first && tag[5].no_pre;
      spine_no_post <= tag[5].first && tag[5].no_post;
      spine_drop    <= tag[5].first && tag[5].drop;
    end
  end

  assign busy = seq_active != 2'b00 || tag[1].valid || tag[2].valid || tag[3].valid ||
                tag[4].valid || tag[5].valid;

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

  // CHECKS
  // Reads of the two threads never meet, and a read never meets a queued write.
  read_collision: assert property (@(posedge clk) disable iff (!checks_on)
    !(seq_read_soon[0] && seq_read_soon[1]));
  step_collision: assert property (@(posedge clk) disable iff (!checks_on)
    !(seq_step[0] && seq_step[1]));
  write_collision: assert property (@(posedge clk) disable iff (!checks_on)
    !(read_q && bank_write));
`endif

endmodule
