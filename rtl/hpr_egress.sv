// Reply egress: per port a four-entry reply buffer and a registered output slice.
// A lane's builder hold is a register, raised when a reply buffer of the lane's ports has
// fewer than two free entries (with LANES = 1, any of the four ports). The counter pulses
// are registered one cycle after each reply transfer. The output slice of each port
// loads through a clock gate, so that the late rsp_ready reaches one gate enable
// rather than the 256 data flops.
module hpr_egress
  import hpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        in_valid,
  input  reply_t [1:0]      in_data,
  output logic [1:0]        builder_hold,
  output logic [3:0]        rsp_valid,
  output logic [3:0][255:0] rsp_data,
  input  logic [3:0]        rsp_ready,
  output logic [3:0]        sent,
  output logic [3:0]        sent_miss,
  output logic [3:0]        sent_unexpected
);

  localparam int DEPTH = 4;

  reply_t [3:0][DEPTH-1:0] buffer;
  logic   [3:0][1:0]       write_pointer;
  logic   [3:0][1:0]       read_pointer;
  logic   [3:0][2:0]       count;

  logic   [3:0]            push;
  reply_t [3:0]            push_data;
  reply_t [3:0]            head;
  logic   [3:0]            slice_load;
  logic   [3:0]            transfer;
  logic   [3:0]            nearly_full;
  logic   [3:0][2:0]       count_kept;
  logic   [3:0][2:0]       count_taken;
  logic   [3:0]            load_if_ready;
  logic   [3:0]            load_if_idle;
  logic   [3:0][2:0]       count_if_ready;
  logic   [3:0][2:0]       count_if_idle;
  logic   [3:0][1:0]       read_if_ready;
  logic   [3:0][1:0]       read_if_idle;
  logic   [3:0]            valid_if_ready;
  logic   [3:0]            valid_if_idle;
  logic   [3:0]            slice_clk;

  reply_t [3:0]            slice_data;
  logic   [3:0]            slice_valid;
  logic   [1:0]            hold_q;
  logic   [3:0]            sent_q;
  logic   [3:0]            sent_miss_q;
  logic   [3:0]            sent_unexpected_q;

  // Which lane feeds each port, and its push
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (LANES == 1) begin
        push[p]      = in_valid[0] & (in_data[0].port == 2'(p));
        push_data[p] = in_data[0];
      end else begin
        push[p]      = in_valid[p / 2] & (in_data[p / 2].port == 2'(p));
        push_data[p] = in_data[p / 2];
      end
    end
  end

  // Buffer head, the output slice's load and the transfer at the port
  // rsp_ready arrives late in the cycle, so every register that it steers has
  // its next value formed for both ready values, and ready only selects.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head[p]          = buffer[p][read_pointer[p]];
      transfer[p]      = slice_valid[p] & rsp_ready[p];
      load_if_ready[p] = (count[p] != 3'd0);
      load_if_idle[p]  = (count[p] != 3'd0) & ~slice_valid[p];
      slice_load[p]    = rsp_ready[p] ? load_if_ready[p] : load_if_idle[p];
      nearly_full[p]   = (count[p] >= 3'(DEPTH - 1));
    end
  end

  // Buffer control
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_kept[p]     = push[p] ? count[p] + 3'd1 : count[p];
      count_taken[p]    = push[p] ? count[p] : count[p] - 3'd1;
      count_if_ready[p] = load_if_ready[p] ? count_taken[p] : count_kept[p];
      count_if_idle[p]  = load_if_idle[p] ? count_taken[p] : count_kept[p];
      read_if_ready[p]  = read_pointer[p] + 2'(load_if_ready[p]);
      read_if_idle[p]   = read_pointer[p] + 2'(load_if_idle[p]);
      valid_if_ready[p] = load_if_ready[p];
      valid_if_idle[p]  = load_if_idle[p] | slice_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (push[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        read_pointer[p] <= rsp_ready[p] ? read_if_ready[p] : read_if_idle[p];
        count[p]        <= rsp_ready[p] ? count_if_ready[p] : count_if_idle[p];
      end
    end
  end

  // Buffer data
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (push[p]) begin
        buffer[p][write_pointer[p]] <= push_data[p];
      end
    end
  end

  // Output slice
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        slice_valid[p] <= rsp_ready[p] ? valid_if_ready[p] : valid_if_idle[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_slice
    reply_t data;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (slice_load[p]),
      .scan_en (scan_en),
      .gclk    (slice_clk[p])
    );

    always_ff @(posedge slice_clk[p]) begin
      data <= head[p];
    end

    assign slice_data[p] = data;
  end

  // Builder holds
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= '0;
    end else if (LANES == 1) begin
      hold_q[0] <= |nearly_full;
      hold_q[1] <= 1'b0;
    end else begin
      hold_q[0] <= nearly_full[0] | nearly_full[1];
      hold_q[1] <= nearly_full[2] | nearly_full[3];
    end
  end

  // Counter pulses, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q            <= '0;
      sent_miss_q       <= '0;
      sent_unexpected_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        sent_q[p]            <= transfer[p];
        sent_miss_q[p]       <= transfer[p] & (slice_data[p].action == ACT_MISS);
        sent_unexpected_q[p] <= transfer[p] & (slice_data[p].action == ACT_UNEXPECTED);
      end
    end
  end

  assign builder_hold    = hold_q;
  assign rsp_valid       = slice_valid;
  assign rsp_data        = slice_data;
  assign sent            = sent_q;
  assign sent_miss       = sent_miss_q;
  assign sent_unexpected = sent_unexpected_q;

endmodule
