  // scenarios of the protocol models' counterexamples and broken variants
  localparam int RECENT_ENTRIES = 8;

  // Recent-line file as the ports define it: the last eight lines allocated, emptied by a barrier.
  // Lanes of a beat are compared with the file as it stood before the beat.
  line_t recent_line[$];
  bit recent_write[$];
  line_t model_evicted[$];
  int expected_requests[logic [58:0]];
  int model_from = 0;

  function automatic void model_start();
    recent_line.delete();
    recent_write.delete();
    model_evicted.delete();
    expected_requests.delete();
    model_from = cyc;
  endfunction

  function automatic bit recent_has(line_t line, bit write);
    foreach (recent_line[i])
      if (recent_line[i] == line && (recent_write[i] || !write))
        return 1;
    return 0;
  endfunction

  function automatic void model_take(vrp_uop uop);
    model_evicted.delete();
    for (int first = 0; first < ELEMENTS; first += lanes) begin
      line_t fresh[$];
      for (int i = first; i < first + lanes; i++) begin
        bit known;
        if (!uop.active[i])
          continue;
        known = recent_has(uop.lines[i], uop.scatter);
        foreach (fresh[j])
          if (fresh[j] == uop.lines[i])
            known = 1;
        if (!known)
          fresh.push_back(uop.lines[i]);
      end
      foreach (fresh[j]) begin
        logic [58:0] key;
        key = {uop.scatter, fresh[j]};
        expected_requests[key] = expected_requests.exists(key) ? expected_requests[key] + 1 : 1;
        recent_line.push_back(fresh[j]);
        recent_write.push_back(uop.scatter);
        if (recent_line.size() > RECENT_ENTRIES) begin
          model_evicted.push_back(recent_line.pop_front());
          void'(recent_write.pop_front());
        end
      end
    end
    if (uop.barrier()) begin
      recent_line.delete();
      recent_write.delete();
    end
  endfunction

  function automatic int requests_for(line_t line, bit write);
    vrp_request requests[$];
    int count;
    count = 0;
    if (!order.history.exists(line))
      return 0;
    requests = order.history[line];
    foreach (requests[i])
      if (requests[i].write == write && requests[i].request_cycle >= model_from)
        count++;
    return count;
  endfunction

  function automatic void check_requests(string what);
    foreach (expected_requests[key]) begin
      int seen;
      seen = requests_for(key[57:0], key[58]);
      if (seen != expected_requests[key])
        fail($sformatf("%s: line %h requested %0d times with write intent %0d, %0d expected", what, key[57:0], seen,
                       key[58], expected_requests[key]));
    end
  endfunction

  // micro-op builders: element i on the line at byte offset line_offsets[i] of the region
  function automatic logic [31:0] offset_of(line_t line);
    return 32'((64'(line) << 6) - REGION);
  endfunction

  function automatic line_t line_at(logic [31:0] offset);
    return line_of(REGION + 64'(offset));
  endfunction

  function automatic vrp_uop add_lines(bit scatter, logic [31:0] line_offsets[$]);
    logic [31:0] offsets[16];
    logic [15:0] mask;
    vrp_uop uop;
    mask = '0;
    for (int i = 0; i < 16; i++)
      offsets[i] = '0;
    foreach (line_offsets[i]) begin
      offsets[i] = line_offsets[i] + 32'(4 * i);
      mask[i] = 1'b1;
    end
    uop = stimulus.add_offsets(scatter, offsets, mask, 1);
    model_take(uop);
    return uop;
  endfunction

  function automatic vrp_uop add_run(logic [31:0] start, int count);
    logic [31:0] line_offsets[$];
    for (int i = 0; i < count; i++)
      line_offsets.push_back(start + 32'(64 * i));
    return add_lines(0, line_offsets);
  endfunction

  task automatic wait_inserts(vrp_uop uop, string what, int limit = 1000);
    arm({what, ": the scatter's inserts were not all taken"}, limit);
    while (uop.last_insert_cycle < 0)
      @(step_done);
    disarm();
  endtask

  task automatic wait_retire(vrp_uop uop, logic [31:0] offset, string what, int limit = 1000);
    vrp_scatter_line entry;
    entry = order.scatter_entry(uop.seq, line_at(offset));
    arm({what, ": the retire was not taken"}, limit);
    while (entry.retire_cycle < 0)
      @(step_done);
    disarm();
  endtask

  // gather G behind scatter S on one line
  task automatic model_gather_behind_scatter(logic [31:0] base);
    string what;
    vrp_uop scatter;
    vrp_uop gather;
    int held;
    what = "order_gather_behind_scatter";
    $display("case: %s, a gather waits for the retire of an older scatter to its line (protocol model variant)", what);
    model_start();
    read_held(held);
    pair_pct = 0;
    scatter = add_lines(1, '{base, base + SET_STRIDE});
    ret_hold_from = scatter.seq;
    gather = add_lines(0, '{base});
    wait_inserts(scatter, what);
    cycles(100);
    if (gather.done)
      fail({what, ": the gather completed before the scatter retired"});
    expect_held(held, 1, what);
    ret_hold_from = NEVER;
    wait_done(gather, what);
    drain(what);
    check_requests(what);
    pair_pct = 50;
  endtask

  // The marked last insert goes in on channel 0 beside the unmarked one. In the second run A's way
  // already has 31 inserts pending, so A's insert waits for a retire well after the last is counted.
  task automatic model_two_inserts_last_first(logic [31:0] base);
    string what;
    what = "order_two_inserts_last_first";
    $display("case: %s, barrier ends only when every insert is counted (protocol model counterexample)", what);
    for (int run = 0; run < 2; run++) begin
      logic [31:0] a;
      logic [31:0] b;
      vrp_uop older[$];
      vrp_uop scatter;
      vrp_uop gather;
      vrp_scatter_line first;
      vrp_scatter_line last;
      int held;
      a = base + 32'(64 * run);
      b = a + SET_STRIDE;
      model_start();
      if (run == 1) begin
        for (int n = 0; n < INSERT_LIMIT; n++)
          older.push_back(add_lines(1, '{a}));
        ret_hold_from = older[0].seq;
        wait_inserts(older[INSERT_LIMIT - 1], what, 2000);
      end
      read_held(held);
      pair_pct = 100;
      ins_pair_swapped = 1;
      scatter = add_lines(1, '{a, b});
      if (run == 0)
        ret_hold_from = scatter.seq;
      gather = add_lines(0, '{a});
      wait_taken(scatter, what);
      first = order.scatter_entry(scatter.seq, line_at(a));
      last = order.scatter_entry(scatter.seq, line_at(b));
      arm({what, ": the marked last insert was not taken"}, 500);
      while (last.insert_cycle < 0)
        @(step_done);
      disarm();
      ins_pair_swapped = 0;
      if (run == 1) begin
        cycles(30);
        if (first.insert_cycle >= 0)
          fail({what, ": a 32nd pending insert was taken on one way"});
        ret_hold_from = scatter.seq;
      end
      wait_inserts(scatter, what);
      $display("%s: marked last insert taken at %0d, unmarked one at %0d", what, last.insert_cycle, first.insert_cycle);
      cycles(50);
      if (gather.done)
        fail({what, ": the gather completed before the scatter retired"});
      expect_held(held, 1, what);
      ret_hold_from = NEVER;
      wait_done(gather, what);
      drain(what, 6000);
      check_requests(what);
    end
    pair_pct = 50;
  endtask

  // Scatter S1 (A and B) with its marked last insert on B taken first, gather G (C), scatter S2 (C).
  // S2's insert is offered while A still waits, and must not be counted before G has looked up.
  // In the second run A's way has 31 inserts pending, so A waits for a retire.
  task automatic model_insert_after_last(logic [31:0] base);
    string what;
    what = "insert_after_last_insert";
    $display("case: %s, the insert port shuts after a barrier's last insert (protocol model counterexample)", what);
    for (int run = 0; run < 2; run++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      vrp_uop older[$];
      vrp_uop first;
      vrp_uop gather;
      vrp_uop second;
      vrp_scatter_line unmarked;
      vrp_scatter_line next;
      int held;
      a = base + 32'(64 * run);
      b = a + SET_STRIDE;
      c = a + 2 * SET_STRIDE;
      model_start();
      if (run == 1) begin
        for (int n = 0; n < INSERT_LIMIT; n++)
          older.push_back(add_lines(1, '{a}));
        ret_hold_from = older[0].seq;
        wait_inserts(older[INSERT_LIMIT - 1], what, 2000);
      end
      read_held(held);
      pair_pct = 100;
      ins_pair_swapped = 1;
      ins_eager = 1;
      first = add_lines(1, '{a, b});
      gather = add_lines(0, '{c});
      second = add_lines(1, '{c});
      if (run == 0)
        ret_hold_from = first.seq;
      wait_taken(second, what);
      unmarked = order.scatter_entry(first.seq, line_at(a));
      next = order.scatter_entry(second.seq, line_at(c));
      arm({what, ": the younger scatter's insert was not offered"}, 500);
      while (!(next.eligible_cycle >= 0 || next.insert_cycle >= 0))
        @(step_done);
      disarm();
      $display("%s: younger insert offered at %0d, older unmarked insert taken at %0d", what, next.eligible_cycle,
               unmarked.insert_cycle);
      ins_pair_swapped = 0;
      ins_eager = 0;
      if (run == 1) begin
        cycles(30);
        ret_hold_from = first.seq;
      end
      wait_done(gather, what, 600);
      if (next.retire_cycle >= 0)
        fail({what, ": the younger scatter retired before the gather completed"});
      expect_held(held, 0, what);
      ret_hold_from = NEVER;
      drain(what, 6000);
      check_requests(what);
    end
    pair_pct = 50;
  endtask

  // an insert offered before its scatter has passed the lookup stage
  task automatic model_insert_before_barrier(logic [31:0] base);
    string what;
    vrp_uop gather;
    vrp_uop scatter;
    int held;
    what = "insert_before_barrier";
    $display("case: %s, an insert waits until its scatter is the barrier (protocol model variant)", what);
    model_start();
    read_held(held);
    gather = add_lines(0, '{base});
    scatter = add_lines(1, '{base});
    ret_hold_from = scatter.seq;
    wait_done(gather, what, 400);
    expect_held(held, 0, what);
    ret_hold_from = NEVER;
    drain(what);
    check_requests(what);
  endtask

  // both inserts in one cycle, each retire in the cycle after its own insert
  task automatic model_retire_behind_waiting_insert(logic [31:0] base);
    string what;
    vrp_uop gather;
    what = "retire_behind_waiting_insert";
    $display("case: %s, a retire follows an insert that waited for its bank (protocol model variant)", what);
    model_start();
    pair_pct = 100;
    void'(add_lines(1, '{base, base + SET_STRIDE}));
    gather = add_lines(0, '{base, base + SET_STRIDE});
    wait_done(gather, what, 600);
    drain(what);
    check_requests(what);
    pair_pct = 50;
  endtask

  // a scatter line never joins the gather's entry without write intent
  task automatic model_write_intent_after_gather(logic [31:0] base);
    string what;
    what = "write_intent_after_gather";
    $display("case: %s, a scatter behind a gather to its line requests it with write intent (protocol model variant)",
             what);
    for (int run = 0; run < 2; run++) begin
      logic [31:0] line_offset;
      vrp_uop gather;
      vrp_uop scatter;
      vrp_request requests[$];
      int read_cycle;
      int write_cycle;
      line_offset = base + 32'(64 * run);
      model_start();
      gather = add_lines(0, '{line_offset});
      if (run == 1) begin
        wait_taken(gather, what);
        cycles(4);
      end
      scatter = add_lines(1, '{line_offset});
      wait_done(scatter, what);
      $display("%s: micro-ops taken %0d cycles apart", what, scatter.taken_cycle - gather.taken_cycle);
      drain(what);
      check_requests(what);
      read_cycle = -1;
      write_cycle = -1;
      requests = order.history[line_at(line_offset)];
      foreach (requests[i])
        if (requests[i].request_cycle >= model_from) begin
          if (requests[i].write)
            write_cycle = requests[i].request_cycle;
          else
            read_cycle = requests[i].request_cycle;
        end
      if (write_cycle < read_cycle)
        fail($sformatf("%s: the request with write intent (cycle %0d) came before the gather's (cycle %0d)", what,
                       write_cycle, read_cycle));
    end
  endtask

  // a way freed while the set's overflow is pending
  task automatic model_overflow_with_free_way(logic [31:0] base);
    string what;
    vrp_uop first;
    vrp_uop second;
    vrp_uop gather;
    logic [31:0] lines[$];
    logic [31:0] last;
    int held;
    what = "overflow_with_free_way";
    $display("case: %s, an insert counts on the pending overflow although a way is free (protocol model variant)", what);
    model_start();
    read_held(held);
    pair_pct = 0;
    for (int i = 0; i < 5; i++)
      lines.push_back(base + SET_STRIDE * 32'(i));
    last = lines[4];
    first = add_lines(1, lines);
    ret_hold_from = first.seq;
    wait_inserts(first, what);
    ret_limit = retires_taken + 1;
    ret_hold_from = NEVER;
    wait_retire(first, lines[0], what);
    second = add_lines(1, '{last});
    gather = add_lines(0, '{last});
    wait_inserts(second, what);
    ret_delay_min = 20;
    ret_delay_max = 20;
    ret_limit = NEVER;
    wait_done(gather, what, 1500);
    drain(what);
    expect_held(held, 1, what);
    check_requests(what);
    ret_delay_min = 0;
    ret_delay_max = 0;
    pair_pct = 50;
  endtask

  // the retire of A lands at each cycle around the two slot reads of G
  task automatic model_release_between_slot_reads(logic [31:0] base);
    string what;
    string offsets;
    what = "release_between_slot_reads";
    $display("case: %s, a retire reaches a lookup between its read and its grant (protocol model variant)", what);
    offsets = "";
    for (int delta = -3; delta <= 6; delta++) begin
      logic [31:0] line_offset;
      vrp_uop scatter;
      vrp_uop gather;
      vrp_scatter_line entry;
      line_offset = base + 32'(64 * (delta + 3));
      model_start();
      scatter = add_lines(1, '{line_offset});
      ret_hold_from = scatter.seq;
      wait_inserts(scatter, what);
      cycles(4);
      uop_hold = 1;
      gather = add_lines(0, '{line_offset, line_offset + SET_STRIDE});
      cycles(4);
      for (int step = 0; step <= 9; step++) begin
        if (step == 3)
          uop_hold = 0;
        if (step == 3 + delta)
          ret_hold_from = NEVER;
        cycles(1);
      end
      wait_done(gather, what);
      entry = order.scatter_entry(scatter.seq, line_at(line_offset));
      offsets = {offsets, $sformatf(" %0d", entry.retire_cycle - gather.taken_cycle)};
      drain(what);
      check_requests(what);
    end
    $display("%s: retire taken at offsets%s from the gather", what, offsets);
  endtask

  // Micro-op k joins the newest and the oldest file entry and needs the entry that k - 1 writes
  // over at the edge at which k is compared, so that line must be requested again.
  task automatic hot_line_chain(logic [31:0] fresh_start, int steps, output vrp_uop last);
    line_t victims[$];
    victims = model_evicted;
    for (int k = 0; k < steps; k++) begin
      logic [31:0] fresh;
      logic [31:0] again;
      logic [31:0] newest;
      logic [31:0] oldest;
      fresh = fresh_start + 32'(128 * k);
      again = victims.size() == 2 ? offset_of(victims[k % 2]) : fresh + 32'd64;
      newest = offset_of(recent_line[recent_line.size() - 1]);
      oldest = offset_of(recent_line[0]);
      last = add_lines(0, '{fresh, again, newest, oldest, fresh, again, newest, oldest});
      victims = model_evicted;
    end
  endtask

  task automatic model_hot_line_eviction(logic [31:0] base);
    string what;
    what = "hot_line_eviction";
    $display("case: %s, a lane never joins an entry written over at the same edge (protocol model counterexample)", what);
    for (int run = 0; run < 2; run++) begin
      logic [31:0] start;
      vrp_uop first;
      vrp_uop last;
      int again;
      start = base + 32'(run) * 32'h0001_0000;
      fill_lat_min = run == 0 ? 100 : 2;
      fill_lat_max = run == 0 ? 100 : 6;
      model_start();
      first = add_run(start, RECENT_ENTRIES);
      if (run == 1)
        wait_done(first, what);
      hot_line_chain(start + 32'h0000_1000, 16, last);
      wait_done(last, what);
      drain(what);
      check_requests(what);
      again = 0;
      foreach (expected_requests[key])
        if (expected_requests[key] > 1)
          again++;
      $display("%s: fills after %0d to %0d cycles, %0d lines requested again after they left the file", what,
               fill_lat_min, fill_lat_max, again);
    end
    fill_lat_min = 20;
    fill_lat_max = 20;
  endtask

  // every ID but one outstanding, then a pair that needs the exhausted parity
  task automatic model_id_exhaustion(logic [31:0] base);
    string what;
    vrp_uop scatter;
    vrp_uop gather;
    vrp_uop last;
    vrp_request requests[$];
    int parity[2];
    int mark;
    what = "parity_exhaustion_recovery";
    $display("case: back_to_back_grants, one-line and two-line gathers granted on consecutive cycles (protocol model variant)");
    model_start();
    fill_hold = 1;
    channel_requests[0] = 0;
    channel_requests[1] = 0;
    scatter = add_lines(1, '{base});
    ret_hold_from = scatter.seq;
    for (int n = 0; n < 16; n++)
      void'(add_lines(0, '{base + 32'h0004_0000 + 32'(64 * n)}));
    for (int n = 0; n < 16; n++)
      void'(add_lines(0, '{base + 32'h0004_0400 + 32'(128 * n), base + 32'h0004_0440 + 32'(128 * n)}));
    for (int n = 0; n < 12; n++)
      void'(add_run(base + 32'h0004_0c00 + 32'(1024 * n), 16));
    void'(add_run(base + 32'h0004_3c00, 14));
    arm({what, ": 255 requests did not go out with fills held"}, 1500);
    while (outstanding_count < MISS_ENTRIES - 1)
      @(step_done);
    disarm();
    $display("back_to_back_grants: %0d outstanding, %0d requests on channel 0 and %0d on channel 1", outstanding_count,
             channel_requests[0], channel_requests[1]);
    if (channel_requests[0] < 127 || channel_requests[1] < 127)
      fail($sformatf("back_to_back_grants: %0d and %0d requests on the two channels, 127 each at least expected",
                     channel_requests[0], channel_requests[1]));

    $display("case: %s, a pair waits at allocation for an ID of the exhausted parity (protocol model counterexample)",
             what);
    $display("case: release_at_allocation, a retire releases a lookup that waits for its grant (protocol model variant)");
    $display("case: allocation_numbers, groups pile up between coalescer and allocation (protocol model counterexample)");
    mark = requests_seen;
    gather = add_lines(0, '{base, base + SET_STRIDE});
    hot_line_chain(base + 32'h0008_0000, 8, last);
    cycles(60);
    if (requests_seen != mark)
      fail($sformatf("%s: %0d requests left while one ID was free and a pair waited", what, requests_seen - mark));
    ret_hold_from = NEVER;
    wait_retire(scatter, base, what, 200);
    cycles(20);
    fill_newest_first = 1;
    fill_hold = 0;
    wait_done(last, what, 4000);
    drain(what);
    fill_newest_first = 0;
    check_requests(what);
    parity[0] = -1;
    parity[1] = -1;
    for (int k = 0; k < 2; k++) begin
      requests = order.history[line_at(base + SET_STRIDE * 32'(k))];
      foreach (requests[i])
        if (!requests[i].write && requests[i].request_cycle >= model_from && parity[k] < 0)
          parity[k] = requests[i].id % 2;
    end
    if (parity[0] < 0 || parity[0] == parity[1])
      fail($sformatf("%s: the pair's IDs have parities %0d and %0d", what, parity[0], parity[1]));
  endtask

  task automatic case_models();
    fill_lat_min = 20;
    fill_lat_max = 20;
    model_gather_behind_scatter(32'h2000_0000);
    model_two_inserts_last_first(32'h2100_0000);
    model_insert_after_last(32'h2200_0000);
    model_insert_before_barrier(32'h2300_0000);
    model_retire_behind_waiting_insert(32'h2400_0000);
    model_write_intent_after_gather(32'h2500_0000);
    model_overflow_with_free_way(32'h2600_0000);
    model_release_between_slot_reads(32'h2700_0000);
    model_hot_line_eviction(32'h2800_0000);
    model_id_exhaustion(32'h2900_0000);
    check_counters("models", 0);
  endtask
