// Eight-entry elastic buffer between the update stage and the builder.
//
// The update stage never stops, so the buffer has no full output. Credits in
// the arbitration stage keep the number of items in flight and stored at eight
// or fewer. The builder reads the head combinationally. Only the fields that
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

  entry_t      entry [8];
  entry_t      incoming;
  entry_t      head;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  assign incoming.request     = push_data.lane_request.request;
  assign incoming.port        = push_data.lane_request.port;
  assign incoming.host        = push_data.host;
  assign incoming.action      = push_data.action;
  assign incoming.template_id = push_data.template_id;
  assign incoming.xid         = push_data.record.xid;
  assign incoming.seq         = push_data.record.seq;

  assign head      = entry[read_pointer];
  assign out_valid = (count != 4'd0);
  assign pop       = take & out_valid;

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

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= incoming;
    end
  end

endmodule
