// 32x46 single-port SRAM, disabled during scan shift
module sram_32x46 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [4:0]    addr,
  input  logic [45:0]   wdata,
  output logic [45:0]   rdata
);

  logic enable;

  assign enable = ce & ~scan_en;

  fakeram_32x46 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
