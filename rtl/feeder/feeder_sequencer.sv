// Read and step sequencer of one lane-thread span.
module feeder_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,        // launch registered, one cycle before the first read
  input  logic       start_no_pre,
  input  logic       start_no_post,
  input  logic       start_drop,

  output logic       active,
  output logic       read_soon,    // a frame-buffer read follows in the next cycle
  output logic       read,         // frame-buffer read this cycle
  output logic [4:0] read_index,
  output logic       load,         // read data is on the bank output
  output logic       step,         // a step symbol is selected this cycle
  output logic       step_first,
  output logic       step_zero,
  output logic       span_no_pre,
  output logic       span_no_post,
  output logic       span_drop
);

  logic       read_active;
  logic [8:0] read_count;     // cycles since the first read slot
  logic [1:0] read_delay;
  logic [2:0] start_delay;
  logic       read_no_pre;
  logic       read_no_post;
  logic       read_drop;

  logic       step_active;
  logic [8:0] step_count;     // cycles since step 0 was selected

  function automatic logic needed(input logic [4:0] index, input logic no_pre,
                                  input logic no_post, input logic drop);
    return !drop && !(no_pre && index < 5'd2) && !(no_post && index >= 5'd30);
  endfunction

  // READ PART
  // Word i is read 16i cycles after the first read slot and reaches the buffer 3 cycles later.
  assign read_soon = (start && needed(5'd0, start_no_pre, start_no_post, start_drop)) ||
                     (read_active && read_count[3:0] == 4'd15 && read_count < 9'd496 &&
                      needed(5'(read_count[8:4] + 5'd1), read_no_pre, read_no_post, read_drop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
      read        <= 1'b0;
      read_delay  <= '0;
      start_delay <= '0;
    end else begin
      read        <= read_soon;
      read_delay  <= {read_delay[0], read};
      start_delay <= {start_delay[1:0], start};
      if (start) begin
        read_active <= 1'b1;
        read_count  <= '0;
      end else if (read_active) begin
        read_count <= read_count + 9'd1;
        if (read_count == 9'd497)
          read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_no_pre  <= start_no_pre;
      read_no_post <= start_no_post;
      read_drop    <= start_drop;
    end
    read_index <= start ? 5'd0 : 5'(read_count[8:4] + 5'd1);
  end

  assign load = read_delay[1];

  // STEP PART
  // Runs 3 cycles behind the read part so the next span of the slot can start
  // its reads while the last step of this one is still selected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_count  <= '0;
    end else if (start_delay[2]) begin
      step_active <= 1'b1;
      step_count  <= '0;
    end else if (step_active) begin
      step_count <= step_count + 9'd1;
      if (step_count == 9'd510)
        step_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      span_no_pre  <= read_no_pre;
      span_no_post <= read_no_post;
      span_drop    <= read_drop;
    end
  end

  assign step        = step_active && !step_count[0];
  assign step_first  = step_count == 9'd0;
  assign step_zero   = span_drop || (span_no_pre && step_count[8:1] < 8'd16) ||
                       (span_no_post && step_count[8:1] >= 8'd240);
  assign active      = read_active || step_active || start_delay != 3'b000;

endmodule
