// Keys of search tree levels 0 to 4 in heap order, shared by both lanes
module hpr_tree_keys (
  input  logic             clk,
  input  logic             key_we,
  input  logic [4:0]       key_index,
  input  logic [63:0]      key_wdata,
  output logic [30:0][63:0] keys
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 31; i++) begin
      if (key_we && key_index == 5'(i)) begin
        keys[i] <= key_wdata;
      end
    end
  end

endmodule
