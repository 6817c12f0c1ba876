// Core-domain configuration: CONTROL, STATUS, MAC_BASE, NOW with its prescaler, the eleven
// counters, the command engine for table and host access, and the core side of the
// request/acknowledge handshake with hpr_ahb.
module hpr_config
  import hpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              xreq,
  input  logic [1:0]        xop,
  input  logic [11:0]       xoffset,
  input  logic [31:0]       xwdata,
  input  logic [127:0]      xdata,
  output logic              xack,
  output logic              xerror,
  output logic [31:0]       xrdata,
  output logic [127:0]      xrdata_wide,
  output logic              stop,
  output logic [47:0]       mac_base,
  output logic [31:0]       now,
  input  logic              lanes_busy,
  output logic              key_we,
  output logic [4:0]        key_index,
  output logic [63:0]       key_wdata,
  input  logic [30:0][63:0] keys,
  output logic              search_table_en,
  output logic              search_table_we,
  output logic [1:0]        search_table_level,
  output logic [6:0]        search_table_index,
  output logic [63:0]       search_table_wdata,
  input  logic [63:0]       search_table_rdata,
  output logic              range_table_en,
  output logic              range_table_we,
  output logic [7:0]        range_table_index,
  output logic [127:0]      range_table_wdata,
  input  logic [127:0]      range_table_rdata,
  output logic              host_req,
  output logic              host_write,
  output logic [11:0]       host_index,
  output logic [127:0]      host_wdata,
  input  logic              host_done,
  input  logic [127:0]      host_rdata,
  input  logic [3:0]        accepted,
  input  logic [3:0]        sent,
  input  logic [3:0]        sent_miss,
  input  logic [3:0]        sent_unexpected,
  input  logic [1:0]        conflict
);

  localparam logic [1:0] XOP_READ    = 2'd0;
  localparam logic [1:0] XOP_WRITE   = 2'd1;
  localparam logic [1:0] XOP_COMMAND = 2'd2;

  // A table read's data is held from two cycles after its enable; it is taken one cycle later.
  localparam logic [1:0] TABLE_WAIT = 2'd3;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DECODE,
    ST_TABLE,
    ST_HOST,
    ST_ACK
  } state_t;

  state_t       state;
  logic         xreq_seen;
  logic         armed;

  // The accepted access (copied from the held data of hpr_ahb; not reset)
  logic [1:0]   cmd_op;
  logic [11:0]  cmd_offset;
  logic [31:0]  cmd_word;
  logic [127:0] cmd_data;
  logic [3:0]   cmd_target;
  logic         cmd_write;
  logic [11:0]  cmd_index;
  logic [1:0]   table_wait;
  logic         table_is_range;

  // Registers
  logic         stop_q;
  logic [4:0]   tick_shift_q;
  logic [31:0]  mac_hi_q;
  logic [3:0]   mac_lo_q;
  logic [31:0]  now_q;
  logic [30:0]  prescale_q;
  logic         tick_q;
  logic [1:0]   stop_age_q;
  logic         busy_q;
  logic         idle_q;
  logic         clear_q;

  logic [3:0][31:0] req_count;
  logic [3:0][31:0] rsp_count;
  logic [31:0]  miss_count;
  logic [31:0]  unexpected_count;
  logic [31:0]  conflict_count;

  logic [3:0]   accepted_q;
  logic [3:0]   sent_q;
  logic [3:0]   sent_miss_q;
  logic [3:0]   sent_unexpected_q;
  logic [1:0]   conflict_q;

  // Outputs held in registers
  logic         xack_q;
  logic         xerror_q;
  logic [31:0]  xrdata_q;
  logic [127:0] xrdata_wide_q;
  logic         key_we_q;
  logic         search_en_q;
  logic         range_en_q;
  logic         host_req_q;

  // Decode of the accepted access
  logic         index_ok;
  logic         target_is_table;
  logic         command_bad;
  logic         reg_write_ok;
  logic [31:0]  reg_rdata;
  logic [30:0]  tick_mask;
  logic         tick_now;
  logic [2:0]   miss_incr;
  logic [2:0]   unexpected_incr;
  logic [1:0]   conflict_incr;

  sync_cell u_sync_req (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_seen)
  );

  assign cmd_target = cmd_word[31:28];
  assign cmd_write  = cmd_word[24];
  assign cmd_index  = cmd_word[11:0];

  always_comb begin
    case (cmd_target)
      TGT_TREE_KEY: index_ok = (cmd_index <= 12'd30);
      TGT_LEVEL5:   index_ok = (cmd_index <= 12'd31);
      TGT_LEVEL6:   index_ok = (cmd_index <= 12'd63);
      TGT_LEVEL7:   index_ok = (cmd_index <= 12'd127);
      TGT_RANGE:    index_ok = (cmd_index <= 12'd255);
      TGT_HOST:     index_ok = 1'b1;
      default:      index_ok = 1'b0;
    endcase
    target_is_table = (cmd_target <= TGT_RANGE);
    command_bad     = ~index_ok | (target_is_table & ~idle_q);
  end

  // Register read
  always_comb begin
    reg_rdata = 32'd0;
    case (cmd_offset)
      12'h004: reg_rdata = {19'd0, tick_shift_q, 7'd0, stop_q};
      12'h008: reg_rdata = {30'd0, stop_q, idle_q};
      12'h00C: reg_rdata = mac_hi_q;
      12'h010: reg_rdata = {28'd0, mac_lo_q};
      12'h014: reg_rdata = now_q;
      12'h040: reg_rdata = req_count[0];
      12'h044: reg_rdata = req_count[1];
      12'h048: reg_rdata = req_count[2];
      12'h04C: reg_rdata = req_count[3];
      12'h050: reg_rdata = rsp_count[0];
      12'h054: reg_rdata = rsp_count[1];
      12'h058: reg_rdata = rsp_count[2];
      12'h05C: reg_rdata = rsp_count[3];
      12'h060: reg_rdata = miss_count;
      12'h064: reg_rdata = unexpected_count;
      12'h068: reg_rdata = conflict_count;
      default: reg_rdata = 32'd0;
    endcase
    reg_write_ok = (cmd_offset == 12'h004) | (cmd_offset == 12'h00C) | (cmd_offset == 12'h010)
                 | (cmd_offset == 12'h014);
  end

  // Command engine and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      armed       <= 1'b0;
      xack_q      <= 1'b0;
      key_we_q    <= 1'b0;
      search_en_q <= 1'b0;
      range_en_q  <= 1'b0;
      host_req_q  <= 1'b0;
    end else begin
      key_we_q    <= 1'b0;
      search_en_q <= 1'b0;
      range_en_q  <= 1'b0;
      // armed: the request line has been seen low since the last acceptance (or reset)
      if (!xreq_seen) begin
        armed <= 1'b1;
      end
      case (state)
        ST_IDLE: begin
          if (xreq_seen & armed) begin
            armed <= 1'b0;
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          state <= ST_ACK;
          if (cmd_op == XOP_COMMAND) begin
            if (!command_bad) begin
              case (cmd_target)
                TGT_TREE_KEY: begin
                  key_we_q <= cmd_write;
                end
                TGT_LEVEL5, TGT_LEVEL6, TGT_LEVEL7: begin
                  search_en_q <= 1'b1;
                  state       <= ST_TABLE;
                end
                TGT_RANGE: begin
                  range_en_q <= 1'b1;
                  state      <= ST_TABLE;
                end
                default: begin
                  host_req_q <= 1'b1;
                  state      <= ST_HOST;
                end
              endcase
            end
          end
        end
        ST_TABLE: begin
          if (table_wait == TABLE_WAIT) begin
            state <= ST_ACK;
          end
        end
        ST_HOST: begin
          if (host_done) begin
            host_req_q <= 1'b0;
            state      <= ST_ACK;
          end
        end
        default: begin
          // ST_ACK: acknowledge held until the request falls. A request that fell while the
          // access ran (an hresetn on the other side) is not acknowledged.
          if (!xack_q) begin
            if (armed) begin
              state <= ST_IDLE;
            end else begin
              xack_q <= 1'b1;
            end
          end else if (!xreq_seen) begin
            xack_q <= 1'b0;
            state  <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Access data and results (not reset)
  always_ff @(posedge clk) begin
    if ((state == ST_IDLE) & xreq_seen & armed) begin
      cmd_op     <= xop;
      cmd_offset <= xoffset;
      cmd_word   <= xwdata;
      cmd_data   <= xdata;
      table_wait <= 2'd0;
    end
    if (state == ST_TABLE) begin
      table_wait <= table_wait + 2'd1;
    end
    table_is_range <= (cmd_target == TGT_RANGE);
    if (state == ST_DECODE) begin
      xrdata_q <= reg_rdata;
      xerror_q <= (cmd_op == XOP_COMMAND) ? command_bad : ((cmd_op == XOP_WRITE) & ~reg_write_ok);
      if (cmd_target == TGT_TREE_KEY) begin
        xrdata_wide_q <= {64'd0, keys[cmd_index[4:0]]};
      end
    end
    if ((state == ST_TABLE) & (table_wait == TABLE_WAIT)) begin
      if (table_is_range) begin
        xrdata_wide_q <= range_table_rdata;
      end else begin
        xrdata_wide_q <= {64'd0, search_table_rdata};
      end
    end
    if ((state == ST_HOST) & host_done) begin
      xrdata_wide_q <= host_rdata;
    end
  end

  // CONTROL, MAC_BASE and NOW
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      tick_mask[i] = (5'(i) < tick_shift_q);
    end
    tick_now = &(prescale_q | ~tick_mask);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_q       <= 1'b0;
      tick_shift_q <= 5'd0;
      mac_hi_q     <= 32'd0;
      mac_lo_q     <= 4'd0;
      now_q        <= 32'd0;
      prescale_q   <= 31'd0;
      tick_q       <= 1'b0;
      clear_q      <= 1'b0;
      stop_age_q   <= 2'd0;
      busy_q       <= 1'b1;
      idle_q       <= 1'b0;
    end else begin
      prescale_q <= prescale_q + 31'd1;
      tick_q     <= tick_now;
      clear_q    <= 1'b0;
      if (tick_q) begin
        now_q <= now_q + 32'd1;
      end
      if ((state == ST_DECODE) & (cmd_op == XOP_WRITE)) begin
        case (cmd_offset)
          12'h004: begin
            stop_q       <= cmd_word[0];
            clear_q      <= cmd_word[1];
            tick_shift_q <= cmd_word[12:8];
          end
          12'h00C: begin
            mac_hi_q <= cmd_word;
          end
          12'h010: begin
            mac_lo_q <= cmd_word[3:0];
          end
          12'h014: begin
            now_q <= cmd_word;
          end
          default: begin
          end
        endcase
      end
      // IDLE: STOP set for at least three cycles (so that a request accepted as STOP rose has
      // reached the lanes) and nothing in the lanes
      if (!stop_q) begin
        stop_age_q <= 2'd0;
      end else if (stop_age_q != 2'd3) begin
        stop_age_q <= stop_age_q + 2'd1;
      end
      busy_q <= lanes_busy;
      idle_q <= stop_q & (stop_age_q == 2'd3) & ~busy_q & ~lanes_busy;
    end
  end

  // Counters
  always_comb begin
    miss_incr       = 3'(sent_miss_q[0]) + 3'(sent_miss_q[1]) + 3'(sent_miss_q[2]) + 3'(sent_miss_q[3]);
    unexpected_incr = 3'(sent_unexpected_q[0]) + 3'(sent_unexpected_q[1]) + 3'(sent_unexpected_q[2])
                    + 3'(sent_unexpected_q[3]);
    conflict_incr   = 2'(conflict_q[0]) + 2'(conflict_q[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q        <= '0;
      sent_q            <= '0;
      sent_miss_q       <= '0;
      sent_unexpected_q <= '0;
      conflict_q        <= '0;
    end else begin
      accepted_q        <= accepted;
      sent_q            <= sent;
      sent_miss_q       <= sent_miss;
      sent_unexpected_q <= sent_unexpected;
      conflict_q        <= (LANES == 1) ? {1'b0, conflict[0]} : conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_q) begin
      req_count        <= '0;
      rsp_count        <= '0;
      miss_count       <= 32'd0;
      unexpected_count <= 32'd0;
      conflict_count   <= 32'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        req_count[p] <= req_count[p] + 32'(accepted_q[p]);
        rsp_count[p] <= rsp_count[p] + 32'(sent_q[p]);
      end
      miss_count       <= miss_count + 32'(miss_incr);
      unexpected_count <= unexpected_count + 32'(unexpected_incr);
      conflict_count   <= conflict_count + 32'(conflict_incr);
    end
  end

  assign xack               = xack_q;
  assign xerror             = xerror_q;
  assign xrdata             = xrdata_q;
  assign xrdata_wide        = xrdata_wide_q;
  assign stop               = stop_q;
  assign mac_base           = {mac_hi_q, mac_lo_q, 12'd0};
  assign now                = now_q;

  assign key_we             = key_we_q;
  assign key_index          = cmd_index[4:0];
  assign key_wdata          = cmd_data[63:0];

  assign search_table_en    = search_en_q;
  assign search_table_we    = cmd_write;
  assign search_table_level = cmd_target[1:0];
  assign search_table_index = cmd_index[6:0];
  assign search_table_wdata = cmd_data[63:0];

  assign range_table_en     = range_en_q;
  assign range_table_we     = cmd_write;
  assign range_table_index  = cmd_index[7:0];
  assign range_table_wdata  = cmd_data;

  assign host_req           = host_req_q;
  assign host_write         = cmd_write;
  assign host_index         = cmd_index;
  assign host_wdata         = cmd_data;

endmodule
