package bcjr_model_pkg;

  // SIZES
  localparam int SPAN_STEPS = 256;
  localparam int BODY_STEPS = 224;
  localparam int BODY_WORDS = 28;
  localparam int WINDOWS = 7;
  localparam int SLOTS = 16;
  localparam int METRIC_FLOOR = -512;

  // Active tap set as the feeder takes it at a launch
  typedef struct packed {
    logic [3:0]        scale;
    logic signed [7:0] x0;
    logic signed [7:0] xi;
    logic signed [7:0] xq;
    logic signed [7:0] y0;
    logic signed [7:0] yi;
    logic signed [7:0] yq;
  } tap_set_t;

  localparam tap_set_t RESET_TAP_SET = '{scale: 4'd9, x0: 8'sd40, xi: 8'sd0, xq: 8'sd0,
                                         y0: 8'sd40, yi: 8'sd0, yq: 8'sd0};

  // ARITHMETIC HELPERS
  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int amplitude(int bit_value);
    return 1 - 2 * bit_value;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Branch input of one polarization, n = 4*s + 2*i + q
  function automatic int branch_input(int r_i, int r_q, int h0, int h_i, int h_q, int scale, int n);
    int s;
    int i;
    int q;
    int x_i;
    int x_q;
    int mu;
    s = (n >> 2) & 1;
    i = (n >> 1) & 1;
    q = n & 1;
    x_i = h0 * amplitude(i) + h_i * amplitude(s);
    x_q = h0 * amplitude(q) + h_q * amplitude(s);
    mu = 2 * (r_i * x_i + r_q * x_q) - (x_i * x_i + x_q * x_q);
    return saturate(mu >>> scale, -128, 127);
  endfunction

  // The 128-bit step word of one 4D symbol (symbol bits as in smp_data)
  function automatic logic [127:0] step_word(logic [31:0] symbol, tap_set_t set);
    logic [127:0] word;
    int value;
    word = '0;
    for (int n = 0; n < 8; n++) begin
      value = branch_input(int'($signed(symbol[7:0])), int'($signed(symbol[15:8])),
                           int'(set.x0), int'(set.xi), int'(set.xq), int'(set.scale), n);
      word[8*n +: 8] = 8'(value);
      value = branch_input(int'($signed(symbol[23:16])), int'($signed(symbol[31:24])),
                           int'(set.y0), int'(set.yi), int'(set.yq), int'(set.scale), n);
      word[8*(8+n) +: 8] = 8'(value);
    end
    return word;
  endfunction

  // SLOTS AND LAUNCH RULE
  function automatic int slot_phase(int slot);
    int engine;
    int lane;
    int thread;
    engine = slot % 4;
    lane = (slot / 4) % 2;
    thread = slot / 8;
    return 4 * engine + 2 * lane + thread;
  endfunction

  // Ready cycle R of a sub-block from the acceptance cycles of its words 27 and 29
  function automatic int ready_cycle(int t_last, bit post_seen, int t_post);
    if (post_seen && t_post <= t_last + 116)
      return t_post + 12;
    return t_last + 128;
  endfunction

  function automatic bit has_post_run(int t_last, bit post_seen, int t_post);
    return post_seen && t_post <= t_last + 116;
  endfunction

  // First cycle F >= R on the slot's phase; frame_base is a cycle where the frame count is 0.
  function automatic int launch_cycle(int ready, int frame_base, int slot);
    int launch;
    launch = ready;
    while ((((launch - frame_base) % 16) + 16) % 16 != slot_phase(slot))
      launch++;
    return launch;
  endfunction

  // A sub-block whose F comes less than 512 cycles after the slot's previous launch is skipped
  function automatic bit launch_spaced(int launch, bit have_previous, int previous);
    return !have_previous || launch >= previous + 512;
  endfunction

  // A word for region index i on the pins in cycle t is not written when t <= F' + 16i - 12,
  // F' being the slot's latest launch with F' <= t + 11.
  function automatic bit region_write_lost(int t, int index, bit have_launch, int latest_launch);
    return have_launch && t <= latest_launch + 16 * index - 12;
  endfunction

  // SPAN MODEL
  class bcjr_span;
    int  branch[SPAN_STEPS][16];    // X inputs 0..7, Y inputs 8..15
    int  apriori[BODY_STEPS][4];    // XI, XQ, YI, YQ per body step
    int  extrinsic[BODY_STEPS][4];
    bit  has_pre;
    bit  has_post;
    bit  dropped;

    int  alpha[BODY_STEPS][4];      // forward metrics entering each body step
    int  reduced[4][4];             // reduced metric [from][to] of the current step
    int  llr[4];

    function new();
      for (int k = 0; k < SPAN_STEPS; k++)
        for (int n = 0; n < 16; n++)
          branch[k][n] = 0;
      for (int k = 0; k < BODY_STEPS; k++)
        for (int u = 0; u < 4; u++) begin
          apriori[k][u] = 0;
          extrinsic[k][u] = 0;
          alpha[k][u] = 0;
        end
      has_pre = 1'b1;
      has_post = 1'b1;
      dropped = 1'b0;
    endfunction

    function void set_step(int step, logic [127:0] word);
      for (int n = 0; n < 16; n++)
        branch[step][n] = int'($signed(word[8*n +: 8]));
    endfunction

    // A-priori LLRs of body word m from an apr_llr-format word
    function void set_apriori_word(int m, logic [191:0] word);
      for (int i = 0; i < 8; i++)
        for (int u = 0; u < 4; u++)
          apriori[8*m + i][u] = int'($signed(word[24*i + 6*u +: 6]));
    endfunction

    function logic [191:0] extrinsic_word(int m);
      logic [191:0] word;
      word = '0;
      if (!dropped)
        for (int i = 0; i < 8; i++)
          for (int u = 0; u < 4; u++)
            word[24*i + 6*u +: 6] = 6'(extrinsic[8*m + i][u]);
      return word;
    endfunction

    function void step_apriori(int step, bit use_apriori);
      for (int u = 0; u < 4; u++)
        llr[u] = 0;
      if (use_apriori && step >= 16 && step < 16 + BODY_STEPS)
        for (int u = 0; u < 4; u++)
          llr[u] = apriori[step - 16][u];
    endfunction

    // Reduced metrics of a step: best of the parallel branches over the Q bits
    function void form_reduced(int step, bit use_apriori);
      int sx;
      int sy;
      int ix;
      int iy;
      int part_x;
      int part_y;
      step_apriori(step, use_apriori);
      for (int from = 0; from < 4; from++)
        for (int to = 0; to < 4; to++) begin
          sx = from & 1;
          sy = from >> 1;
          ix = to & 1;
          iy = to >> 1;
          part_x = max2(branch[step][4*sx + 2*ix] + llr[1], branch[step][4*sx + 2*ix + 1]);
          part_y = max2(branch[step][8 + 4*sy + 2*iy] + llr[3], branch[step][8 + 4*sy + 2*iy + 1]);
          reduced[from][to] = part_x + part_y + ((ix == 0) ? llr[0] : 0) + ((iy == 0) ? llr[2] : 0);
        end
    endfunction

    function void normalize(ref int metric[4], input int total[4]);
      int best;
      best = total[0];
      for (int st = 1; st < 4; st++)
        best = max2(best, total[st]);
      for (int st = 0; st < 4; st++)
        metric[st] = max2(total[st] - best, METRIC_FLOOR);
    endfunction

    function void forward_step(ref int metric[4], input int step);
      int total[4];
      form_reduced(step, 1'b1);
      for (int to = 0; to < 4; to++) begin
        total[to] = metric[0] + reduced[0][to];
        for (int from = 1; from < 4; from++)
          total[to] = max2(total[to], metric[from] + reduced[from][to]);
      end
      normalize(metric, total);
    endfunction

    function void backward_step(ref int metric[4], input int step, input bit use_apriori);
      int total[4];
      form_reduced(step, use_apriori);
      for (int from = 0; from < 4; from++) begin
        total[from] = metric[0] + reduced[from][0];
        for (int to = 1; to < 4; to++)
          total[from] = max2(total[from], metric[to] + reduced[from][to]);
      end
      normalize(metric, total);
    endfunction

    // Extrinsic LLRs of one body step from alpha entering and beta leaving it
    function void llr_step(int step, int beta[4]);
      int best0[4];
      int best1[4];
      int bits[4];
      int sigma;
      int body;
      body = step - 16;
      step_apriori(step, 1'b1);
      for (int u = 0; u < 4; u++) begin
        best0[u] = -1000000;
        best1[u] = -1000000;
      end
      for (int st = 0; st < 4; st++)
        for (int branch_bits = 0; branch_bits < 16; branch_bits++) begin
          bits[0] = branch_bits & 1;          // iX
          bits[1] = (branch_bits >> 1) & 1;   // qX
          bits[2] = (branch_bits >> 2) & 1;   // iY
          bits[3] = (branch_bits >> 3) & 1;   // qY
          sigma = alpha[body][st]
                + branch[step][4*(st & 1) + 2*bits[0] + bits[1]]
                + branch[step][8 + 4*(st >> 1) + 2*bits[2] + bits[3]]
                + beta[2*bits[2] + bits[0]];
          for (int u = 0; u < 4; u++)
            if (bits[u] == 0)
              sigma += llr[u];
          for (int u = 0; u < 4; u++)
            if (bits[u] == 0)
              best0[u] = max2(best0[u], sigma);
            else
              best1[u] = max2(best1[u], sigma);
        end
      for (int u = 0; u < 4; u++)
        extrinsic[body][u] = saturate(best0[u] - best1[u] - llr[u], -32, 31);
    endfunction

    // Forward recursion up to the end of window last_window
    function void run_forward(int last_window);
      int metric[4];
      int first_step;
      for (int st = 0; st < 4; st++)
        metric[st] = 0;
      first_step = has_pre ? 0 : 16;
      for (int step = first_step; step <= 47 + 32 * last_window; step++) begin
        if (step >= 16)
          for (int st = 0; st < 4; st++)
            alpha[step - 16][st] = metric[st];
        forward_step(metric, step);
      end
    endfunction

    // Warmup, backward and LLRs of one window; run_forward must cover it
    function void run_backward(int window);
      int metric[4];
      for (int st = 0; st < 4; st++)
        metric[st] = 0;
      if (window < WINDOWS - 1 || has_post)
        for (int step = 63 + 32 * window; step >= 48 + 32 * window; step--)
          backward_step(metric, step, 1'b0);
      for (int step = 47 + 32 * window; step >= 16 + 32 * window; step--) begin
        llr_step(step, metric);
        backward_step(metric, step, 1'b1);
      end
    endfunction

    // Window w depends on a-priori words 0 to 4w+3 only, so it can be run as they arrive
    function void run_window(int window);
      run_forward(window);
      run_backward(window);
    endfunction

    function void run_all();
      run_forward(WINDOWS - 1);
      for (int window = 0; window < WINDOWS; window++)
        run_backward(window);
    endfunction
  endclass

endpackage
