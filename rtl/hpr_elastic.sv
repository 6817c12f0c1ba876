// Eight-entry elastic buffer between the update stage and the builder.
//
// The update stage never stops, so the buffer has no full output. Credits in
// the arbitration stage keep the number of items in flight and stored at eight
// or fewer. The builder reads the head from a register. Only the fields that
// reach the reply are stored: the time stamp and the record apart from its xid
// and seq read as zero at the head.
module hpr_elastic
  import hpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  build_item_t push_data,
  input  logic        take,
  output logic        out_valid,
  output build_item_t out_data
);

  typedef struct packed {
    request_t    request;
    logic [1:0]  port;
    logic [11:0] host;
    logic [3:0]  action;
    logic [3:0]  template_id;
    logic [31:0] xid;
    logic [9:0]  seq;
  } entry_t;

  entry_t      storage [7];
  entry_t      incoming;
  entry_t      head;
  logic        head_valid;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        bypass;
  logic        refill;
  logic        store;

  assign incoming.request     = push_data.lane_request.request;
  assign incoming.port        = push_data.lane_request.port;
  assign incoming.host        = push_data.host;
  assign incoming.action      = push_data.action;
  assign incoming.template_id = push_data.template_id;
  assign incoming.xid         = push_data.record.xid;
  assign incoming.seq         = push_data.record.seq;

  assign out_valid = head_valid;

  always_comb begin
    out_data                      = '0;
    out_data.lane_request.request = head.request;
    out_data.lane_request.port    = head.port;
    out_data.host                 = head.host;
    out_data.action               = head.action;
    out_data.template_id          = head.template_id;
    out_data.record.xid           = head.xid;
    out_data.record.seq           = head.seq;
  end

  // The head is a register of its own. It takes the oldest stored entry, or
  // the pushed one straight away when nothing is stored, so an item reaches
  // the builder in the cycle after its push, as from a plain buffer. The head
  // and the seven stored entries hold the eight that the credits allow.
  assign pop       = take & head_valid;
  assign head_free = ~head_valid | pop;
  assign refill    = head_free & (stored != 3'd0);
  assign bypass    = head_free & (stored == 3'd0) & push;
  assign head_load = refill | bypass;
  assign store     = push & ~bypass;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'd6) ? 3'd0 : pointer + 3'd1;
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      head_valid <= (head_valid & ~pop) | head_load;
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      if (refill) begin
        read_pointer <= advance(read_pointer);
      end
      stored <= stored + {2'd0, store} - {2'd0, refill};
    end
  end

  // Storage and head. A push always writes the slot at the write pointer,
  // which is free, and the pointer moves only when the entry stays there.
  // This keeps the late take off the enables of the storage.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= incoming;
    end
    if (head_load) begin
      head <= refill ? storage[read_pointer] : incoming;
    end
  end

endmodule
