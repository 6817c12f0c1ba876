// Reply builder of one lane: forms the 256-bit reply descriptor from the elastic buffer head
// in three register stages. The checksum adjustment is split over the stages: stage 1 holds the
// reply fields and four pairwise sums of the eight words, stage 2 the 19-bit total, stage 3 the
// folded and inverted result. The builder hold freezes all three stages through one clock gate.
module hpr_builder
  import hpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        in_valid,
  input  build_item_t in_data,
  output logic        in_take,
  input  logic [47:0] mac_base,
  output logic        out_valid,
  output reply_t      out_data
);

  // Reply fields without the checksum
  typedef struct packed {
    logic [3:0]  action;
    logic [3:0]  template_id;
    logic [3:0]  opcode;
    logic [1:0]  port;
    logic [11:0] host;
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [63:0] key;
    logic [31:0] xid;
    logic [9:0]  seq;
    logic [11:0] param;
  } fields_t;

  logic        gclk;
  logic        advance;

  // Stage 1
  logic        s1_valid;
  fields_t     s1_fields;
  logic        s1_send;
  logic [16:0] s1_sum_key;
  logic [16:0] s1_sum_xid;
  logic [16:0] s1_sum_seq_mac;
  logic [16:0] s1_sum_mac;

  // Stage 2
  logic        s2_valid;
  fields_t     s2_fields;
  logic        s2_send;
  logic [18:0] s2_sum;

  // Stage 3
  logic        s3_valid;
  fields_t     s3_fields;
  logic [15:0] s3_csum;

  // Stage 1 inputs
  fields_t     f;
  logic        send;
  logic        dhcp_template;
  logic [16:0] sum_key;
  logic [16:0] sum_xid;
  logic [16:0] sum_seq_mac;
  logic [16:0] sum_mac;
  logic [16:0] request_xid_sum;
  logic [16:0] record_xid_sum;
  logic [16:0] seq_mac_sum;
  logic [16:0] mac_sum;

  // Stage 2 and 3 inputs
  logic [18:0] sum_all;
  logic [16:0] fold_once;
  logic [15:0] fold_twice;

  // The stages move whenever the lane's builder hold is low; during reset they run so that
  // the valid flags clear.
  assign advance = ~hold | rst;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign in_take = in_valid & ~hold & ~rst;

  // Reply fields (spec "Reply descriptor")
  always_comb begin
    send          = (in_data.action == ACT_SEND);
    dhcp_template = (in_data.template_id == TPL_DHCP_DISCOVER) | (in_data.template_id == TPL_DHCP_REQUEST);

    f.action      = in_data.action;
    f.template_id = send ? in_data.template_id : TPL_NONE;
    f.opcode      = in_data.lane_request.request.opcode;
    f.port        = in_data.lane_request.port;
    f.host        = (in_data.action == ACT_MISS) ? 12'd0 : in_data.host;
    f.key         = in_data.lane_request.request.key;
    f.param       = in_data.lane_request.request.param;

    if (!send) begin
      f.dst_mac = 48'd0;
    end else if (dhcp_template) begin
      f.dst_mac = 48'hFFFF_FFFF_FFFF;
    end else begin
      f.dst_mac = in_data.lane_request.request.sender_mac;
    end

    f.src_mac = send ? {mac_base[47:12], in_data.host} : 48'd0;
    f.xid     = (send & dhcp_template) ? in_data.record.xid : in_data.lane_request.request.xid;
    f.seq     = send ? in_data.record.seq : 10'd0;
  end

  // Pairwise sums of the eight checksum words. Each sum is formed from the
  // stored fields, and the action and template only pick or clear it
  // afterwards, which keeps their decode off the adders.
  assign request_xid_sum = {1'b0, in_data.lane_request.request.xid[31:16]} + {1'b0, in_data.lane_request.request.xid[15:0]};
  assign record_xid_sum  = {1'b0, in_data.record.xid[31:16]} + {1'b0, in_data.record.xid[15:0]};
  assign seq_mac_sum     = {7'd0, in_data.record.seq} + {1'b0, mac_base[47:32]};
  assign mac_sum         = {1'b0, mac_base[31:16]} + {1'b0, mac_base[15:12], in_data.host};

  assign sum_key     = {1'b0, f.key[31:16]} + {1'b0, f.key[15:0]};
  assign sum_xid     = (send & dhcp_template) ? record_xid_sum : request_xid_sum;
  assign sum_seq_mac = send ? seq_mac_sum : 17'd0;
  assign sum_mac     = send ? mac_sum : 17'd0;

  // Total of the four pairs
  assign sum_all = {2'b00, s1_sum_key} + {2'b00, s1_sum_xid} + {2'b00, s1_sum_seq_mac} + {2'b00, s1_sum_mac};

  // End-around carry: the first fold can carry once more, the second cannot
  assign fold_once  = {1'b0, s2_sum[15:0]} + {14'd0, s2_sum[18:16]};
  assign fold_twice = fold_once[15:0] + {15'd0, fold_once[16]};

  // Valid flags
  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Data stages
  always_ff @(posedge gclk) begin
    s1_fields      <= f;
    s1_send        <= send;
    s1_sum_key     <= sum_key;
    s1_sum_xid     <= sum_xid;
    s1_sum_seq_mac <= sum_seq_mac;
    s1_sum_mac     <= sum_mac;

    s2_fields      <= s1_fields;
    s2_send        <= s1_send;
    s2_sum         <= sum_all;

    s3_fields      <= s2_fields;
    s3_csum        <= s2_send ? ~fold_twice : 16'd0;
  end

  // The egress takes the stage 3 reply at each edge at which the stages move.
  assign out_valid = s3_valid & ~hold;

  always_comb begin
    out_data.action      = s3_fields.action;
    out_data.template_id = s3_fields.template_id;
    out_data.opcode      = s3_fields.opcode;
    out_data.port        = s3_fields.port;
    out_data.host        = s3_fields.host;
    out_data.dst_mac     = s3_fields.dst_mac;
    out_data.src_mac     = s3_fields.src_mac;
    out_data.key         = s3_fields.key;
    out_data.xid         = s3_fields.xid;
    out_data.seq         = s3_fields.seq;
    out_data.param       = s3_fields.param;
    out_data.csum        = s3_csum;
  end

endmodule
