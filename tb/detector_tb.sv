module detector_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bcjr_model_pkg::*;

  // PINS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [255:0] smp_data = '0;
  logic         apr_valid = 1'b0;
  logic [191:0] apr_llr = '0;
  logic         apr_due;
  logic [3:0]   apr_due_slot;
  logic         apr_due_first;
  logic         ext_valid;
  logic [191:0] ext_llr;
  logic [3:0]   ext_slot;
  logic         ext_first;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  detector dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .apr_valid      (apr_valid),
    .apr_llr        (apr_llr),
    .apr_due        (apr_due),
    .apr_due_slot   (apr_due_slot),
    .apr_due_first  (apr_due_first),
    .ext_valid      (ext_valid),
    .ext_llr        (ext_llr),
    .ext_slot       (ext_slot),
    .ext_first      (ext_first),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_SCALE          = 8'h02;
  localparam logic [7:0] ADDR_COMMIT         = 8'h03;
  localparam logic [7:0] ADDR_TAP_X0         = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h10;
  localparam logic [7:0] ADDR_APR_MISSING    = 8'h11;
  localparam logic [7:0] ADDR_APR_UNEXPECTED = 8'h12;
  localparam logic [7:0] ADDR_DROPPED        = 8'h13;

  localparam int RESET_GRACE = 8;       // clk cycles after the rst_n pin falls before outputs must stop
  localparam int SAMPLE_LEAD = 8;       // clk cycles from the rst_n pin rising to word 0
  localparam int RING_TIMEOUT = 64;     // ring_clk cycles to wait for a response

  // CLOCKS
  real period_ns = 0.741;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    forever #4.0 ring_clk = ~ring_clk;

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return random_range(0, 999) < per_mille;
  endfunction

  // FAILURES AND COUNTS
  int errors = 0;
  int compared_words = 0;
  int checked_announcements = 0;
  int checked_responses = 0;
  int slot_words[SLOTS];
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL: cycle %0d ring %0d: %s", cycle, ring_cycle, message);
  endfunction

  // SPAN RECORDS
  class span_record;
    int           epoch;
    int           sub_block;
    int           slot;
    int           launch;
    bit           has_pre;
    bit           has_post;
    bit           dropped;
    bit           skipped;
    logic [31:0]  unwritten;       // region words read that the frame buffer did not write
    bit           formed;
    bit           cut;
    int           candidates;
    bcjr_span     model[2];
    int           set_id[2];
    bit           matching[2];
    logic [191:0] apriori[BODY_WORDS];
    int           compared;
    int           first_ext_cycle;

    function new();
      skipped = 1'b0;
      unwritten = '0;
      formed = 1'b0;
      cut = 1'b0;
      candidates = 0;
      compared = 0;
      first_ext_cycle = -1;
      for (int m = 0; m < BODY_WORDS; m++)
        apriori[m] = '0;
    endfunction
  endclass

  span_record spans[$];

  // Events by cycle, value span index * 32 + word
  int announce_event[int];
  int due_event[int];
  int ext_event[int];

  // STREAM STATE OF THE CURRENT CORE EPOCH
  int           epoch = 0;
  logic [255:0] word_data[$];
  int           word_cycle[$];
  bit           word_flag[$];
  bit           word_flag_uncounted[$];   // the same rule with flagged words left out of the windows
  int           ready_cycle_of[$];
  bit           post_of[$];
  int           next_launch = 0;
  bit           phase_known = 1'b0;
  int           frame_base = 0;
  int           slot_launches[SLOTS][$];   // launch cycles of each slot in this epoch
  int           slot_last_set[SLOTS];

  // Core reset state as driven at the pin
  int  reset_fall_cycle = 0;
  int  reset_rise_cycle = -1000;
  bit  core_reset_assert_request = 1'b0;
  bit  core_reset_release_request = 1'b0;
  bit  junk_in_reset = 1'b0;

  // Configuration and counters as the bench expects them
  tap_set_t active_set = RESET_TAP_SET;
  tap_set_t shadow_set = RESET_TAP_SET;
  tap_set_t pending_set = RESET_TAP_SET;
  int       set_generation = 0;
  bit       commit_pending = 1'b0;
  int       commit_start = 0;
  bit       apr_enabled = 1'b0;
  int       expected_missing = 0;
  int       expected_unexpected = 0;
  int       expected_dropped = 0;
  bit       expected_over_rate = 1'b0;
  bit       expected_span_dropped = 1'b0;

  // Stimulus settings
  typedef enum bit [1:0] {PLAN_IDLE, PLAN_WORD, PLAN_WORD_WHEN_LEGAL} plan_step_t;

  plan_step_t stream_plan[$];     // a legal-rate step waits until both counts allow a word
  bit       compare_rate_readings = 1'b1;
  tap_set_t stimulus_set = RESET_TAP_SET;
  int       noise = 24;
  int       wild_samples = 0;         // per mille of samples drawn at random
  bit       edge_samples = 1'b0;      // random post-run words, zero samples beside span edges
  int       stimulus_previous_x = 0;
  int       stimulus_previous_y = 0;
  int       apr_ontime_policy = 1000;   // per mille of due words driven on time
  int       apr_late_policy = 0;
  int       apr_early_policy = 0;
  int       apr_stray_policy = 0;
  logic [191:0] apr_drive[int];

  // Figures
  int ext_seen_cycles[$];
  int worst_latency = 0;
  int flagged_words = 0;
  int dropped_spans = 0;
  int unwritten_drops = 0;     // dropped with no flagged word among the words read
  int skipped_sub_blocks = 0;
  int ambiguous_spans = 0;

  // SAMPLE GENERATION
  function automatic int clip8(int value);
    return saturate(value, -128, 127);
  endfunction

  function automatic logic [255:0] new_sample_word();
    logic [255:0] word;
    int bits[4];
    int value[4];
    for (int i = 0; i < 8; i++) begin
      for (int u = 0; u < 4; u++)
        bits[u] = random_range(0, 1);
      value[0] = stimulus_set.x0 * amplitude(bits[0]) + stimulus_set.xi * amplitude(stimulus_previous_x);
      value[1] = stimulus_set.x0 * amplitude(bits[1]) + stimulus_set.xq * amplitude(stimulus_previous_x);
      value[2] = stimulus_set.y0 * amplitude(bits[2]) + stimulus_set.yi * amplitude(stimulus_previous_y);
      value[3] = stimulus_set.y0 * amplitude(bits[3]) + stimulus_set.yq * amplitude(stimulus_previous_y);
      stimulus_previous_x = bits[0];
      stimulus_previous_y = bits[2];
      for (int u = 0; u < 4; u++) begin
        value[u] = clip8(value[u] + random_range(-noise, noise));
        if (chance(wild_samples))
          value[u] = random_range(-128, 127);
        if (chance(8))
          value[u] = chance(500) ? -128 : 127;
        word[32*i + 8*u +: 8] = 8'(value[u]);
      end
    end

    // Zero samples carry no symbol, so in the first word of the stream and the last word of each
    // sub-block the LLRs follow the metrics that a pre-run or post-run brings in.
    if (edge_samples) begin
      if (word_data.size() % 28 == 27 || word_data.size() == 0)
        word = '0;
      else if (word_data.size() % 28 < 2)
        for (int i = 0; i < 8; i++)
          word[32*i +: 32] = random_word();
    end
    return word;
  endfunction

  function automatic logic [191:0] new_apriori_word();
    logic [191:0] word;
    for (int i = 0; i < 192; i += 32)
      word[i +: 32] = random_word();
    return word;
  endfunction

  // RATE RULE
  // A flagged word is an accepted word and counts in the windows of the words after it.
  // The bench also applies the rule without them, and fails its own stimulus where the
  // two readings would drop different spans, unless a test turns that comparison off.
  // A word in cycle now, after word previous, breaks the rule.
  function automatic bit breaks_rate(int now, int previous, bit count_flagged);
    int short_count;
    int long_count;
    short_count = 1;
    long_count = 1;
    for (int n = previous; n >= 0 && word_cycle[n] > now - 512; n--)
      if (count_flagged || !word_flag_uncounted[n]) begin
        long_count++;
        if (word_cycle[n] > now - 32)
          short_count++;
      end
    return short_count > 28 || long_count > 448;
  endfunction

  // EPOCHS
  function automatic void clear_events_from(int first_cycle);
    int keys[$];
    foreach (announce_event[k])
      if (k >= first_cycle)
        keys.push_back(k);
    foreach (keys[i]) begin
      spans[announce_event[keys[i]] / 32].cut = 1'b1;
      announce_event.delete(keys[i]);
    end
    keys.delete();
    foreach (ext_event[k])
      if (k >= first_cycle)
        keys.push_back(k);
    foreach (keys[i]) begin
      spans[ext_event[keys[i]] / 32].cut = 1'b1;
      ext_event.delete(keys[i]);
    end
    // a-priori words after the reset reach no checked output
    due_event.delete();
  endfunction

  function automatic void start_epoch();
    epoch++;
    word_data.delete();
    word_cycle.delete();
    word_flag.delete();
    word_flag_uncounted.delete();
    ready_cycle_of.delete();
    post_of.delete();
    next_launch = 0;
    phase_known = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_launches[k].delete();
      slot_last_set[k] = -1;
    end
    stimulus_previous_x = 0;
    stimulus_previous_y = 0;
  endfunction

  // A core reset returns configuration and counters to their reset values.
  function automatic void core_reset_state();
    active_set = RESET_TAP_SET;
    shadow_set = RESET_TAP_SET;
    pending_set = RESET_TAP_SET;
    set_generation++;
    commit_pending = 1'b0;
    apr_enabled = 1'b0;
    expected_missing = 0;
    expected_unexpected = 0;
    expected_dropped = 0;
    expected_over_rate = 1'b0;
    expected_span_dropped = 1'b0;
    stream_plan.delete();
    apr_drive.delete();
  endfunction

  function automatic bit core_running();
    return rst_n && cycle >= reset_rise_cycle + SAMPLE_LEAD;
  endfunction

  // LAUNCHES
  function automatic void count_dropped();
    if (expected_dropped < 16'hFFFF)
      expected_dropped++;
    expected_span_dropped = 1'b1;
  endfunction

  // The frame buffer wrote word n into region index i of the slot
  function automatic bit region_written(int slot, int index, int n);
    int t;
    t = word_cycle[n];
    for (int e = slot_launches[slot].size() - 1; e >= 0; e--)
      if (slot_launches[slot][e] <= t + 11)
        return !region_write_lost(t, index, 1'b1, slot_launches[slot][e]);
    return 1'b1;
  endfunction

  // Called once every word that the span reads is in the past, and before its launch
  function automatic void schedule_span(int sub_block, int launch);
    bit flagged;
    bit kept;
    bit dropped_uncounted;
    span_record record;
    int index;
    int first_word;
    int slot;
    int history;
    int quiet_from;
    record = new();
    slot = sub_block % SLOTS;
    history = slot_launches[slot].size();
    record.epoch = epoch;
    record.sub_block = sub_block;
    record.slot = slot;
    record.launch = launch;
    record.has_pre = sub_block > 0;
    record.has_post = post_of[sub_block];
    record.skipped = history > 0 && !launch_spaced(launch, 1'b1, slot_launches[slot][history - 1]);
    first_word = 28 * sub_block - (record.has_pre ? 2 : 0);
    flagged = 1'b0;
    dropped_uncounted = 1'b0;
    for (int n = first_word; n < 28 * sub_block + (record.has_post ? 30 : 28); n++) begin
      if (word_flag[n])
        flagged = 1'b1;
      else if (!region_written(slot, n - 28 * sub_block + 2, n))
        record.unwritten[n - 28 * sub_block + 2] = 1'b1;
      if (word_flag_uncounted[n])
        dropped_uncounted = 1'b1;
    end
    if (compare_rate_readings && flagged != dropped_uncounted)
      fail($sformatf("bench stimulus: sub-block %0d is dropped only if flagged words count", sub_block));
    // A span is exact when no word from the last word of sub-block j - 16 on is flagged. A
    // skip or drop there means that the rules as modelled contradict each other.
    quiet_from = sub_block >= 16 ? 28 * sub_block - 421 : 0;
    kept = 1'b1;
    for (int n = quiet_from; n < 28 * sub_block + (record.has_post ? 30 : 28); n++)
      if (word_flag[n])
        kept = 1'b0;
    if (kept && (record.skipped || flagged || record.unwritten != 0))
      fail($sformatf("sub-block %0d is %s although no word from %0d on is flagged", sub_block,
                     record.skipped ? "skipped" : "dropped", quiet_from));

    spans.push_back(record);
    index = spans.size() - 1;
    if (record.skipped) begin
      skipped_sub_blocks++;
      count_dropped();
      return;
    end

    slot_launches[slot].push_back(launch);
    record.dropped = flagged || record.unwritten != 0;
    if (record.dropped) begin
      dropped_spans++;
      count_dropped();
    end
    if (record.dropped && !flagged) begin
      unwritten_drops++;
      $display("detector_tb: sub-block %0d launched at %0d is dropped, region words %b not written",
               sub_block, launch, record.unwritten);
    end
    for (int m = 0; m < BODY_WORDS; m++) begin
      if (announce_event.exists(launch + 24 + 16 * m) || ext_event.exists(launch + 271 + 16 * m))
        fail($sformatf("bench schedule collision for sub-block %0d word %0d", sub_block, m));
      announce_event[launch + 24 + 16 * m] = index * 32 + m;
      due_event[launch + 28 + 16 * m] = index * 32 + m;
      ext_event[launch + 271 + 16 * m] = index * 32 + m;
    end
  endfunction

  function automatic void update_launches();
    int sub_block;
    int t_last;
    bit post_seen;
    int t_post;

    // ready cycles in sub-block order
    forever begin
      sub_block = ready_cycle_of.size();
      if (word_data.size() < 28 * sub_block + 28)
        break;
      t_last = word_cycle[28 * sub_block + 27];
      post_seen = word_data.size() >= 28 * sub_block + 30;
      t_post = post_seen ? word_cycle[28 * sub_block + 29] : 0;
      if (!has_post_run(t_last, post_seen, t_post) && cycle < t_last + 128)
        break;
      ready_cycle_of.push_back(ready_cycle(t_last, post_seen, t_post));
      post_of.push_back(has_post_run(t_last, post_seen, t_post));
    end

    if (!phase_known) begin
      if (ready_cycle_of.size() > 0 && cycle == ready_cycle_of[0] + 15 + 24 + 3)
          fail($sformatf("no launch announced for sub-block 0 (ready at %0d)", ready_cycle_of[0]));
      return;
    end

    while (next_launch < ready_cycle_of.size()) begin
      sub_block = next_launch;
      schedule_span(sub_block, launch_cycle(ready_cycle_of[sub_block], frame_base, sub_block % SLOTS));
      next_launch++;
    end
  endfunction

  // Model inputs are taken at the launch, together with the tap sets the span may use.
  function automatic void form_span(span_record record);
    tap_set_t sets[2];
    int word_index;
    int first;
    sets[0] = active_set;
    record.set_id[0] = set_generation;
    record.candidates = 1;
    if (commit_pending && commit_start <= record.launch) begin
      sets[1] = pending_set;
      record.set_id[1] = set_generation + 1;
      record.candidates = 2;
    end
    first = 28 * record.sub_block - 2;
    for (int c = 0; c < record.candidates; c++) begin
      record.model[c] = new();
      record.model[c].has_pre = record.has_pre;
      record.model[c].has_post = record.has_post;
      record.model[c].dropped = record.dropped;
      record.matching[c] = 1'b1;
      for (int step = 0; step < SPAN_STEPS; step++) begin
        word_index = first + step / 8;
        if (word_index >= 0 && word_index < word_data.size()
            && (step >= 16 || record.has_pre) && (step < 240 || record.has_post))
          record.model[c].set_step(step, step_word(word_data[word_index][32 * (step % 8) +: 32], sets[c]));
      end
    end
    record.formed = 1'b1;
  endfunction

  function automatic void form_due_spans();
    foreach (spans[i])
      if (!spans[i].formed && !spans[i].cut && !spans[i].skipped && spans[i].launch <= cycle)
        form_span(spans[i]);
  endfunction

  // OUTPUT CHECKS
  function automatic bit in_reset_grace();
    return cycle < reset_fall_cycle + RESET_GRACE && (!rst_n || reset_rise_cycle < reset_fall_cycle);
  endfunction

  function automatic void learn_phase();
    int launch;
    launch = cycle - 24;
    if (ready_cycle_of.size() == 0) begin
      fail("apr_due before any sub-block is ready");
      return;
    end
    if (!apr_due_first || apr_due_slot != 4'd0)
      fail($sformatf("first announcement: slot %0d first %0b, expected slot 0 first 1", apr_due_slot, apr_due_first));
    if (launch < ready_cycle_of[0] || launch > ready_cycle_of[0] + 15)
      fail($sformatf("first launch at %0d, sub-block 0 ready at %0d", launch, ready_cycle_of[0]));
    phase_known = 1'b1;
    frame_base = launch - slot_phase(0);
    // the frame count is 0 four cycles after the cycle in which rst_n rises
    if (((frame_base - reset_rise_cycle) % 16 + 16) % 16 != 4)
      fail($sformatf("frame phase %0d cycles after reset release, expected 4", ((frame_base - reset_rise_cycle) % 16 + 16) % 16));
    update_launches();
  endfunction

  function automatic void check_announcement();
    int code;
    span_record record;
    if (apr_due && !phase_known && rst_n && !in_reset_grace())
      learn_phase();
    if (announce_event.exists(cycle)) begin
      code = announce_event[cycle];
      record = spans[code / 32];
      if (!apr_due) begin
        if (!in_reset_grace())
          fail($sformatf("apr_due missing for sub-block %0d word %0d", record.sub_block, code % 32));
      end else begin
        checked_announcements++;
        if (apr_due_slot != 4'(record.slot) || apr_due_first != (code % 32 == 0))
          fail($sformatf("apr_due slot %0d first %0b, expected slot %0d first %0b", apr_due_slot,
                         apr_due_first, record.slot, code % 32 == 0));
      end
      announce_event.delete(cycle);
    end else if (apr_due && !in_reset_grace()) begin
      fail("apr_due with nothing due 4 cycles later");
    end
  endfunction

  function automatic void check_extrinsic();
    int code;
    int m;
    span_record record;
    logic [191:0] expected;
    bit any;
    int latency;
    string notes;
    if (!ext_event.exists(cycle)) begin
      if (ext_valid && !in_reset_grace())
        fail("ext_valid with no extrinsic word scheduled");
      return;
    end
    code = ext_event[cycle];
    ext_event.delete(cycle);
    record = spans[code / 32];
    m = code % 32;
    if (!ext_valid) begin
      if (!in_reset_grace())
        fail($sformatf("extrinsic word %0d of sub-block %0d (slot %0d) missing", m, record.sub_block, record.slot));
      record.cut = record.cut || in_reset_grace();
      return;
    end
    if (!record.formed)
      form_span(record);
    if (ext_slot != 4'(record.slot) || ext_first != (m == 0))
      fail($sformatf("ext_slot %0d ext_first %0b, expected %0d %0b", ext_slot, ext_first, record.slot, m == 0));
    any = 1'b0;
    for (int c = 0; c < record.candidates; c++) begin
      if (m % 4 == 0 && !record.dropped)
        record.model[c].run_window(m / 4);
      expected = record.model[c].extrinsic_word(m);
      if (expected !== ext_llr)
        record.matching[c] = 1'b0;
      any = any || record.matching[c];
    end
    if (!any) begin
      expected = record.model[0].extrinsic_word(m);
      notes = "";
      if (!record.has_pre)
        notes = {notes, ", no pre-run"};
      if (!record.has_post)
        notes = {notes, ", no post-run"};
      if (record.dropped)
        notes = {notes, ", dropped"};
      fail($sformatf("extrinsic word %0d of sub-block %0d (slot %0d%s) differs\n  got      %h\n  expected %h",
                     m, record.sub_block, record.slot, notes, ext_llr, expected));
      for (int c = 0; c < record.candidates; c++)
        record.matching[c] = 1'b1;
    end
    compared_words++;
    record.compared++;
    slot_words[record.slot]++;
    if (m == 0)
      record.first_ext_cycle = cycle;
    if (record.epoch == epoch && 28 * record.sub_block + m < word_cycle.size()) begin
      latency = cycle - word_cycle[28 * record.sub_block + m];
      if (latency > worst_latency)
        worst_latency = latency;
    end
    if (m == BODY_WORDS - 1)
      finish_span(record);
  endfunction

  // A slot changes tap set once, and never back.
  function automatic void finish_span(span_record record);
    int resolved;
    resolved = -1;
    if (record.candidates == 1)
      resolved = record.set_id[0];
    else if (record.matching[0] != record.matching[1])
      resolved = record.matching[0] ? record.set_id[0] : record.set_id[1];
    else
      ambiguous_spans++;
    if (resolved >= 0) begin
      if (resolved < slot_last_set[record.slot])
        fail($sformatf("slot %0d went back to an older tap set", record.slot));
      slot_last_set[record.slot] = resolved;
    end
  endfunction

  // STIMULUS
  function automatic void drive_samples();
    logic [255:0] word;
    int index;
    smp_valid = 1'b0;
    smp_data = {8{random_word()}};
    if (!rst_n) begin
      if (junk_in_reset && cycle >= reset_fall_cycle + RESET_GRACE) begin
        smp_valid = chance(500);
        smp_data = new_sample_word();
      end
      return;
    end
    // The feeder ignores words on the pins before r + 4 (interface, Samples), so the junk goes
    // on through r + 3. It keeps the data drawn above, to leave the random sequence as it was.
    if (junk_in_reset && cycle <= reset_rise_cycle + 3) begin
      smp_valid = 1'b1;
      return;
    end
    if (!core_running() || stream_plan.size() == 0)
      return;
    if (stream_plan[0] == PLAN_WORD_WHEN_LEGAL && breaks_rate(cycle, word_data.size() - 1, 1'b1))
      return;
    if (stream_plan.pop_front() == PLAN_IDLE)
      return;
    word = new_sample_word();
    smp_valid = 1'b1;
    smp_data = word;
    word_data.push_back(word);
    word_cycle.push_back(cycle);
    word_flag.push_back(1'b0);
    word_flag_uncounted.push_back(1'b0);
    index = word_data.size() - 1;
    word_flag[index] = breaks_rate(cycle, index - 1, 1'b1);
    word_flag_uncounted[index] = breaks_rate(cycle, index - 1, 1'b0);
    if (word_flag[index]) begin
      flagged_words++;
      expected_over_rate = 1'b1;
    end
  endfunction

  function automatic void drive_apriori();
    int code;
    bit taken;
    logic [191:0] word;
    span_record record;
    apr_valid = 1'b0;
    apr_llr = new_apriori_word();
    if (!rst_n) begin
      if (junk_in_reset && cycle >= reset_fall_cycle + RESET_GRACE)
        apr_valid = chance(300);
      return;
    end
    if (!core_running())
      return;

    // fate of the word due four cycles ahead, or a stray word while spans run
    if (due_event.exists(cycle + 4)) begin
      code = random_range(0, 999);
      if (code < apr_ontime_policy) begin
        if (!apr_drive.exists(cycle + 4))
          apr_drive[cycle + 4] = new_apriori_word();
      end else if (code < apr_ontime_policy + apr_late_policy) begin
        if (!apr_drive.exists(cycle + 5))
          apr_drive[cycle + 5] = new_apriori_word();
      end else if (code < apr_ontime_policy + apr_late_policy + apr_early_policy) begin
        if (!apr_drive.exists(cycle + 3))
          apr_drive[cycle + 3] = new_apriori_word();
      end
    end else if (announce_event.size() > 0 && chance(apr_stray_policy) && !apr_drive.exists(cycle + 4)) begin
      apr_drive[cycle + 4] = new_apriori_word();
    end

    if (apr_drive.exists(cycle)) begin
      apr_valid = 1'b1;
      apr_llr = apr_drive[cycle];
      apr_drive.delete(cycle);
    end

    // what the detector takes in this cycle
    if (due_event.exists(cycle)) begin
      code = due_event[cycle];
      taken = apr_enabled && apr_valid;
      word = '0;
      if (taken)
        word = apr_llr;
      record = spans[code / 32];
      record.apriori[code % 32] = word;
      for (int c = 0; c < record.candidates; c++)
        record.model[c].set_apriori_word(code % 32, word);
      if (apr_enabled && !apr_valid)
        expected_missing++;
      due_event.delete(cycle);
    end else if (apr_enabled && apr_valid) begin
      expected_unexpected++;
    end
  endfunction

  // CLK DOMAIN PROCESS
  // Everything in the clk domain is sampled and driven at the falling edge, so the
  // values seen belong to the cycle that the last rising edge started.
  always @(negedge clk) begin
    check_announcement();
    check_extrinsic();

    if (core_reset_assert_request && rst_n) begin
      rst_n = 1'b0;
      core_reset_assert_request = 1'b0;
      reset_fall_cycle = cycle;
      clear_events_from(cycle + RESET_GRACE);
      core_reset_state();
    end
    if (core_reset_release_request && !rst_n) begin
      rst_n = 1'b1;
      core_reset_release_request = 1'b0;
      reset_rise_cycle = cycle;
      clear_events_from(cycle);
      start_epoch();
    end

    form_due_spans();
    drive_samples();
    drive_apriori();
    if (rst_n)
      update_launches();
  end

  // RING MASTER
  typedef enum int {PLAIN, REQUEST_HEAD, REQUEST_DATA, FORWARD_HEAD} ring_kind_t;

  typedef struct {
    logic        valid;
    logic [15:0] data;
    ring_kind_t  kind;
  } ring_word_t;

  ring_word_t  ring_tx[$];
  bit          ring_reset_assert_request = 1'b0;
  bit          ring_reset_release_request = 1'b0;
  int          ring_reset_fall = 0;
  bit          request_open = 1'b0;
  bit          request_done = 1'b0;
  bit          request_aborted = 1'b0;
  bit          request_commit = 1'b0;
  logic [15:0] request_word0 = '0;
  logic [15:0] response_word0 = '0;
  logic [15:0] response_word1 = '0;
  bit          forward_open = 1'b0;
  logic [15:0] forward_word0 = '0;
  logic [15:0] forward_word1 = '0;
  int          forward_ring = 0;
  bit          receiving = 1'b0;
  logic [15:0] received_word0 = '0;
  int          received_ring = 0;
  int          last_packet_end = -10;
  event        request_word1_sent;

  // Every ring word by ring cycle, while a case breaks the one-request rule
  bit          ring_raw = 1'b0;
  int          raw_in_cycle[$];
  logic [15:0] raw_in_word[$];
  int          raw_out_cycle[$];
  logic [15:0] raw_out_word[$];

  function automatic void take_packet(logic [15:0] word0, logic [15:0] word1, int start);
    if (forward_open) begin
      forward_open = 1'b0;
      if (start != forward_ring || word0 !== forward_word0 || word1 !== forward_word1)
        fail($sformatf("forwarded packet %h %h in ring cycle %0d, expected %h %h in %0d",
                       word0, word1, start, forward_word0, forward_word1, forward_ring));
      checked_responses++;
      return;
    end
    if (!request_open || request_done) begin
      fail($sformatf("ring packet %h %h with no request open", word0, word1));
      return;
    end
    response_word0 = word0;
    response_word1 = word1;
    request_done = 1'b1;
    if (word0[15:14] != 2'b11 || word0[12:8] != 5'd0 || word0[7:0] != request_word0[7:0])
      fail($sformatf("response word %h to request %h", word0, request_word0));
    if (request_commit && !word0[13]) begin
      active_set = pending_set;
      set_generation++;
      commit_pending = 1'b0;
    end
  endfunction

  function automatic void ring_receive();
    if (ring_cycle <= ring_reset_fall + 3) begin
      receiving = 1'b0;
      return;
    end
    if (!ring_rst_n) begin
      if (ring_out_valid)
        fail("ring_out_valid while the ring is in reset");
      receiving = 1'b0;
      return;
    end
    if (ring_raw) begin
      if (ring_out_valid) begin
        raw_out_cycle.push_back(ring_cycle);
        raw_out_word.push_back(ring_out_data);
      end
      receiving = 1'b0;
      return;
    end
    if (ring_out_valid) begin
      if (!receiving) begin
        if (ring_cycle == last_packet_end + 1)
          fail("ring packets with no idle cycle between them");
        receiving = 1'b1;
        received_word0 = ring_out_data;
        received_ring = ring_cycle;
      end else begin
        receiving = 1'b0;
        last_packet_end = ring_cycle;
        take_packet(received_word0, ring_out_data, received_ring);
      end
    end else if (receiving) begin
      fail("ring packet of one word");
      receiving = 1'b0;
    end
    if (forward_open && ring_cycle > forward_ring + 1) begin
      fail($sformatf("forwarded packet %h %h did not leave", forward_word0, forward_word1));
      forward_open = 1'b0;
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t word;
    ring_receive();

    if (ring_reset_assert_request && ring_rst_n) begin
      ring_rst_n = 1'b0;
      ring_reset_assert_request = 1'b0;
      ring_reset_fall = ring_cycle;
      ring_tx.delete();
      if (request_open && !request_done)
        request_aborted = 1'b1;
      forward_open = 1'b0;
    end
    if (ring_reset_release_request && !ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_reset_release_request = 1'b0;
    end

    ring_in_valid = 1'b0;
    ring_in_data = 16'(random_word());
    if (ring_tx.size() > 0) begin
      word = ring_tx.pop_front();
      ring_in_valid = word.valid;
      if (word.valid)
        ring_in_data = word.data;
      if (ring_raw && word.valid) begin
        raw_in_cycle.push_back(ring_cycle);
        raw_in_word.push_back(word.data);
      end
      if (word.kind == REQUEST_DATA)
        -> request_word1_sent;
      if (word.kind == FORWARD_HEAD) begin
        forward_ring = ring_cycle + 2;
        forward_open = 1'b1;
      end
    end
  end

  // RING ACCESS TASKS
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output bit responded, output bit error, output logic [15:0] read_data,
                             input bit wait_first = 1'b1);
    int waited;
    if (wait_first)
      @(posedge ring_clk);
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    request_word0 = {(write ? 2'b10 : 2'b01), 6'd0, address};
    request_open = 1'b1;
    request_done = 1'b0;
    request_aborted = 1'b0;
    request_commit = write && address == ADDR_COMMIT;
    if (request_commit) begin
      commit_pending = 1'b1;
      commit_start = cycle;
      pending_set = shadow_set;
    end
    ring_tx.push_back('{1'b1, request_word0, REQUEST_HEAD});
    ring_tx.push_back('{1'b1, data, REQUEST_DATA});
    ring_tx.push_back('{1'b0, 16'h0, PLAIN});
    waited = 0;
    while (!request_done && !request_aborted && waited < RING_TIMEOUT + 3) begin
      @(posedge ring_clk);
      waited++;
    end
    responded = request_done;
    error = request_done && response_word0[13];
    read_data = response_word1;
    request_open = 1'b0;
    if (request_commit && !responded)
      fail("commit got no response");
    if (request_commit && commit_pending)
      commit_pending = 1'b0;
    if (responded)
      checked_responses++;
  endtask

  function automatic logic [15:0] set_field(tap_set_t set, logic [7:0] address);
    case (address)
      ADDR_SCALE:      return {12'd0, set.scale};
      ADDR_TAP_X0:     return {8'd0, set.x0};
      ADDR_TAP_X0 + 1: return {8'd0, set.xi};
      ADDR_TAP_X0 + 2: return {8'd0, set.xq};
      ADDR_TAP_X0 + 3: return {8'd0, set.y0};
      ADDR_TAP_X0 + 4: return {8'd0, set.yi};
      ADDR_TAP_X0 + 5: return {8'd0, set.yq};
      default:         return 16'd0;
    endcase
  endfunction

  // Reads and checks a register; the mask keeps the bits that are judged
  task automatic ring_read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    bit responded;
    bit error;
    logic [15:0] data;
    ring_access(1'b0, address, 16'h0, responded, error, data);
    if (!responded)
      fail($sformatf("read of register %h got no response", address));
    else if (error)
      fail($sformatf("read of register %h answered with an error", address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    bit responded;
    bit error;
    logic [15:0] read_data;
    ring_access(1'b1, address, data, responded, error, read_data);
    if (!responded)
      fail($sformatf("write of register %h got no response", address));
    else if (error)
      fail($sformatf("write of register %h answered with an error", address));
  endtask

  task automatic ring_expect_error(input bit write, input logic [7:0] address);
    bit responded;
    bit error;
    logic [15:0] data;
    ring_access(write, address, 16'h5A5A, responded, error, data);
    if (!responded)
      fail($sformatf("access to %h got no response, expected an error", address));
    else if (!error)
      fail($sformatf("access to %h answered without an error", address));
  endtask

  // A packet for another node must leave two ring cycles after it arrives.
  task automatic ring_forward(input logic [15:0] word0, input logic [15:0] word1, input logic [15:0] expected0);
    @(posedge ring_clk);
    while (ring_tx.size() > 0 || forward_open)
      @(posedge ring_clk);
    forward_word0 = expected0;
    forward_word1 = word1;
    ring_tx.push_back('{1'b1, word0, FORWARD_HEAD});
    ring_tx.push_back('{1'b1, word1, PLAIN});
    ring_tx.push_back('{1'b0, 16'h0, PLAIN});
    repeat (8)
      @(posedge ring_clk);
  endtask

  // RING RULE CASES
  logic [15:0] ring_model[logic [7:0]];    // expected register values
  int          drops_at_edge = 0;          // requests dropped two cycles before a reply's last word
  int          serves_at_edge = 0;         // requests served one cycle before it
  int          split_replies = 0;

  task automatic ring_push_packet(input logic [15:0] word0, input logic [15:0] word1, input int idle);
    ring_tx.push_back('{1'b1, word0, PLAIN});
    ring_tx.push_back('{1'b1, word1, PLAIN});
    repeat (idle)
      ring_tx.push_back('{1'b0, 16'h0, PLAIN});
  endtask

  // Packets for other nodes, each followed by two idle cycles
  task automatic ring_push_traffic(input int packets);
    logic [15:0] word0;
    for (int n = 0; n < packets; n++) begin
      case (n % 4)
        0: word0 = {2'b01, 6'(random_range(1, 63)), 8'(random_word())};
        1: word0 = {2'b10, 6'(random_range(1, 63)), 8'(random_word())};
        2: word0 = {2'b11, 6'(random_range(0, 63)), 8'(random_word())};
        default: word0 = {2'b00, 6'(random_range(0, 63)), 8'(random_word())};
      endcase
      ring_push_packet(word0, 16'(random_word()), 2);
    end
  endtask

  task automatic ring_raw_start();
    @(posedge ring_clk);
    while (ring_tx.size() > 0 || forward_open || receiving)
      @(posedge ring_clk);
    repeat (4)
      @(posedge ring_clk);
    raw_in_cycle.delete();
    raw_in_word.delete();
    raw_out_cycle.delete();
    raw_out_word.delete();
    ring_raw = 1'b1;
  endtask

  task automatic ring_raw_stop();
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    repeat (RING_TIMEOUT)
      @(posedge ring_clk);
    ring_raw = 1'b0;
  endtask

  function automatic logic [15:0] ring_model_write(logic [7:0] address, logic [15:0] data);
    if (address == ADDR_CONTROL)
      return {15'd0, data[0]};
    if (address == ADDR_SCALE)
      return {12'd0, data[3:0]};
    if (address >= ADDR_TAP_X0 && address < ADDR_TAP_X0 + 8'd6)
      return {8'd0, data[7:0]};
    return ring_model[address];
  endfunction

  // Checks every word that left the node against the words that arrived. Forwarded words
  // leave two cycles after they arrive. A request for this node is served unless its first
  // word arrives two or more cycles before the last word of the reply still pending, and the
  // other words on ring_out must be the replies of the served requests, in order. A reply head
  // follows a cycle with no word leaving and, before it, one with no word arriving. Its data
  // takes the first later cycle that no forwarded word takes.
  function automatic void check_raw_ring(string label, bit split_expected);
    logic [15:0] forward_due[int];
    bit          forward_cycle[int];
    bit          input_cycle[int];
    bit          output_cycle[int];
    logic [15:0] others[$];
    int          other_cycles[$];
    logic [15:0] head;
    logic [15:0] expected_head;
    logic [15:0] expected_data;
    logic [1:0]  op;
    int          start;
    int          served;
    int          last_word;
    int          free;

    for (int n = 0; n + 1 < raw_in_cycle.size(); n += 2) begin
      head = raw_in_word[n];
      op = head[15:14];
      start = raw_in_cycle[n];
      if (raw_in_cycle[n + 1] != start + 1)
        fail($sformatf("%s: bench stimulus, packet words in ring cycles %0d and %0d", label, start, raw_in_cycle[n + 1]));
      if ((op == 2'b01 || op == 2'b10) && head[13:8] == 6'd0)
        continue;
      forward_due[start + 2] = (op == 2'b01 || op == 2'b10) ? {op, head[13:8] - 6'd1, head[7:0]} : head;
      forward_due[start + 3] = raw_in_word[n + 1];
    end
    if (raw_in_cycle.size() % 2 != 0)
      fail($sformatf("%s: bench stimulus, odd number of ring words", label));
    foreach (forward_due[c])
      forward_cycle[c] = 1'b1;
    foreach (raw_in_cycle[i])
      input_cycle[raw_in_cycle[i]] = 1'b1;
    foreach (raw_out_cycle[i])
      output_cycle[raw_out_cycle[i]] = 1'b1;

    // forwarded words
    foreach (raw_out_cycle[i]) begin
      if (forward_due.exists(raw_out_cycle[i])) begin
        if (raw_out_word[i] !== forward_due[raw_out_cycle[i]])
          fail($sformatf("%s: ring cycle %0d carries %h, expected forwarded word %h", label,
                         raw_out_cycle[i], raw_out_word[i], forward_due[raw_out_cycle[i]]));
        forward_due.delete(raw_out_cycle[i]);
      end else begin
        others.push_back(raw_out_word[i]);
        other_cycles.push_back(raw_out_cycle[i]);
      end
    end
    foreach (forward_due[c])
      fail($sformatf("%s: forwarded word %h due in ring cycle %0d did not leave", label, forward_due[c], c));

    // requests for this node and their replies
    served = 0;
    for (int n = 0; n + 1 < raw_in_cycle.size(); n += 2) begin
      head = raw_in_word[n];
      op = head[15:14];
      start = raw_in_cycle[n];
      if (!((op == 2'b01 || op == 2'b10) && head[13:8] == 6'd0))
        continue;
      if (served > 0) begin
        last_word = 2 * served - 1 < other_cycles.size() ? other_cycles[2 * served - 1] : 1 << 30;
        if (start <= last_word - 2) begin
          if (start == last_word - 2)
            drops_at_edge++;
          continue;
        end
        if (start == last_word - 1)
          serves_at_edge++;
      end
      expected_head = {2'b11, 1'b0, 5'd0, head[7:0]};
      expected_data = op == 2'b10 ? 16'h0000 : ring_model[head[7:0]];
      if (op == 2'b10)
        ring_model[head[7:0]] = ring_model_write(head[7:0], raw_in_word[n + 1]);
      if (2 * served + 1 >= others.size()) begin
        fail($sformatf("%s: no reply to request %h %h in ring cycle %0d", label, head, raw_in_word[n + 1], start));
      end else begin
        if (others[2 * served] !== expected_head || others[2 * served + 1] !== expected_data)
          fail($sformatf("%s: reply %h %h, expected %h %h", label, others[2 * served], others[2 * served + 1],
                         expected_head, expected_data));
        if (output_cycle.exists(other_cycles[2 * served] - 1) || input_cycle.exists(other_cycles[2 * served] - 2))
          fail($sformatf("%s: reply head in ring cycle %0d without an idle cycle before it", label, other_cycles[2 * served]));
        free = other_cycles[2 * served] + 1;
        while (forward_cycle.exists(free))
          free++;
        if (other_cycles[2 * served + 1] != free)
          fail($sformatf("%s: reply data in ring cycle %0d, expected %0d", label, other_cycles[2 * served + 1], free));
        if (free > other_cycles[2 * served] + 1)
          split_replies++;
        else if (split_expected && served == 0)
          fail($sformatf("%s: the first reply was not split by a forwarded packet", label));
        checked_responses++;
      end
      served++;
    end
    if (others.size() > 2 * served) begin
      fail($sformatf("%s: %0d words besides the forwarded ones, expected %0d", label, others.size(), 2 * served));
      foreach (others[i])
        $display("  ring cycle %0d: %h", other_cycles[i], others[i]);
    end
  endfunction

  task automatic write_taps(tap_set_t set);
    logic [15:0] field;
    shadow_set = set;
    ring_write(ADDR_SCALE, {12'hA5C, set.scale});
    for (int r = 0; r < 6; r++) begin
      field = set_field(set, ADDR_TAP_X0 + 8'(r));
      ring_write(ADDR_TAP_X0 + 8'(r), {8'hC3, field[7:0]});
    end
  endtask

  task automatic check_taps(tap_set_t set);
    ring_read(ADDR_SCALE, set_field(set, ADDR_SCALE));
    for (int r = 0; r < 6; r++)
      ring_read(ADDR_TAP_X0 + 8'(r), set_field(set, ADDR_TAP_X0 + 8'(r)));
  endtask

  task automatic commit_taps();
    ring_write(ADDR_COMMIT, 16'h0001);
    ring_read(ADDR_COMMIT, 16'h0000);
  endtask

  task automatic set_apr_enable(bit enable);
    ring_write(ADDR_CONTROL, {15'h2AAA, enable});
    apr_enabled = enable;
    ring_read(ADDR_CONTROL, {15'h0, enable});
  endtask

  task automatic check_counters();
    ring_read(ADDR_STATUS, {14'd0, expected_span_dropped, expected_over_rate}, work_pending() ? 16'h00FF : 16'hFFFF);
    ring_read(ADDR_APR_MISSING, 16'(expected_missing));
    ring_read(ADDR_APR_UNEXPECTED, 16'(expected_unexpected));
    ring_read(ADDR_DROPPED, 16'(expected_dropped));
  endtask

  task automatic check_reset_registers();
    ring_read(ADDR_ID, 16'hBC71);
    ring_read(ADDR_CONTROL, 16'h0000);
    check_taps(RESET_TAP_SET);
    ring_read(ADDR_COMMIT, 16'h0000);
    check_counters();
  endtask

  // CLK DOMAIN TASKS
  task automatic push_valid(int count);
    repeat (count)
      stream_plan.push_back(PLAN_WORD);
  endtask

  task automatic push_idle(int count);
    repeat (count)
      stream_plan.push_back(PLAN_IDLE);
  endtask

  // Each word in the first cycle in which both counts, flagged words included, allow it
  task automatic push_legal(int count);
    repeat (count)
      stream_plan.push_back(PLAN_WORD_WHEN_LEGAL);
  endtask

  // Words at the highest legal rate, the 4 idle cycles after every 28 valid ones;
  // offset moves the first gap into the stream.
  task automatic push_full_rate(int words, int offset = 0);
    int in_burst;
    in_burst = offset % 28;
    for (int n = 0; n < words; n++) begin
      stream_plan.push_back(PLAN_WORD);
      in_burst++;
      if (in_burst == 28) begin
        push_idle(4);
        in_burst = 0;
      end
    end
  endtask

  task automatic wait_stream();
    while (stream_plan.size() > 0)
      @(posedge clk);
  endtask

  function automatic bit work_pending();
    return announce_event.size() > 0 || ext_event.size() > 0 || next_launch < ready_cycle_of.size()
           || (word_data.size() >= 28 * ready_cycle_of.size() + 28);
  endfunction

  task automatic wait_idle();
    wait_stream();
    @(posedge clk);
    while (work_pending())
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic core_reset(int length, bit junk = 1'b1);
    junk_in_reset = junk;
    @(posedge clk);
    core_reset_assert_request = 1'b1;
    while (rst_n)
      @(posedge clk);
    repeat (length - 1)
      @(posedge clk);
    core_reset_release_request = 1'b1;
    while (!rst_n)
      @(posedge clk);
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_assert_request = 1'b1;
    while (ring_rst_n)
      @(posedge ring_clk);
    repeat (length - 1)
      @(posedge ring_clk);
    ring_reset_release_request = 1'b1;
    while (!ring_rst_n)
      @(posedge ring_clk);
  endtask

  // Both resets at once, each released after its own length
  task automatic both_resets(int core_length, int ring_length);
    fork
      core_reset(core_length);
      ring_reset(ring_length);
    join
  endtask

  // The access in the first ring cycle after a core reset may still see the core in reset;
  // it then gets an error, and a retry must succeed.
  task automatic read_after_core_reset(input logic [7:0] address, input logic [15:0] expected);
    bit responded;
    bit error;
    logic [15:0] data;
    bit done;
    done = 1'b0;
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      ring_access(1'b0, address, 16'h0, responded, error, data, attempt > 0);
      if (!responded)
        fail("no response to a read after a core reset");
      else if (!error) begin
        done = 1'b1;
        if (data !== expected)
          fail($sformatf("register %h reads %h after a core reset, expected %h", address, data, expected));
      end
    end
    if (!done)
      fail("reads after a core reset keep answering with errors");
  endtask

  function automatic tap_set_t random_taps(bit wide);
    tap_set_t set;
    if (wide) begin
      set.scale = 4'(random_range(0, 15));
      set.x0 = 8'(random_range(-128, 127));
      set.xi = 8'(random_range(-128, 127));
      set.xq = 8'(random_range(-128, 127));
      set.y0 = 8'(random_range(-128, 127));
      set.yi = 8'(random_range(-128, 127));
      set.yq = 8'(random_range(-128, 127));
    end else begin
      set.scale = 4'(random_range(6, 10));
      set.x0 = 8'(random_range(28, 60));
      set.xi = 8'(random_range(-20, 20));
      set.xq = 8'(random_range(-20, 20));
      set.y0 = 8'(random_range(28, 60));
      set.yi = 8'(random_range(-20, 20));
      set.yq = 8'(random_range(-20, 20));
    end
    return set;
  endfunction

  // TESTS
  task automatic first_reset();
    fork
      begin
        repeat (80)
          @(posedge clk);
        core_reset_release_request = 1'b1;
        while (!rst_n)
          @(posedge clk);
      end
      begin
        repeat (6)
          @(posedge ring_clk);
        ring_reset_release_request = 1'b1;
        while (!ring_rst_n)
          @(posedge ring_clk);
      end
    join
    repeat (3)
      @(posedge ring_clk);
  endtask

  // Sustained highest rate with random a-priori words; gives the figures.
  task automatic test_workload();
    int first_block;
    int last_block;
    int window_start;
    int window_end;
    int words_in_window;
    int blocks;
    blocks = 56;
    set_apr_enable(1'b1);
    push_full_rate(28 * blocks, random_range(0, 27));
    wait_cycles(1100);
    ring_read(ADDR_STATUS, 16'hFF00, 16'hFF03);
    wait_idle();

    // extrinsic symbols over two whole frames of all 16 slots, in steady state
    first_block = -1;
    foreach (spans[i])
      if (spans[i].sub_block == 16)
        first_block = i;
    last_block = first_block + 32;
    if (first_block < 0 || last_block >= spans.size() || spans[first_block].first_ext_cycle < 0
        || spans[last_block].first_ext_cycle < 0) begin
      fail("workload too short to measure throughput");
    end else begin
      window_start = spans[first_block].first_ext_cycle;
      window_end = spans[last_block].first_ext_cycle;
      words_in_window = 0;
      foreach (ext_seen_cycles[i])
        if (ext_seen_cycles[i] >= window_start && ext_seen_cycles[i] < window_end)
          words_in_window++;
      $display("FIGURE symbols_per_cycle %0.3f", 8.0 * words_in_window / real'(window_end - window_start));
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    for (int k = 0; k < SLOTS; k++)
      if (slot_words[k] == 0)
        fail($sformatf("no extrinsic word seen in slot %0d", k));
    check_counters();
    ring_read(ADDR_STATUS, 16'h0000, 16'hFF00);
  endtask

  // Full-rate bursts whose gaps move against the frame and the sub-blocks
  task automatic test_burst();
    tap_set_t set;
    bit gap_phase[16];
    int phase;
    // small scales saturate the branch inputs and drive metrics to their floor
    set = random_taps(1'b1);
    set.scale = 4'(random_range(0, 3));
    set.x0 = 8'(random_range(64, 127) * (chance(500) ? 1 : -1));
    set.y0 = 8'(random_range(64, 127) * (chance(500) ? 1 : -1));
    write_taps(set);
    commit_taps();
    check_taps(set);
    stimulus_set = set;
    wild_samples = 500;
    set_apr_enable(1'b1);

    // one extra idle cycle per group walks the gaps through the 16 frame phases
    push_full_rate(random_range(5, 27));
    push_idle(4);
    for (int group = 0; group < 16; group++) begin
      push_full_rate(28 * 2);
      push_idle(1);
    end
    for (int group = 0; group < 8; group++) begin
      push_full_rate(28 + random_range(0, 27), random_range(0, 27));
      push_idle(4 + group % 3);
    end
    wait_idle();
    if (flagged_words != 0)
      fail("legal bursts flagged a word");
    for (int k = 0; k < SLOTS; k++)
      if (slot_words[k] == 0)
        fail($sformatf("no extrinsic word seen in slot %0d", k));

    for (int k = 0; k < 16; k++)
      gap_phase[k] = 1'b0;
    for (int n = 0; n + 1 < word_cycle.size(); n++)
      if (word_cycle[n + 1] - word_cycle[n] == 5) begin
        phase = ((word_cycle[n] + 1 - frame_base) % 16 + 16) % 16;
        gap_phase[phase] = 1'b1;
      end
    for (int k = 0; k < 16; k++)
      if (!gap_phase[k])
        fail($sformatf("no 4-cycle gap started in frame phase %0d", k));
    check_counters();

    // at scale 8 a metric between 2^15 and 2^16 saturates on bit 15 alone; every lane gets spans
    set = random_taps(1'b1);
    set.scale = 4'd8;
    set.x0 = 8'(random_range(96, 127) * (chance(500) ? 1 : -1));
    set.y0 = 8'(random_range(96, 127) * (chance(500) ? 1 : -1));
    write_taps(set);
    commit_taps();
    check_taps(set);
    stimulus_set = set;
    push_full_rate(28 * 16 + 2);
    wait_idle();
    check_counters();
  endtask

  // A-priori words on time, late, early, missing and stray, then disabled
  task automatic test_apriori();
    set_apr_enable(1'b1);
    apr_ontime_policy = 700;
    apr_late_policy = 100;
    apr_early_policy = 100;
    apr_stray_policy = 30;
    push_full_rate(28 * 20 + 2);
    wait_idle();
    if (expected_missing == 0 || expected_unexpected == 0)
      fail("a-priori test made no missing or no unexpected word");
    check_counters();
    ring_write(ADDR_APR_MISSING, 16'h1234);
    ring_write(ADDR_APR_UNEXPECTED, 16'h0000);
    expected_missing = 0;
    expected_unexpected = 0;
    check_counters();

    // disabled: every word is zero and the counters stay
    set_apr_enable(1'b0);
    push_full_rate(28 * 8 + 2);
    wait_idle();
    check_counters();

    // enabled again with every word on time
    set_apr_enable(1'b1);
    apr_ontime_policy = 1000;
    apr_late_policy = 0;
    apr_early_policy = 0;
    apr_stray_policy = 0;
    push_full_rate(28 * 4);
    wait_idle();
    check_counters();
  endtask

  // Streams that stop inside a sub-block, at its end, and just before and at the timeout
  task automatic test_stop();
    set_apr_enable(1'b1);
    push_full_rate(28 * 4 + 10);
    wait_idle();
    wait_cycles(200);
    push_full_rate(18);
    wait_idle();

    // word 29 of sub-block 5 arrives 116 cycles after its word 27 and still gives a post-run
    push_valid(28);
    push_idle(114);
    push_valid(28);

    // the same word of sub-block 6 arrives one cycle later, too late
    push_idle(115);
    push_valid(2);
    push_full_rate(26 + 28 * 2 + 5, 2);
    wait_idle();
    push_full_rate(23, 5);
    wait_idle();
  endtask

  // Each reset alone and together, at their shortest, in mid-traffic
  task automatic test_reset();
    bit responded;
    bit error;
    logic [15:0] data;
    tap_set_t set;

    set = random_taps(1'b0);
    write_taps(set);
    commit_taps();
    stimulus_set = set;
    set_apr_enable(1'b1);

    // core reset in mid-traffic, a read in the first ring cycle after it
    push_full_rate(28 * 6);
    wait_cycles(600);
    fork
      core_reset(64);
      begin
        while (rst_n)
          @(posedge ring_clk);
        while (!rst_n)
          @(posedge ring_clk);
        read_after_core_reset(ADDR_CONTROL, 16'h0000);
      end
    join
    check_reset_registers();
    stimulus_set = RESET_TAP_SET;
    set_apr_enable(1'b1);
    push_full_rate(28 * 4 + 2);

    // ring reset in mid-traffic with a read in flight, a read in the first cycle after
    wait_cycles(300);
    fork
      ring_access(1'b0, ADDR_ID, 16'h0, responded, error, data);
      begin
        @(request_word1_sent);
        @(posedge ring_clk);
        ring_reset(5);
      end
    join
    ring_read(ADDR_CONTROL, 16'h0001);
    ring_forward({2'b01, 6'd3, 8'h42}, 16'hBEEF, {2'b01, 6'd2, 8'h42});
    ring_forward({2'b11, 6'd0, 8'h10}, 16'h1234, {2'b11, 6'd0, 8'h10});
    ring_forward({2'b00, 6'd9, 8'h77}, 16'h4321, {2'b00, 6'd9, 8'h77});
    ring_forward({2'b10, 6'd1, ADDR_CONTROL}, 16'h0000, {2'b10, 6'd0, ADDR_CONTROL});
    ring_read(ADDR_CONTROL, 16'h0001);
    wait_idle();
    check_counters();

    // both resets at their shortest, then traffic from the new start
    push_full_rate(28 * 3);
    wait_cycles(150);
    both_resets(64, 5);
    @(posedge ring_clk);
    read_after_core_reset(ADDR_ID, 16'hBC71);
    check_reset_registers();
    push_full_rate(28 * 3 + 2);
    wait_idle();

    // core reset during a ring access, then one that meets a long reset
    fork
      ring_expect_error(1'b1, ADDR_CONTROL);
      begin
        @(request_word1_sent);
        core_reset(64, 1'b0);
      end
    join
    fork
      core_reset(200);
      begin
        repeat (2)
          @(posedge ring_clk);
        ring_expect_error(1'b0, ADDR_ID);
      end
    join
    read_after_core_reset(ADDR_CONTROL, 16'h0000);

    // ring reset alone at its shortest, the stream running through it
    set_apr_enable(1'b1);
    push_full_rate(28 * 3 + 2);
    wait_cycles(100);
    ring_reset(5);
    ring_read(ADDR_CONTROL, 16'h0001);
    wait_idle();
    check_counters();
    ring_expect_error(1'b0, 8'h0A);
    ring_expect_error(1'b1, 8'h20);
  endtask

  // New taps written and committed while spans run
  task automatic test_taps();
    tap_set_t first_set;
    tap_set_t second_set;
    tap_set_t third_set;
    first_set = random_taps(1'b0);
    write_taps(first_set);
    check_taps(first_set);
    commit_taps();
    stimulus_set = first_set;
    set_apr_enable(1'b1);
    push_full_rate(28 * 64);
    wait_cycles(300);
    second_set = random_taps(1'b0);
    second_set.scale = first_set.scale + 4'd1;
    write_taps(second_set);
    commit_taps();
    stimulus_set = second_set;
    wait_cycles(100);

    // a partial update: only the committed shadow values change
    third_set = second_set;
    third_set.scale = 4'(random_range(0, 15));
    third_set.xi = 8'(random_range(-128, 127));
    shadow_set = third_set;
    ring_write(ADDR_SCALE, {12'h000, third_set.scale});
    ring_write(ADDR_TAP_X0 + 8'd1, {8'h00, third_set.xi});
    commit_taps();
    wait_idle();
    check_taps(third_set);
    check_counters();
  endtask

  function automatic int planned_words();
    int count;
    count = word_data.size();
    foreach (stream_plan[i])
      if (stream_plan[i] != PLAN_IDLE)
        count++;
    return count;
  endfunction

  // After a quiet gap, a full burst and then one word three cycles later, which breaks
  // the 32-cycle count; position is where that word falls in its sub-block.
  task automatic push_early_word(int position);
    int lead;
    lead = ((position - planned_words() - 28) % 28 + 28) % 28;
    push_full_rate(lead);
    push_idle(70);
    push_valid(28);
    push_idle(3);
    push_valid(1);
    push_idle(5);
  endtask

  // One word early breaks the 32-cycle count
  task automatic test_over_rate();
    int skipped;
    set_apr_enable(1'b1);
    push_full_rate(28 * 3 + 9);
    push_early_word(9);
    push_full_rate(28 * 4);
    wait_idle();
    if (flagged_words != 1 || expected_dropped != 1)
      fail($sformatf("over-rate stimulus flagged %0d words and dropped %0d spans, expected 1 and 1",
                     flagged_words, expected_dropped));
    check_counters();

    // writes elsewhere leave the sticky bits alone
    ring_write(ADDR_ID, 16'h0003);
    ring_read(ADDR_ID, 16'hBC71);
    ring_write(ADDR_CONTROL, 16'h0003);
    ring_write(ADDR_CONTROL, 16'h0001);
    check_counters();

    // write one to clear, bit by bit
    ring_write(ADDR_STATUS, 16'hFF00);
    check_counters();
    ring_write(ADDR_STATUS, 16'h0001);
    expected_over_rate = 1'b0;
    check_counters();
    ring_write(ADDR_STATUS, 16'h0002);
    expected_span_dropped = 1'b0;
    ring_write(ADDR_DROPPED, 16'h0000);
    expected_dropped = 0;
    check_counters();

    // a flagged pre-run word drops two sub-blocks, and so does a flagged post-run word
    push_early_word(26);
    push_full_rate(28 * 2);
    push_early_word(1);
    push_full_rate(28 * 3);
    wait_idle();
    if (flagged_words != 3 || expected_dropped != 4)
      fail($sformatf("over-rate stimulus flagged %0d words and dropped %0d spans, expected 3 and 4",
                     flagged_words, expected_dropped));
    check_counters();

    // a long burst with no gaps: a sub-block whose slot launched less than 512 cycles
    // before is skipped, and a launch that waited for the spacing shows as a missing
    // announcement
    skipped = skipped_sub_blocks;
    push_full_rate(((-planned_words()) % 28 + 28) % 28);
    push_idle(60);
    push_valid(28 * 18 - 2);
    push_idle(520);
    push_full_rate(2 + 28 * 2, 26);
    wait_idle();
    if (skipped_sub_blocks == skipped)
      fail("no sub-block of the long burst was skipped");
    check_counters();
  endtask

  // A core reset while words arrive, then words from the first cycle that the bench allows
  // after it, so that the first launches fall in the first frames after the reset
  task automatic test_restart();
    push_full_rate(28 * 2);
    wait_cycles(40);
    fork
      core_reset(64);
      begin
        while (rst_n)
          @(posedge clk);
        push_full_rate(28 * 6 + 2);
      end
    join
    wait_idle();
    check_counters();
  endtask

  // Post-cursor taps of at least 8 in size, so that a pre-run or post-run moves the metrics
  function automatic tap_set_t post_cursor_taps();
    tap_set_t set;
    set = random_taps(1'b0);
    set.xi = 8'(random_range(8, 20) * (chance(500) ? 1 : -1));
    set.xq = 8'(random_range(8, 20) * (chance(500) ? 1 : -1));
    set.yi = 8'(random_range(8, 20) * (chance(500) ? 1 : -1));
    set.yq = 8'(random_range(8, 20) * (chance(500) ? 1 : -1));
    return set;
  endfunction

  // Spans without a pre-run or a post-run, while the frame buffer holds words of other spans
  // in those regions. With the reset taps the trellis state has no effect on the metrics, so
  // both parts run on post-cursor taps.
  task automatic test_span_edges();
    tap_set_t set;
    int first_span;
    int lead;
    int target;
    bit no_post_seen[SLOTS];

    // every region written, the pre-run of slot 0 by words 26 and 27 of sub-block 15
    set = post_cursor_taps();
    write_taps(set);
    commit_taps();
    stimulus_set = set;
    set_apr_enable(1'b1);
    wild_samples = 1000;
    push_full_rate(28 * 16 + 2);
    wait_idle();
    wild_samples = 0;

    // after a core reset, sub-block 0 becomes ready about half a frame after the phase of
    // slot 0, so that it launches from the pending state
    core_reset(64);
    set = post_cursor_taps();
    write_taps(set);
    commit_taps();
    stimulus_set = set;
    set_apr_enable(1'b1);
    @(posedge clk);
    target = cycle + 27 + 128;
    lead = ((8 - (target - reset_rise_cycle - 4)) % 16 + 16) % 16;
    first_span = spans.size();

    // each sub-block in a burst of its own, its post-run words arriving after the deadline
    edge_samples = 1'b1;
    push_idle(lead);
    for (int j = 0; j < SLOTS; j++) begin
      push_valid(28);
      push_idle(130);
    end
    wait_idle();
    edge_samples = 1'b0;

    for (int k = 0; k < SLOTS; k++)
      no_post_seen[k] = 1'b0;
    for (int i = first_span; i < spans.size(); i++)
      if (!spans[i].has_post)
        no_post_seen[spans[i].slot] = 1'b1;
    for (int k = 0; k < SLOTS; k++)
      if (!no_post_seen[k])
        fail($sformatf("bench stimulus: no span without post-run in slot %0d", k));
    if (first_span >= spans.size() || spans[first_span].sub_block != 0 || spans[first_span].has_pre
        || ready_cycle_of.size() == 0 || spans[first_span].launch == ready_cycle_of[0])
      fail("bench stimulus: sub-block 0 after the reset did not wait for its phase");
    check_counters();
  endtask

  // The ring master breaks the one-request rule: packets for other nodes keep arriving while
  // this node's reply waits, and more requests for this node arrive before its reply has left.
  task automatic test_ring_rule();
    set_apr_enable(1'b1);
    push_full_rate(28 * 3 + 2);
    ring_model[ADDR_ID] = 16'hBC71;
    ring_model[ADDR_CONTROL] = 16'h0001;
    ring_model[ADDR_SCALE] = set_field(shadow_set, ADDR_SCALE);
    for (int r = 0; r < 6; r++)
      ring_model[ADDR_TAP_X0 + 8'(r)] = set_field(shadow_set, ADDR_TAP_X0 + 8'(r));

    // a write, then other nodes' packets until well after its reply
    ring_raw_start();
    ring_push_packet({2'b10, 6'd0, ADDR_SCALE}, 16'h0006, 1);
    ring_push_traffic(16);
    ring_raw_stop();
    check_raw_ring("write among other packets", 1'b1);

    // a read, a write for this node while the read is pending, then other nodes' packets
    ring_raw_start();
    ring_push_packet({2'b01, 6'd0, ADDR_SCALE}, 16'h0000, 1);
    ring_push_packet({2'b10, 6'd0, ADDR_SCALE}, 16'h0003, 1);
    ring_push_traffic(16);
    ring_raw_stop();
    check_raw_ring("read and a second request", 1'b1);

    // a read, then writes for this node every four cycles, each to the next shadow register so
    // that every reply names its request; the lead moves them against the reply
    for (int lead = 1; lead <= 4; lead++) begin
      ring_raw_start();
      ring_push_packet({2'b01, 6'd0, ADDR_CONTROL}, 16'h0000, lead);
      for (int n = 0; n < 12; n++)
        ring_push_packet({2'b10, 6'd0, n % 7 == 0 ? ADDR_SCALE : ADDR_TAP_X0 + 8'(n % 7 - 1)}, 16'(random_word()), 2);
      ring_raw_stop();
      check_raw_ring($sformatf("writes every four cycles, lead %0d", lead), 1'b0);
    end
    if (drops_at_edge == 0 || serves_at_edge == 0 || split_replies == 0)
      fail($sformatf("ring cases dropped %0d requests and served %0d at the edge, split %0d replies",
                     drops_at_edge, serves_at_edge, split_replies));

    // registers after: every write that was served, none that was dropped
    shadow_set.scale = ring_model[ADDR_SCALE][3:0];
    shadow_set.x0 = ring_model[ADDR_TAP_X0][7:0];
    shadow_set.xi = ring_model[ADDR_TAP_X0 + 8'd1][7:0];
    shadow_set.xq = ring_model[ADDR_TAP_X0 + 8'd2][7:0];
    shadow_set.y0 = ring_model[ADDR_TAP_X0 + 8'd3][7:0];
    shadow_set.yi = ring_model[ADDR_TAP_X0 + 8'd4][7:0];
    shadow_set.yq = ring_model[ADDR_TAP_X0 + 8'd5][7:0];
    check_taps(shadow_set);
    ring_read(ADDR_CONTROL, 16'h0001);
    ring_read(ADDR_ID, 16'hBC71);
    $display("detector_tb: ring cases dropped %0d and served %0d requests at the edge, split %0d replies",
             drops_at_edge, serves_at_edge, split_replies);
    wait_idle();
    check_counters();
  endtask

  // RATE VIOLATION RUNS
  int recovery_block = -1;      // first sub-block at the recovery bound
  int recovered_spans = 0;      // spans past the bound compared word for word

  // These streams break the rate rule on purpose, and their flagged words drop other spans
  // when they count in the windows than when they do not. The specification counts them,
  // so the comparison of the two readings is turned off here.
  task automatic start_rate_run();
    compare_rate_readings = 1'b0;
    set_apr_enable(1'b1);
    apr_ontime_policy = 980;
  endtask

  // If no word from word n on is flagged, every sub-block j with 28j >= n + 421 must launch
  // exact. A skip or drop there by the bench's own rules is a failure of the rules.
  function automatic void check_recovery();
    int resume;
    resume = -1;
    for (int n = word_flag.size() - 1; n >= 0 && resume < 0; n--)
      if (word_flag[n])
        resume = n + 1;
    if (resume < 0)
      return;
    recovery_block = (resume + 421 + 27) / 28;
    foreach (spans[i])
      if (spans[i].epoch == epoch && spans[i].sub_block >= recovery_block) begin
        if (spans[i].skipped || spans[i].dropped)
          fail($sformatf("sub-block %0d is %s, past the recovery bound of word %0d (sub-block %0d)",
                         spans[i].sub_block, spans[i].skipped ? "skipped" : "dropped", resume, recovery_block));
        else if (!spans[i].cut && spans[i].compared == BODY_WORDS)
          recovered_spans++;
      end
  endfunction

  // Every completed sub-block holds a flagged word, so none may launch exact
  function automatic void check_all_lost();
    foreach (spans[i])
      if (spans[i].epoch == epoch && !spans[i].skipped && !spans[i].dropped)
        fail($sformatf("bench stimulus: sub-block %0d holds no flagged word", spans[i].sub_block));
  endfunction

  task automatic finish_rate_run(bit needs_new_rules, bit needs_unwritten, int minimum_recovered);
    wait_idle();
    check_recovery();
    $display("detector_tb: recovery bound at sub-block %0d, %0d spans past it checked", recovery_block, recovered_spans);
    if (flagged_words == 0)
      fail("bench stimulus: no word was flagged");
    if (needs_new_rules && unwritten_drops == 0 && skipped_sub_blocks == 0)
      fail("bench stimulus: no span dropped for an unwritten word alone and no sub-block skipped");
    if (needs_unwritten && unwritten_drops == 0)
      fail("bench stimulus: no span dropped for an unwritten word alone");
    if (recovered_spans < minimum_recovered)
      fail($sformatf("bench stimulus: %0d spans past the recovery bound, expected at least %0d",
                     recovered_spans, minimum_recovered));
    $display("detector_tb: case of epoch %0d: %0d flagged words, %0d dropped spans (%0d for unwritten words alone), %0d skipped sub-blocks",
             epoch, flagged_words, dropped_spans, unwritten_drops, skipped_sub_blocks);
    check_counters();
  endtask

  // Sign-off takes at most twelve bench runs, so each rate run holds several cases, a core
  // reset apart; the counts that a case checks start again from zero.
  task automatic next_rate_case();
    core_reset(64);
    flagged_words = 0;
    dropped_spans = 0;
    unwritten_drops = 0;
    skipped_sub_blocks = 0;
    recovery_block = -1;
    recovered_spans = 0;
  endtask

  task automatic test_rate_recover();
    test_rate_lag();
    next_rate_case();
    test_rate_flood_recover();
    next_rate_case();
    test_rate_gap();
  endtask

  task automatic test_rate_floods();
    test_rate_flood();
    next_rate_case();
    test_rate_creep();
  endtask

  // Legal rate, a burst of one word per cycle, then the highest rate that the windows allow
  task automatic test_rate_lag();
    start_rate_run();
    push_legal(28 * 20);
    push_valid(random_range(800, 1200));
    push_idle(70);
    push_legal(2800);
    finish_rate_run(1'b1, 1'b0, 48);
  endtask

  // One word per cycle from word 0, then silence
  task automatic test_rate_flood();
    start_rate_run();
    push_valid(random_range(4000, 6000));
    wait_idle();
    check_all_lost();
    finish_rate_run(1'b0, 1'b0, 0);
  endtask

  task automatic test_rate_flood_recover();
    start_rate_run();
    push_valid(random_range(4000, 6000));
    push_legal(5600);
    finish_rate_run(1'b1, 1'b0, 48);
  endtask

  // A pause before the last post-run word of sub-block m holds its launch back while the
  // words before the pause set the earliest legal cycle of sub-block m + 16. After the
  // burst that follows, that sub-block's post-run words come early enough to overtake the
  // reads of sub-block m, so the frame buffer refuses them and sub-block m + 16 is dropped
  // with no flagged word of its own.
  task automatic test_rate_gap();
    int block;
    int pause;
    int burst;
    start_rate_run();
    block = random_range(30, 34);
    pause = random_range(80, 110);
    burst = random_range(380, 410);
    $display("detector_tb: pause of %0d cycles before word %0d, then %0d words", pause, 28 * block + 29, burst);
    push_legal(28 * 20);
    push_valid(28 * block + 29 - 28 * 20);
    push_idle(pause);
    push_valid(burst);
    push_idle(random_range(0, 5));
    push_legal(1800);
    finish_rate_run(1'b1, 1'b1, 24);
  endtask

  // 29 words in every 32 cycles, then silence
  task automatic test_rate_creep();
    int length;
    start_rate_run();
    length = random_range(16000, 20000);
    for (int c = 0; c < length; c++)
      if (c % 32 < 29)
        push_valid(1);
      else
        push_idle(1);
    wait_idle();
    check_all_lost();
    finish_rate_run(1'b0, 1'b0, 0);
  endtask

  // EXTRINSIC CYCLES FOR THE THROUGHPUT FIGURE
  always @(negedge clk)
    if (ext_valid && rst_n)
      ext_seen_cycles.push_back(cycle);

  // WATCHDOG
  int cycle_limit = 40000;

  always @(negedge clk)
    if (cycle == cycle_limit) begin
      fail("watchdog: test did not finish");
      $display("BENCH FAIL");
      $finish;
    end

  // MAIN
  initial begin
    int seed;
    int spans_checked;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 1;
    for (int k = 0; k < SLOTS; k++)
      slot_words[k] = 0;
    start_epoch();
    $display("detector_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    first_reset();
    check_reset_registers();
    case (test_name)
      "workload":  test_workload();
      "burst":     test_burst();
      "apriori":   test_apriori();
      "stop":      test_stop();
      "reset":     test_reset();
      "taps":      test_taps();
      "over_rate": test_over_rate();
      "restart":   test_restart();
      "ring_rule": test_ring_rule();
      "span_edges": test_span_edges();
      "rate_recover": test_rate_recover();
      "rate_flood": test_rate_floods();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();

    // every span that was not cut by a reset sent all its words; a word or announcement of a
    // skipped sub-block fails as one with nothing scheduled
    spans_checked = 0;
    foreach (spans[i])
      if (!spans[i].cut && !spans[i].skipped) begin
        spans_checked++;
        if (spans[i].compared != BODY_WORDS)
          fail($sformatf("sub-block %0d of epoch %0d: %0d of 28 extrinsic words seen",
                         spans[i].sub_block, spans[i].epoch, spans[i].compared));
      end
    if (compared_words == 0 || spans_checked == 0)
      fail("no extrinsic word was compared");
    if (checked_responses == 0)
      fail("no ring response was checked");
    $display("detector_tb: %0d spans, %0d extrinsic words, %0d announcements, %0d ring packets checked, %0d cycles",
             spans_checked, compared_words, checked_announcements, checked_responses, cycle);
    if (ambiguous_spans > 0)
      $display("detector_tb: %0d spans matched both tap sets", ambiguous_spans);
    if (flagged_words > 0)
      $display("detector_tb: %0d flagged words, %0d dropped spans (%0d for unwritten words alone), %0d skipped sub-blocks",
               flagged_words, dropped_spans, unwritten_drops, skipped_sub_blocks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
