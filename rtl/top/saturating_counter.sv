// Sixteen-bit event counter that stops at its maximum; a clear beats an event.
module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= '0;
    else if (event_pulse && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
