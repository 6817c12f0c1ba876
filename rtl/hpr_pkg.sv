// Viola-HPR shared types and codes
package hpr_pkg;

  // Request opcodes
  localparam logic [3:0] OP_ARP_REQUEST  = 4'h1;
  localparam logic [3:0] OP_ARP_REPLY    = 4'h2;
  localparam logic [3:0] OP_NS           = 4'h3;
  localparam logic [3:0] OP_NA           = 4'h4;
  localparam logic [3:0] OP_DHCP_OFFER   = 4'h5;
  localparam logic [3:0] OP_DHCP_ACK     = 4'h6;
  localparam logic [3:0] OP_DHCP_NAK     = 4'h7;
  localparam logic [3:0] OP_ECHO_REQUEST = 4'h8;
  localparam logic [3:0] OP_LEASE_TICK   = 4'h9;

  // Reply actions
  localparam logic [3:0] ACT_SEND       = 4'd0;
  localparam logic [3:0] ACT_CONSUMED   = 4'd1;
  localparam logic [3:0] ACT_MISS       = 4'd2;
  localparam logic [3:0] ACT_UNEXPECTED = 4'd3;

  // Reply templates
  localparam logic [3:0] TPL_NONE          = 4'd0;
  localparam logic [3:0] TPL_ARP_REPLY     = 4'd1;
  localparam logic [3:0] TPL_NA            = 4'd2;
  localparam logic [3:0] TPL_DHCP_DISCOVER = 4'd3;
  localparam logic [3:0] TPL_DHCP_REQUEST  = 4'd4;
  localparam logic [3:0] TPL_ECHO_REPLY    = 4'd5;

  // DHCP client states
  localparam logic [2:0] DHCP_INIT       = 3'd0;
  localparam logic [2:0] DHCP_SELECTING  = 3'd1;
  localparam logic [2:0] DHCP_REQUESTING = 3'd2;
  localparam logic [2:0] DHCP_BOUND      = 3'd3;

  // Neighbor states
  localparam logic [1:0] NBR_NONE       = 2'd0;
  localparam logic [1:0] NBR_INCOMPLETE = 2'd1;
  localparam logic [1:0] NBR_REACHABLE  = 2'd2;
  localparam logic [1:0] NBR_STALE      = 2'd3;

  // COMMAND targets
  localparam logic [3:0] TGT_TREE_KEY = 4'd0;
  localparam logic [3:0] TGT_LEVEL5   = 4'd1;
  localparam logic [3:0] TGT_LEVEL6   = 4'd2;
  localparam logic [3:0] TGT_LEVEL7   = 4'd3;
  localparam logic [3:0] TGT_RANGE    = 4'd4;
  localparam logic [3:0] TGT_HOST     = 4'd5;

  // Request descriptor, 160 bits
  typedef struct packed {
    logic [3:0]  opcode;
    logic [63:0] key;
    logic [47:0] sender_mac;
    logic [31:0] xid;
    logic [11:0] param;
  } request_t;

  // Host record, 128 bits
  typedef struct packed {
    logic [47:0] gw_mac;
    logic [31:0] lease;
    logic [31:0] xid;
    logic        enabled;
    logic [2:0]  dhcp;
    logic [1:0]  nbr;
    logic [9:0]  seq;
  } host_record_t;

  // Range record, 128 bits
  typedef struct packed {
    logic [63:0] base;
    logic [5:0]  stride;
    logic [15:0] count;
    logic [11:0] first;
    logic        valid;
    logic [28:0] unused;
  } range_record_t;

  // Reply descriptor, 256 bits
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
    logic [15:0] csum;
  } reply_t;

  // Request as it travels down a lane: descriptor, port and time stamp
  typedef struct packed {
    request_t    request;
    logic [1:0]  port;
    logic [31:0] now;
  } lane_request_t;

  // After the range step
  typedef struct packed {
    lane_request_t lane_request;
    logic          hit;
    logic [11:0]   host;
  } host_request_t;

  // From the update to the builder
  typedef struct packed {
    lane_request_t lane_request;
    logic [11:0]   host;
    logic [3:0]    action;
    logic [3:0]    template_id;
    host_record_t  record;
  } build_item_t;

endpackage
