// Host-state unit: sixteen record banks, their arbiter, forwarding and the
// protocol update of both lanes.
//
// Each lane's head request and the pending host access compete for the bank of
// their host. A granted access reads the macro a cycle later unless its host
// was granted in the three cycles before, select then takes the youngest copy
// among the recent results, the write buffer and the macro, and update closes
// a one-cycle loop over the previous cycle's results. Every result goes into
// its bank's one-entry write buffer, which writes the macro in cycles without a
// read.
module hpr_state
  import hpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk_bank,
  input  logic                clk_pipe,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [1:0]          in_valid,
  input  host_request_t [1:0] in_data,
  output logic [1:0]          front_hold,
  output logic [1:0]          out_valid,
  output build_item_t [1:0]   out_data,
  input  logic [1:0]          out_take,
  input  logic                host_req,
  input  logic                host_write,
  input  logic [11:0]         host_index,
  input  logic [127:0]        host_wdata,
  output logic                host_done,
  output logic [127:0]        host_rdata,
  output logic [1:0]          conflict,
  output logic                busy
);

  localparam int HOST = 2;
  localparam int SOURCES = 3;
  localparam int BANKS = 16;

  typedef struct packed {
    logic          hit;
    logic [11:0]   host;
    lane_request_t request;
  } lane_item_t;

  // arbitration
  logic [1:0][11:0]    head_host;
  logic [1:0][3:0]     head_bank;
  logic [1:0]          head_wants;
  logic [1:0]          lane_grant;
  logic [1:0]          lane_busy;
  logic                contention;
  logic                lane1_first;

  logic                host_wait;
  logic                host_starved;
  logic                host_first;
  logic                host_grant;
  logic [3:0]          host_bank;
  logic [11:0]         host_target;
  logic                host_target_write;
  logic [4:0]          host_losses;

  logic [BANKS-1:0]        bank_block;
  logic [BANKS-1:0]        bank_grant;
  logic [BANKS-1:0][7:0]   bank_grant_row;
  logic [BANKS-1:0][1:0]   bank_grant_source;
  host_record_t            bank_data [BANKS];

  // update stage view of every source
  logic [SOURCES-1:0]        update_producing;
  logic [SOURCES-1:0][11:0]  update_host;
  host_record_t [SOURCES-1:0] next_record;

  // results and history
  logic [SOURCES-1:0]        result_valid;
  logic [SOURCES-1:0][11:0]  result_host;
  host_record_t [SOURCES-1:0] result_record;
  host_record_t [SOURCES-1:0] history_record;

  function automatic logic [SOURCES-1:0] host_matches(
    input logic [SOURCES-1:0]       valid,
    input logic [SOURCES-1:0][11:0] hosts,
    input logic [11:0]              host
  );
    for (int j = 0; j < SOURCES; j++) begin
      host_matches[j] = valid[j] & (hosts[j] == host);
    end
  endfunction

  // Youngest result first, then the bank output register, which already holds
  // the write buffer's copy when the buffer had the host.
  function automatic host_record_t select_record(
    input logic [SOURCES-1:0]         recent,
    input logic [SOURCES-1:0]         older,
    input host_record_t [SOURCES-1:0] recent_record,
    input host_record_t [SOURCES-1:0] older_record,
    input host_record_t               bank_record
  );
    host_record_t picked;
    picked = '0;
    for (int j = 0; j < SOURCES; j++) begin
      picked = picked | (recent_record[j] & {128{recent[j]}});
      picked = picked | (older_record[j] & {128{older[j] & ~|recent}});
    end
    picked = picked | (bank_record & {128{~|recent & ~|older}});
    return picked;
  endfunction

  // ------------------------------------------------------------------------
  // lanes
  // ------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    host_request_t [1:0] queue;
    logic [1:0]          queue_count;
    logic [1:0]          queue_next;
    logic                write_slot;
    logic                read_slot;
    logic                incoming;
    logic                head_valid;
    logic                pass;
    logic                hold;
    host_request_t       head;
    logic [3:0]          credits;
    logic                credit_ok;
    logic                returned;
    logic                lost;

    logic [3:1]          stage_valid;
    lane_item_t [3:1]    stage;
    logic                update_valid;
    lane_item_t          update_item;
    logic [2:0]          select_recent;
    logic [2:0]          select_older;
    logic [2:0]          update_loop;
    host_record_t        update_record;
    logic [31:0]         update_lease;

    host_record_t        record_out;
    logic [3:0]          action;
    logic [3:0]          template_id;
    build_item_t         item;

    // Arbitration queue. Every arriving request is written at the write slot,
    // and an empty queue passes it straight to the head, so the data registers
    // never wait for the grant. The hold is raised whenever two requests stay
    // behind, which leaves room for the one that arrives under the hold's delay.
    assign incoming      = in_valid[l] & ~hold;
    assign head          = (queue_count != 2'd0) ? queue[read_slot] : in_data[l];
    assign head_valid    = (queue_count != 2'd0) | incoming;
    assign head_host[l]  = head.host;
    assign head_bank[l]  = head.host[3:0];
    assign credit_ok     = (credits != 4'd0);
    assign head_wants[l] = head_valid & head.hit & credit_ok;
    assign pass          = head_valid & credit_ok & (~head.hit | lane_grant[l]);
    assign queue_next    = queue_count + {1'b0, incoming} - {1'b0, pass};
    assign returned      = out_take[l] & out_valid[l];

    always_ff @(posedge clk_bank) begin
      if (rst) begin
        queue_count <= 2'd0;
        write_slot  <= 1'b0;
        read_slot   <= 1'b0;
        hold        <= 1'b0;
        credits     <= 4'd8;
        lost  <= 1'b0;
      end else begin
        queue_count <= queue_next;
        write_slot  <= write_slot ^ incoming;
        read_slot   <= read_slot ^ pass;
        hold        <= (queue_next == 2'd2);
        credits     <= credits - {3'd0, pass} + {3'd0, returned};
        lost  <= head_wants[l] & ~lane_grant[l];
      end
    end

    always_ff @(posedge clk_bank) begin
      if (incoming) begin
        queue[write_slot] <= in_data[l];
      end
    end

    assign front_hold[l] = hold;
    assign conflict[l]   = lost;

    // access, bank out and select stages
    always_ff @(posedge clk_bank) begin
      if (rst) begin
        stage_valid[3:1] <= '0;
      end else begin
        stage_valid[3:1] <= {stage_valid[2:1], pass};
      end
    end

    always_ff @(posedge clk_bank) begin
      stage[1].hit     <= head.hit;
      stage[1].host    <= head.host;
      stage[1].request <= head.lane_request;
      stage[3:2]       <= stage[2:1];
      select_recent    <= host_matches(update_producing, update_host, stage[2].host);
      select_older     <= host_matches(result_valid, result_host, stage[2].host);
    end

    // select into the update stage
    always_ff @(posedge clk_pipe) begin
      if (rst) begin
        update_valid <= 1'b0;
      end else begin
        update_valid <= stage_valid[3];
      end
    end

    always_ff @(posedge clk_pipe) begin
      update_item   <= stage[3];
      update_record <= select_record(select_recent, select_older, result_record, history_record,
                                     bank_data[stage[3].host[3:0]]);
      update_loop   <= host_matches(update_producing, update_host, stage[3].host);
      update_lease  <= stage[3].request.now + {20'd0, stage[3].request.request.param};
    end

    // protocol update
    hpr_update u_update (
      .request        (update_item.request),
      .record_in      (update_record),
      .forward_record (result_record),
      .forward_hit    (update_loop),
      .lease_next     (update_lease),
      .record_out     (record_out),
      .action         (action),
      .template_id    (template_id)
    );

    assign update_producing[l] = update_valid & update_item.hit;
    assign update_host[l]      = update_item.host;
    assign next_record[l]      = record_out;

    // elastic buffer
    assign item.lane_request = update_item.request;
    assign item.host         = update_item.host;
    assign item.action       = update_item.hit ? action : ACT_MISS;
    assign item.template_id  = update_item.hit ? template_id : TPL_NONE;
    assign item.record       = record_out;

    hpr_elastic u_elastic (
      .clk       (clk_pipe),
      .rst       (rst),
      .push      (update_valid),
      .push_data (item),
      .take      (out_take[l]),
      .out_valid (out_valid[l]),
      .out_data  (out_data[l])
    );

    assign lane_busy[l] = (queue_count != 2'd0) | (|stage_valid) | update_valid;
  end

  if (LANES < 2) begin : g_no_lane1
    assign head_host[1]        = '0;
    assign head_bank[1]        = '0;
    assign head_wants[1]       = 1'b0;
    assign lane_busy[1]        = 1'b0;
    assign front_hold[1]       = 1'b0;
    assign conflict[1]         = 1'b0;
    assign out_valid[1]        = 1'b0;
    assign out_data[1]         = '0;
    assign update_producing[1] = 1'b0;
    assign update_host[1]      = '0;
    assign next_record[1]      = '0;
  end

  assign busy = |lane_busy;

  // ------------------------------------------------------------------------
  // host access
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_FLIGHT,
    HOST_CLOSE
  } host_phase_t;

  host_phase_t         host_phase;
  logic [3:1]          host_stage_valid;
  logic [3:1]          host_stage_write;
  logic [3:1][11:0]    host_stage_host;
  logic                host_update_valid;
  logic                host_update_write;
  logic [11:0]         host_update_host;
  logic [2:0]          host_select_recent;
  logic [2:0]          host_select_older;
  logic [2:0]          host_update_loop;
  host_record_t        host_update_record;
  host_record_t        host_forwarded;

  assign host_wait    = (host_phase == HOST_WAIT);
  assign host_bank    = host_target[3:0];
  assign host_starved = host_losses[4];

  // A request seen high after the previous access closed starts a new one.
  always_ff @(posedge clk_bank) begin
    if (rst) begin
      host_phase  <= HOST_IDLE;
      host_losses <= '0;
    end else begin
      case (host_phase)
        HOST_IDLE: begin
          if (host_req) begin
            host_phase <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (host_grant) begin
            host_phase <= HOST_FLIGHT;
          end
        end
        HOST_FLIGHT: begin
          if (host_update_valid) begin
            host_phase <= HOST_CLOSE;
          end
        end
        default: begin
          if (~host_req) begin
            host_phase <= HOST_IDLE;
          end
        end
      endcase

      if (host_grant) begin
        host_losses <= '0;
      end else if (host_wait & ~host_starved) begin
        host_losses <= host_losses + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_bank) begin
    if (host_phase == HOST_IDLE) begin
      host_target       <= host_index;
      host_target_write <= host_write;
    end
  end

  // access, bank out and select stages
  always_ff @(posedge clk_bank) begin
    if (rst) begin
      host_stage_valid[3:1] <= '0;
    end else begin
      host_stage_valid[3:1] <= {host_stage_valid[2:1], host_grant};
    end
  end

  always_ff @(posedge clk_bank) begin
    host_stage_host[1]    <= host_target;
    host_stage_write[1]   <= host_target_write;
    host_stage_host[3:2]  <= host_stage_host[2:1];
    host_stage_write[3:2] <= host_stage_write[2:1];
    host_select_recent    <= host_matches(update_producing, update_host, host_stage_host[2]);
    host_select_older     <= host_matches(result_valid, result_host, host_stage_host[2]);
  end

  // select into the update stage
  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      host_update_valid <= 1'b0;
      host_done         <= 1'b0;
    end else begin
      host_update_valid <= host_stage_valid[3];
      host_done         <= host_update_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    host_update_host    <= host_stage_host[3];
    host_update_write   <= host_stage_write[3];
    host_update_record  <= select_record(host_select_recent, host_select_older, result_record,
                                         history_record, bank_data[host_stage_host[3][3:0]]);
    host_update_loop    <= host_matches(update_producing, update_host, host_stage_host[3]);
  end

  // update: a write replaces the record, a read returns it unchanged
  assign host_forwarded = select_record(host_update_loop, 3'b000, result_record, history_record,
                                        host_update_record);

  assign update_producing[HOST] = host_update_valid;
  assign update_host[HOST]      = host_update_host;
  assign next_record[HOST]      = host_update_write ? host_record_t'(host_wdata) : host_forwarded;

  assign host_rdata = result_record[HOST];

  // ------------------------------------------------------------------------
  // results and history
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= update_producing;
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (update_producing[s]) begin
        result_host[s]   <= update_host[s];
        result_record[s] <= next_record[s];
      end
      if (result_valid[s]) begin
        history_record[s] <= result_record[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // bank arbitration
  // ------------------------------------------------------------------------

  // A bank blocked for an eviction takes no grant. A starved host access goes
  // first, then the lanes with alternating priority, then the host access.
  assign contention = head_wants[0] & head_wants[1] & (head_bank[0] == head_bank[1]);
  assign host_first = host_wait & host_starved;

  assign lane_grant[0] = head_wants[0] & ~bank_block[head_bank[0]]
                         & ~(host_first & (head_bank[0] == host_bank))
                         & ~(contention & lane1_first);
  assign lane_grant[1] = head_wants[1] & ~bank_block[head_bank[1]]
                         & ~(host_first & (head_bank[1] == host_bank))
                         & ~(contention & ~lane1_first);
  assign host_grant    = host_wait & ~bank_block[host_bank]
                         & (host_starved
                            | (~(head_wants[0] & (head_bank[0] == host_bank))
                               & ~(head_wants[1] & (head_bank[1] == host_bank))));

  always_ff @(posedge clk_bank) begin
    if (rst) begin
      lane1_first <= 1'b0;
    end else if (contention & (lane_grant[0] | lane_grant[1])) begin
      lane1_first <= lane_grant[0];
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_grant[k]        = 1'b0;
      bank_grant_row[k]    = '0;
      bank_grant_source[k] = '0;
      if (lane_grant[0] & (head_bank[0] == 4'(k))) begin
        bank_grant[k]        = 1'b1;
        bank_grant_row[k]    = head_host[0][11:4];
        bank_grant_source[k] = 2'd0;
      end
      if (lane_grant[1] & (head_bank[1] == 4'(k))) begin
        bank_grant[k]        = 1'b1;
        bank_grant_row[k]    = head_host[1][11:4];
        bank_grant_source[k] = 2'd1;
      end
      if (host_grant & (host_bank == 4'(k))) begin
        bank_grant[k]        = 1'b1;
        bank_grant_row[k]    = host_target[11:4];
        bank_grant_source[k] = 2'd2;
      end
    end
  end

  // ------------------------------------------------------------------------
  // banks
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [4:1]        track_valid;
    logic [4:1][7:0]   track_row;
    logic [4:1][1:0]   track_source;
    logic              snapshot_hit;
    logic              skip;
    logic              read;
    logic              merge_due;
    logic              drain;
    logic              buffer_dirty;
    logic [7:0]        buffer_row;
    host_record_t      buffer_record;
    logic              buffer_pending;
    logic [1:0]        buffer_source;
    host_record_t      buffer_data;
    host_record_t      fetch_record;
    logic              mem_ce;
    logic [7:0]        mem_addr;
    logic [127:0]      mem_rdata;
    logic              dirty_next;
    logic [7:0]        buffer_row_next;
    logic              block_next;
    logic              blocked;

    // Track slot t holds the access granted t cycles ago: 1 access, 2 bank
    // out, 3 select, 4 update.
    always_ff @(posedge clk_bank) begin
      if (rst) begin
        track_valid  <= '0;
        buffer_dirty <= 1'b0;
      end else begin
        track_valid <= {track_valid[3:1], bank_grant[k]};
        if (track_valid[4]) begin
          buffer_dirty <= 1'b1;
        end else if (drain) begin
          buffer_dirty <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk_bank) begin
      track_row    <= {track_row[3:1], bank_grant_row[k]};
      track_source <= {track_source[3:1], bank_grant_source[k]};
      snapshot_hit <= buffer_dirty & (buffer_row == track_row[1]);
    end

    // read unless the host was granted in the three cycles before
    assign skip = (track_valid[2] & (track_row[2] == track_row[1]))
                | (track_valid[3] & (track_row[3] == track_row[1]))
                | (track_valid[4] & (track_row[4] == track_row[1]));
    assign read = track_valid[1] & ~skip;

    // A dirty buffer writes in any cycle without a read, unless this cycle's
    // result merges into it. An eviction is such a write: the arbiter kept the
    // cycle free of reads.
    assign merge_due = track_valid[4] & (track_row[4] == buffer_row);
    assign drain     = buffer_dirty & ~read & ~merge_due;
    assign mem_ce    = read | drain;
    assign mem_addr  = drain ? buffer_row : track_row[1];

    sram_256x128 u_mem (
      .clk     (clk_bank),
      .scan_en (scan_en),
      .ce      (mem_ce),
      .we      (drain),
      .addr    (mem_addr),
      .wdata   (buffer_data),
      .rdata   (mem_rdata)
    );

    // Write buffer. A result enters the buffer at the edge that registers it,
    // but its data is copied from the result register one cycle later, so
    // that only registered data travels from the update units to the banks.
    // Until then the buffer reads through to the result register, which holds
    // the same record for that cycle.
    always_ff @(posedge clk_bank) begin
      if (rst) begin
        buffer_pending <= 1'b0;
      end else begin
        buffer_pending <= track_valid[4];
      end
    end

    always_comb begin
      buffer_data = buffer_record;
      if (buffer_pending) begin
        case (buffer_source)
          2'd0:    buffer_data = result_record[0];
          2'd1:    buffer_data = result_record[1];
          default: buffer_data = result_record[HOST];
        endcase
      end
    end

    always_ff @(posedge clk_bank) begin
      if (track_valid[4]) begin
        buffer_row    <= track_row[4];
        buffer_source <= track_source[4];
      end
      if (buffer_pending) begin
        buffer_record <= buffer_data;
      end
    end

    // The buffer is compared with the host in the access cycle, but its data is
    // taken a cycle later. In between it can only merge a newer result for the
    // same host or be written to the macro, because no grant is given before an
    // eviction, so the copy taken is never older.
    always_ff @(posedge clk_bank) begin
      if (track_valid[2]) begin
        fetch_record <= snapshot_hit ? buffer_data : host_record_t'(mem_rdata);
      end
    end

    assign bank_data[k] = fetch_record;

    // The access now in select registers its result at the end of the next
    // cycle. If the buffer will then be dirty for another host, that cycle is
    // an eviction and must be free of reads, so this cycle takes no grant.
    // The condition is formed a cycle ahead from the next state of the track
    // and the buffer, so the arbiter reads it from a register.
    assign dirty_next      = track_valid[4] | (buffer_dirty & ~drain);
    assign buffer_row_next = track_valid[4] ? track_row[4] : buffer_row;
    assign block_next      = track_valid[2]
                           & ((track_valid[3] & (track_row[3] != track_row[2]))
                              | (dirty_next & (buffer_row_next != track_row[2])));

    always_ff @(posedge clk_bank) begin
      if (rst) begin
        blocked <= 1'b0;
      end else begin
        blocked <= block_next;
      end
    end

    assign bank_block[k] = blocked;
  end

endmodule
