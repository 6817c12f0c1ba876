// Viola-HPR top-level testbench
`timescale 1ns/1ps

module viola_hpr_tb;

  import hpr_pkg::*;
  import hpr_model_pkg::*;
  import hpr_bench_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MAC_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_MAC_BASE_LO = 12'h010;
  localparam logic [11:0] REG_NOW = 12'h014;
  localparam logic [11:0] REG_DATA0 = 12'h020;
  localparam logic [11:0] REG_COMMAND = 12'h030;
  localparam logic [11:0] REG_REQ_COUNT0 = 12'h040;
  localparam logic [11:0] REG_RSP_COUNT0 = 12'h050;
  localparam logic [11:0] REG_MISS_COUNT = 12'h060;
  localparam logic [11:0] REG_UNEXPECTED_COUNT = 12'h064;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h068;
  localparam logic [31:0] ID_VALUE = 32'h4850_5231;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Reset lengths and port timing of the interface
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HOST_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT = 28;
  localparam int HOST_GRANT_BOUND_CLK = 40;
  localparam int HOST_GRANT_BOUND_HCLK = 8;

  // Scan shift. Every chain must be full before the power window opens. The
  // longest chain holds 988 flops, and the load leaves room for restitching.
  localparam int SHIFT_LOAD_CYCLES = 1100;
  localparam int SHIFT_WINDOW_CYCLES = 256;
  localparam real SHIFT_GRID_NS = 1000.0;

  // Run settings. The clock periods start at zero so that the clock
  // processes wait for them, even when a simulator fills variables at random.
  string test_name;
  int seed;
  real period_ns = 0.0;
  real hclk_period_ns = 0.0;
  real hclk_offset_ns = 0.0;
  real watchdog_ns = 0.0;

  // Clocks, low from the start so that no edge is seen at time 0
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] scan_clk = 4'b0000;
  bit clk_run;
  bit hclk_run;

  // Ports of the block
  logic rst_n;
  logic hresetn;
  logic [3:0] req_valid;
  logic [159:0] req_data [4];
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [255:0] rsp_data [4];
  logic [3:0] rsp_ready;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  viola_hpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .req3_ready(req_ready[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_ready(rsp_ready[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  bench_random stimulus_random;
  bench_random test_random;
  hpr_scoreboard scoreboard;
  bench_layout layout;
  traffic_generator generator;
  port_driver drivers [4];
  ready_pattern ready_patterns [4];
  bit auto_traffic [4];
  int offer_percent [4];
  bit measure_latency;
  bit check_outputs;
  bit check_ahb_outputs;
  bit check_reply_hold;
  // Ports are driven and judged only once a core reset has acted: before it
  // the block may start from any register state.
  bit ports_armed;
  longint cycle;
  longint hclk_cycle;
  longint taken_total;
  longint taken_port [4];
  longint held_port [4];
  bit log_ports;
  cycle_log accept_log [4];
  cycle_log reply_log [4];
  bit last_rsp_valid [4];
  bit last_rsp_taken [4];
  logic [255:0] last_rsp_data [4];
  logic [31:0] control_value;
  logic [127:0] staged_value;

  // Clock generation

  // Edges are placed on an absolute grid, so the mean period is exact
  // even though each delay rounds to the picosecond.
  initial begin : clock_core
    longint edges;
    edges = 0;
    wait (period_ns > 0.0);
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      if (clk_run || clk)
        clk = !clk;
    end
  end

  initial begin : clock_host
    longint edges;
    edges = 0;
    wait (hclk_period_ns > 0.0);
    #(hclk_offset_ns);
    forever begin
      edges++;
      #(hclk_offset_ns + edges * hclk_period_ns / 2.0 - $realtime);
      if (hclk_run || hclk)
        hclk = !hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Request drivers and reply monitors. All work is done at the falling
  // edge, where every output of the block is stable; a transfer seen there
  // happens at the next rising edge.
  always @(negedge clk) begin : port_cycle
    for (int p = 0; p < 4; p++) begin
      if (!ports_armed) begin
        req_valid[p] = 1'b0;
        rsp_ready[p] = 1'b0;
        continue;
      end
      // Requests
      if (drivers[p].taken) begin
        drivers[p].valid = 0;
        drivers[p].taken = 0;
      end
      if (!drivers[p].valid) begin
        if (drivers[p].waiting()) begin
          void'(drivers[p].load(cycle + 1));
        end else if (auto_traffic[p] && stimulus_random.chance(offer_percent[p])) begin
          drivers[p].current = generator.next();
          drivers[p].valid = 1;
          drivers[p].offered_cycle = cycle + 1;
        end
      end
      req_valid[p] = drivers[p].valid;
      req_data[p] = drivers[p].current;
      if (drivers[p].valid && req_ready[p] !== 1'b1)
        held_port[p]++;
      if (drivers[p].valid && req_ready[p] === 1'b1) begin
        drivers[p].taken = 1;
        void'(scoreboard.accept(p, drivers[p].current, cycle + 1));
        if (log_ports)
          accept_log[p].push(cycle + 1);
        taken_total++;
        taken_port[p]++;
      end

      // Replies
      rsp_ready[p] = ready_patterns[p].next(stimulus_random);
      if (check_reply_hold && last_rsp_valid[p] && !last_rsp_taken[p])
        if (rsp_valid[p] !== 1'b1 || rsp_data[p] !== last_rsp_data[p])
          bench_log::error($sformatf("reply port %0d dropped or changed a reply before it was taken (cycle %0d)", p, cycle));
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        if ($isunknown(rsp_data[p]))
          bench_log::error($sformatf("reply port %0d offers unknown bits: %h", p, rsp_data[p]));
        scoreboard.reply(p, rsp_data[p], cycle + 1, measure_latency);
        if (log_ports)
          reply_log[p].push(cycle + 1);
      end
      last_rsp_valid[p] = rsp_valid[p] === 1'b1;
      last_rsp_taken[p] = rsp_valid[p] === 1'b1 && rsp_ready[p];
      last_rsp_data[p] = rsp_data[p];
    end

    if (check_outputs && $isunknown({req_ready, rsp_valid}))
      bench_log::error($sformatf("unknown valid or ready output at cycle %0d: req_ready %b rsp_valid %b", cycle, req_ready, rsp_valid));
  end

  always @(negedge hclk)
    if (check_ahb_outputs && $isunknown({ahb_hreadyout, ahb_hresp}))
      bench_log::error($sformatf("unknown AHB response at hclk cycle %0d: hreadyout %b hresp %b", hclk_cycle, ahb_hreadyout, ahb_hresp));

  // Error log and end of run

  task automatic finish_run();
    $display("%s: %0d replies and %0d software host accesses checked", test_name, scoreboard.replies_checked,
             scoreboard.software_checked);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s (seed %0d)", bench_log::errors, test_name, seed);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    bench_log::error($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  function automatic int clk_cycles(realtime span_ns);
    return int'($ceil(span_ns / period_ns));
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // AHB master

  // One sequence of up to eight transfers, pipelined as AHB-Lite allows
  localparam int AHB_MAX = 8;
  bit ahb_op_write [AHB_MAX];
  logic [31:0] ahb_op_addr [AHB_MAX];
  logic [31:0] ahb_op_wdata [AHB_MAX];
  logic [2:0] ahb_op_size [AHB_MAX];
  logic [31:0] ahb_res_rdata [AHB_MAX];
  bit ahb_res_error [AHB_MAX];
  bit ahb_res_done [AHB_MAX];
  int ahb_res_waits [AHB_MAX];
  realtime ahb_res_start [AHB_MAX];
  realtime ahb_res_end [AHB_MAX];
  bit ahb_aborted;
  bit ahb_busy;
  logic [19:0] ahb_upper;

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_execute(int count);
    int next_address;
    int data_index;
    bit address_taken;
    bit data_done;
    bit error_cycle_seen;
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    ahb_aborted = 0;
    for (int i = 0; i < AHB_MAX; i++) begin
      ahb_res_done[i] = 0;
      ahb_res_error[i] = 0;
      ahb_res_waits[i] = 0;
      ahb_res_rdata[i] = '0;
    end
    @(negedge hclk);
    next_address = 0;
    data_index = -1;
    data_done = 0;
    error_cycle_seen = 0;
    forever begin
      // Write data stays on the bus for a data phase that a reset cuts short
      if (data_index >= 0)
        ahb_hwdata = ahb_op_wdata[data_index];
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1;
        break;
      end

      if (next_address < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = ahb_op_addr[next_address];
        ahb_htrans = (next_address > 0 && ahb_op_addr[next_address] == ahb_op_addr[next_address - 1] + 32'd4) ?
                     HTRANS_SEQ : HTRANS_NONSEQ;
        ahb_hwrite = ahb_op_write[next_address];
        ahb_hsize = ahb_op_size[next_address];
        ahb_hburst = (count > 1) ? 3'd1 : 3'd0;
      end else begin
        ahb_drive_idle();
      end

      // What the coming rising edge does
      ahb_hready = (data_index >= 0) ? (ahb_hreadyout === 1'b1) : 1'b1;
      if (data_index >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          ahb_res_rdata[data_index] = ahb_hrdata;
          ahb_res_error[data_index] = ahb_hresp === 1'b1;
          ahb_res_end[data_index] = $realtime + hclk_period_ns / 2.0;
          ahb_res_done[data_index] = 1;
          if (ahb_hresp === 1'b1 && !error_cycle_seen)
            bench_log::error($sformatf("AHB ERROR at %08h without its first cycle (hreadyout low, hresp high)", ahb_op_addr[data_index]));
          data_done = 1;
        end else begin
          ahb_res_waits[data_index]++;
          error_cycle_seen = ahb_hresp === 1'b1;
        end
      end
      address_taken = ahb_hready && next_address < count;

      @(negedge hclk);
      if (data_done) begin
        data_index = -1;
        data_done = 0;
        error_cycle_seen = 0;
      end
      if (address_taken) begin
        ahb_res_start[next_address] = $realtime - hclk_period_ns / 2.0;
        data_index = next_address;
        next_address++;
      end
      if (next_address >= count && data_index < 0)
        break;
    end
    ahb_drive_idle();
    ahb_hready = 1'b1;
    ahb_busy = 0;
  endtask

  function automatic logic [31:0] ahb_address(logic [11:0] offset);
    return {ahb_upper, offset};
  endfunction

  task automatic ahb_single(bit write, logic [11:0] offset, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    ahb_op_write[0] = write;
    ahb_op_addr[0] = ahb_address(offset);
    ahb_op_wdata[0] = wdata;
    ahb_op_size[0] = size;
    ahb_execute(1);
    rdata = ahb_res_rdata[0];
    error = ahb_res_error[0] || ahb_aborted;
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_single(1, offset, data, 3'd2, unused, error);
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] data, output bit error);
    ahb_single(0, offset, '0, 3'd2, data, error);
  endtask

  task automatic reg_write_ok(logic [11:0] offset, logic [31:0] data);
    bit error;
    reg_write(offset, data, error);
    if (error)
      bench_log::error($sformatf("AHB write of %08h to %03h ended with ERROR", data, offset));
  endtask

  task automatic reg_read_ok(logic [11:0] offset, output logic [31:0] data);
    bit error;
    reg_read(offset, data, error);
    if (error)
      bench_log::error($sformatf("AHB read of %03h ended with ERROR", offset));
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_ok(offset, data);
    if (data !== expected)
      bench_log::error($sformatf("%s: register %03h reads %08h, expected %08h", what, offset, data, expected));
  endtask

  // Staging words in one burst
  task automatic stage_write(logic [127:0] data, int words);
    for (int i = 0; i < words; i++) begin
      ahb_op_write[i] = 1;
      ahb_op_addr[i] = ahb_address(REG_DATA0 + 12'(4 * i));
      ahb_op_wdata[i] = data[32 * i +: 32];
      ahb_op_size[i] = 3'd2;
    end
    ahb_execute(words);
    for (int i = 0; i < words; i++)
      if (ahb_res_error[i])
        bench_log::error($sformatf("AHB write of DATA%0d ended with ERROR", i));
  endtask

  task automatic stage_read(output logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      ahb_op_write[i] = 0;
      ahb_op_addr[i] = ahb_address(REG_DATA0 + 12'(4 * i));
      ahb_op_size[i] = 3'd2;
    end
    ahb_execute(4);
    for (int i = 0; i < 4; i++) begin
      data[32 * i +: 32] = ahb_res_rdata[i];
      if (ahb_res_error[i])
        bench_log::error($sformatf("AHB read of DATA%0d ended with ERROR", i));
    end
  endtask

  function automatic logic [31:0] command_word(logic [3:0] target, bit write, int index);
    return {target, 3'b000, write, 12'h000, 12'(index)};
  endfunction

  // One COMMAND transfer; returns its length from address phase to completion
  task automatic command(logic [3:0] target, bit write, int index, output bit error, output realtime span_ns);
    logic [31:0] unused;
    ahb_single(1, REG_COMMAND, command_word(target, write, index), 3'd2, unused, error);
    span_ns = ahb_res_end[0] - ahb_res_start[0];
  endtask

  // Control register

  task automatic write_control(bit stop, int tick_shift, bit clear = 0);
    control_value = {19'd0, 5'(tick_shift), 6'd0, clear, stop};
    reg_write_ok(REG_CONTROL, control_value);
    control_value[1] = 1'b0;
  endtask

  task automatic set_stop(bit stop);
    write_control(stop, int'(control_value[12:8]));
  endtask

  task automatic wait_idle(int limit_hclk = 2000);
    logic [31:0] status;
    for (int i = 0; i < limit_hclk; i++) begin
      reg_read_ok(REG_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    bench_log::error("STATUS.IDLE did not rise after STOP");
  endtask

  task automatic set_mac_base(logic [47:0] mac);
    reg_write_ok(REG_MAC_BASE_HI, mac[47:16]);
    reg_write_ok(REG_MAC_BASE_LO, {28'd0, mac[15:12]});
    scoreboard.mac_base = {mac[47:12], 12'd0};
  endtask

  // NOW is only known once the write has reached the core, that is when it completes
  task automatic set_now(logic [31:0] value);
    scoreboard.now_known = 0;
    reg_write_ok(REG_NOW, value);
    scoreboard.now = value;
    scoreboard.now_known = control_value[12:8] == 5'd31;
  endtask

  // Tables

  task automatic table_write(logic [3:0] target, int index, logic [127:0] data, output bit error);
    realtime span;
    stage_write(data, (target == TGT_RANGE || target == TGT_HOST) ? 4 : 2);
    command(target, 1, index, error, span);
  endtask

  task automatic table_read(logic [3:0] target, int index, output logic [127:0] data, output bit error);
    realtime span;
    command(target, 0, index, error, span);
    if (!error)
      stage_read(data);
    else
      data = '0;
  endtask

  function automatic void tree_position(logic [3:0] target, int index, output int heap);
    case (target)
      TGT_TREE_KEY: heap = index;
      TGT_LEVEL5: heap = 31 + index;
      TGT_LEVEL6: heap = 63 + index;
      default: heap = 127 + index;
    endcase
  endfunction

  task automatic load_key(logic [3:0] target, int index);
    int heap;
    bit error;
    tree_position(target, index, heap);
    table_write(target, index, {64'd0, scoreboard.tables.tree_key[heap]}, error);
    if (error)
      bench_log::error($sformatf("tree write target %0d index %0d ended with ERROR", target, index));
    scoreboard.tables.tree_loaded[heap] = 1;
  endtask

  task automatic load_range(int r);
    bit error;
    table_write(TGT_RANGE, r, scoreboard.tables.ranges[r], error);
    if (error)
      bench_log::error($sformatf("range write %0d ended with ERROR", r));
    scoreboard.tables.range_loaded[r] = 1;
  endtask

  // Every entry that a used key can reach; the lanes must be stopped and idle
  task automatic load_tables();
    for (int node = 0; node < 31; node++)
      load_key(TGT_TREE_KEY, node);
    for (int level = 5; level < 8; level++)
      for (int node = 0; node < (1 << level); node++)
        if (layout.tree_entry_needed(level, node))
          load_key(4'(level - 4), node);
    for (int r = 0; r < layout.used_ranges; r++)
      load_range(r);
  endtask

  // Read back every loaded entry
  task automatic check_tables(string when);
    logic [127:0] data;
    logic [127:0] expected;
    bit error;
    int heap;
    for (int level = 0; level < 8; level++)
      for (int node = 0; node < (1 << level); node++) begin
        heap = hpr_tables::heap_index(level, node);
        if (!scoreboard.tables.tree_loaded[heap])
          continue;
        if (level <= 4)
          table_read(TGT_TREE_KEY, heap, data, error);
        else
          table_read(4'(level - 4), node, data, error);
        expected = {64'd0, scoreboard.tables.tree_key[heap]};
        if (error || data !== expected)
          bench_log::error($sformatf("%s: tree level %0d node %0d reads %h (error %0d), expected %h",
                                     when, level, node, data, error, expected));
      end
    for (int r = 0; r < 256; r++) begin
      if (!scoreboard.tables.range_loaded[r])
        continue;
      table_read(TGT_RANGE, r, data, error);
      if (error || data !== 128'(scoreboard.tables.ranges[r]))
        bench_log::error($sformatf("%s: range %0d reads %h (error %0d), expected %h",
                                   when, r, data, error, scoreboard.tables.ranges[r]));
    end
  endtask

  // Host records, through the ordering checker

  task automatic host_write(int host, host_record_t record, output realtime span_ns);
    bench_request access;
    bit error;
    stage_write(record, 4);
    access = scoreboard.software_start(host, 1, record, cycle);
    command(TGT_HOST, 1, host, error, span_ns);
    if (ahb_aborted) begin
      scoreboard.software_abandon();
      return;
    end
    if (error)
      bench_log::error($sformatf("host write %0d ended with ERROR", host));
    scoreboard.software_done(access, error, '0, cycle);
  endtask

  task automatic host_read(int host, output host_record_t record, output realtime span_ns);
    bench_request access;
    bit error;
    logic [127:0] data;
    longint done_cycle;
    access = scoreboard.software_start(host, 0, '0, cycle);
    command(TGT_HOST, 0, host, error, span_ns);
    done_cycle = cycle;
    if (ahb_aborted) begin
      scoreboard.software_abandon();
      record = '0;
      return;
    end
    if (error) begin
      bench_log::error($sformatf("host read %0d ended with ERROR", host));
      scoreboard.software_done(access, 1, '0, done_cycle);
      record = '0;
      return;
    end
    stage_read(data);
    record = data;
    scoreboard.software_done(access, 0, record, done_cycle);
  endtask

  task automatic write_host(int host, host_record_t record);
    realtime span;
    host_write(host, record, span);
  endtask

  task automatic check_host(int host);
    host_record_t record;
    realtime span;
    host_read(host, record, span);
  endtask

  function automatic host_record_t random_record(bench_random random);
    host_record_t record;
    record.gw_mac = random.mac();
    record.lease = random.next32();
    record.xid = random.next32();
    record.enabled = 1'b1;
    record.dhcp = 3'(random.range(0, 7));
    record.nbr = 2'(random.range(0, 3));
    record.seq = 10'(random.next32());
    return record;
  endfunction

  // Counters

  task automatic check_counters(string when);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read_ok(REG_REQ_COUNT0 + 12'(4 * p), value);
      if (value !== scoreboard.counters.requests[p])
        bench_log::error($sformatf("%s: REQ_COUNT%0d is %0d, expected %0d", when, p, value, scoreboard.counters.requests[p]));
      reg_read_ok(REG_RSP_COUNT0 + 12'(4 * p), value);
      if (value !== scoreboard.counters.replies[p])
        bench_log::error($sformatf("%s: RSP_COUNT%0d is %0d, expected %0d", when, p, value, scoreboard.counters.replies[p]));
    end
    reg_read_ok(REG_MISS_COUNT, value);
    if (value !== scoreboard.counters.misses)
      bench_log::error($sformatf("%s: MISS_COUNT is %0d, expected %0d", when, value, scoreboard.counters.misses));
    reg_read_ok(REG_UNEXPECTED_COUNT, value);
    if (value !== scoreboard.counters.unexpected)
      bench_log::error($sformatf("%s: UNEXPECTED_COUNT is %0d, expected %0d", when, value, scoreboard.counters.unexpected));
  endtask

  // Traffic control

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++)
      auto_traffic[p] = 0;
  endtask

  task automatic start_traffic(int percent);
    for (int p = 0; p < 4; p++) begin
      offer_percent[p] = percent;
      auto_traffic[p] = 1;
    end
  endtask

  task automatic all_ready();
    for (int p = 0; p < 4; p++)
      ready_patterns[p].set(READY_ALWAYS);
  endtask

  // Waits until every request has been offered, taken and answered
  task automatic drain(int limit_cycles = 20000);
    stop_traffic();
    all_ready();
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge clk);
      if (drivers[0].idle() && drivers[1].idle() && drivers[2].idle() && drivers[3].idle() &&
          scoreboard.outstanding() == 0)
        return;
    end
    bench_log::error($sformatf("%0d replies still missing after %0d cycles", scoreboard.outstanding(), limit_cycles));
  endtask

  // Waits for every reply of the requests taken so far; requests still offered may wait
  task automatic wait_replies(int limit_cycles = 20000);
    stop_traffic();
    all_ready();
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge clk);
      if (scoreboard.outstanding() == 0)
        return;
    end
    bench_log::error($sformatf("%0d replies still missing after %0d cycles", scoreboard.outstanding(), limit_cycles));
  endtask

  // Resets

  // Both resets, then the staged configuration. Each pin falls at an odd point of its clock.
  task automatic pulse_both_resets(int core_cycles = CORE_RESET_CYCLES, int host_cycles = HOST_RESET_CYCLES);
    realtime core_end;
    realtime host_end;
    bit hold_check;
    hold_check = check_reply_hold;
    check_reply_hold = 0;
    @(negedge clk);
    #(period_ns * test_random.range(5, 45) / 100.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_end = $realtime + core_cycles * period_ns;
    host_end = $realtime + host_cycles * hclk_period_ns;
    fork
      begin
        #(core_end - $realtime);
        rst_n = 1'b1;
        ports_armed = 1;
        scoreboard.core_reset();
      end
      begin
        #(host_end - $realtime);
        hresetn = 1'b1;
      end
    join
    scoreboard.software_abandon();
    wait_clk(6);
    wait_hclk(6);
    check_reply_hold = hold_check;
  endtask

  // Start of every run: resets, clock settings, tables
  task automatic bring_up(bit tables = 1);
    wait_clk(3);
    pulse_both_resets(24, 12);
    check_outputs = 1;
    check_ahb_outputs = 1;
    check_reply_hold = 1;
    write_control(1, 31);
    set_mac_base({36'h02A_1B2C_3D4, 12'h000} | {32'd0, 4'(test_random.range(0, 15)), 12'd0});
    set_now(32'h1000_0000);
    if (tables) begin
      wait_idle();
      load_tables();
      set_stop(0);
    end
  endtask

  // Setup of every run

  initial begin : main
    int hclk_phase_ps;
    test_name = "protocol";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6897;

    // hclk runs at 2.0 ns with a phase that moves with the seed
    hclk_phase_ps = 137 + int'((longint'(seed) * 7919 + test_name.len() * 104729) % 1861);
    hclk_offset_ns = hclk_phase_ps / 1000.0;
    hclk_period_ns = 2.0;

    stimulus_random = new(longint'(seed) * 3 + 1);
    test_random = new(longint'(seed) * 5 + 2);
    scoreboard = new();
    layout = new(scoreboard.tables);
    layout.build(test_random);
    generator = new(stimulus_random, layout, scoreboard);
    for (int p = 0; p < 4; p++) begin
      drivers[p] = new();
      ready_patterns[p] = new();
      accept_log[p] = new();
      reply_log[p] = new();
      auto_traffic[p] = 0;
      offer_percent[p] = 100;
      taken_port[p] = 0;
      held_port[p] = 0;
      last_rsp_valid[p] = 0;
      last_rsp_taken[p] = 0;
      last_rsp_data[p] = '0;
      req_valid[p] = 1'b0;
      req_data[p] = '0;
    end
    rsp_ready = 4'b0000;
    ports_armed = 0;
    cycle = 0;
    hclk_cycle = 0;
    taken_total = 0;
    measure_latency = 0;
    log_ports = 0;
    check_outputs = 0;
    check_ahb_outputs = 0;
    check_reply_hold = 0;
    control_value = '0;
    clk_run = 1;
    hclk_run = 1;
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_busy = 0;
    ahb_upper = '0;
    ahb_hwdata = '0;
    ahb_haddr = '0;
    ahb_hready = 1'b1;
    ahb_drive_idle();

    $display("run %s seed %0d: clk %0.4f ns, hclk %0.1f ns from %0.3f ns", test_name, seed, period_ns,
             hclk_period_ns, hclk_offset_ns);
    watchdog_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    case (test_name)
      "protocol": run_protocol();
      "random": run_random();
      "collide": run_collide();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      "workload": run_workload();
      "latency": run_latency();
      "shift": run_shift();
      "tree": run_tree();
      "xcheck": run_xcheck();
      default: bench_log::error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  `include "viola_hpr_tb_runs.svh"

endmodule
