// LLR reversal buffer shared by the lanes: registered write port, read port driven by the sequencer.
module reversal_buffer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      write_request,
  input  logic [LANES-1:0][6:0] write_addr,
  input  logic [LANES-1:0][47:0] write_data,
  input  logic                  ren,
  input  logic [6:0]            raddr,
  output logic [63:0]           rdata
);

  logic        wen;
  logic [6:0]  waddr;
  logic [47:0] wdata;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      wen <= 1'b0;
    else
      wen <= |write_request;
  end

  always_ff @(posedge clk) begin
    waddr <= '0;
    wdata <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_request[l]) begin
        waddr <= write_addr[l];
        wdata <= write_data[l];
      end
    end
  end

  sram_2p_128x64 u_buffer (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata ({16'd0, wdata}),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // ACCESS CHECKS
  // Lane-threads write on different cycles of each 4-cycle group; a word is refilled only after
  // the sequencer has read it.
  logic [127:0] unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      if (ren)
        unread[raddr] <= 1'b0;
      if (wen)
        unread[waddr] <= 1'b1;
    end
  end

  function automatic logic at_most_one(input logic [LANES-1:0] request);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count = count + int'(request[l]);
    at_most_one = count <= 1;
  endfunction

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

  write_once: assert property (@(posedge clk) disable iff (!checks_on) at_most_one(write_request));
  write_after_read: assert property (@(posedge clk) disable iff (!checks_on) wen |-> !unread[waddr]);
  read_after_write: assert property (@(posedge clk) disable iff (!checks_on) ren |-> unread[raddr]);
`endif

endmodule
