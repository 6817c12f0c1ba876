// Viola-HPR reference model: search, range, protocol update, replies and counters
package hpr_model_pkg;

  import hpr_pkg::*;

  localparam int NUM_RANGES = 256;
  localparam int NUM_TREE_KEYS = 255;
  localparam logic [63:0] UNUSED_BASE = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [47:0] BROADCAST_MAC = 48'hFFFF_FFFF_FFFF;

  // Table rows of the protocol update, for coverage
  typedef enum int {
    ROW_ARP_REQUEST,
    ROW_NS,
    ROW_RESOLVE_CONSUMED,
    ROW_RESOLVE_UNEXPECTED,
    ROW_OFFER_SEND,
    ROW_ACK_CONSUMED,
    ROW_NAK_SEND,
    ROW_DHCP_UNEXPECTED,
    ROW_ECHO,
    ROW_TICK_INIT,
    ROW_TICK_EXPIRED,
    ROW_TICK_VALID,
    ROW_TICK_SELECTING,
    ROW_TICK_REQUESTING,
    ROW_OTHER_CODE,
    ROW_DISABLED,
    ROW_COUNT
  } update_row_e;

  function automatic string row_name(update_row_e row);
    case (row)
      ROW_ARP_REQUEST:        return "ARP_REQUEST";
      ROW_NS:                 return "NS";
      ROW_RESOLVE_CONSUMED:   return "ARP_REPLY/NA incomplete";
      ROW_RESOLVE_UNEXPECTED: return "ARP_REPLY/NA otherwise";
      ROW_OFFER_SEND:         return "DHCP_OFFER selecting, xid match";
      ROW_ACK_CONSUMED:       return "DHCP_ACK requesting, xid match";
      ROW_NAK_SEND:           return "DHCP_NAK requesting, xid match";
      ROW_DHCP_UNEXPECTED:    return "DHCP_* otherwise";
      ROW_ECHO:               return "ECHO_REQUEST";
      ROW_TICK_INIT:          return "LEASE_TICK init";
      ROW_TICK_EXPIRED:       return "LEASE_TICK bound, expired";
      ROW_TICK_VALID:         return "LEASE_TICK bound, not expired";
      ROW_TICK_SELECTING:     return "LEASE_TICK selecting";
      ROW_TICK_REQUESTING:    return "LEASE_TICK requesting";
      ROW_OTHER_CODE:         return "other codes";
      ROW_DISABLED:           return "disabled host";
      default:                return "?";
    endcase
  endfunction

  // Checksum adjustment

  function automatic logic [15:0] ones_complement_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  function automatic logic [15:0] reply_checksum(logic [63:0] key, logic [31:0] xid,
                                                 logic [9:0] seq, logic [47:0] src_mac);
    logic [15:0] words [8];
    logic [15:0] sum;
    words[0] = key[31:16];
    words[1] = key[15:0];
    words[2] = xid[31:16];
    words[3] = xid[15:0];
    words[4] = {6'b0, seq};
    words[5] = src_mac[47:32];
    words[6] = src_mac[31:16];
    words[7] = src_mac[15:0];
    sum = 16'h0000;
    for (int i = 0; i < 8; i++)
      sum = ones_complement_add(sum, words[i]);
    return ~sum;
  endfunction

  // Protocol update

  // Signed 32-bit distance from the lease to the time stamp
  function automatic bit lease_expired(logic [31:0] now, logic [31:0] lease);
    logic [31:0] distance;
    distance = now - lease;
    return distance[31] == 1'b0;
  endfunction

  function automatic bit dhcp_is_init(logic [2:0] dhcp);
    return dhcp == DHCP_INIT || dhcp >= 3'd4;
  endfunction

  // The record must be enabled; a disabled host never reaches the update.
  function automatic update_row_e protocol_update(input host_record_t old_record,
                                                  input request_t request,
                                                  input logic [31:0] now,
                                                  output host_record_t new_record,
                                                  output logic [3:0] action,
                                                  output logic [3:0] template_id);
    update_row_e row;
    bit xid_match;
    new_record = old_record;
    xid_match = request.xid == old_record.xid;
    action = ACT_UNEXPECTED;
    template_id = TPL_NONE;
    row = ROW_OTHER_CODE;

    case (request.opcode)
      OP_ARP_REQUEST, OP_NS: begin
        new_record.gw_mac = request.sender_mac;
        new_record.nbr = NBR_REACHABLE;
        action = ACT_SEND;
        template_id = (request.opcode == OP_NS) ? TPL_NA : TPL_ARP_REPLY;
        row = (request.opcode == OP_NS) ? ROW_NS : ROW_ARP_REQUEST;
      end

      OP_ARP_REPLY, OP_NA: begin
        if (old_record.nbr == NBR_INCOMPLETE) begin
          new_record.gw_mac = request.sender_mac;
          new_record.nbr = NBR_REACHABLE;
          action = ACT_CONSUMED;
          row = ROW_RESOLVE_CONSUMED;
        end else begin
          row = ROW_RESOLVE_UNEXPECTED;
        end
      end

      OP_DHCP_OFFER: begin
        row = ROW_DHCP_UNEXPECTED;
        if (old_record.dhcp == DHCP_SELECTING && xid_match) begin
          new_record.dhcp = DHCP_REQUESTING;
          action = ACT_SEND;
          template_id = TPL_DHCP_REQUEST;
          row = ROW_OFFER_SEND;
        end
      end

      OP_DHCP_ACK: begin
        row = ROW_DHCP_UNEXPECTED;
        if (old_record.dhcp == DHCP_REQUESTING && xid_match) begin
          new_record.dhcp = DHCP_BOUND;
          new_record.lease = now + {20'b0, request.param};
          action = ACT_CONSUMED;
          row = ROW_ACK_CONSUMED;
        end
      end

      OP_DHCP_NAK: begin
        row = ROW_DHCP_UNEXPECTED;
        if (old_record.dhcp == DHCP_REQUESTING && xid_match) begin
          new_record.dhcp = DHCP_SELECTING;
          new_record.xid = old_record.xid + 32'd1;
          action = ACT_SEND;
          template_id = TPL_DHCP_DISCOVER;
          row = ROW_NAK_SEND;
        end
      end

      OP_ECHO_REQUEST: begin
        action = ACT_SEND;
        template_id = TPL_ECHO_REPLY;
        row = ROW_ECHO;
      end

      OP_LEASE_TICK: begin
        if (dhcp_is_init(old_record.dhcp)) begin
          new_record.dhcp = DHCP_SELECTING;
          new_record.xid = old_record.xid + 32'd1;
          action = ACT_SEND;
          template_id = TPL_DHCP_DISCOVER;
          row = ROW_TICK_INIT;
        end else if (old_record.dhcp == DHCP_BOUND) begin
          if (lease_expired(now, old_record.lease)) begin
            new_record.dhcp = DHCP_SELECTING;
            new_record.xid = old_record.xid + 32'd1;
            action = ACT_SEND;
            template_id = TPL_DHCP_DISCOVER;
            row = ROW_TICK_EXPIRED;
          end else begin
            action = ACT_CONSUMED;
            row = ROW_TICK_VALID;
          end
        end else if (old_record.dhcp == DHCP_SELECTING) begin
          action = ACT_SEND;
          template_id = TPL_DHCP_DISCOVER;
          row = ROW_TICK_SELECTING;
        end else begin
          action = ACT_SEND;
          template_id = TPL_DHCP_REQUEST;
          row = ROW_TICK_REQUESTING;
        end
      end

      default: begin
        row = ROW_OTHER_CODE;
      end
    endcase

    if (action == ACT_SEND)
      new_record.seq = old_record.seq + 10'd1;
    return row;
  endfunction

  // Reply formation

  function automatic logic [47:0] host_mac(logic [47:0] mac_base, logic [11:0] host);
    return {mac_base[47:12], host};
  endfunction

  function automatic reply_t form_reply(request_t request, logic [1:0] port, logic [11:0] host,
                                        logic [3:0] action, logic [3:0] template_id,
                                        host_record_t record, logic [47:0] mac_base);
    reply_t reply;
    reply = '0;
    reply.action = action;
    reply.opcode = request.opcode;
    reply.port = port;
    reply.key = request.key;
    reply.param = request.param;
    reply.xid = request.xid;
    reply.host = (action == ACT_MISS) ? 12'd0 : host;
    if (action == ACT_SEND) begin
      reply.template_id = template_id;
      reply.src_mac = host_mac(mac_base, host);
      if (template_id == TPL_DHCP_DISCOVER || template_id == TPL_DHCP_REQUEST) begin
        reply.dst_mac = BROADCAST_MAC;
        reply.xid = record.xid;
      end else begin
        reply.dst_mac = request.sender_mac;
      end
      reply.seq = record.seq;
      reply.csum = reply_checksum(reply.key, reply.xid, reply.seq, reply.src_mac);
    end
    return reply;
  endfunction

  function automatic reply_t miss_reply(request_t request, logic [1:0] port);
    return form_reply(request, port, 12'd0, ACT_MISS, TPL_NONE, '0, '0);
  endfunction

  // One request against one host record: the update, or a miss for a disabled host
  function automatic update_row_e host_step(input host_record_t old_record, input request_t request,
                                            input logic [1:0] port, input logic [11:0] host,
                                            input logic [31:0] now, input logic [47:0] mac_base,
                                            output host_record_t new_record, output reply_t reply);
    logic [3:0] action;
    logic [3:0] template_id;
    update_row_e row;
    if (!old_record.enabled) begin
      new_record = old_record;
      reply = miss_reply(request, port);
      return ROW_DISABLED;
    end
    row = protocol_update(old_record, request, now, new_record, action, template_id);
    reply = form_reply(request, port, host, action, template_id, new_record, mac_base);
    return row;
  endfunction

  // Whether the outcome of a request for this record depends on its time stamp
  function automatic bit depends_on_time(host_record_t record, request_t request);
    if (!record.enabled)
      return 0;
    if (request.opcode == OP_DHCP_ACK)
      return record.dhcp == DHCP_REQUESTING && request.xid == record.xid;
    if (request.opcode == OP_LEASE_TICK)
      return record.dhcp == DHCP_BOUND;
    return 0;
  endfunction

  // Search tree and range records

  class hpr_tables;
    // Tree keys in heap order: level l node n at 2^l - 1 + n
    logic [63:0] tree_key [NUM_TREE_KEYS];
    bit tree_loaded [NUM_TREE_KEYS];
    range_record_t ranges [NUM_RANGES];
    bit range_loaded [NUM_RANGES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < NUM_TREE_KEYS; i++) begin
        tree_key[i] = UNUSED_BASE;
        tree_loaded[i] = 0;
      end
      for (int r = 0; r < NUM_RANGES; r++) begin
        ranges[r] = '0;
        ranges[r].base = UNUSED_BASE;
        range_loaded[r] = 0;
      end
    endfunction

    static function int heap_index(int level, int node);
      return (1 << level) - 1 + node;
    endfunction

    // Base index held by a tree node
    static function int node_base_index(int level, int node);
      return (2 * node + 1) << (7 - level);
    endfunction

    // Fill every tree key from the range bases, which must be sorted
    function void build_tree();
      for (int level = 0; level < 8; level++)
        for (int node = 0; node < (1 << level); node++)
          tree_key[heap_index(level, node)] = ranges[node_base_index(level, node)].base;
    endfunction

    function bit sorted();
      for (int r = 1; r < NUM_RANGES; r++)
        if (ranges[r].base < ranges[r - 1].base)
          return 0;
      return 1;
    endfunction

    // Walks the tree; returns -1 if the walk reads a key that was never loaded
    function int search(logic [63:0] key);
      int node;
      int index;
      node = 0;
      for (int level = 0; level < 8; level++) begin
        index = heap_index(level, node);
        if (!tree_loaded[index])
          return -1;
        node = (key >= tree_key[index]) ? 2 * node + 1 : 2 * node;
      end
      return node;
    endfunction

    // Range step: returns 1 on a hit. A walk into unloaded entries gives known = 0.
    function bit lookup(input logic [63:0] key, output logic [11:0] host, output bit known);
      int r;
      range_record_t record;
      logic [63:0] offset;
      logic [63:0] step_mask;
      logic [63:0] index;
      host = 12'd0;
      known = 0;
      r = search(key);
      if (r < 0 || !range_loaded[r])
        return 0;
      known = 1;
      record = ranges[r];
      if (!record.valid || key < record.base)
        return 0;
      offset = key - record.base;
      step_mask = (64'd1 << record.stride) - 64'd1;
      if ((offset & step_mask) != 64'd0)
        return 0;
      index = offset >> record.stride;
      if (index >= {48'd0, record.count})
        return 0;
      host = record.first + index[11:0];
      return 1;
    endfunction

    // The key of host number i of range r
    function logic [63:0] host_key(int r, int i);
      return ranges[r].base + (64'(i) << ranges[r].stride);
    endfunction
  endclass

  // Counters of the configuration block

  class hpr_counters;
    logic [31:0] requests [4];
    logic [31:0] replies [4];
    logic [31:0] misses;
    logic [31:0] unexpected;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < 4; p++) begin
        requests[p] = 0;
        replies[p] = 0;
      end
      misses = 0;
      unexpected = 0;
    endfunction

    function void count_request(int port);
      requests[port]++;
    endfunction

    function void count_reply(int port, logic [3:0] action);
      replies[port]++;
      if (action == ACT_MISS)
        misses++;
      if (action == ACT_UNEXPECTED)
        unexpected++;
    endfunction
  endclass

endpackage
