// AHB-Lite slave on hclk. ID, DATA0 to DATA3 and the COMMAND read-back answer locally with no
// wait state; core registers and COMMAND writes cross into the clk domain through a four-phase
// request/acknowledge handshake with held data, with ahb_hreadyout low while they wait.
// Every AHB output is a register.
module hpr_ahb (
  input  logic          hclk,
  input  logic          hrst,
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          xreq,
  output logic [1:0]    xop,
  output logic [11:0]   xoffset,
  output logic [31:0]   xwdata,
  output logic [127:0]  xdata,
  input  logic          xack,
  input  logic          xerror,
  input  logic [31:0]   xrdata,
  input  logic [127:0]  xrdata_wide,
  input  logic          core_rst
);

  localparam logic [31:0] ID_VALUE = 32'h4850_5231;

  localparam logic [1:0] XOP_READ    = 2'd0;
  localparam logic [1:0] XOP_WRITE   = 2'd1;
  localparam logic [1:0] XOP_COMMAND = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE,       // no data phase, or a zero-wait data phase ending at the next edge
    ST_CORE_DATA,  // first data-phase cycle of a core access: write data is on ahb_hwdata
    ST_CORE_START, // waiting for the acknowledge to be low before raising the request
    ST_CORE_WAIT,  // request raised, waiting for the acknowledge
    ST_ERROR1,     // first cycle of the ERROR response
    ST_ERROR2      // second cycle of the ERROR response
  } state_t;

  state_t       state;
  logic         ack_seen;
  logic         core_rst_seen;

  // Address-phase decode
  logic         take;
  logic [11:0]  offset;
  logic         mapped;
  logic         writable;
  logic         is_local;
  logic [1:0]   data_index;
  logic         is_data;
  logic         is_id;
  logic         is_command;
  logic         bad;
  logic [31:0]  local_rdata;

  // Data-phase registers
  logic         wr_data_pending;   // a DATA write in its zero-wait data phase
  logic [1:0]   wr_data_index;
  logic [11:0]  dp_offset;
  logic         dp_write;
  logic         dp_command;

  logic [31:0]  data_reg [4];
  logic [31:0]  command_reg;
  logic [31:0]  dp_wdata;          // write data of the core access in its data phase
  logic [31:0]  hrdata_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic         xreq_q;
  logic [1:0]   xop_q;
  logic [11:0]  xoffset_q;
  logic [31:0]  xwdata_q;

  sync_cell u_sync_ack (
    .clk (hclk),
    .d   (xack),
    .q   (ack_seen)
  );

  sync_cell u_sync_core_rst (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  // A transfer is taken in its address phase; no transfer is taken while a data phase waits.
  assign take   = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == ST_IDLE) | (state == ST_ERROR2));
  assign offset = ahb_haddr[11:0];

  always_comb begin
    is_id      = (offset == 12'h000);
    is_data    = (offset[11:4] == 8'h02);
    data_index = offset[3:2];
    is_command = (offset == 12'h030);
    mapped     = 1'b0;
    writable   = 1'b0;
    case (offset)
      12'h000: begin
        mapped   = 1'b1;
      end
      12'h004, 12'h00C, 12'h010, 12'h014: begin
        mapped   = 1'b1;
        writable = 1'b1;
      end
      12'h008: begin
        mapped   = 1'b1;
      end
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: begin
        mapped   = 1'b1;
        writable = 1'b1;
      end
      12'h040, 12'h044, 12'h048, 12'h04C,
      12'h050, 12'h054, 12'h058, 12'h05C,
      12'h060, 12'h064, 12'h068: begin
        mapped   = 1'b1;
      end
      default: begin
        mapped   = 1'b0;
      end
    endcase
    is_local        = is_data | (is_id & ~ahb_hwrite) | (is_command & ~ahb_hwrite);
    bad             = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | ~mapped | (ahb_hwrite & ~writable);
  end

  // Local read data, with the DATA write of the current data phase forwarded
  always_comb begin
    local_rdata = ID_VALUE;
    if (is_data) begin
      if (wr_data_pending & (wr_data_index == data_index)) begin
        local_rdata = ahb_hwdata;
      end else begin
        local_rdata = data_reg[data_index];
      end
    end else if (is_command) begin
      local_rdata = command_reg;
    end
  end

  // Handshake and response state
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state              <= ST_IDLE;
      hreadyout_q        <= 1'b1;
      hresp_q            <= 1'b0;
      xreq_q             <= 1'b0;
      wr_data_pending    <= 1'b0;
      command_reg        <= 32'd0;
    end else begin
      wr_data_pending    <= 1'b0;
      case (state)
        ST_CORE_DATA: begin
          state <= ST_CORE_START;
        end
        ST_CORE_START: begin
          if (core_rst_seen) begin
            hresp_q <= 1'b1;
            state   <= ST_ERROR1;
          end else if (!ack_seen) begin
            xreq_q <= 1'b1;
            state  <= ST_CORE_WAIT;
          end
        end
        ST_CORE_WAIT: begin
          if (core_rst_seen) begin
            xreq_q  <= 1'b0;
            hresp_q <= 1'b1;
            state   <= ST_ERROR1;
          end else if (ack_seen) begin
            xreq_q <= 1'b0;
            if (xerror) begin
              hresp_q <= 1'b1;
              state   <= ST_ERROR1;
            end else begin
              hreadyout_q <= 1'b1;
              state       <= ST_IDLE;
              if (dp_command) begin
                command_reg <= dp_wdata;
              end
            end
          end
        end
        ST_ERROR1: begin
          hreadyout_q <= 1'b1;
          state       <= ST_ERROR2;
        end
        default: begin
          // ST_IDLE and ST_ERROR2: a data phase ends at this edge
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          state       <= ST_IDLE;
          if (take) begin
            if (bad) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state       <= ST_ERROR1;
            end else if (is_local) begin
              wr_data_pending <= ahb_hwrite;
            end else begin
              hreadyout_q <= 1'b0;
              state       <= ST_CORE_DATA;
            end
          end
        end
      endcase
    end
  end

  // Data-phase registers (not reset)
  always_ff @(posedge hclk) begin
    if (take) begin
      dp_offset     <= offset;
      dp_write      <= ahb_hwrite;
      dp_command    <= is_command & ahb_hwrite;
      wr_data_index <= data_index;
      hrdata_q      <= local_rdata;
    end
    if (state == ST_CORE_DATA) begin
      dp_wdata <= ahb_hwdata;
    end
    if ((state == ST_CORE_WAIT) & ack_seen & ~core_rst_seen & ~hrst) begin
      hrdata_q <= xrdata;
    end
  end

  // Held data of the crossing: loaded only while no request is up and the acknowledge is low,
  // and never by a reset, so the core may sample it at any time while it serves a request.
  always_ff @(posedge hclk) begin
    if ((state == ST_CORE_START) & ~hrst & ~core_rst_seen & ~ack_seen) begin
      xoffset_q <= dp_offset;
      if (dp_command) begin
        xop_q <= XOP_COMMAND;
      end else if (dp_write) begin
        xop_q <= XOP_WRITE;
      end else begin
        xop_q <= XOP_READ;
      end
      xwdata_q <= dp_wdata;
    end
  end

  // DATA0 to DATA3 (not reset): written by AHB, or by a COMMAND read's result
  always_ff @(posedge hclk) begin
    if (wr_data_pending & ~hrst) begin
      data_reg[wr_data_index] <= ahb_hwdata;
    end else if ((state == ST_CORE_WAIT) & ack_seen & ~core_rst_seen & ~xerror & dp_command & ~hrst
                 & ~xwdata_q[24]) begin
      data_reg[0] <= xrdata_wide[31:0];
      data_reg[1] <= xrdata_wide[63:32];
      data_reg[2] <= xrdata_wide[95:64];
      data_reg[3] <= xrdata_wide[127:96];
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign xreq          = xreq_q;
  assign xop           = xop_q;
  assign xoffset       = xoffset_q;
  assign xwdata        = xwdata_q;
  assign xdata         = {data_reg[3], data_reg[2], data_reg[1], data_reg[0]};

endmodule
