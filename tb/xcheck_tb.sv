module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  // CLOCKS
  initial
    forever #0.3705 clk = ~clk;

  initial
    forever #4.0 ring_clk = ~ring_clk;

  int cycle = 0;
  int ring_cycle = 0;
  int unknown_count = 0;
  int ext_words = 0;
  int announcements = 0;
  int responses = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Judged from the tenth cycle of the reset on, when the reset has reached every register
  always @(negedge clk)
    if (cycle >= 10) begin
      if ($isunknown({apr_due, ext_valid}) || (apr_due !== 1'b0 && $isunknown({apr_due_slot, apr_due_first}))
          || (ext_valid !== 1'b0 && $isunknown({ext_slot, ext_first, ext_llr}))) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("cycle %0d: unknown stream output apr_due %b ext_valid %b slot %h first %b", cycle,
                 apr_due, ext_valid, ext_slot, ext_first);
      end
      if (ext_valid === 1'b1)
        ext_words++;
      if (apr_due === 1'b1)
        announcements++;
    end

  always @(negedge ring_clk)
    if (ring_cycle >= 4) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid !== 1'b0 && $isunknown(ring_out_data))) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("ring cycle %0d: unknown ring output valid %b data %h", ring_cycle, ring_out_valid, ring_out_data);
      end
      if (ring_out_valid === 1'b1)
        responses++;
    end

  // STIMULUS
  task automatic send_words(int count);
    int in_burst;
    in_burst = 0;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      for (int i = 0; i < 8; i++)
        smp_data[32*i +: 32] = $urandom;
      in_burst++;
      if (in_burst == 28) begin
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (3)
          @(negedge clk);
        in_burst = 0;
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic ring_read_id();
    repeat (6)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h4000;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (40)
      @(negedge ring_clk);
  endtask

  initial begin
    repeat (80)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10)
      @(negedge clk);
    fork
      send_words(28 * 2 + 2);
      ring_read_id();
    join
    repeat (900)
      @(negedge clk);
    $display("xcheck_tb: %0d announcements, %0d extrinsic words, %0d ring words seen", announcements,
             ext_words, responses);
    if (ext_words == 0 || announcements == 0 || responses < 2)
      $error("no stream or ring output was seen");
    if (unknown_count == 0 && ext_words > 0 && responses >= 2)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
