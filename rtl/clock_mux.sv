// Static 2:1 clock select: clk_out is clk_func with select low, clk_test with select high.
// ASAP7 has no MUX2 cell, so an AO22 with an inverted select (AND-OR, each clock through one AND and the OR, glitch-free while select only changes with the clocks stopped) serves.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_ao (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
