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

  // cancelled tentative launch
  input  logic [1:0]   kill,            // per thread, this cycle
  input  logic [1:0]   deadline_arm,    // per thread, cancel if a word is on the pins
  input  logic         smp_valid,       // block pin

  // frame-buffer writes
  input  logic         bank_write,
  input  logic [5:0]   bus_addr,
  input  logic [255:0] bus_data,
  output logic         bank_read_soon,  // a read takes the bank two cycles later

  // tap sets
  input  logic [1:0]   sums_we,
  input  logic [71:0]  sums,
  input  logic [1:0]   energy_we,
  input  logic [143:0] energy,
  input  logic [1:0]   scale_we,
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
  logic [2:0]   seq_symbol [2];
  logic [1:0]   seq_first;
  logic [1:0]   seq_zero;
  logic [1:0]   seq_no_pre;
  logic [1:0]   seq_no_post;
  logic [1:0]   seq_drop;

  logic         read_q;
  logic [5:0]   read_addr_q;
  logic [255:0] bank_data;
  logic [255:0] word_buffer [2];

  logic [71:0]  sums_set [2];
  logic [143:0] energy_set [2];
  logic [3:0]   scale_set [2];

  tag_t         tag_select;
  tag_t         tag [1:5];      // symbol, part, product, pair and metric stages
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
      .kill          (kill[h]),
      .active        (seq_active[h]),
      .read_soon     (seq_read_soon[h]),
      .read          (seq_read[h]),
      .read_index    (seq_index[h]),
      .load          (seq_load[h]),
      .step          (seq_step[h]),
      .step_symbol   (seq_symbol[h]),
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
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      if (seq_load[h])
        word_buffer[h] <= bank_data;
  end

  // TAP SETS
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (sums_we[h])
        sums_set[h] <= sums;
      if (energy_we[h])
        energy_set[h] <= energy;
      if (scale_we[h])
        scale_set[h] <= scale;
    end
  end

  // STEP SELECT
  logic [31:0] thread_symbol [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      case (seq_symbol[t])
        3'd0:    thread_symbol[t] = word_buffer[t][31:0];
        3'd1:    thread_symbol[t] = word_buffer[t][63:32];
        3'd2:    thread_symbol[t] = word_buffer[t][95:64];
        3'd3:    thread_symbol[t] = word_buffer[t][127:96];
        3'd4:    thread_symbol[t] = word_buffer[t][159:128];
        3'd5:    thread_symbol[t] = word_buffer[t][191:160];
        3'd6:    thread_symbol[t] = word_buffer[t][223:192];
        default: thread_symbol[t] = word_buffer[t][255:224];
      endcase
    end
  end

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
    symbol             = h ? thread_symbol[1] : thread_symbol[0];
  end

  // TAG PIPELINE
  // A cancelled launch clears every step of its thread still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < 6; s++)
        tag[s] <= '0;
    end else begin
      tag[1] <= tag_select;
      tag[1].valid <= tag_select.valid && !kill[tag_select.thread];
      for (int s = 2; s < 6; s++) begin
        tag[s]       <= tag[s - 1];
        tag[s].valid <= tag[s - 1].valid && !kill[tag[s - 1].thread];
      end
    end
  end

  // FORMER
  feeder_former u_former (
    .clk    (former_clk),
    .symbol (symbol),
    .sums   (sums_set[tag_select.thread]),
    .energy (energy_set[tag[3].thread]),
    .scale  (scale_set[tag[3].thread]),
    .zero   (tag[5].zero),
    .branch (spine_data)
  );

  // SPINE REGISTERS
  // The pin term cancels step 0 of a tentative launch whose deadline word is
  // arriving now; it is one gate from smp_valid.
  logic send;

  assign send = tag[5].valid && !kill[tag[5].thread] &&
                !(smp_valid && deadline_arm[tag[5].thread]);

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

  // Reads of the two threads never meet, and a read never meets a queued write.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_collision: assert (!(seq_read_soon[0] && seq_read_soon[1]));
      step_collision: assert (!(seq_step[0] && seq_step[1]));
      write_collision: assert (!(read_q && bank_write));
    end
  end

endmodule
