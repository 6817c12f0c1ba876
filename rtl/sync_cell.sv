// Two-flop synchronizer for a single-bit level. No reset: the input is a level that is
// itself reset in its own domain, and the two stages settle within two cycles.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
