// Reset synchronizer: rst_n_in is asynchronous and active low; rst is active high and
// synchronous to clk. Two synchronizer stages take the assertion asynchronously and the
// release synchronously; two ordinary stages behind them make the assertion synchronous
// as well, so every flop of the domain sees rst change on the same timed edge.
// The last stage is built COPIES times, one copy for each group of loads, so that no
// single flop drives the whole domain. In test_mode the synchronizer is bypassed:
// rst = ~rst_n_in on every copy.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
);

  logic              meta_n_q;
  logic              sync_n_q;
  logic              stage3_n_q;
  logic [COPIES-1:0] stage4_n_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_n_q <= 1'b0;
      sync_n_q <= 1'b0;
    end else begin
      meta_n_q <= 1'b1;
      sync_n_q <= meta_n_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_n_q <= sync_n_q;
    stage4_n_q <= {COPIES{stage3_n_q}};
  end

  // Test bypass
  // The select is built from cells, so that synthesis cannot add the redundant
  // term (rst_n_in and stage4_n_q) of a hazard-free mux: with test_mode held low
  // that term still lets rst_n_in reach every reset load, and the crossing check
  // takes those loads for synchronizer stages.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    AOI22x1_ASAP7_75t_R u_select (
      .A1 (rst_n_in),
      .A2 (test_mode),
      .B1 (stage4_n_q[copy]),
      .B2 (test_mode_n),
      .Y  (rst[copy])
    );
  end

endmodule
