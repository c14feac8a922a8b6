// Single-port 64-word by 256-bit SRAM, read data valid after the clock edge.
module sram_sp_64x256 (
  input  logic         clk,
  input  logic         ce,      // access enable
  input  logic         we,      // write when ce is high
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
