// Protocol update of one lane, with the one-cycle forwarding mux.
//
// The record comes from the select stage unless one of last cycle's results is
// for the same host, in which case that result is used. The host compares are
// made a cycle earlier, so forward_hit arrives from a register. The xid compare,
// lease compare and increments are formed on every candidate in parallel and
// muxed with the record, which keeps them off the loop's critical path.
module hpr_update
  import hpr_pkg::*;
(
  input  lane_request_t      request,
  input  host_record_t       record_in,
  input  host_record_t [2:0] forward_record,
  input  logic [2:0]         forward_hit,
  input  logic [31:0]        lease_next,
  output host_record_t       record_out,
  output logic [3:0]         action,
  output logic [3:0]         template_id
);

  request_t           descriptor;
  host_record_t [3:0] candidate;
  logic [3:0]         pick;
  logic [3:0]         candidate_xid_match;
  logic [3:0]         candidate_expired;
  logic [3:0][31:0]   candidate_xid_next;
  logic [3:0][9:0]    candidate_seq_next;
  logic [3:0][31:0]   candidate_age;

  host_record_t       record;
  logic               xid_match;
  logic               expired;
  logic [31:0]        xid_next;
  logic [9:0]         seq_next;

  logic               dhcp_init;
  logic               dhcp_selecting;
  logic               dhcp_requesting;
  logic               dhcp_bound;
  logic               send;

  assign descriptor = request.request;
  assign candidate  = {record_in, forward_record};
  assign pick       = {~|forward_hit, forward_hit};

  // per-candidate compares and increments
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_age[c]       = request.now - candidate[c].lease;
      candidate_expired[c]   = ~candidate_age[c][31];
      candidate_xid_match[c] = (descriptor.xid == candidate[c].xid);
      candidate_xid_next[c]  = candidate[c].xid + 32'd1;
      candidate_seq_next[c]  = candidate[c].seq + 10'd1;
    end
  end

  // forwarding mux
  always_comb begin
    record    = '0;
    xid_match = 1'b0;
    expired   = 1'b0;
    xid_next  = '0;
    seq_next  = '0;
    for (int c = 0; c < 4; c++) begin
      record    = record | (candidate[c] & {128{pick[c]}});
      xid_match = xid_match | (candidate_xid_match[c] & pick[c]);
      expired   = expired | (candidate_expired[c] & pick[c]);
      xid_next  = xid_next | (candidate_xid_next[c] & {32{pick[c]}});
      seq_next  = seq_next | (candidate_seq_next[c] & {10{pick[c]}});
    end
  end

  // DHCP state decode
  assign dhcp_selecting  = (record.dhcp == DHCP_SELECTING);
  assign dhcp_requesting = (record.dhcp == DHCP_REQUESTING);
  assign dhcp_bound      = (record.dhcp == DHCP_BOUND);
  assign dhcp_init       = ~dhcp_selecting & ~dhcp_requesting & ~dhcp_bound;

  // update table
  always_comb begin
    record_out  = record;
    action      = ACT_UNEXPECTED;
    template_id = TPL_NONE;

    case (descriptor.opcode)
      OP_ARP_REQUEST, OP_NS: begin
        record_out.gw_mac = descriptor.sender_mac;
        record_out.nbr    = NBR_REACHABLE;
        action            = ACT_SEND;
        template_id       = (descriptor.opcode == OP_NS) ? TPL_NA : TPL_ARP_REPLY;
      end

      OP_ARP_REPLY, OP_NA: begin
        if (record.nbr == NBR_INCOMPLETE) begin
          record_out.gw_mac = descriptor.sender_mac;
          record_out.nbr    = NBR_REACHABLE;
          action            = ACT_CONSUMED;
        end
      end

      OP_DHCP_OFFER: begin
        if (dhcp_selecting & xid_match) begin
          record_out.dhcp = DHCP_REQUESTING;
          action          = ACT_SEND;
          template_id     = TPL_DHCP_REQUEST;
        end
      end

      OP_DHCP_ACK: begin
        if (dhcp_requesting & xid_match) begin
          record_out.dhcp  = DHCP_BOUND;
          record_out.lease = lease_next;
          action           = ACT_CONSUMED;
        end
      end

      OP_DHCP_NAK: begin
        if (dhcp_requesting & xid_match) begin
          record_out.dhcp = DHCP_SELECTING;
          record_out.xid  = xid_next;
          action          = ACT_SEND;
          template_id     = TPL_DHCP_DISCOVER;
        end
      end

      OP_ECHO_REQUEST: begin
        action      = ACT_SEND;
        template_id = TPL_ECHO_REPLY;
      end

      OP_LEASE_TICK: begin
        if (dhcp_init | (dhcp_bound & expired)) begin
          record_out.dhcp = DHCP_SELECTING;
          record_out.xid  = xid_next;
          action          = ACT_SEND;
          template_id     = TPL_DHCP_DISCOVER;
        end else if (dhcp_bound) begin
          action = ACT_CONSUMED;
        end else if (dhcp_selecting) begin
          action      = ACT_SEND;
          template_id = TPL_DHCP_DISCOVER;
        end else begin
          action      = ACT_SEND;
          template_id = TPL_DHCP_REQUEST;
        end
      end

      default: begin
      end
    endcase

    send = (action == ACT_SEND);
    if (send) begin
      record_out.seq = seq_next;
    end

    // a disabled host answers as a miss and keeps its record
    if (~record.enabled) begin
      record_out  = record;
      action      = ACT_MISS;
      template_id = TPL_NONE;
    end
  end

endmodule
