// Sliding 32-cycle and 512-cycle counts of accepted sample words.
module feeder_rate_check (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,       // a word is accepted this cycle
  output logic over_rate     // that word breaks one of the two counts
);

  logic [510:0] history;     // accept of the previous 511 cycles, newest in bit 0
  logic [5:0]   recent31;    // accepted words in the previous 31 cycles
  logic [9:0]   recent511;   // accepted words in the previous 511 cycles

  // WINDOW COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history   <= '0;
      recent31  <= '0;
      recent511 <= '0;
    end else begin
      history   <= {history[509:0], accept};
      recent31  <= recent31 + 6'(accept) - 6'(history[30]);
      recent511 <= recent511 + 10'(accept) - 10'(history[510]);
    end
  end

  // LIMITS
  // A word is flagged when its own window, itself included, exceeds 28 or 448.
  assign over_rate = accept && (recent31 >= 6'd28 || recent511 >= 10'd448);

endmodule
