// Viola-HPR testbench classes: stimulus, ordering checker and scoreboard
package hpr_bench_pkg;

  import hpr_pkg::*;
  import hpr_model_pkg::*;

  localparam int SOFTWARE = 4;
  localparam int SOURCES = 5;

  // Bounds on the pipeline, used to drop orders that cannot have happened. A
  // request taken at a port is granted its bank 17 cycles later at the
  // earliest, and its reply leaves 10 cycles after the grant. We keep two
  // cycles of margin on each side. A request can only have gone ahead of
  // another if it was taken early enough to be granted first.
  localparam int LANE_TO_GRANT = 15;
  localparam int LANE_FROM_GRANT = 8;
  localparam int SOFTWARE_TO_GRANT = 2;
  localparam int SOFTWARE_FROM_GRANT = 2;

  localparam int EXPLORE_LIMIT = 20000;
  localparam int HISTORY_DEPTH = 32;

  // Error reporting

  class bench_log;
    static int errors = 0;
    static int error_limit = 50;

    static function void error(string message);
      errors++;
      if (errors <= error_limit)
        $error("%s", message);
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction
  endclass

  // Random numbers: the same sequence in every simulator

  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
      if (state == 0)
        state = 64'd1;
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in lo to hi, both included
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next32() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction

    function logic [47:0] mac();
      longint unsigned value;
      value = next64();
      return value[47:0];
    endfunction
  endclass

  // One request, or one software host access

  class bench_request;
    int id;
    int source;
    longint accept_cycle;
    request_t desc;
    logic [31:0] now;
    bit now_known;
    bit hit;
    logic [11:0] host;
    reply_t fixed_reply;
    bit software_write;
    host_record_t software_data;
    bit observed;
    longint observe_cycle;
    reply_t reply;
    host_record_t read_data;
    update_row_e row;
  endclass

  // Requests in order. Verilator loses elements when a queue that is an
  // element of an unpacked array is changed in place with a variable index,
  // so every such queue is one of these objects.
  class request_queue;
    bench_request items [$];

    function void push(bench_request request);
      items.push_back(request);
    endfunction

    function bench_request pop();
      return items.pop_front();
    endfunction

    function bench_request at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int find(bench_request request);
      foreach (items[i])
        if (items[i] == request)
          return i;
      return -1;
    endfunction
  endclass

  // Cycles of the transfers at one port
  class cycle_log;
    longint items [$];

    function void clear();
      items.delete();
    endfunction

    function void push(longint cycle);
      items.push_back(cycle);
    endfunction

    function int size();
      return items.size();
    endfunction

    function longint at(int index);
      return items[index];
    endfunction
  endclass

  // Outcomes that a request, applied in some history but not answered yet,
  // can still have. Histories that reach the same record after the same
  // requests are merged, and their outcome sets are joined.
  class outcome_set;
    reply_t replies [$];
    host_record_t records [$];

    function outcome_set copy();
      outcome_set other;
      other = new();
      other.replies = replies;
      other.records = records;
      return other;
    endfunction

    function void add_reply(reply_t reply);
      foreach (replies[i])
        if (replies[i] === reply)
          return;
      replies.push_back(reply);
    endfunction

    function void add_record(host_record_t record);
      foreach (records[i])
        if (records[i] === record)
          return;
      records.push_back(record);
    endfunction

    function void merge(outcome_set other);
      foreach (other.replies[i])
        add_reply(other.replies[i]);
      foreach (other.records[i])
        add_record(other.records[i]);
    endfunction

    function bit has_reply(reply_t reply);
      foreach (replies[i])
        if (replies[i] === reply)
          return 1;
      return 0;
    endfunction

    function bit has_record(host_record_t record);
      foreach (records[i])
        if (records[i] === record)
          return 1;
      return 0;
    endfunction
  endclass

  // One possible state of a host: its record after the updates applied so far

  class host_candidate;
    host_record_t record;
    int applied [SOURCES];
    outcome_set outcomes [int];

    // The oldest request of a source leaves the queues. A history that never
    // took it is left after a reply that fitted no order, which has been
    // reported; it keeps its count at zero so that checking can go on.
    function void retire(int source);
      if (applied[source] > 0)
        applied[source]--;
    endfunction

    function host_candidate copy();
      host_candidate other;
      other = new();
      other.record = record;
      other.applied = applied;
      foreach (outcomes[id])
        other.outcomes[id] = outcomes[id].copy();
      return other;
    endfunction

    function bit same_state(host_candidate other);
      if (record !== other.record)
        return 0;
      for (int s = 0; s < SOURCES; s++)
        if (applied[s] != other.applied[s])
          return 0;
      return 1;
    endfunction

    function void merge(host_candidate other);
      foreach (other.outcomes[id])
        if (outcomes.exists(id))
          outcomes[id].merge(other.outcomes[id]);
        else
          outcomes[id] = other.outcomes[id].copy();
    endfunction

    function void expect_reply(int id, reply_t reply);
      outcome_set set;
      set = new();
      set.add_reply(reply);
      outcomes[id] = set;
    endfunction

    function void expect_record(int id, host_record_t value);
      outcome_set set;
      set = new();
      set.add_record(value);
      outcomes[id] = set;
    endfunction
  endclass

  function automatic string describe_record(host_record_t record);
    return $sformatf("gw_mac %012h lease %08h xid %08h en %0d dhcp %0d nbr %0d seq %0d",
                     record.gw_mac, record.lease, record.xid, record.enabled, record.dhcp,
                     record.nbr, record.seq);
  endfunction

  function automatic string describe_reply(reply_t reply);
    return $sformatf("action %0d tpl %0d op %h port %0d host %0d dst %012h src %012h key %016h xid %08h seq %0d param %03h csum %04h",
                     reply.action, reply.template_id, reply.opcode, reply.port, reply.host,
                     reply.dst_mac, reply.src_mac, reply.key, reply.xid, reply.seq,
                     reply.param, reply.csum);
  endfunction

  // Ordering checker of one host. Updates of a host are applied one at a
  // time in an order that keeps each port's order, and software accesses are
  // a fifth source. We keep every history that the replies seen so far allow,
  // and extend them when a reply shows where its request stood.

  class host_tracker;
    int host;
    bit known;
    bit loss_allowed;
    request_queue queue [SOURCES];
    host_candidate candidates [$];
    host_record_t history [$];
    bit overflow;

    function new(int host_index);
      for (int s = 0; s < SOURCES; s++)
        queue[s] = new();
      host = host_index;
      known = 0;
      loss_allowed = 0;
      overflow = 0;
    endfunction

    function void enqueue(bench_request request);
      queue[request.source].push(request);
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < SOURCES; s++)
        total += queue[s].size();
      return total;
    endfunction

    // Newest record of the first history, for stimulus that wants a match
    function host_record_t latest();
      if (candidates.size() == 0)
        return '0;
      return candidates[0].record;
    endfunction

    static function int to_grant(int source);
      return (source == SOFTWARE) ? SOFTWARE_TO_GRANT : LANE_TO_GRANT;
    endfunction

    static function int from_grant(int source);
      return (source == SOFTWARE) ? SOFTWARE_FROM_GRANT : LANE_FROM_GRANT;
    endfunction

    // Whether an outstanding request could have been granted before the observed one
    static function bit may_precede(bench_request earlier, bench_request observed);
      return earlier.accept_cycle + to_grant(earlier.source) + from_grant(observed.source) < observed.observe_cycle;
    endfunction

    // Applies a request whose outcome is not seen yet; stores its prediction
    function bit apply_unseen(host_candidate candidate, bench_request request, logic [47:0] mac_base);
      host_record_t next;
      reply_t reply;
      if (request.source == SOFTWARE) begin
        if (request.software_write)
          candidate.record = request.software_data;
        else
          candidate.expect_record(request.id, candidate.record);
      end else begin
        if (!request.now_known && depends_on_time(candidate.record, request.desc))
          return 0;
        void'(host_step(candidate.record, request.desc, 2'(request.source), 12'(host), request.now,
                        mac_base, next, reply));
        candidate.record = next;
        candidate.expect_reply(request.id, reply);
      end
      candidate.applied[request.source]++;
      return 1;
    endfunction

    // Applies the observed request and compares; returns 1 on a match
    function bit apply_seen(host_candidate candidate, bench_request request, logic [47:0] mac_base,
                            output reply_t expected, output host_record_t expected_read);
      host_record_t next;
      update_row_e row;
      expected = '0;
      expected_read = candidate.record;
      if (request.source == SOFTWARE) begin
        if (request.software_write) begin
          candidate.record = request.software_data;
        end else if (candidate.record !== request.read_data) begin
          return 0;
        end
      end else begin
        if (!request.now_known && depends_on_time(candidate.record, request.desc))
          return 0;
        row = host_step(candidate.record, request.desc, 2'(request.source), 12'(host), request.now,
                        mac_base, next, expected);
        if (expected !== request.reply)
          return 0;
        request.row = row;
        candidate.record = next;
      end
      candidate.applied[request.source]++;
      return 1;
    endfunction

    function bit seen_matches(host_candidate candidate, bench_request request);
      if (request.source == SOFTWARE && request.software_write)
        return 1;
      if (!candidate.outcomes.exists(request.id))
        return 0;
      if (request.source == SOFTWARE)
        return candidate.outcomes[request.id].has_record(request.read_data);
      return candidate.outcomes[request.id].has_reply(request.reply);
    endfunction

    function void add_unique(ref host_candidate list [$], input host_candidate candidate);
      foreach (list[i])
        if (list[i].same_state(candidate)) begin
          list[i].merge(candidate);
          return;
        end
      list.push_back(candidate);
    endfunction

    function int position(bench_request request);
      return queue[request.source].find(request);
    endfunction

    // Every way the observed request can follow the history: other sources'
    // outstanding requests may go first, in their own order.
    function void explore(host_candidate start, bench_request request, logic [47:0] mac_base,
                          ref host_candidate result [$], ref reply_t example, ref host_record_t example_read,
                          ref bit have_example);
      host_candidate frontier [$];
      host_candidate state;
      host_candidate trial;
      reply_t expected;
      host_record_t expected_read;
      bench_request next_request;
      int visited;
      frontier.push_back(start.copy());
      visited = 0;
      while (frontier.size() > 0) begin
        state = frontier.pop_front();
        visited++;
        if (visited > EXPLORE_LIMIT) begin
          overflow = 1;
          return;
        end

        trial = state.copy();
        if (apply_seen(trial, request, mac_base, expected, expected_read))
          add_unique(result, trial);
        else if (!have_example) begin
          example = expected;
          example_read = expected_read;
          have_example = 1;
        end

        for (int s = 0; s < SOURCES; s++) begin
          if (s == request.source || state.applied[s] >= queue[s].size())
            continue;
          next_request = queue[s].at(state.applied[s]);
          if (next_request.observed || !may_precede(next_request, request))
            continue;
          trial = state.copy();
          if (apply_unseen(trial, next_request, mac_base))
            add_unique(frontier, trial);
        end
      end
    endfunction

    function void remember(host_record_t record);
      foreach (history[i])
        if (history[i] === record)
          return;
      history.push_back(record);
      if (history.size() > HISTORY_DEPTH)
        void'(history.pop_front());
    endfunction

    // Drops requests that every history has applied and that have been seen
    function void retire();
      host_candidate kept [$];
      for (int s = 0; s < SOURCES; s++) begin
        while (queue[s].size() > 0 && queue[s].at(0).observed) begin
          void'(queue[s].pop());
          foreach (candidates[i])
            candidates[i].retire(s);
        end
      end
      foreach (candidates[i])
        add_unique(kept, candidates[i]);
      candidates = kept;
      foreach (candidates[i])
        if (outstanding() == 0)
          remember(candidates[i].record);
    endfunction

    // Returns an empty string on a match, else what was expected
    function string observe(bench_request request, logic [47:0] mac_base);
      host_candidate result [$];
      reply_t example;
      host_record_t example_read;
      bit have_example;
      int index;
      host_candidate candidate;
      string expected_text;

      index = position(request);
      if (index < 0) begin
        string detail;
        detail = "";
        for (int s = 0; s < SOURCES; s++)
          for (int i = 0; i < queue[s].size(); i++)
            detail = {detail, $sformatf(" %0d:%0d%s", s, queue[s].at(i).id, queue[s].at(i).observed ? "*" : "")};
        return $sformatf("request %0d not queued at its host (queues%s) known %0d cands %0d", request.id, detail, known, candidates.size());
      end
      request.observed = 1;

      // First write of a host nobody has written yet
      if (!known) begin
        if (request.source == SOFTWARE && request.software_write) begin
          candidate = new();
          candidate.record = request.software_data;
          candidates.delete();
          candidates.push_back(candidate);
          known = 1;
          for (int s = 0; s < SOURCES; s++)
            if (s != SOFTWARE && queue[s].size() > 0)
              return "traffic for a host before its first write";
          void'(queue[SOFTWARE].pop());
          remember(request.software_data);
          return "";
        end
        return "host never written";
      end

      have_example = 0;
      example = '0;
      example_read = '0;
      foreach (candidates[i]) begin
        candidate = candidates[i];
        if (candidate.applied[request.source] > index) begin
          if (seen_matches(candidate, request)) begin
            candidate.outcomes.delete(request.id);
            add_unique(result, candidate);
          end else if (!have_example && candidate.outcomes.exists(request.id)) begin
            if (request.source == SOFTWARE && candidate.outcomes[request.id].records.size() > 0)
              example_read = candidate.outcomes[request.id].records[0];
            if (request.source != SOFTWARE && candidate.outcomes[request.id].replies.size() > 0)
              example = candidate.outcomes[request.id].replies[0];
            have_example = 1;
          end
        end else begin
          explore(candidate, request, mac_base, result, example, example_read, have_example);
        end
      end

      if (overflow)
        return "too many possible orders for the checker";

      // A reset may have lost the last update still in the bank's write buffer
      if (result.size() == 0 && loss_allowed && request.source == SOFTWARE && !request.software_write) begin
        foreach (history[i])
          if (history[i] === request.read_data) begin
            candidate = new();
            candidate.record = request.read_data;
            result.push_back(candidate);
            loss_allowed = 0;
            candidates = result;
            retire();
            return "lost";
          end
      end

      if (result.size() == 0) begin
        if (request.source == SOFTWARE)
          expected_text = $sformatf("record %s", describe_record(example_read));
        else
          expected_text = describe_reply(example);
        return expected_text;
      end

      if (request.source == SOFTWARE && !request.software_write)
        loss_allowed = 0;
      candidates = result;
      retire();
      return "";
    endfunction

    // A refused software access changed nothing
    function void withdraw(bench_request request);
      int index;
      host_candidate kept [$];
      index = position(request);
      if (index < 0)
        return;
      foreach (candidates[i])
        if (candidates[i].applied[SOFTWARE] <= index)
          kept.push_back(candidates[i]);
      candidates = kept;
      queue[SOFTWARE].remove(index);
    endfunction

    // After a reset: every request not seen may or may not have taken effect
    function void abandon(logic [47:0] mac_base);
      host_candidate frontier [$];
      host_candidate reached [$];
      host_candidate state;
      host_candidate trial;
      host_candidate settled [$];
      bench_request next_request;
      int visited;
      if (!known) begin
        for (int s = 0; s < SOURCES; s++)
          queue[s].clear();
        return;
      end
      foreach (candidates[i])
        frontier.push_back(candidates[i].copy());
      visited = 0;
      while (frontier.size() > 0) begin
        state = frontier.pop_front();
        visited++;
        if (visited > EXPLORE_LIMIT) begin
          overflow = 1;
          break;
        end
        trial = new();
        trial.record = state.record;
        add_unique(settled, trial);
        for (int s = 0; s < SOURCES; s++) begin
          if (state.applied[s] >= queue[s].size())
            continue;
          next_request = queue[s].at(state.applied[s]);
          trial = state.copy();
          if (apply_unseen(trial, next_request, mac_base))
            add_unique(frontier, trial);
        end
      end
      for (int s = 0; s < SOURCES; s++)
        queue[s].clear();
      candidates = settled;
      foreach (candidates[i])
        remember(candidates[i].record);
    endfunction
  endclass

  // Scoreboard of all four ports and the software host accesses

  class hpr_scoreboard;
    hpr_tables tables;
    hpr_counters counters;
    logic [47:0] mac_base;
    logic [31:0] now;
    bit now_known;
    request_queue pending [4];
    host_tracker trackers [int];
    int next_id;
    bit checking;

    // Statistics
    int replies_checked;
    int software_checked;
    longint accepted [4];
    longint replied [4];
    int row_hits [ROW_COUNT];
    int latency_min;
    int latency_max;
    int latency_count;
    int bank_losses [16];
    int lost_hosts;

    function new();
      tables = new();
      counters = new();
      mac_base = '0;
      now = '0;
      now_known = 0;
      next_id = 0;
      checking = 1;
      replies_checked = 0;
      software_checked = 0;
      for (int p = 0; p < 4; p++) begin
        pending[p] = new();
        accepted[p] = 0;
        replied[p] = 0;
      end
      foreach (row_hits[i])
        row_hits[i] = 0;
      foreach (bank_losses[i])
        bank_losses[i] = 0;
      lost_hosts = 0;
      reset_latency();
    endfunction

    function void reset_latency();
      latency_min = 1 << 30;
      latency_max = 0;
      latency_count = 0;
    endfunction

    function host_tracker tracker(int host);
      if (!trackers.exists(host))
        trackers[host] = new(host);
      return trackers[host];
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int p = 0; p < 4; p++)
        total += pending[p].size();
      return total;
    endfunction

    // A request transferred at a port
    function bench_request accept(int port, request_t desc, longint cycle);
      bench_request request;
      bit known;
      request = new();
      request.id = next_id++;
      request.source = port;
      request.accept_cycle = cycle;
      request.desc = desc;
      request.now = now;
      request.now_known = now_known;
      accepted[port]++;
      if (!checking) begin
        pending[port].push(request);
        return request;
      end
      counters.count_request(port);
      request.hit = tables.lookup(desc.key, request.host, known);
      if (!known)
        bench_log::error($sformatf("bench: key %016h on port %0d walks into table entries that were not loaded", desc.key, port));
      if (request.hit) begin
        tracker(request.host).enqueue(request);
        if (!trackers[request.host].known)
          bench_log::error($sformatf("bench: request for host %0d, which was never written", request.host));
      end else begin
        request.fixed_reply = miss_reply(desc, 2'(port));
      end
      pending[port].push(request);
      return request;
    endfunction

    // A reply transferred at a port
    function void reply(int port, reply_t observed, longint cycle, bit measure_latency);
      bench_request request;
      string outcome;
      int latency;
      replied[port]++;
      if (pending[port].size() == 0) begin
        bench_log::error($sformatf("reply on port %0d with no request outstanding: %s", port, describe_reply(observed)));
        return;
      end
      request = pending[port].pop();
      if (!checking)
        return;
      request.reply = observed;
      request.observe_cycle = cycle;
      latency = int'(cycle - request.accept_cycle);
      if (measure_latency) begin
        latency_count++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      counters.count_reply(port, observed.action);
      replies_checked++;

      if (!request.hit) begin
        request.observed = 1;
        if (observed !== request.fixed_reply)
          bench_log::error($sformatf("port %0d reply %0d (request accepted at cycle %0d) is wrong\n  seen     %s\n  expected %s",
                                     port, replied[port] - 1, request.accept_cycle, describe_reply(observed),
                                     describe_reply(request.fixed_reply)));
        return;
      end

      outcome = trackers[request.host].observe(request, mac_base);
      if (outcome != "")
        bench_log::error($sformatf("port %0d reply %0d for host %0d (request accepted at cycle %0d, opcode %h) fits no order of the host's updates\n  seen     %s\n  expected %s",
                                   port, replied[port] - 1, request.host, request.accept_cycle, request.desc.opcode,
                                   describe_reply(observed), outcome));
      else
        row_hits[request.row]++;
    endfunction

    // Software host access: start at the COMMAND transfer, finish at its completion
    function bench_request software_start(int host, bit write, host_record_t data, longint cycle);
      bench_request request;
      request = new();
      request.id = next_id++;
      request.source = SOFTWARE;
      request.accept_cycle = cycle;
      request.hit = 1;
      request.host = 12'(host);
      request.software_write = write;
      request.software_data = data;
      tracker(host).enqueue(request);
      return request;
    endfunction

    function void software_done(bench_request request, bit error, host_record_t read_data, longint cycle);
      string outcome;
      host_tracker host;
      host = trackers[int'(request.host)];
      if (error) begin
        host.withdraw(request);
        return;
      end
      request.read_data = read_data;
      request.observe_cycle = cycle;
      software_checked++;
      outcome = host.observe(request, mac_base);
      if (outcome == "lost") begin
        bank_losses[request.host[3:0]]++;
        lost_hosts++;
        if (bank_losses[request.host[3:0]] > 1)
          bench_log::error($sformatf("host %0d lost its last update after the reset, the second host of bank %0d to do so",
                                     request.host, request.host[3:0]));
        else
          bench_log::note($sformatf("host %0d lost its last update in the reset (bank %0d)", request.host, request.host[3:0]));
      end else if (outcome != "") begin
        bench_log::error($sformatf("software %s of host %0d fits no order of the host's updates\n  seen     %s\n  expected %s",
                                   request.software_write ? "write" : "read", request.host,
                                   describe_record(read_data), outcome));
      end
    endfunction

    // Core reset: requests in flight are lost, and any of their updates may stand
    function void core_reset();
      for (int p = 0; p < 4; p++)
        pending[p].clear();
      foreach (trackers[h]) begin
        trackers[h].abandon(mac_base);
        trackers[h].loss_allowed = 1;
        if (trackers[h].overflow)
          bench_log::error($sformatf("bench: host %0d has too many possible records after the reset", h));
      end
      foreach (bank_losses[i])
        bank_losses[i] = 0;
      counters.clear();
      mac_base = '0;
      now = '0;
      now_known = 0;
    endfunction

    // Host interface reset: a software access in flight may or may not have been done
    function void software_abandon();
      foreach (trackers[h])
        if (trackers[h].queue[SOFTWARE].size() > 0) begin
          for (int s = 0; s < SOFTWARE; s++)
            if (trackers[h].queue[s].size() > 0)
              bench_log::error($sformatf("bench: host %0d had traffic when its software access was cut", h));
          trackers[h].abandon(mac_base);
        end
    endfunction

    // Stop checking (random start state); start again from a clean slate
    function void forget();
      for (int p = 0; p < 4; p++)
        pending[p].clear();
      trackers.delete();
      counters.clear();
    endfunction

    function int candidates_of(int host);
      if (!trackers.exists(host))
        return 0;
      return trackers[host].candidates.size();
    endfunction
  endclass

  // Request source of one port

  class port_driver;
    request_t items [$];
    longint not_before [$];
    bit valid;
    request_t current;
    bit taken;
    longint offered_cycle;

    function new();
      valid = 0;
      taken = 0;
      current = '0;
    endfunction

    function void push(request_t desc, longint at_cycle = 0);
      items.push_back(desc);
      not_before.push_back(at_cycle);
    endfunction

    function bit idle();
      return !valid && items.size() == 0;
    endfunction

    // Loads the next request if one is due by this cycle
    function bit load(longint at_cycle);
      if (items.size() == 0 || not_before[0] > at_cycle)
        return 0;
      current = items.pop_front();
      void'(not_before.pop_front());
      valid = 1;
      offered_cycle = at_cycle;
      return 1;
    endfunction

    function bit waiting();
      return items.size() > 0;
    endfunction

    function void flush();
      items.delete();
      not_before.delete();
    endfunction
  endclass

  // Reply-ready pattern of one port

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_NEVER} ready_mode_e;

  class ready_pattern;
    ready_mode_e mode;
    int percent;
    int stall_min;
    int stall_max;
    int run_min;
    int run_max;
    int left;
    bit level;

    function new();
      mode = READY_ALWAYS;
      percent = 100;
      left = 0;
      level = 1;
    endfunction

    function void set(ready_mode_e new_mode, int new_percent = 50, int low_min = 1, int low_max = 8,
                      int high_min = 1, int high_max = 8);
      mode = new_mode;
      percent = new_percent;
      stall_min = low_min;
      stall_max = low_max;
      run_min = high_min;
      run_max = high_max;
      left = 0;
      level = 1;
    endfunction

    function bit next(bench_random random);
      case (mode)
        READY_ALWAYS: return 1;
        READY_NEVER: return 0;
        READY_RANDOM: return random.chance(percent);
        default: begin
          if (left == 0) begin
            level = !level;
            left = level ? random.range(run_min, run_max) : random.range(stall_min, stall_max);
          end
          left--;
          return level;
        end
      endcase
    endfunction
  endclass

  // Table layout used by every run: 32 ranges in use, the rest unused

  class bench_layout;
    hpr_tables tables;
    int used_ranges;

    function new(hpr_tables target);
      tables = target;
      used_ranges = 0;
    endfunction

    static function logic [63:0] ipv4_key(logic [11:0] vlan, logic [7:0] a, logic [7:0] b, logic [7:0] c, logic [7:0] d);
      return {vlan, 20'd0, a, b, c, d};
    endfunction

    function void add(logic [63:0] base, int stride, int count, int first, bit valid, logic [28:0] spare);
      range_record_t record;
      record.base = base;
      record.stride = 6'(stride);
      record.count = 16'(count);
      record.first = 12'(first);
      record.valid = valid;
      record.unused = spare;
      tables.ranges[used_ranges] = record;
      used_ranges++;
    endfunction

    function void build(bench_random random);
      tables.clear();
      used_ranges = 0;
      // Strided range: hosts 100 to 115 on every fourth address, so 10.0.0.5 misses
      add(ipv4_key(12'h000, 10, 0, 0, 0), 2, 16, 100, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 1, 0), 0, 64, 0, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 2, 0), 0, 64, 64, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 3, 0), 1, 64, 128, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 4, 0), 0, 16, 200, 0, 29'(random.next32()));
      // Wraps from host 4095 to 0, so hosts 0 to 7 have a second key
      add(ipv4_key(12'h000, 10, 0, 5, 0), 0, 16, 4088, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 6, 0), 3, 32, 192, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 7, 0), 0, 0, 300, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 8, 0), 0, 256, 256, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 10, 0, 9, 0), 0, 128, 512, 1, 29'(random.next32()));
      add(ipv4_key(12'h000, 172, 16, 0, 0), 0, 16, 640, 1, 29'(random.next32()));
      add(ipv4_key(12'h001, 10, 0, 0, 0), 0, 64, 768, 1, 29'(random.next32()));
      add(ipv4_key(12'h001, 10, 0, 1, 0), 0, 64, 832, 1, 29'(random.next32()));
      // IPv6 targets (low 52 bits), 16 addresses apart
      add({12'h003, 52'h1_2345_6789_0000}, 4, 64, 1024, 1, 29'(random.next32()));
      add({12'h003, 52'h1_2345_6789_1000}, 4, 64, 1088, 1, 29'(random.next32()));
      add({12'h005, 52'h0}, 40, 8, 2048, 1, 29'(random.next32()));
      add({12'h006, 52'h0}, 51, 2, 2100, 1, 29'(random.next32()));
      // Wraps the host index many times over
      add({12'h007, 52'h8_0000_0000_0000}, 0, 65535, 4000, 1, 29'(random.next32()));
      for (int i = 0; i < 10; i++)
        add({12'h009 + 12'(i), 52'h0_0000_C0A8_0000}, 0, 16, 2200 + 16 * i, 1, 29'(random.next32()));
      add({12'h100, 52'h0}, 0, 0, 0, 0, 29'(random.next32()));
      // Keys above 2^63 must compare as unsigned numbers
      add({12'h800, 52'h0}, 0, 64, 3500, 1, 29'(random.next32()));
      add({12'hA00, 52'h0}, 2, 32, 3564, 1, 29'(random.next32()));
      add({12'hFFE, 52'hF_FFFF_FFFF_FF00}, 0, 16, 3600, 1, 29'(random.next32()));
      if (used_ranges != 32)
        bench_log::error($sformatf("bench: layout has %0d ranges, not 32", used_ranges));
      if (!tables.sorted())
        bench_log::error("bench: layout bases are not sorted");
      tables.build_tree();
    endfunction

    // Steps of the full layout, kept for its mirror image
    int step_count [256];
    int step_stride [256];

    // A count whose host index stays within 64 of the range's first host
    static function int step(bench_random random);
      int high;
      high = random.range(0, 15);
      return 4096 * high + random.range(0, 63);
    endfunction

    // Every range in use, with bases spread over all 64 bits. Range r holds
    // the key one below base r + 1 as its last host: the step from one base
    // to the next is one plus a count times the stride, with counts that keep
    // both hosts of a range among the first 128. With mirror set, base r is
    // the complement of the previous layout's base 256 - r, which keeps the
    // steps (in reverse) and flips every bit of the root key.
    function void build_full(bench_random random, bit mirror);
      logic [63:0] bases [256];
      logic [63:0] span;
      int counts [256];
      int strides [256];
      logic [11:0] first;
      if (mirror) begin
        for (int r = 1; r < 255; r++) begin
          counts[r] = step_count[255 - r];
          strides[r] = step_stride[255 - r];
        end
        counts[0] = step(random);
        strides[0] = random.range(0, 42);
        bases[1] = ~tables.ranges[255].base;
        bases[0] = bases[1] - 64'd1 - (64'(counts[0]) << strides[0]);
        for (int r = 1; r < 255; r++)
          bases[r + 1] = bases[r] + 64'd1 + (64'(counts[r]) << strides[r]);
      end else begin
        span = 0;
        for (int r = 0; r < 255; r++) begin
          counts[r] = step(random);
          strides[r] = random.range(0, 42);
          if (span + (64'(counts[r]) << strides[r]) > 64'h3FFF_FFFF_FFFF_FFFF)
            strides[r] = 0;
          span += 64'd1 + (64'(counts[r]) << strides[r]);
        end
        // Straddle 2^63, so that keys above it must compare as unsigned
        bases[0] = 64'h8000_0000_0000_0000 - (span >> 1) - 64'(random.range(0, 1 << 20));
        for (int r = 0; r < 255; r++)
          bases[r + 1] = bases[r] + 64'd1 + (64'(counts[r]) << strides[r]);
      end
      counts[255] = random.range(0, 15);
      strides[255] = random.range(0, 8);

      tables.clear();
      used_ranges = 0;
      for (int r = 0; r < 256; r++) begin
        first = 12'(random.range(0, 63));
        add(bases[r], strides[r], counts[r] + 1, int'(first), 1, 29'(random.next32()));
        step_count[r] = counts[r];
        step_stride[r] = strides[r];
      end
      if (!tables.sorted())
        bench_log::error("bench: full layout bases are not sorted");
      tables.build_tree();
    endfunction

    // Tree entries that a key below the unused bases can reach
    function bit tree_entry_needed(int level, int node);
      if (level <= 4)
        return 1;
      return node <= ((used_ranges - 1) >> (8 - level));
    endfunction

    // A key that hits the host through range r
    function logic [63:0] key_in_range(int r, int host);
      int index;
      index = (host - int'(tables.ranges[r].first)) & 12'hFFF;
      return tables.host_key(r, index);
    endfunction

    // The first range that holds the host, for its main key
    function logic [63:0] key_of(int host);
      logic [11:0] found;
      bit known;
      logic [63:0] key;
      for (int r = 0; r < used_ranges; r++) begin
        if (!tables.ranges[r].valid || tables.ranges[r].count == 0)
          continue;
        if (((host - int'(tables.ranges[r].first)) & 12'hFFF) >= int'(tables.ranges[r].count))
          continue;
        key = key_in_range(r, host);
        if (tables.lookup(key, found, known) && found == 12'(host))
          return key;
      end
      bench_log::error($sformatf("bench: no key reaches host %0d", host));
      return '0;
    endfunction
  endclass

  // Random requests over a pool of hosts

  class traffic_generator;
    bench_random random;
    bench_layout layout;
    hpr_scoreboard scoreboard;
    int hosts [$];
    logic [63:0] keys [int];
    logic [63:0] miss_keys [$];
    int miss_percent;
    int unknown_percent;
    int match_percent;
    bit time_opcodes;
    bit steady_fields;

    function new(bench_random source, bench_layout tables_layout, hpr_scoreboard board);
      random = source;
      layout = tables_layout;
      scoreboard = board;
      miss_percent = 8;
      unknown_percent = 3;
      match_percent = 60;
      time_opcodes = 1;
      steady_fields = 0;
    endfunction

    function void use_hosts(int list [$]);
      hosts = list;
      foreach (list[i])
        if (!keys.exists(list[i]))
          keys[list[i]] = layout.key_of(list[i]);
    endfunction

    function logic [3:0] pick_opcode();
      int roll;
      logic [3:0] unknown_codes [7];
      unknown_codes = '{4'h0, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
      if (random.chance(unknown_percent))
        return unknown_codes[random.range(0, 6)];
      forever begin
        roll = random.range(1, 9);
        if (time_opcodes || (roll != int'(OP_DHCP_ACK) && roll != int'(OP_LEASE_TICK)))
          return 4'(roll);
      end
    endfunction

    function request_t make(int host, logic [3:0] opcode);
      request_t desc;
      host_record_t record;
      desc.opcode = opcode;
      desc.key = keys.exists(host) ? keys[host] : layout.key_of(host);
      desc.sender_mac = random.mac();
      desc.xid = random.next32();
      desc.param = 12'(random.next32());
      record = scoreboard.tracker(host).latest();
      if (random.chance(match_percent))
        desc.xid = record.xid;
      // One peer MAC and lease time per host, so that orders of a flood that
      // differ only in these fields end in the same record
      if (steady_fields) begin
        desc.sender_mac = {36'h0_5EED_0000, 12'(host)};
        desc.param = 12'(host) ^ 12'h5A5;
      end
      return desc;
    endfunction

    function request_t make_miss();
      request_t desc;
      desc.opcode = pick_opcode();
      desc.key = miss_keys[random.range(0, miss_keys.size() - 1)];
      desc.sender_mac = random.mac();
      desc.xid = random.next32();
      desc.param = 12'(random.next32());
      return desc;
    endfunction

    function request_t next();
      if (miss_keys.size() > 0 && random.chance(miss_percent))
        return make_miss();
      return make(hosts[random.range(0, hosts.size() - 1)], pick_opcode());
    endfunction
  endclass

endpackage
