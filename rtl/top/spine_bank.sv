// One register stage on the spine between the feeder and one engine.
module spine_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_thread,
  input  logic [1:0]   in_first,
  input  logic [1:0]   in_no_pre,
  input  logic [1:0]   in_no_post,
  input  logic [1:0]   in_drop,
  input  logic [255:0] in_data,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_thread,
  output logic [1:0]   out_first,
  output logic [1:0]   out_no_pre,
  output logic [1:0]   out_no_post,
  output logic [1:0]   out_drop,
  output logic [255:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_first <= '0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    out_thread  <= in_thread;
    out_no_pre  <= in_no_pre;
    out_no_post <= in_no_post;
    out_drop    <= in_drop;
    out_data    <= in_data;
  end

endmodule
