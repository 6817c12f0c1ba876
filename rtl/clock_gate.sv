// Clock gate: the kit's integrated clock gate (latch on the low phase, AND).
// gclk runs while enable or scan_en is high at the preceding low phase of clk.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
