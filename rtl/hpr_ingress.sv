// Request admission: each port has a two-entry slice with a registered ready,
// and each lane picks one slice head a cycle, round robin over its ports, into
// its arbitration register. Ports 0 and 1 feed lane 0 and ports 2 and 3 lane 1;
// with one lane all four feed lane 0. The front hold stops the lane clock, and
// while it is high the lane takes nothing from the slices, which keep accepting
// until they are full.
module hpr_ingress
  import hpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [3:0]          req_valid,
  input  request_t [3:0]      req_data,
  output logic [3:0]          req_ready,
  input  logic                stop,
  input  logic [31:0]         now,
  input  logic [1:0]          front_hold,
  output logic [1:0]          lane_valid,
  output lane_request_t [1:0] lane_data,
  output logic [3:0]          accepted,
  output logic                busy
);

  localparam int PORTS_PER_LANE = (LANES == 1) ? 4 : 2;
  localparam int PICK_BITS = (LANES == 1) ? 2 : 1;

  logic                 reset_tail;
  logic                 block;
  logic [3:0]           head_valid;
  request_t [3:0]       head_data;
  logic [3:0][31:0]     head_now;
  logic [3:0]           take;

  // Ready stays low for one more cycle after the reset ends.
  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign block = stop | reset_tail;

  // port slices
  for (genvar port = 0; port < 4; port++) begin : g_port
    hpr_port_slice u_slice (
      .clk       (clk),
      .rst       (rst),
      .block     (block),
      .in_valid  (req_valid[port]),
      .in_data   (req_data[port]),
      .in_now    (now),
      .in_ready  (req_ready[port]),
      .out_valid (head_valid[port]),
      .out_data  (head_data[port]),
      .out_now   (head_now[port]),
      .out_take  (take[port])
    );
  end

  // transfer pulses for the request counters
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 4'd0;
    end else begin
      accepted <= req_valid & req_ready;
    end
  end

  // lane arbitration
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = (LANES == 1) ? 0 : 2 * lane;

    logic [PICK_BITS-1:0] last;
    logic [PICK_BITS-1:0] pick;
    logic                 pick_valid;
    logic                 lane_clk;
    logic                 valid_q;
    lane_request_t        data_q;
    lane_request_t        pick_data;

    // The port after the last one served wins; scanning from the far end lets
    // the nearest valid port overwrite the others.
    always_comb begin
      pick = last;
      pick_valid = 1'b0;
      for (int step = PORTS_PER_LANE; step >= 1; step--) begin
        if (head_valid[FIRST + int'(PICK_BITS'(last + PICK_BITS'(step)))]) begin
          pick = PICK_BITS'(last + PICK_BITS'(step));
          pick_valid = 1'b1;
        end
      end
    end

    for (genvar i = 0; i < PORTS_PER_LANE; i++) begin : g_take
      assign take[FIRST + i] = pick_valid & ~front_hold[lane] & (pick == PICK_BITS'(i));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last <= '0;
      end else if (pick_valid & ~front_hold[lane]) begin
        last <= pick;
      end
    end

    always_comb begin
      pick_data.request = head_data[FIRST + int'(pick)];
      pick_data.port = 2'(FIRST + int'(pick));
      pick_data.now = head_now[FIRST + int'(pick)];
    end

    // arbitration register, frozen by the front hold
    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (~front_hold[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pick_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      data_q <= pick_data;
    end

    assign lane_valid[lane] = valid_q;
    assign lane_data[lane] = data_q;
  end

  if (LANES == 1) begin : g_no_lane1
    assign lane_valid[1] = 1'b0;
    assign lane_data[1] = '0;
  end

  assign busy = |lane_valid | |head_valid;

endmodule
