// Runs of the Viola-HPR testbench, included in viola_hpr_tb

  // Shared stimulus

  function automatic request_t make_request(logic [3:0] opcode, logic [63:0] key, logic [31:0] xid,
                                            logic [11:0] param);
    request_t desc;
    desc.opcode = opcode;
    desc.key = key;
    desc.sender_mac = test_random.mac();
    desc.xid = xid;
    desc.param = param;
    return desc;
  endfunction

  // Keys that every layout answers with a miss
  task automatic set_miss_keys();
    generator.miss_keys.delete();
    generator.miss_keys.push_back(64'd0);
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 0, 0) - 64'd1);
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 0, 5));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 0, 6));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 0, 64));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 1, 64));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 3, 1));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 4, 3));
    generator.miss_keys.push_back(bench_layout::ipv4_key(12'h000, 10, 0, 7, 0));
    generator.miss_keys.push_back({12'h003, 52'h1_2345_6789_0008});
    generator.miss_keys.push_back({12'h006, 52'h4_0000_0000_0000});
    generator.miss_keys.push_back({12'h100, 52'h5});
    generator.miss_keys.push_back({12'hFFE, 52'hF_FFFF_FFFF_FF10});
    generator.miss_keys.push_back({12'hFFF, 52'hF_FFFF_FFFF_FFFE});
  endtask

  function automatic void host_range(ref int list [$], input int first, input int count);
    for (int h = first; h < first + count; h++)
      list.push_back(h);
  endfunction

  task automatic write_hosts(int list [$]);
    foreach (list[i])
      write_host(list[i], random_record(test_random));
  endtask

  task automatic check_hosts(int list [$]);
    foreach (list[i])
      check_host(list[i]);
  endtask

  // Realistic mix of the workload: mostly requests that send
  function automatic logic [3:0] workload_opcode(bench_random random);
    int roll;
    roll = random.range(0, 99);
    if (roll < 22) return OP_ARP_REQUEST;
    if (roll < 38) return OP_NS;
    if (roll < 62) return OP_ECHO_REQUEST;
    if (roll < 72) return OP_LEASE_TICK;
    if (roll < 77) return OP_ARP_REPLY;
    if (roll < 82) return OP_NA;
    if (roll < 89) return OP_DHCP_OFFER;
    if (roll < 94) return OP_DHCP_ACK;
    if (roll < 98) return OP_DHCP_NAK;
    return 4'hC;
  endfunction

  task automatic expect_all_rows();
    for (int row = 0; row < ROW_COUNT; row++)
      if (scoreboard.row_hits[row] == 0)
        bench_log::error($sformatf("bench: update row '%s' was never exercised", row_name(update_row_e'(row))));
  endtask

  // Steps of a dependent sequence on one port, with xids that follow the record
  typedef enum int {XID_MATCH, XID_OTHER, XID_RANDOM, XID_GIVEN} xid_choice_e;

  task automatic push_step(int port, int host, ref host_record_t record, input logic [3:0] opcode,
                           input xid_choice_e choice, input logic [11:0] param, input logic [31:0] given = '0);
    request_t desc;
    host_record_t next;
    logic [3:0] action;
    logic [3:0] template_id;
    logic [31:0] xid;
    case (choice)
      XID_MATCH: xid = record.xid;
      XID_OTHER: xid = record.xid ^ 32'h0000_5A00;
      XID_GIVEN: xid = given;
      default: xid = test_random.next32();
    endcase
    desc = make_request(opcode, layout.key_of(host), xid, param);
    drivers[port].push(desc);
    void'(protocol_update(record, desc, scoreboard.now, next, action, template_id));
    record = next;
  endtask

  // Run protocol: every row of the update table, the range rules and the checksum

  task automatic run_protocol();
    int hosts [$];
    host_record_t records [$];
    request_t requests [$];
    host_record_t record;
    int host;
    int port;
    logic [3:0] opcodes [$];
    logic [31:0] now_value;
    logic [31:0] lease_offsets [6];
    logic [63:0] keys [$];
    int key_hosts [$];

    bring_up();
    set_miss_keys();
    now_value = scoreboard.now;

    // Worked example of the checksum: the eight words sum to 0x1E9F
    if (reply_checksum(64'h0000_0000_0A00_0005, 32'h0000_1234, 10'd1, 48'h0200_0000_0065) !== 16'hE160)
      bench_log::error("model: checksum of the worked example is not 0xE160");

    // One host for each single-request case
    host = 256;
    opcodes = '{OP_ARP_REQUEST, OP_NS, OP_ARP_REPLY, OP_NA};
    foreach (opcodes[i])
      for (int nbr = 0; nbr < 4; nbr++) begin
        record = random_record(test_random);
        record.nbr = 2'(nbr);
        hosts.push_back(host++);
        records.push_back(record);
        requests.push_back(make_request(opcodes[i], '0, test_random.next32(), 12'(test_random.next32())));
      end
    opcodes = '{OP_DHCP_OFFER, OP_DHCP_ACK, OP_DHCP_NAK};
    foreach (opcodes[i])
      for (int dhcp = 0; dhcp < 8; dhcp++)
        for (int match = 0; match < 2; match++) begin
          record = random_record(test_random);
          record.dhcp = 3'(dhcp);
          hosts.push_back(host++);
          records.push_back(record);
          requests.push_back(make_request(opcodes[i], '0, match ? record.xid : record.xid + 32'h100,
                                          12'(test_random.next32())));
        end
    for (int i = 0; i < 3; i++) begin
      record = random_record(test_random);
      if (i == 0)
        record.seq = 10'd1023;
      hosts.push_back(host++);
      records.push_back(record);
      requests.push_back(make_request(OP_ECHO_REQUEST, '0, test_random.next32(), 12'(test_random.next32())));
    end
    foreach (opcodes[i]) begin
      record = random_record(test_random);
      record.xid = 32'hFFFF_FFFF;
      record.dhcp = DHCP_REQUESTING;
      hosts.push_back(host++);
      records.push_back(record);
      requests.push_back(make_request(opcodes[i], '0, 32'hFFFF_FFFF, 12'hFFF));
    end

    // Lease ticks in every DHCP state, and the edges of the signed expiry test
    for (int dhcp = 0; dhcp < 8; dhcp++) begin
      record = random_record(test_random);
      record.dhcp = 3'(dhcp);
      if (dhcp == 0)
        record.xid = 32'hFFFF_FFFF;
      hosts.push_back(host++);
      records.push_back(record);
      requests.push_back(make_request(OP_LEASE_TICK, '0, test_random.next32(), 12'(test_random.next32())));
    end
    lease_offsets = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001};
    foreach (lease_offsets[i]) begin
      record = random_record(test_random);
      record.dhcp = DHCP_BOUND;
      record.lease = now_value + lease_offsets[i];
      hosts.push_back(host++);
      records.push_back(record);
      requests.push_back(make_request(OP_LEASE_TICK, '0, test_random.next32(), 12'(test_random.next32())));
    end

    // Codes outside the table
    opcodes = '{4'h0, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    foreach (opcodes[i]) begin
      hosts.push_back(host++);
      records.push_back(random_record(test_random));
      requests.push_back(make_request(opcodes[i], '0, test_random.next32(), 12'(test_random.next32())));
    end

    // Disabled hosts miss and keep their record
    opcodes = '{OP_ARP_REQUEST, OP_LEASE_TICK, OP_ECHO_REQUEST, OP_NA};
    foreach (opcodes[i]) begin
      record = random_record(test_random);
      record.enabled = 1'b0;
      record.nbr = NBR_INCOMPLETE;
      hosts.push_back(host++);
      records.push_back(record);
      requests.push_back(make_request(opcodes[i], '0, test_random.next32(), 12'(test_random.next32())));
    end

    foreach (hosts[i])
      write_host(hosts[i], records[i]);
    port = 0;
    foreach (hosts[i]) begin
      requests[i].key = layout.key_of(hosts[i]);
      drivers[port].push(requests[i]);
      port = (port + 1) % 4;
    end
    drain();
    check_hosts(hosts);

    // Keys through every kind of range, the strided one included
    keys = '{bench_layout::ipv4_key(12'h000, 10, 0, 0, 0), bench_layout::ipv4_key(12'h000, 10, 0, 0, 4),
             bench_layout::ipv4_key(12'h000, 10, 0, 0, 60), bench_layout::ipv4_key(12'h000, 10, 0, 5, 7),
             bench_layout::ipv4_key(12'h000, 10, 0, 5, 8), {12'h007, 52'h8_0000_0000_FFFE},
             {12'h005, 52'h0_0300_0000_0000}, {12'h006, 52'h8_0000_0000_0000}, {12'h800, 52'h5},
             {12'hA00, 52'h8}, {12'hFFE, 52'hF_FFFF_FFFF_FF0F}, {12'h003, 52'h1_2345_6789_0030},
             {12'h003, 52'h1_2345_6789_13F0}, {12'h012, 52'h0_0000_C0A8_000F},
             bench_layout::ipv4_key(12'h000, 10, 0, 3, 126), bench_layout::ipv4_key(12'h000, 10, 0, 6, 248)};
    key_hosts = '{100, 101, 115, 4095, 0, 3998, 2051, 2101, 3505, 3566, 3615, 1027, 1151, 2359, 191, 223};
    foreach (key_hosts[i])
      write_host(key_hosts[i], random_record(test_random));
    foreach (keys[i]) begin
      logic [11:0] found;
      bit known;
      if (!scoreboard.tables.lookup(keys[i], found, known) || found != 12'(key_hosts[i]))
        bench_log::error($sformatf("bench: key %016h does not reach host %0d in the model", keys[i], key_hosts[i]));
      drivers[i % 4].push(make_request(OP_ECHO_REQUEST, keys[i], test_random.next32(), 12'(i)));
      drivers[(i + 1) % 4].push(make_request(OP_ARP_REQUEST, keys[i], test_random.next32(), 12'(i)));
    end

    // Misses: below the lowest base, past a count, between hosts, invalid ranges
    foreach (generator.miss_keys[i])
      drivers[i % 4].push(make_request(4'(1 + i % 9), generator.miss_keys[i], test_random.next32(),
                                       12'(test_random.next32())));
    drain();
    check_hosts(key_hosts);

    // A whole DHCP exchange back to back on one port, then the lease runs out
    host = 400;
    record = random_record(test_random);
    record.dhcp = DHCP_INIT;
    record.nbr = NBR_INCOMPLETE;
    write_host(host, record);
    push_step(0, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_DHCP_OFFER, XID_OTHER, 12'h0);
    push_step(0, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(0, host, record, OP_DHCP_ACK, XID_OTHER, 12'h040);
    push_step(0, host, record, OP_DHCP_ACK, XID_MATCH, 12'h040);
    push_step(0, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_DHCP_ACK, XID_MATCH, 12'h040);
    push_step(0, host, record, OP_NA, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_NA, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_ARP_REPLY, XID_RANDOM, 12'h0);
    drain();
    check_host(host);

    set_now(now_value + 32'h40);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(2, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_DHCP_NAK, XID_OTHER, 12'h0);
    push_step(2, host, record, OP_DHCP_NAK, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(2, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(2, host, record, OP_DHCP_ACK, XID_MATCH, 12'h000);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    drain();
    check_host(host);

    // A lease that wraps past 2^32 is not expired
    set_now(32'hFFFF_FFF0);
    host = 401;
    record = random_record(test_random);
    record.dhcp = DHCP_REQUESTING;
    write_host(host, record);
    push_step(1, host, record, OP_DHCP_ACK, XID_MATCH, 12'h100);
    push_step(1, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    drain();
    set_now(32'h0000_00EF);
    push_step(3, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    drain();
    set_now(32'h0000_00F0);
    push_step(3, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    drain();
    check_host(host);

    unexpected_sequences();
    software_write_race();
    expect_all_rows();
    check_counters("after the protocol cases");
  endtask

  // Copies and late answers that real peers send, each dropped as unexpected.
  // Software changes to the record come between the steps, after a drain.
  task automatic software_change(int host, ref host_record_t record);
    drain();
    write_host(host, record);
  endtask

  task automatic unexpected_sequences();
    host_record_t record;
    logic [31:0] first_xid;
    int host;

    // OFFER after software restarted DHCP
    host = 410;
    record = random_record(test_random);
    record.dhcp = DHCP_INIT;
    write_host(host, record);
    push_step(0, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    first_xid = record.xid;
    record.dhcp = DHCP_INIT;
    software_change(host, record);
    push_step(0, host, record, OP_DHCP_OFFER, XID_GIVEN, 12'h0, first_xid);

    // OFFER with an earlier xid while selecting, then a second OFFER and ACK of one exchange
    host = 411;
    record = random_record(test_random);
    record.dhcp = DHCP_INIT;
    write_host(host, record);
    push_step(1, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    first_xid = record.xid;
    push_step(1, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(1, host, record, OP_DHCP_NAK, XID_MATCH, 12'h0);
    push_step(1, host, record, OP_DHCP_OFFER, XID_GIVEN, 12'h0, first_xid);
    push_step(1, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(1, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(1, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(1, host, record, OP_DHCP_ACK, XID_MATCH, 12'h200);
    push_step(1, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(1, host, record, OP_DHCP_ACK, XID_MATCH, 12'h200);
    push_step(1, host, record, OP_DHCP_NAK, XID_MATCH, 12'h0);

    // ACK and NAK of an earlier exchange
    host = 412;
    record = random_record(test_random);
    record.dhcp = DHCP_INIT;
    write_host(host, record);
    push_step(2, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    first_xid = record.xid;
    push_step(2, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_DHCP_NAK, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_DHCP_ACK, XID_GIVEN, 12'h0, first_xid);
    push_step(2, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(2, host, record, OP_DHCP_ACK, XID_GIVEN, 12'h0, first_xid);
    push_step(2, host, record, OP_DHCP_NAK, XID_GIVEN, 12'h0, first_xid);

    // ACK and NAK with a matching xid after software restarted DHCP
    host = 413;
    record = random_record(test_random);
    record.dhcp = DHCP_INIT;
    write_host(host, record);
    push_step(3, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    push_step(3, host, record, OP_DHCP_OFFER, XID_MATCH, 12'h0);
    push_step(3, host, record, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    record.dhcp = DHCP_INIT;
    software_change(host, record);
    push_step(3, host, record, OP_DHCP_ACK, XID_MATCH, 12'h0);
    push_step(3, host, record, OP_DHCP_NAK, XID_MATCH, 12'h0);

    // Neighbor replies for an entry already reachable, aged or flushed
    host = 414;
    record = random_record(test_random);
    record.nbr = NBR_INCOMPLETE;
    write_host(host, record);
    push_step(0, host, record, OP_ARP_REPLY, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_ARP_REPLY, XID_RANDOM, 12'h0);
    record.nbr = NBR_INCOMPLETE;
    software_change(host, record);
    push_step(0, host, record, OP_NA, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_NA, XID_RANDOM, 12'h0);
    record.nbr = NBR_STALE;
    software_change(host, record);
    push_step(0, host, record, OP_ARP_REPLY, XID_RANDOM, 12'h0);
    record.nbr = NBR_INCOMPLETE;
    software_change(host, record);
    record.nbr = NBR_NONE;
    software_change(host, record);
    push_step(0, host, record, OP_ARP_REPLY, XID_RANDOM, 12'h0);
    push_step(0, host, record, OP_NA, XID_RANDOM, 12'h0);
    drain();
    for (int h = 410; h <= 414; h++)
      check_host(h);
  endtask

  // Read, modify and write by software around a peer's update: the write
  // replaces the whole record and undoes the update, as specified
  task automatic software_write_race();
    host_record_t record;
    host_record_t seen;
    realtime span;
    int host;

    // Incomplete set by software over a reachable entry
    host = 415;
    record = random_record(test_random);
    record.nbr = NBR_NONE;
    write_host(host, record);
    host_read(host, seen, span);
    push_step(0, host, record, OP_ARP_REQUEST, XID_RANDOM, 12'h0);
    drain();
    seen.nbr = NBR_INCOMPLETE;
    write_host(host, seen);
    check_host(host);

    // A lease granted between the read and the write is lost, and the next
    // tick retransmits the DHCP request
    host = 416;
    record = random_record(test_random);
    record.dhcp = DHCP_REQUESTING;
    write_host(host, record);
    host_read(host, seen, span);
    push_step(1, host, record, OP_DHCP_ACK, XID_MATCH, 12'h080);
    drain();
    write_host(host, seen);
    push_step(1, host, seen, OP_LEASE_TICK, XID_RANDOM, 12'h0);
    drain();
    check_host(host);
  endtask

  // Run random: mixed traffic on all ports with random reply stalls

  task automatic random_ready(int p);
    case (test_random.range(0, 3))
      0: ready_patterns[p].set(READY_ALWAYS);
      1: ready_patterns[p].set(READY_RANDOM, test_random.range(20, 90));
      2: ready_patterns[p].set(READY_STALLS, 50, 1, 6, 1, 6);
      default: ready_patterns[p].set(READY_STALLS, 50, 10, 60, 5, 40);
    endcase
  endtask

  task automatic run_random();
    int hosts [$];
    int phases;
    bring_up();
    set_miss_keys();
    host_range(hosts, 0, 64);
    host_range(hosts, 100, 16);
    host_range(hosts, 1024, 8);
    host_range(hosts, 3500, 8);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    phases = 8;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      for (int p = 0; p < 4; p++) begin
        offer_percent[p] = test_random.range(20, 100);
        auto_traffic[p] = 1;
        random_ready(p);
      end
      wait_clk(500);
    end
    drain();
    check_hosts(hosts);
    check_counters("after random traffic");
  endtask

  // Run collide: requests for one host close together, in one lane and across lanes

  function automatic logic [3:0] collide_opcode(bench_random random);
    int roll;
    roll = random.range(0, 9);
    case (roll)
      0, 1, 2: return OP_ECHO_REQUEST;
      3: return OP_ARP_REQUEST;
      4: return OP_NS;
      5: return OP_LEASE_TICK;
      6: return OP_DHCP_OFFER;
      7: return OP_DHCP_NAK;
      8: return OP_NA;
      default: return OP_DHCP_ACK;
    endcase
  endfunction

  function automatic request_t collide_request(int host);
    return generator.make(host, collide_opcode(test_random));
  endfunction

  // Accepted requests of one lane over a window, per cycle
  task automatic lane_rates(int cycles, output real lane0, output real lane1);
    longint start0;
    longint start1;
    start0 = taken_port[0] + taken_port[1];
    start1 = taken_port[2] + taken_port[3];
    wait_clk(cycles);
    lane0 = real'(taken_port[0] + taken_port[1] - start0) / cycles;
    lane1 = real'(taken_port[2] + taken_port[3] - start1) / cycles;
  endtask

  task automatic run_collide();
    int hosts [$];
    int hot;
    longint start;
    int ports [2];
    real burst_rate;
    real spread_rate;
    int index;

    bring_up();
    host_range(hosts, 0, 64);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    generator.match_percent = 70;
    generator.steady_fields = 1;
    hot = 21;

    // Within one lane: the second request 1 to 8 cycles after the first
    for (int lane_port = 0; lane_port < 4; lane_port += 3)
      for (int gap = 1; gap <= 8; gap++)
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          start = cycle + 4;
          drivers[lane_port].push(collide_request(hot), start);
          drivers[lane_port].push(collide_request(hot), start + gap);
          if (gap <= 2)
            drivers[lane_port].push(collide_request(hot), start + 2 * gap);
          wait_clk(gap * 2 + 8);
        end
    drain();
    check_host(hot);

    // Both ports of one lane, so the lane's round robin sets the order
    for (int gap = 0; gap <= 8; gap++) begin
      start = cycle + 4;
      drivers[0].push(collide_request(hot), start);
      drivers[1].push(collide_request(hot), start + gap);
      wait_clk(gap + 10);
    end
    drain();
    check_host(hot);

    // Two hosts of one bank: A, B, then A again 1 to 6 cycles later, from
    // one lane and across lanes, so that results must evict each other
    for (int gap = 1; gap <= 6; gap++)
      for (int pattern = 0; pattern < 3; pattern++) begin
        start = cycle + 4;
        drivers[0].push(collide_request(hot), start);
        drivers[pattern == 0 ? 0 : 2].push(collide_request(hot + 16), start + 1);
        drivers[pattern == 2 ? 2 : 0].push(collide_request(hot), start + 1 + gap);
        wait_clk(gap + 12);
      end
    for (int i = 0; i < 40; i++)
      drivers[1].push(collide_request(i % 2 ? hot + 32 : hot));
    drain();
    check_host(hot);
    check_host(hot + 16);
    check_host(hot + 32);

    // Across lanes: lane 1 from 8 cycles before to 8 cycles after lane 0
    for (int gap = -8; gap <= 8; gap++)
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        start = cycle + 12;
        ports[0] = test_random.range(0, 1);
        ports[1] = test_random.range(2, 3);
        drivers[ports[0]].push(collide_request(hot), start);
        drivers[ports[1]].push(collide_request(hot), start + gap);
        wait_clk(30);
      end
    drain();
    check_host(hot);

    // The same cycle and consecutive cycles, many times over
    for (int repeat_index = 0; repeat_index < 40; repeat_index++) begin
      start = cycle + 4;
      drivers[0].push(collide_request(hot), start);
      drivers[2].push(collide_request(hot), start + repeat_index % 2);
      if (repeat_index % 4 == 0) begin
        drivers[0].push(collide_request(hot), start + 1);
        drivers[2].push(collide_request(hot), start + 1);
      end
      wait_clk(test_random.range(2, 12));
    end
    drain();
    check_host(hot);

    // Both lanes on one host at full rate for a while, one port each, so
    // that each lane's order is the port's order
    for (int pair = 0; pair < 2; pair++) begin
      for (int i = 0; i < 96; i++) begin
        drivers[pair].push(collide_request(hot));
        drivers[2 + pair].push(collide_request(hot));
      end
      drain();
      check_host(hot);
    end

    // A burst on one lane against spread hosts on the other
    for (int burst_lane = 0; burst_lane < 2; burst_lane++) begin
      index = 0;
      for (int i = 0; i < 700; i++) begin
        drivers[2 * burst_lane].push(collide_request(hot));
        drivers[2 * burst_lane + 1].push(collide_request(hot));
        drivers[2 * (1 - burst_lane)].push(generator.make((index % 64), workload_opcode(test_random)));
        index++;
        drivers[2 * (1 - burst_lane) + 1].push(generator.make((index % 64), workload_opcode(test_random)));
        index++;
      end
      wait_clk(100);
      if (burst_lane == 0)
        lane_rates(1000, burst_rate, spread_rate);
      else
        lane_rates(1000, spread_rate, burst_rate);
      $display("collide: burst on lane %0d takes %0.3f requests a cycle, spread hosts on lane %0d take %0.3f",
               burst_lane, burst_rate, 1 - burst_lane, spread_rate);
      // The spread lane wants the burst's bank once in 16 requests and then
      // alternates with the burst. The burst lane also loses the eviction
      // cycles of those foreign hosts, up to three cycles in 16.
      if (spread_rate < 0.92)
        bench_log::error($sformatf("a same-host burst on lane %0d slows spread hosts on the other lane to %0.3f requests a cycle",
                                   burst_lane, spread_rate));
      if (burst_rate < 0.8)
        bench_log::error($sformatf("a same-host burst on lane %0d runs at %0.3f requests a cycle against spread hosts",
                                   burst_lane, burst_rate));
      drain();
      check_host(hot);
    end
    check_hosts(hosts);
    check_counters("after the collisions");

    // Exact costs on every bank
    hosts.delete();
    host_range(hosts, 64, 16);
    write_hosts(hosts);
    for (int bank = 0; bank < 16; bank++)
      bank_costs(bank);
  endtask

  // Exact cost of bank conflicts and eviction blocks

  task automatic clear_counters();
    write_control(0, 31, 1);
    scoreboard.counters.clear();
  endtask

  task automatic start_log();
    for (int p = 0; p < 4; p++) begin
      accept_log[p].clear();
      reply_log[p].clear();
    end
    log_ports = 1;
  endtask

  function automatic string log_text(cycle_log log);
    string text;
    text = "";
    for (int i = 0; i < log.size(); i++)
      text = {text, $sformatf(" %0d", log.at(i) - log.at(0))};
    return text;
  endfunction

  // While nothing holds the lane, a reply leaves a fixed number of cycles
  // after its grant, so the replies of a port show the grant cycles.
  task automatic expect_grants(string what, int bank, int port, int grants [$]);
    bit wrong;
    string expected;
    wrong = reply_log[port].size() != grants.size();
    expected = "";
    foreach (grants[i]) begin
      expected = {expected, $sformatf(" %0d", grants[i] - grants[0])};
      if (i < reply_log[port].size() && reply_log[port].at(i) - reply_log[port].at(0) != grants[i] - grants[0])
        wrong = 1;
    end
    if (wrong)
      bench_log::error($sformatf("%s on bank %0d: replies of port %0d at cycles%s, expected%s", what, bank, port,
                                 log_text(reply_log[port]), expected));
  endtask

  task automatic expect_full_rate(string what, int bank, int port);
    for (int i = 1; i < accept_log[port].size(); i++)
      if (accept_log[port].at(i) != accept_log[port].at(i - 1) + 1) begin
        bench_log::error($sformatf("%s on bank %0d: port %0d took its requests at cycles%s, not one a cycle", what,
                                   bank, port, log_text(accept_log[port])));
        return;
      end
  endtask

  task automatic expect_conflicts(string what, int bank, int expected);
    logic [31:0] value;
    reg_read_ok(REG_CONFLICT_COUNT, value);
    if (value !== 32'(expected))
      bench_log::error($sformatf("%s on bank %0d: CONFLICT_COUNT is %0d, expected %0d", what, bank, value, expected));
  endtask

  // Hosts in lane order from one port, all offered from one cycle on
  task automatic offer_hosts(int port, int list [$], longint start);
    foreach (list[i])
      drivers[port].push(generator.make(list[i], OP_ECHO_REQUEST), start);
  endtask

  // Cycle numbers count at bank arbitration from the first grant. A request
  // granted in cycle g is in the select stage in g+3 and in the update stage
  // in g+4, and its result enters the write buffer at the end of g+4.
  task automatic bank_costs(int bank);
    int lane;
    int port;
    int other;
    int host_a;
    int host_b;
    int host_f;
    int spare [2];
    int list [$];
    int grants [$];

    lane = bank % 2;
    port = 2 * lane;
    other = 2 * (1 - lane);
    host_a = 16 + bank;
    host_b = 32 + bank;
    host_f = 48 + bank;
    spare = '{64 + (bank + 1) % 16, 64 + (bank + 2) % 16};

    // Same-host burst: only the first access reads the macro and the buffer
    // merges every result, so the bank is never blocked.
    list.delete();
    repeat (16) list.push_back(host_a);
    clear_counters();
    start_log();
    offer_hosts(port, list, cycle + 4);
    drain();
    log_ports = 0;
    grants.delete();
    for (int g = 0; g < 16; g++)
      grants.push_back(g);
    expect_full_rate("same-host burst", bank, port);
    expect_grants("same-host burst", bank, port, grants);
    expect_conflicts("same-host burst", bank, 0);

    // A, two other banks, then B four times. A's result enters the buffer at
    // the end of 4. B in 3 reads the macro in 4, B in 4 skips its read (B was
    // granted in 3), so the buffer writes A in 5 and is clean in 6, when B of
    // cycle 3 reaches select. Nothing is blocked.
    list = '{host_a, spare[0], spare[1], host_b, host_b, host_b, host_b};
    clear_counters();
    start_log();
    offer_hosts(port, list, cycle + 4);
    drain();
    log_ports = 0;
    grants = '{0, 1, 2, 3, 4, 5, 6};
    expect_full_rate("read skipped on a grant one cycle back", bank, port);
    expect_grants("read skipped on a grant one cycle back", bank, port, grants);
    expect_conflicts("read skipped on a grant one cycle back", bank, 0);

    // A, B, two other banks, A. In 4 B is in select and A in update, so the
    // buffer must evict A in 5 to take B: no grant in 4, and A goes in 5.
    list = '{host_a, host_b, spare[0], spare[1], host_a};
    clear_counters();
    start_log();
    offer_hosts(port, list, cycle + 4);
    drain();
    log_ports = 0;
    grants = '{0, 1, 2, 3, 5};
    expect_grants("eviction block", bank, port, grants);
    expect_conflicts("eviction block", bank, 1);

    // A and B in turn: 0 to 3 go. In 4 and 5 select and update hold two
    // hosts, and in 6 select holds B of 3 while the buffer is dirty with A of
    // 2. Select is empty in 7 to 9, which go. In 10 the buffer is still dirty
    // with B of 3, since A of 7 and B of 8 read the macro in 8 and 9, and 11
    // and 12 are blocked like 4 and 5: three grants in every six cycles.
    list.delete();
    repeat (8) begin
      list.push_back(host_a);
      list.push_back(host_b);
    end
    clear_counters();
    start_log();
    offer_hosts(port, list, cycle + 4);
    drain();
    log_ports = 0;
    grants = '{0, 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 25, 26, 27};
    expect_grants("two hosts in turn", bank, port, grants);
    expect_conflicts("two hosts in turn", bank, 12);

    // A burst with a foreign host from the other lane. A first visit leaves
    // the other lane as the last winner of a contention, whichever lane won
    // before. Then a burst of 40 with F offered 8 and 24 cycles after it.
    list.delete();
    repeat (8) list.push_back(host_a);
    offer_hosts(port, list, cycle + 4);
    drivers[other].push(generator.make(host_f, OP_ECHO_REQUEST), cycle + 7);
    drain();

    // F meets the burst in 8: the burst's lane wins 8, F wins 9. In 12
    // select holds F and update A, in 13 select A and update F, and in 14
    // the buffer is dirty with F (its result evicted A at the end of 13)
    // while select holds A: three blocked cycles. Each visit costs the burst
    // four cycles and F one, so CONFLICT_COUNT is 10.
    list.delete();
    repeat (40) list.push_back(host_a);
    clear_counters();
    start_log();
    offer_hosts(port, list, cycle + 4);
    drivers[other].push(generator.make(host_f, OP_ECHO_REQUEST), cycle + 12);
    drivers[other].push(generator.make(host_f, OP_ECHO_REQUEST), cycle + 28);
    drain();
    log_ports = 0;
    grants.delete();
    for (int g = 0; g < 48; g++)
      if (!(g inside {9, 12, 13, 14, 25, 28, 29, 30}))
        grants.push_back(g);
    expect_grants("burst with two foreign visits", bank, port, grants);
    grants = '{9, 25};
    expect_grants("foreign visits to a burst", bank, other, grants);
    expect_conflicts("burst with two foreign visits", bank, 10);
    check_counters("after exact bank costs");
  endtask

  // Run tree: the whole tree and every range loaded with full-width keys

  // Each tree key and the key one below it, on both lanes. The key hits the
  // first host of the node's range and the key below it the last host of the
  // range before, so a walk that turns the wrong way at any level misses.
  task automatic send_tree_keys();
    logic [63:0] key;
    int heap;
    int count;
    count = 0;
    for (int level = 0; level < 8; level++)
      for (int node = 0; node < (1 << level); node++) begin
        heap = hpr_tables::heap_index(level, node);
        key = scoreboard.tables.tree_key[heap];
        for (int below = 0; below < 2; below++) begin
          for (int lane = 0; lane < 2; lane++)
            drivers[2 * lane + count % 2].push(make_request(OP_ECHO_REQUEST, key - 64'(below),
                                                            test_random.next32(), 12'(heap)));
          count++;
        end
      end
  endtask

  task automatic load_all_tables();
    for (int node = 0; node < 31; node++)
      load_key(TGT_TREE_KEY, node);
    for (int level = 5; level < 8; level++)
      for (int node = 0; node < (1 << level); node++)
        load_key(4'(level - 4), node);
    for (int r = 0; r < 256; r++)
      load_range(r);
  endtask

  task automatic run_tree();
    int hosts [$];
    logic [63:0] seen_one [31];
    logic [63:0] seen_zero [31];
    int both;

    bring_up();
    host_range(hosts, 0, 128);
    write_hosts(hosts);
    seen_one = '{default: '0};
    seen_zero = '{default: '0};

    // Two random layouts, each followed by its mirror image
    for (int pass = 0; pass < 4; pass++) begin
      set_stop(1);
      wait_idle();
      layout.build_full(test_random, pass % 2 == 1);
      load_all_tables();
      set_stop(0);
      for (int node = 0; node < 31; node++) begin
        seen_one[node] |= scoreboard.tables.tree_key[node];
        seen_zero[node] |= ~scoreboard.tables.tree_key[node];
      end
      send_tree_keys();
      drain();
    end
    both = 0;
    for (int node = 0; node < 31; node++)
      both += $countones(seen_one[node] & seen_zero[node]);
    $display("tree: %0d of 1984 bits of the 31 flop keys held both values", both);
    if (scoreboard.counters.misses != 0)
      bench_log::error($sformatf("bench: %0d tree keys missed in the model", scoreboard.counters.misses));
    check_hosts(hosts);
    check_counters("after the tree keys");
  endtask

  // Run backpressure: reply ports held low, alone and together, with bank conflicts

  task automatic run_backpressure();
    int hosts [$];
    int stalled;
    bring_up();
    set_miss_keys();
    // Sixteen hosts on four banks, so conflicts are frequent
    for (int row = 0; row < 4; row++)
      for (int bank = 0; bank < 4; bank++)
        hosts.push_back(16 * row + bank);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    generator.miss_percent = 10;
    start_traffic(100);

    // One port held low for a long stretch, then each pair of lanes
    for (int p = 0; p < 4; p++) begin
      all_ready();
      ready_patterns[p].set(READY_NEVER);
      wait_clk(300);
    end
    all_ready();
    ready_patterns[0].set(READY_NEVER);
    ready_patterns[2].set(READY_NEVER);
    wait_clk(300);
    for (int p = 0; p < 4; p++)
      ready_patterns[p].set(READY_NEVER);
    wait_clk(200);
    all_ready();
    wait_clk(100);

    // Short random stalls, so holds land on every stage in turn
    for (int phase = 0; phase < 6; phase++) begin
      for (int p = 0; p < 4; p++)
        ready_patterns[p].set(READY_STALLS, 50, 1, 1 + phase, 1, 2 + phase);
      stalled = test_random.range(0, 3);
      ready_patterns[stalled].set(READY_RANDOM, 15);
      for (int p = 0; p < 4; p++)
        offer_percent[p] = test_random.range(50, 100);
      wait_clk(250);
    end
    for (int p = 0; p < 4; p++)
      ready_patterns[p].set(READY_RANDOM, test_random.range(10, 60));
    wait_clk(500);
    drain();
    $display("backpressure: requests held at the ports for %0d, %0d, %0d and %0d cycles",
             held_port[0], held_port[1], held_port[2], held_port[3]);
    for (int p = 0; p < 4; p++)
      if (held_port[p] < 200)
        bench_log::error($sformatf("bench: port %0d was held for only %0d cycles", p, held_port[p]));
    check_hosts(hosts);
    check_counters("after back-pressure");
  endtask

  // Run ahb: registers, tables, host access against traffic, counters

  task automatic expect_error(bit write, logic [11:0] offset, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    ahb_single(write, offset, 32'hA5A5_5A5A, size, data, error);
    if (!error)
      bench_log::error($sformatf("%s at %03h (size %0d, %s) did not end with ERROR", what, offset, size,
                                 write ? "write" : "read"));
  endtask

  task automatic expect_command_error(logic [3:0] target, bit write, int index, string what);
    bit error;
    realtime span;
    command(target, write, index, error, span);
    if (!error)
      bench_log::error($sformatf("COMMAND %s (target %0d index %0d %s) did not end with ERROR", what, target,
                                 index, write ? "write" : "read"));
  endtask

  task automatic check_staging(logic [127:0] expected, string what);
    logic [127:0] data;
    stage_read(data);
    if (data !== expected)
      bench_log::error($sformatf("%s: staging words %h, expected %h", what, data, expected));
  endtask

  // NOW must lie between the ticks counted over the shortest and the longest
  // span from its write to its read; the prescaler phase adds one either way.
  task automatic check_now_rate(int tick_shift, logic [31:0] start);
    realtime write_start;
    realtime write_end;
    logic [31:0] value;
    longint shortest;
    longint longest;
    longint low;
    longint high;
    set_now(start);
    write_start = ahb_res_start[0];
    write_end = ahb_res_end[0];
    wait_clk(test_random.range(300, 700));
    reg_read_ok(REG_NOW, value);
    shortest = longint'($floor((ahb_res_start[0] - write_end) / period_ns));
    longest = longint'($ceil((ahb_res_end[0] - write_start) / period_ns));
    low = longint'(start) + (shortest >> tick_shift) - 1;
    high = longint'(start) + (longest >> tick_shift) + 1;
    if (longint'(value) < low || longint'(value) > high)
      bench_log::error($sformatf("NOW with TICK_SHIFT %0d reads %0d, expected %0d to %0d", tick_shift, value, low, high));
  endtask

  // One hclk cycle of address phase driven by hand, with the bus HREADY given
  task automatic ahb_raw_cycle(bit select, logic [1:0] trans, bit write, logic [11:0] offset, bit bus_ready,
                               logic [31:0] wdata);
    while (ahb_busy)
      @(negedge hclk);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = {20'd0, offset};
    ahb_hwdata = wdata;
    ahb_hready = bus_ready;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bench_log::error($sformatf("hreadyout %b hresp %b after an address phase that is not a transfer",
                                 ahb_hreadyout, ahb_hresp));
  endtask

  // Address phases that are not transfers: BUSY, another slave selected, and
  // the bus holding HREADY low. Then a write that waits for HREADY.
  task automatic ahb_non_transfers();
    logic [127:0] staged;
    logic [31:0] value;
    staged = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    stage_write(staged, 4);
    ahb_raw_cycle(1, 2'b01, 1, REG_DATA0, 1, 32'h0BAD_0001);
    ahb_raw_cycle(0, 2'b00, 0, REG_DATA0, 1, 32'h0BAD_0002);
    ahb_raw_cycle(0, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd4, 1, 32'h0BAD_0003);
    ahb_raw_cycle(0, 2'b00, 0, REG_DATA0, 1, 32'h0BAD_0004);
    ahb_raw_cycle(1, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd8, 0, 32'h0BAD_0005);
    ahb_raw_cycle(1, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd8, 0, 32'h0BAD_0006);
    ahb_raw_cycle(1, 2'b01, 1, REG_CONTROL, 0, 32'h0BAD_0007);
    ahb_raw_cycle(0, 2'b00, 0, REG_DATA0, 1, 32'h0BAD_0008);
    check_staging(staged, "after address phases that are not transfers");

    // A write held by the bus for two cycles is taken once, when HREADY rises
    value = test_random.next32();
    ahb_raw_cycle(1, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd12, 0, 32'h0BAD_0009);
    ahb_raw_cycle(1, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd12, 0, 32'h0BAD_000A);
    ahb_raw_cycle(1, HTRANS_NONSEQ, 1, REG_DATA0 + 12'd12, 1, 32'h0BAD_000B);
    ahb_raw_cycle(0, 2'b00, 0, REG_DATA0, 1, value);
    ahb_drive_idle();
    staged[127:96] = value;
    check_staging(staged, "after a write held by HREADY");
    reg_expect(REG_CONTROL, control_value, "CONTROL after a BUSY address phase");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [127:0] wide;
    logic [127:0] staged;
    bit error;
    realtime span;
    realtime longest;
    int hosts [$];
    int hot;
    int neighbour;
    host_record_t record;
    host_record_t old_record;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    int conflicts;

    bring_up();
    set_miss_keys();
    ahb_non_transfers();

    // Registers of the hclk domain answer with no wait states
    reg_read_ok(REG_ID, data);
    if (data !== ID_VALUE || ahb_res_waits[0] != 0)
      bench_log::error($sformatf("ID reads %08h after %0d wait states", data, ahb_res_waits[0]));
    staged = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    stage_write(staged, 4);
    for (int i = 0; i < 4; i++)
      if (ahb_res_waits[i] != 0)
        bench_log::error($sformatf("DATA%0d write took %0d wait states", i, ahb_res_waits[i]));
    check_staging(staged, "burst of staging words");
    for (int i = 0; i < 4; i++)
      if (ahb_res_waits[i] != 0)
        bench_log::error($sformatf("DATA%0d read took %0d wait states", i, ahb_res_waits[i]));
    ahb_upper = 20'hB_EEF5;
    reg_expect(REG_ID, ID_VALUE, "ID with upper address bits set");
    check_staging(staged, "staging words with upper address bits set");
    ahb_upper = '0;

    // Wrong size, unaligned, unmapped and read-only accesses end with ERROR and change nothing
    expect_error(1, REG_DATA0, 3'd0, "byte write");
    expect_error(1, REG_DATA0 + 12'd4, 3'd1, "halfword write");
    expect_error(1, REG_DATA0 + 12'd8, 3'd3, "doubleword write");
    expect_error(0, REG_ID, 3'd1, "halfword read");
    expect_error(1, REG_DATA0 + 12'd1, 3'd2, "unaligned write");
    expect_error(1, REG_CONTROL, 3'd0, "byte write of CONTROL");
    check_staging(staged, "after refused writes");
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, "unmapped read");
      expect_error(1, unmapped[i], 3'd2, "unmapped write");
    end
    read_only = '{REG_ID, REG_STATUS, REG_REQ_COUNT0, REG_REQ_COUNT0 + 12'd12, REG_RSP_COUNT0, REG_RSP_COUNT0 + 12'd8,
                  REG_MISS_COUNT, REG_UNEXPECTED_COUNT, REG_CONFLICT_COUNT};
    foreach (read_only[i])
      expect_error(1, read_only[i], 3'd2, "write to a read-only register");
    reg_expect(REG_ID, ID_VALUE, "ID after a refused write");
    reg_expect(REG_CONTROL, control_value, "CONTROL after a refused byte write");
    check_counters("after refused writes");

    // Configuration registers read back
    reg_write_ok(REG_MAC_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_MAC_BASE_LO, 32'h0000_000F, "MAC_BASE_LO keeps bits 3:0 only");
    set_mac_base(48'h0A1B_2C3D_4000 | {32'd0, 4'(test_random.range(0, 15)), 12'd0});
    reg_expect(REG_MAC_BASE_HI, scoreboard.mac_base[47:16], "MAC_BASE_HI");
    reg_expect(REG_MAC_BASE_LO, {28'd0, scoreboard.mac_base[15:12]}, "MAC_BASE_LO");
    reg_expect(REG_CONTROL, 32'h0000_1F00, "CONTROL with TICK_SHIFT 31");
    reg_expect(REG_STATUS, 32'h0000_0000, "STATUS while running");

    // Table read-back of every target, full index ranges included
    set_stop(1);
    wait_idle();
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS while stopped and idle");
    check_tables("after loading");
    for (int target = 1; target <= 3; target++) begin
      wide = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
      table_write(4'(target), (16 << target) - 1, wide, error);
      if (error)
        bench_log::error($sformatf("write of the last entry of target %0d ended with ERROR", target));
      table_read(4'(target), (16 << target) - 1, staged, error);
      if (error || staged !== {64'd0, wide[63:0]})
        bench_log::error($sformatf("last entry of target %0d reads %h, expected %h", target, staged, {64'd0, wide[63:0]}));
    end
    wide = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    table_write(TGT_RANGE, 255, wide, error);
    table_read(TGT_RANGE, 255, staged, error);
    if (error || staged !== wide)
      bench_log::error($sformatf("range 255 reads %h, expected %h", staged, wide));
    wide = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    table_write(TGT_TREE_KEY, 30, wide, error);
    table_read(TGT_TREE_KEY, 30, staged, error);
    if (error || staged !== {64'd0, wide[63:0]})
      bench_log::error($sformatf("tree key 30 reads %h, expected %h", staged, {64'd0, wide[63:0]}));
    load_key(TGT_TREE_KEY, 30);
    record = random_record(test_random);
    write_host(4095, record);
    check_host(4095);
    reg_expect(REG_COMMAND, command_word(TGT_HOST, 0, 4095), "COMMAND after a host read");

    // Bad targets and indexes; the staging words stay as they were
    staged = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    stage_write(staged, 4);
    expect_command_error(TGT_TREE_KEY, 0, 31, "past the tree keys");
    expect_command_error(TGT_LEVEL5, 0, 32, "past level 5");
    expect_command_error(TGT_LEVEL6, 0, 64, "past level 6");
    expect_command_error(TGT_LEVEL7, 0, 128, "past level 7");
    expect_command_error(TGT_RANGE, 0, 256, "past the ranges");
    expect_command_error(4'd6, 0, 0, "unknown target");
    expect_command_error(4'd15, 1, 0, "unknown target");
    check_staging(staged, "after refused reads");
    expect_command_error(TGT_TREE_KEY, 1, 31, "past the tree keys");
    expect_command_error(TGT_LEVEL7, 1, 128, "past level 7");
    expect_command_error(TGT_RANGE, 1, 256, "past the ranges");
    expect_command_error(4'd7, 1, 5, "unknown target");
    check_tables("after refused table writes");
    set_stop(0);

    // Table access is refused while running
    expect_command_error(TGT_RANGE, 0, 1, "while STOP is clear");
    stage_write(128'hDEAD_BEEF_0000_0000_1111_2222_3333_4444, 4);
    expect_command_error(TGT_RANGE, 1, 1, "while STOP is clear");
    expect_command_error(TGT_TREE_KEY, 1, 0, "while STOP is clear");
    expect_command_error(TGT_LEVEL5, 1, 0, "while STOP is clear");

    // ... and while requests are still in the lanes after STOP
    host_range(hosts, 0, 64);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    for (int p = 0; p < 4; p++)
      ready_patterns[p].set(READY_NEVER);
    start_traffic(100);
    wait_clk(150);
    set_stop(1);
    wait_clk(2);
    if (req_ready !== 4'b0000)
      bench_log::error($sformatf("req_ready is %b two cycles after STOP was written", req_ready));
    reg_read_ok(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[0] !== 1'b0)
      bench_log::error($sformatf("STATUS reads %08h with STOP set and requests held in the lanes", data));
    expect_command_error(TGT_RANGE, 1, 2, "with requests in the lanes");
    expect_command_error(TGT_LEVEL6, 1, 1, "with requests in the lanes");
    expect_command_error(TGT_TREE_KEY, 0, 3, "with requests in the lanes");
    stop_traffic();
    wait_clk(20);
    if (req_ready !== 4'b0000)
      bench_log::error($sformatf("req_ready is %b while STOP is set", req_ready));
    wait_replies();
    wait_idle();
    check_tables("after refused writes with traffic");
    set_stop(0);
    drain();

    // Host accesses during a burst of one host from both lanes on one bank
    generator.steady_fields = 1;
    hot = 37;
    neighbour = 5;
    longest = 0;
    for (int i = 0; i < 400; i++) begin
      drivers[0].push(generator.make(hot, OP_ECHO_REQUEST));
      drivers[2].push(generator.make(hot, OP_ECHO_REQUEST));
    end
    wait_clk(60);
    for (int i = 0; i < 6; i++) begin
      record = random_record(test_random);
      host_write(i % 2 ? neighbour : hot, record, span);
      if (span > longest)
        longest = span;
      host_read(i % 2 ? hot : neighbour, record, span);
      if (span > longest)
        longest = span;
    end
    $display("ahb: longest host access during a two-lane burst on bank %0d: %0.1f ns, %0d clk cycles",
             hot % 16, longest, clk_cycles(longest));
    if (longest > HOST_GRANT_BOUND_CLK * period_ns + HOST_GRANT_BOUND_HCLK * hclk_period_ns)
      bench_log::error($sformatf("host access took %0.1f ns during a burst, over %0d clk plus %0d hclk cycles",
                                 longest, HOST_GRANT_BOUND_CLK, HOST_GRANT_BOUND_HCLK));
    drain();
    check_host(hot);

    // Two hosts of one bank alternating at full rate on one lane: every
    // result evicts the other host, and the bank gives no grant in those cycles
    hot = 16;
    neighbour = 32;
    longest = 0;
    for (int i = 0; i < 600; i++)
      drivers[0].push(generator.make(i % 2 ? neighbour : hot, workload_opcode(test_random)));
    wait_clk(60);
    for (int i = 0; i < 6; i++) begin
      host_read(hot, record, span);
      if (span > longest)
        longest = span;
      record = random_record(test_random);
      host_write(neighbour, record, span);
      if (span > longest)
        longest = span;
    end
    $display("ahb: longest host access during bursts on one bank: %0.1f ns, %0d clk cycles",
             longest, clk_cycles(longest));
    if (longest > HOST_GRANT_BOUND_CLK * period_ns + HOST_GRANT_BOUND_HCLK * hclk_period_ns)
      bench_log::error($sformatf("host access took %0.1f ns against alternating hosts, over %0d clk plus %0d hclk cycles",
                                 longest, HOST_GRANT_BOUND_CLK, HOST_GRANT_BOUND_HCLK));
    drain();
    check_host(hot);
    check_host(neighbour);

    // Software reads of a host that one lane updates every 3 to 6 cycles, so
    // that the read lands at every distance from an update
    hot = 9;
    for (int i = 0; i < 240; i++)
      drivers[2].push(generator.make(hot, OP_ECHO_REQUEST), cycle + 20 + (3 + i % 4) * i);
    for (int i = 0; i < 24; i++) begin
      check_host(hot);
      wait_clk(test_random.range(0, 7));
    end
    drain();
    check_host(hot);

    // Software reads against lane updates of one host every 8 cycles. The
    // reads land at every distance from the next update, so that some update
    // is granted four cycles after a read with no other grant of the host
    // between, and must read the macro.
    hot = 11;
    for (int i = 0; i < 300; i++)
      drivers[1].push(generator.make(hot, OP_ECHO_REQUEST), cycle + 20 + 8 * i);
    for (int i = 0; i < 32; i++)
      check_host(hot);
    drain();
    check_host(hot);

    // A record replaced during traffic: replies see the old or the new one, whole
    hot = 42;
    old_record = random_record(test_random);
    old_record.dhcp = DHCP_SELECTING;
    old_record.seq = 10'd100;
    write_host(hot, old_record);
    for (int i = 0; i < 240; i++) begin
      drivers[0].push(generator.make(hot, (i % 3 == 0) ? OP_ARP_REQUEST : OP_LEASE_TICK));
      drivers[3].push(generator.make(hot, (i % 3 == 1) ? OP_ARP_REQUEST : OP_LEASE_TICK));
    end
    wait_clk(40);
    for (int i = 0; i < 4; i++) begin
      record = random_record(test_random);
      record.dhcp = i % 2 ? DHCP_SELECTING : DHCP_REQUESTING;
      record.seq = 10'(500 + 100 * i);
      host_write(hot, record, span);
      wait_clk(test_random.range(5, 30));
    end
    drain();
    check_host(hot);

    // Counters, exact after traffic, then CLEAR
    check_counters("after traffic");
    write_control(0, 31, 1);
    scoreboard.counters.clear();
    reg_expect(REG_CONTROL, 32'h0000_1F00, "CONTROL after CLEAR");
    check_counters("after CLEAR");
    reg_expect(REG_CONFLICT_COUNT, 32'd0, "CONFLICT_COUNT after CLEAR");

    // Conflicts: both lanes on one bank in one cycle, and on two banks
    conflicts = 0;
    for (int i = 0; i < 6; i++) begin
      drivers[0].push(generator.make(16 * (i % 4) + 3, OP_ECHO_REQUEST), cycle + 4);
      drivers[2].push(generator.make(16 * ((i + 1) % 4) + 3, OP_ECHO_REQUEST), cycle + 4);
      conflicts++;
      wait_clk(60);
      drivers[1].push(generator.make(16 * (i % 4) + 7, OP_ECHO_REQUEST), cycle + 4);
      drivers[3].push(generator.make(16 * (i % 4) + 8, OP_ECHO_REQUEST), cycle + 4);
      wait_clk(60);
    end
    drain();
    reg_expect(REG_CONFLICT_COUNT, 32'(conflicts), "CONFLICT_COUNT after same-bank pairs");
    check_counters("after same-bank pairs");

    // NOW at three tick rates
    write_control(0, 4);
    check_now_rate(4, 32'h0001_0000);
    write_control(0, 0);
    check_now_rate(0, 32'h7FFF_FF00);
    write_control(0, 31);
    set_now(32'h2000_0000);
    wait_clk(200);
    reg_expect(REG_NOW, 32'h2000_0000, "NOW with TICK_SHIFT 31");

    // Requests carry the time of their transfer
    hot = 50;
    record = random_record(test_random);
    record.dhcp = DHCP_REQUESTING;
    write_host(hot, record);
    drivers[0].push(make_request(OP_DHCP_ACK, layout.key_of(hot), record.xid, 12'h123));
    drain();
    check_host(hot);
    check_counters("at the end");
  endtask

  // Run reset_core: rst_n alone in mid-traffic

  task automatic core_reset_in_traffic(int probe_host);
    longint fall_cycle;
    longint rise_cycle;
    int first_ready;
    bit error;
    bit done_at_fall;
    realtime span;
    logic [31:0] data;
    logic [127:0] wide;

    first_ready = -1;
    fall_cycle = -1;
    rise_cycle = -1;
    check_reply_hold = 0;
    fork
      // A host read in flight when the reset starts must end with ERROR
      begin
        command(TGT_HOST, 0, probe_host, error, span);
        if (!error)
          bench_log::error("a host read in flight when rst_n fell did not end with ERROR");
      end

      // The pin falls at an odd point of the cycle and stays low for the minimum length
      begin
        wait_hclk(3);
        #(hclk_period_ns * test_random.range(5, 95) / 100.0);
        done_at_fall = ahb_res_done[0];
        rst_n = 1'b0;
        fall_cycle = cycle;
        if (done_at_fall)
          bench_log::error("bench: the probe access ended before rst_n fell");
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        rise_cycle = cycle;
        scoreboard.core_reset();
      end

      // Ports low from 4 cycles after the fall to 2 after the rise, and ready again by 7
      begin
        for (int n = 0; n < CORE_RESET_CYCLES + 30; n++) begin
          @(negedge clk);
          if (fall_cycle < 0 || cycle - fall_cycle < 4)
            continue;
          if (rise_cycle < 0 || cycle - rise_cycle <= 2) begin
            if (req_ready !== 4'b0000 || rsp_valid !== 4'b0000)
              bench_log::error($sformatf("%0d cycles after rst_n fell: req_ready %b rsp_valid %b, expected low",
                                         cycle - fall_cycle, req_ready, rsp_valid));
          end else if (cycle - rise_cycle <= 12) begin
            if (req_ready === 4'b1111 && first_ready < 0)
              first_ready = int'(cycle - rise_cycle);
            if (cycle - rise_cycle >= 7 && first_ready < 0)
              bench_log::error($sformatf("req_ready is %b %0d cycles after rst_n rose", req_ready, cycle - rise_cycle));
          end
        end
      end

      // The first cycles after the rise: a core register may still answer ERROR, the staging words must not
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_read(REG_MAC_BASE_HI, data, error);
        if (!error && data !== 32'd0)
          bench_log::error($sformatf("MAC_BASE_HI reads %08h right after the core reset", data));
        if (error)
          $display("reset_core: a core register read in the first cycle after the reset ends with ERROR");
        else
          $display("reset_core: a core register read in the first cycle after the reset ends with OKAY");
        stage_read(wide);
        if (wide !== staged_value)
          bench_log::error($sformatf("staging words changed across the core reset: %h, expected %h", wide, staged_value));
      end
    join
    $display("reset_core: req_ready high again %0d cycles after rst_n rose", first_ready);
    check_reply_hold = 1;
    control_value = '0;
  endtask

  task automatic run_reset_core();
    int hosts [$];
    int quiet [$];
    int probe;

    bring_up();
    set_miss_keys();
    host_range(hosts, 0, 48);
    write_hosts(hosts);
    probe = 300;
    write_host(probe, random_record(test_random));
    generator.use_hosts(hosts);
    generator.time_opcodes = 0;
    staged_value = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
    stage_write(staged_value, 4);

    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        random_ready(p);
        offer_percent[p] = test_random.range(60, 100);
        auto_traffic[p] = 1;
      end
      wait_clk(test_random.range(200, 400));
      core_reset_in_traffic(probe);

      // Registers are back at their reset values while traffic goes on
      wait_hclk(6);
      wait_clk(6);
      reg_expect(REG_CONTROL, 32'd0, "CONTROL after the core reset");
      reg_expect(REG_MAC_BASE_HI, 32'd0, "MAC_BASE_HI after the core reset");
      reg_expect(REG_MAC_BASE_LO, 32'd0, "MAC_BASE_LO after the core reset");
      reg_expect(REG_STATUS, 32'd0, "STATUS after the core reset");

      // Records kept, but for the last update of a bank
      drain();
      check_counters("after traffic through the core reset");
      check_host(probe);
      check_hosts(hosts);
      write_control(0, 31);
      set_mac_base(48'h0246_8ACE_0000);
      set_now(32'h3000_0000 + 32'(round));
      stage_write(staged_value, 4);
    end

    // A reset with a host in every bank's write buffer, then software reads
    // every host before any new request. The buffers' leftovers must not
    // reach a record: hosts with traffic read a record they had, and hosts
    // without traffic read exactly what software wrote.
    host_range(quiet, 48, 32);
    write_hosts(quiet);
    all_ready();
    start_traffic(100);
    wait_clk(test_random.range(200, 300));
    @(negedge clk);
    #(period_ns * test_random.range(10, 90) / 100.0);
    check_reply_hold = 0;
    rst_n = 1'b0;
    stop_traffic();
    drop_offers();
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    scoreboard.core_reset();
    wait_clk(6);
    wait_hclk(6);
    check_reply_hold = 1;
    check_hosts(hosts);
    check_hosts(quiet);
    write_control(0, 31);
    set_mac_base(48'h0246_8ACE_0000);
    set_now(32'h3000_0100);

    // Tables survived: read them back and use them
    set_stop(1);
    wait_idle();
    check_tables("after core resets");
    set_stop(0);
    generator.time_opcodes = 1;
    start_traffic(70);
    wait_clk(300);
    drain();
    check_counters("at the end");
    $display("reset_core: %0d hosts lost their last update", scoreboard.lost_hosts);
  endtask

  // Run reset_ahb: hresetn alone, in every cycle of a COMMAND handshake

  task automatic run_reset_ahb();
    int hosts [$];
    int target;
    host_record_t new_record;
    host_record_t seen;
    bench_request access;
    realtime span;
    int handshake_hclk;
    bit error;
    string outcomes;
    longint fall_hclk;
    longint taken_before;

    bring_up();
    set_miss_keys();
    host_range(hosts, 0, 32);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    target = 700;
    write_host(target, random_record(test_random));

    // Length of an undisturbed host write
    host_write(target, random_record(test_random), span);
    handshake_hclk = int'($ceil(span / hclk_period_ns));
    $display("reset_ahb: a host write takes %0d hclk cycles from address phase to completion", handshake_hclk);

    // Full rate with every reply taken, so the ports must keep moving through each reset
    start_traffic(100);

    outcomes = "";
    for (int offset = -2; offset <= handshake_hclk + 1; offset++) begin
      new_record = random_record(test_random);
      stage_write(new_record, 4);
      access = scoreboard.software_start(target, 1, new_record, cycle);
      fork
        begin
          command(TGT_HOST, 1, target, error, span);
          if (!ahb_aborted)
            scoreboard.software_done(access, error, '0, cycle);
        end
        begin
          // The command task drives its address at its first falling edge and the
          // address phase ends at the next rising edge; offset 0 falls in the cycle after it.
          wait_hclk(2 + offset);
          #(hclk_period_ns * test_random.range(10, 90) / 100.0);
          hresetn = 1'b0;
          fall_hclk = hclk_cycle;
          taken_before = taken_total;
          for (int n = 0; n < HOST_RESET_CYCLES; n++) begin
            @(negedge hclk);
            if (hclk_cycle - fall_hclk >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
              bench_log::error($sformatf("hreadyout %b hresp %b %0d cycles into hresetn", ahb_hreadyout, ahb_hresp,
                                         hclk_cycle - fall_hclk));
            // A CONTROL write offered during the reset must not be taken
            if (n == 4) begin
              ahb_hsel = 1'b1;
              ahb_haddr = {20'd0, REG_CONTROL};
              ahb_htrans = HTRANS_NONSEQ;
              ahb_hwrite = 1'b1;
              ahb_hsize = 3'd2;
            end
            if (n == 5) begin
              ahb_drive_idle();
              ahb_hwdata = 32'h0000_0001;
            end
          end
          #(hclk_period_ns * test_random.range(10, 90) / 100.0);
          hresetn = 1'b1;
          if (taken_total - taken_before < 20)
            bench_log::error($sformatf("only %0d requests taken during hresetn", taken_total - taken_before));
        end
      join
      if (ahb_aborted)
        scoreboard.software_abandon();
      wait_hclk(6);
      wait_clk(6);
      reg_expect(REG_COMMAND, 32'd0, "COMMAND after hresetn");
      reg_expect(REG_CONTROL, 32'h0000_1F00, "CONTROL after a write offered during hresetn");

      // The write was done whole or not at all; the checker holds both records
      host_read(target, seen, span);
      outcomes = {outcomes, seen === new_record ? "N" : "o"};
      if (offset > handshake_hclk && seen !== new_record)
        bench_log::error($sformatf("host write completed before hresetn (offset %0d) but did not take effect", offset));
    end
    $display("reset_ahb: outcome by offset (o old record, N new record): %s", outcomes);
    drain();
    check_hosts(hosts);
    check_counters("after host interface resets");
  endtask

  // Run reset_both: both resets from a random state, then a full check

  task automatic scramble(int cycles);
    logic [31:0] data;
    bit error;
    int hosts [$];
    scoreboard.checking = 0;
    host_range(hosts, 0, 64);
    generator.use_hosts(hosts);
    for (int p = 0; p < 4; p++) begin
      random_ready(p);
      offer_percent[p] = test_random.range(30, 100);
      auto_traffic[p] = 1;
    end
    for (int i = 0; i < cycles / 40; i++) begin
      case (test_random.range(0, 7))
        0: reg_write(REG_CONTROL, {19'd0, 5'(test_random.range(0, 31)), 6'd0, 1'b0, 1'(test_random.range(0, 1))}, error);
        1: reg_write(REG_MAC_BASE_HI, test_random.next32(), error);
        2: reg_write(REG_NOW, test_random.next32(), error);
        3: begin
          stage_write({test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()}, 4);
          reg_write(REG_COMMAND, command_word(4'(test_random.range(0, 5)), 1'(test_random.range(0, 1)), test_random.range(0, 300)), error);
        end
        4: reg_read(12'(4 * test_random.range(0, 26)), data, error);
        5: reg_write(REG_COMMAND, command_word(TGT_HOST, 1, test_random.range(0, 4095)), error);
        default: wait_clk(20);
      endcase
    end
  endtask

  task automatic run_reset_both();
    int hosts [$];
    logic [31:0] data;
    bit error;
    bring_up();
    host_range(hosts, 0, 64);
    write_hosts(hosts);
    scramble(1500);
    fork
      pulse_both_resets();

      // A host write in flight on the bus when both resets fall
      begin
        stage_write({test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()}, 4);
        reg_write(REG_COMMAND, command_word(TGT_HOST, 1, test_random.range(0, 63)), error);
      end

      // The requesters are reset too: they drop their requests
      begin
        wait (rst_n === 1'b0);
        stop_traffic();
        for (int p = 0; p < 4; p++) begin
          drivers[p].flush();
          drivers[p].valid = 0;
          drivers[p].taken = 0;
        end
        wait_clk(4);
        for (int n = 0; n < CORE_RESET_CYCLES - 4; n++) begin
          @(negedge clk);
          if (req_ready !== 4'b0000 || rsp_valid !== 4'b0000)
            bench_log::error($sformatf("req_ready %b rsp_valid %b during both resets", req_ready, rsp_valid));
        end
      end
    join
    all_ready();
    scoreboard.forget();
    scoreboard.checking = 1;

    // Reset values, with no request taken since
    reg_expect(REG_ID, ID_VALUE, "ID after both resets");
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after both resets");
    reg_expect(REG_STATUS, 32'd0, "STATUS after both resets");
    reg_expect(REG_MAC_BASE_HI, 32'd0, "MAC_BASE_HI after both resets");
    reg_expect(REG_MAC_BASE_LO, 32'd0, "MAC_BASE_LO after both resets");
    reg_expect(REG_COMMAND, 32'd0, "COMMAND after both resets");
    reg_expect(REG_CONFLICT_COUNT, 32'd0, "CONFLICT_COUNT after both resets");
    check_counters("after both resets");
    if (rsp_valid !== 4'b0000)
      bench_log::error($sformatf("rsp_valid %b after both resets with no request taken", rsp_valid));
    control_value = '0;

    // Normal behaviour from a clean load
    write_control(1, 31);
    set_mac_base(48'h0C0F_FEE0_0000);
    set_now(32'h4000_0000);
    wait_idle();
    load_tables();
    set_stop(0);
    write_hosts(hosts);
    set_miss_keys();
    generator.use_hosts(hosts);
    generator.time_opcodes = 1;
    for (int p = 0; p < 4; p++) begin
      random_ready(p);
      offer_percent[p] = test_random.range(50, 100);
      auto_traffic[p] = 1;
    end
    wait_clk(1500);
    drain();
    check_hosts(hosts);
    check_counters("after both resets and traffic");
    set_stop(1);
    wait_idle();
    check_tables("after both resets");
  endtask

  // Run workload: sustained full-rate traffic

  task automatic run_workload();
    int hosts [$];
    int lane_requests;
    int index [2];
    int burst_bank [2];
    int burst_every;
    int burst_length;
    int bank;
    int row;
    int window;
    longint start_taken;
    realtime window_start;
    realtime window_end;
    real rate;
    logic [31:0] conflicts;

    bring_up();
    host_range(hosts, 0, 64);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    generator.match_percent = 50;
    lane_requests = 2600;
    window = 2000;
    void'($value$plusargs("window=%d", window));
    if (lane_requests < window + 500)
      lane_requests = window + 500;
    burst_every = 112;
    burst_length = 16;

    // Successive requests of a lane take successive banks, lane 1 eight banks ahead.
    // The two ports of a lane alternate, so even steps go to the first port.
    index = '{0, 0};
    for (int step = 0; step < lane_requests; step++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (step % burst_every >= burst_every - burst_length) begin
          // A burst takes the lane's next bank in sequence, as one step
          if (step % burst_every == burst_every - burst_length) begin
            burst_bank[lane] = (index[lane] + 8 * lane) % 16;
            index[lane]++;
          end
          bank = burst_bank[lane];
          row = (step / burst_every + lane) % 4;
        end else begin
          bank = (index[lane] + 8 * lane) % 16;
          row = (index[lane] / 16) % 4;
          index[lane]++;
        end
        drivers[2 * lane + step % 2].push(generator.make(16 * row + bank, workload_opcode(test_random)));
      end
    end

    wait_clk(300);
    start_taken = taken_total;
    window_start = $realtime;
    wait_clk(window);
    window_end = $realtime;
    rate = real'(taken_total - start_taken) / window;
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", window_end);
    if (rate < 2.0)
      $display("workload: %0.3f requests a cycle against the goal of 2.0", rate);
    drain();
    reg_read_ok(REG_CONFLICT_COUNT, conflicts);
    $display("workload: %0d conflicts in the sustained traffic", conflicts);

    // Random hosts at full rate
    generator.miss_percent = 0;
    start_traffic(100);
    wait_clk(300);
    start_taken = taken_total;
    wait_clk(window);
    rate = real'(taken_total - start_taken) / window;
    $display("FIGURE requests_per_cycle_random %0.3f", rate);
    drain();
    check_hosts(hosts);
    check_counters("after the workload");
  endtask

  // Run latency: one request at a time, then one on each lane at once

  task automatic run_latency();
    int hosts [$];
    longint start;
    bring_up();
    set_miss_keys();
    host_range(hosts, 0, 16);
    host_range(hosts, 100, 4);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    scoreboard.reset_latency();
    measure_latency = 1;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++) begin
        start = cycle + 4;
        if (i == 7)
          drivers[p].push(generator.make_miss(), start);
        else
          drivers[p].push(generator.make(hosts[(4 * p + i) % hosts.size()], workload_opcode(test_random)), start);
        wait_clk(40);
      end
    for (int i = 0; i < 8; i++) begin
      start = cycle + 4;
      drivers[i % 2].push(generator.make(i, workload_opcode(test_random)), start);
      drivers[2 + (i / 2) % 2].push(generator.make(i + 8, workload_opcode(test_random)), start);
      wait_clk(40);
    end
    drain();
    measure_latency = 0;
    $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    $display("latency: %0d requests, shortest %0d cycles, longest %0d", scoreboard.latency_count,
             scoreboard.latency_min, scoreboard.latency_max);
    if (scoreboard.latency_max > LATENCY_LIMIT)
      bench_log::error($sformatf("uncontended latency of %0d cycles is over %0d", scoreboard.latency_max, LATENCY_LIMIT));
    if (scoreboard.latency_count != 48)
      bench_log::error($sformatf("bench: %0d latencies measured, expected 48", scoreboard.latency_count));
    check_counters("after the latency requests");
  endtask

  // Run shift: scan shift with random data, then back to functional mode

  // One pulse of one scan clock, with every other clock stopped
  task automatic scan_pulse(int phase);
    scan_clk[phase] = 1'b1;
    #(5.0);
    scan_clk[phase] = 1'b0;
    #(5.0);
  endtask

  // Group 0 holds the request slices, group 3 the reply slices, and the
  // hclk flops take scan_clk3
  task automatic expect_shift_ports(string when, logic [3:0] ready, logic [3:0] valid, logic hready);
    if (req_ready !== ready || rsp_valid !== valid || ahb_hreadyout !== hready || (hready && ahb_hresp !== 1'b0))
      bench_log::error($sformatf("shift mode %s: req_ready %b rsp_valid %b hreadyout %b hresp %b, expected %b %b %b 0",
                                 when, req_ready, rsp_valid, ahb_hreadyout, ahb_hresp, ready, valid, hready));
  endtask

  // Chain streams of the shift. Bit 0 of shift_sent is the scan_in value
  // taken at the first rising edge and bit c + 1 the one driven in cycle c.
  // shift_seen holds scan_out at the falling edges of the window's cycles.
  bit [SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES:0] shift_sent [32];
  bit [SHIFT_WINDOW_CYCLES-1:0] shift_seen [32];
  bit [31:0] shift_seen_unknown;
  bit shift_out_high;

  // One scan clock, 10 ns, rising 2.5 ns after the previous phase. Its
  // eight chain inputs change on its falling edge.
  task automatic scan_phase(int phase, int cycles);
    int window;
    #(2.5 * phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk[phase] = 1'b1;
      #(5.0);
      scan_clk[phase] = 1'b0;
      window = cycle - SHIFT_LOAD_CYCLES;
      for (int chain = 8 * phase; chain < 8 * phase + 8; chain++) begin
        if (scan_out[chain] !== 1'b0)
          shift_out_high = 1;
        if (window >= 0 && window < SHIFT_WINDOW_CYCLES) begin
          shift_seen[chain][window] = (scan_out[chain] === 1'b1);
          if ($isunknown(scan_out[chain]))
            shift_seen_unknown[chain] = 1;
        end
      end
      scan_in[8 * phase +: 8] = 8'(test_random.next32());
      if (cycle < SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES)
        for (int chain = 8 * phase; chain < 8 * phase + 8; chain++)
          shift_sent[chain][cycle + 1] = scan_in[chain];
      #(5.0);
    end
  endtask

  // Shift cycles from scan_in to scan_out of a chain, the smallest delay at
  // which scan_out repeats scan_in over the window in either polarity, or 0.
  // Delays past the load are compared over the part of the window that they
  // reach, at least half of it.
  function automatic int chain_delay(int chain, output bit inverted);
    bit [SHIFT_WINDOW_CYCLES-1:0] expected;
    bit [SHIFT_WINDOW_CYCLES-1:0] compared;
    int first;
    inverted = 0;
    for (int delay = 1; delay <= SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES / 2; delay++) begin
      first = SHIFT_LOAD_CYCLES + 1 - delay;
      if (first >= 0) begin
        expected = SHIFT_WINDOW_CYCLES'(shift_sent[chain] >> first);
        compared = '1;
      end else begin
        expected = SHIFT_WINDOW_CYCLES'(shift_sent[chain]) << -first;
        compared = {SHIFT_WINDOW_CYCLES{1'b1}} << -first;
      end
      if (((expected ^ shift_seen[chain]) & compared) == '0)
        return delay;
      if (((~expected ^ shift_seen[chain]) & compared) == '0) begin
        inverted = 1;
        return delay;
      end
    end
    return 0;
  endfunction

  // Each chain must be full of scan_in data when the power window opens
  task automatic check_chain_delays();
    int delay;
    int shortest;
    int longest;
    int found;
    int inverted_chains;
    bit inverted;
    shortest = 0;
    longest = 0;
    found = 0;
    inverted_chains = 0;
    for (int chain = 0; chain < 32; chain++) begin
      delay = chain_delay(chain, inverted);
      if (shift_seen_unknown[chain])
        bench_log::error($sformatf("shift: scan_out[%0d] is unknown in the power window", chain));
      if (delay == 0) begin
        bench_log::error($sformatf("shift: scan_out[%0d] does not repeat scan_in[%0d] over the power window", chain,
                                   chain));
      end else begin
        found++;
        inverted_chains += inverted;
        if (delay > longest)
          longest = delay;
        if (shortest == 0 || delay < shortest)
          shortest = delay;
        if (delay > SHIFT_LOAD_CYCLES)
          bench_log::error($sformatf("shift: chain %0d returns scan_in %0d cycles later, past the load of %0d cycles",
                                     chain, delay, SHIFT_LOAD_CYCLES));
      end
    end
    $display("shift: %0d of 32 chains return scan_in over the power window, %0d inverted, %0d to %0d cycles later, load %0d cycles",
             found, inverted_chains, shortest, longest, SHIFT_LOAD_CYCLES);
  endtask

  // The test controller stops the clocks while test_mode and scan_en change.
  // Both clocks are low within one hclk period of the stop.
  task automatic stop_clocks();
    clk_run = 0;
    hclk_run = 0;
    #(hclk_period_ns + 1.0);
  endtask

  task automatic start_clocks();
    clk_run = 1;
    hclk_run = 1;
  endtask

  task automatic set_test_mode(bit capture);
    stop_clocks();
    test_mode = capture;
    #(1.0);
    start_clocks();
    wait_clk(4);
    wait_hclk(4);
  endtask

  // The requesters are reset with the core and drop what they offer
  task automatic drop_offers();
    for (int p = 0; p < 4; p++) begin
      drivers[p].flush();
      drivers[p].valid = 0;
      drivers[p].taken = 0;
    end
  endtask

  task automatic restore_config(logic [31:0] now_value);
    control_value = '0;
    write_control(0, 31);
    set_mac_base(48'h0AAA_5555_0000);
    set_now(now_value);
  endtask

  // Capture mode: rst_n and hresetn act directly as synchronous resets

  task automatic capture_host_reset(int host);
    check_host(host);
    reg_expect(REG_COMMAND, command_word(TGT_HOST, 0, host), "COMMAND after a host read in capture mode");
    @(negedge hclk);
    #(hclk_period_ns * test_random.range(10, 90) / 100.0);
    hresetn = 1'b0;
    for (int n = 0; n < HOST_RESET_CYCLES; n++) begin
      @(negedge hclk);
      if (n >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        bench_log::error($sformatf("hreadyout %b hresp %b %0d hclk cycles into hresetn in capture mode",
                                   ahb_hreadyout, ahb_hresp, n + 1));
    end
    hresetn = 1'b1;
    wait_hclk(2);
    reg_expect(REG_COMMAND, 32'd0, "COMMAND after hresetn in capture mode");
    reg_expect(REG_ID, ID_VALUE, "ID after hresetn in capture mode");
    reg_expect(REG_CONTROL, control_value, "CONTROL after hresetn alone in capture mode");
  endtask

  // rst_n low for the minimum length in mid-traffic, with replies held on two ports
  task automatic capture_core_reset(int hosts [$]);
    longint fall_cycle;
    generator.use_hosts(hosts);
    ready_patterns[1].set(READY_NEVER);
    ready_patterns[3].set(READY_NEVER);
    start_traffic(100);
    wait_clk(120);
    if (rsp_valid[1] !== 1'b1 || rsp_valid[3] !== 1'b1)
      bench_log::error($sformatf("rsp_valid %b with reply ports 1 and 3 held in capture mode", rsp_valid));
    check_reply_hold = 0;
    @(negedge clk);
    #(period_ns * test_random.range(10, 40) / 100.0);
    rst_n = 1'b0;
    fall_cycle = cycle;
    stop_traffic();
    drop_offers();
    for (int n = 0; n < CORE_RESET_CYCLES; n++) begin
      @(negedge clk);
      if (cycle - fall_cycle >= 2 && (req_ready !== 4'b0000 || rsp_valid !== 4'b0000))
        bench_log::error($sformatf("%0d cycles into rst_n in capture mode: req_ready %b rsp_valid %b, expected low",
                                   cycle - fall_cycle, req_ready, rsp_valid));
    end
    rst_n = 1'b1;
    scoreboard.core_reset();
    all_ready();
    wait_clk(6);
    if (req_ready !== 4'b1111 || rsp_valid !== 4'b0000)
      bench_log::error($sformatf("6 cycles after rst_n rose in capture mode: req_ready %b rsp_valid %b", req_ready,
                                 rsp_valid));
    check_reply_hold = 1;
    wait_hclk(6);
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after rst_n in capture mode");
    reg_expect(REG_MAC_BASE_HI, 32'd0, "MAC_BASE_HI after rst_n in capture mode");
    restore_config(32'h5100_0000);
    start_traffic(100);
    wait_clk(200);
    drain();
    check_hosts(hosts);
  endtask

  // A same-host burst in each lane, and rst_n at a chosen edge. A request
  // transferred at edge t is granted at t+17 and its result enters the
  // write buffer at edge t+21. With rst_n low from just after edge t+21 of
  // request m, the reset acts at edge t+22: results of requests up to m are
  // registered and that of m+1 is not. A buffer that writes in every cycle
  // without a read has written request m-1's result and may have written
  // m's; one that waits while results merge has written none of the burst.
  // The record after the reset carries m-1, m or no updates of the burst,
  // never the result of request m+1, which was computed in the reset cycle.
  // The read is the bank's first access after the reset, while its clean
  // buffer still holds the host with that leftover result.
  task automatic capture_reset_burst(int bank_low, int bank_high);
    int burst_hosts [2];
    host_record_t written [2];
    host_record_t seen;
    realtime span;
    int m;
    logic [9:0] updates;

    m = 20;
    burst_hosts = '{80 + bank_low, 80 + bank_high};
    for (int lane = 0; lane < 2; lane++) begin
      written[lane] = random_record(test_random);
      write_host(burst_hosts[lane], written[lane]);
    end
    start_log();
    for (int lane = 0; lane < 2; lane++)
      for (int i = 0; i < 40; i++)
        drivers[2 * lane].push(make_request(OP_ECHO_REQUEST, layout.key_of(burst_hosts[lane]),
                                            test_random.next32(), 12'(i)), cycle + 4);
    while (accept_log[0].size() < m || accept_log[2].size() < m)
      @(negedge clk);
    if (accept_log[0].at(m - 1) != accept_log[0].at(0) + m - 1 || accept_log[2].at(m - 1) != accept_log[0].at(m - 1))
      bench_log::error("bench: the two bursts were not taken together at full rate");
    while (cycle < accept_log[0].at(m - 1) + 21)
      @(negedge clk);
    log_ports = 0;
    check_reply_hold = 0;
    rst_n = 1'b0;
    drop_offers();
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    scoreboard.core_reset();
    wait_clk(6);
    wait_hclk(6);
    check_reply_hold = 1;
    restore_config(32'h5200_0000);
    for (int lane = 0; lane < 2; lane++) begin
      host_read(burst_hosts[lane], seen, span);
      updates = seen.seq - written[lane].seq;
      if ((updates != 10'd0 && updates != 10'(m - 1) && updates != 10'(m)) ||
          {seen.gw_mac, seen.lease, seen.xid, seen.enabled, seen.dhcp, seen.nbr} !==
          {written[lane].gw_mac, written[lane].lease, written[lane].xid, written[lane].enabled, written[lane].dhcp,
           written[lane].nbr})
        bench_log::error($sformatf("host %0d (bank %0d) after a reset in its burst carries %0d updates, expected 0, %0d or %0d: %s",
                                   burst_hosts[lane], burst_hosts[lane] % 16, updates, m - 1, m, describe_record(seen)));
    end
  endtask

  task automatic run_capture();
    int hosts [$];
    set_test_mode(1);
    host_range(hosts, 0, 16);
    generator.use_hosts(hosts);
    for (int i = 0; i < 32; i++)
      drivers[i % 4].push(generator.next());
    drain();
    capture_host_reset(3);
    capture_core_reset(hosts);
    for (int bank = 0; bank < 8; bank++)
      capture_reset_burst(bank, bank + 8);
    drain();
    check_hosts(hosts);
    set_test_mode(0);
  endtask

  task automatic run_shift();
    int hosts [$];
    int shift_cycles;
    realtime shift_start;
    realtime shift_end;
    realtime power_start;
    realtime power_end;
    bit chains_stitched;

    bring_up();
    host_range(hosts, 0, 16);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    for (int i = 0; i < 32; i++)
      drivers[i % 4].push(generator.next());
    drain();
    run_capture();

    // A reply held on port 0 and a host read waiting for the core
    ready_patterns[0].set(READY_NEVER);
    drivers[0].push(generator.make(hosts[0], OP_ECHO_REQUEST));
    wait_clk(40);
    fork
      begin
        bit error;
        realtime span;
        command(TGT_HOST, 0, hosts[1], error, span);
      end
    join_none
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b0)
      @(negedge hclk);

    // Shift mode with both resets low, which act directly in test mode: each
    // scan clock must reset only the flops of its own groups. The RTL ties
    // scan_out low. A netlist with stitched chains shows the last flop of each
    // chain there, and its flops shift scan data instead of taking the resets,
    // so the checks after the scan clocks hold where scan_out is low.
    check_outputs = 0;
    check_ahb_outputs = 0;
    check_reply_hold = 0;
    stop_clocks();
    test_mode = 1'b1;
    #(2.0);
    scan_en = 1'b1;
    #(2.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(2.0);
    expect_shift_ports("before any scan clock", 4'b1111, 4'b0001, 1'b0);
    chains_stitched = (scan_out !== 32'd0);
    if (chains_stitched)
      $display("shift: scan_out %h, so the chains are stitched and the per-group reset checks are left out", scan_out);
    scan_pulse(0);
    if (!chains_stitched)
      expect_shift_ports("after scan_clk0", 4'b0000, 4'b0001, 1'b0);
    scan_pulse(1);
    scan_pulse(2);
    if (!chains_stitched)
      expect_shift_ports("after scan_clk1 and scan_clk2", 4'b0000, 4'b0001, 1'b0);
    scan_pulse(3);
    if (!chains_stitched)
      expect_shift_ports("after scan_clk3", 4'b0000, 4'b0000, 1'b1);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(2.0);

    // Shift with random data from a whole microsecond on, so that the power
    // window lies at the same times on the RTL and on every netlist. The
    // window opens 1 ns before the first rising edge after the load, when all
    // four phases shift, and spans whole cycles of each.
    shift_cycles = SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES;
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    if (shift_cycles < SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES) begin
      bench_log::error($sformatf("shift: +shift_cycles=%0d is shorter than the load and power window, %0d cycles",
                                 shift_cycles, SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES));
      shift_cycles = SHIFT_LOAD_CYCLES + SHIFT_WINDOW_CYCLES;
    end
    scan_in = test_random.next32();
    shift_out_high = 0;
    shift_seen_unknown = '0;
    for (int chain = 0; chain < 32; chain++) begin
      shift_sent[chain] = '0;
      shift_sent[chain][0] = scan_in[chain];
      shift_seen[chain] = '0;
    end
    #(SHIFT_GRID_NS * $ceil($realtime / SHIFT_GRID_NS) - $realtime);
    shift_start = $realtime;
    power_start = shift_start + 10.0 * SHIFT_LOAD_CYCLES - 1.0;
    power_end = power_start + 10.0 * SHIFT_WINDOW_CYCLES;
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    $display("FIGURE shift_power_start_ns %0.1f", power_start);
    $display("FIGURE shift_power_end_ns %0.1f", power_end);
    $display("shift: %0d cycles, power window of %0d cycles after a load of %0d", shift_cycles, SHIFT_WINDOW_CYCLES,
             SHIFT_LOAD_CYCLES);
    fork
      scan_phase(0, shift_cycles);
      scan_phase(1, shift_cycles);
      scan_phase(2, shift_cycles);
      scan_phase(3, shift_cycles);
    join
    shift_end = $realtime;
    $display("FIGURE shift_end_ns %0.1f", shift_end);
    if (chains_stitched || shift_out_high)
      check_chain_delays();
    else
      $display("shift: scan_out stayed low, as in the RTL without chains, so the chain delays are not checked");
    scan_in = '0;
    #(2.0);
    scan_en = 1'b0;
    #(2.0);
    test_mode = 1'b0;
    #(2.0);

    // Functional mode again: reset with the clocks running, then load and check.
    // The flops hold scan data until the reset acts, so no reply is taken before.
    for (int p = 0; p < 4; p++)
      ready_patterns[p].set(READY_NEVER);
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_run = 1;
    hclk_run = 1;
    wait_clk(24);
    wait_hclk(12);
    all_ready();
    rst_n = 1'b1;
    hresetn = 1'b1;
    scoreboard.core_reset();
    scoreboard.forget();
    scoreboard.tables.clear();
    layout.build(test_random);
    wait_clk(6);
    wait_hclk(6);
    for (int p = 0; p < 4; p++) begin
      drivers[p].valid = 0;
      drivers[p].taken = 0;
    end
    check_outputs = 1;
    check_ahb_outputs = 1;
    check_reply_hold = 1;
    control_value = '0;
    write_control(1, 31);
    set_mac_base(48'h0AAA_5555_0000);
    set_now(32'h5000_0000);
    wait_idle();
    load_tables();
    set_stop(0);
    write_hosts(hosts);
    for (int i = 0; i < 64; i++)
      drivers[i % 4].push(generator.next());
    drain();
    check_hosts(hosts);
    check_counters("after shift mode");
  endtask

  // Run xcheck: four-state outputs after reset. +xcheck_no_reset leaves both
  // resets high, which must fail.

  task automatic run_xcheck();
    bit no_reset;
    int hosts [$];
    no_reset = $test$plusargs("xcheck_no_reset");
    wait_clk(2);
    if (!no_reset) begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    fork
      begin
        wait_clk(4);
        check_outputs = 1;
      end
      begin
        wait_hclk(4);
        check_ahb_outputs = 1;
      end
    join
    wait_clk(20);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_clk(8);
    wait_hclk(6);
    if (no_reset) begin
      wait_clk(100);
      return;
    end
    ports_armed = 1;
    scoreboard.core_reset();
    check_reply_hold = 1;
    write_control(1, 31);
    set_now(32'h0000_1000);
    wait_idle();
    load_tables();
    set_stop(0);
    host_range(hosts, 0, 8);
    write_hosts(hosts);
    generator.use_hosts(hosts);
    for (int i = 0; i < 16; i++)
      drivers[i % 4].push(generator.next());
    drain();
  endtask
