  // one generator process builds every stream and random mix
  localparam int GEN_STREAM = 1;
  localparam int GEN_MIX = 2;

  // lines 256 apart share a filter bank and set
  localparam logic [31:0] SET_STRIDE = 32'd16384;

  int gen_kind = 0;
  bit gen_busy = 0;
  int gen_count = 0;
  int gen_pattern = 0;
  logic [31:0] gen_start = '0;
  int gen_scatter_pct = 0;
  int gen_narrow_pct = 0;

  task automatic stream_body();
    for (int n = 0; n < gen_count; n++) begin
      wait_queue_below(16);
      if (gen_stop)
        break;
      void'(stimulus.add_stream_uop(gen_pattern, n, gen_start));
    end
  endtask

  task automatic run_stream(int pattern, int count, logic [31:0] start);
    gen_kind = GEN_STREAM;
    gen_pattern = pattern;
    gen_count = count;
    gen_start = start;
    gen_busy = 1;
    while (gen_busy)
      @(step_done);
  endtask

  task automatic random_mix(int lines, int scatter_pct, int narrow_pct);
    gen_kind = GEN_MIX;
    gen_count = lines;
    gen_scatter_pct = scatter_pct;
    gen_narrow_pct = narrow_pct;
    gen_busy = 1;
    while (gen_busy)
      @(step_done);
  endtask

  task automatic stop_generator();
    gen_stop = 1;
    while (gen_busy)
      @(step_done);
    gen_stop = 0;
  endtask

  // every line of a stream requested exactly once, and the rate over its steady part
  task automatic checked_stream(string label, int pattern, int count, logic [31:0] start, bit check_rate);
    real rate;
    line_requests.delete();
    rate_start(count, 48);
    run_stream(pattern, count, start);
    drain(label);
    rate_on = 0;
    foreach (line_requests[line])
      if (line_requests[line] > 1)
        fail($sformatf("%s: line %h requested %0d times while recent", label, line, line_requests[line]));
    rate = rate_pct();
    $display("%s: %0d micro-ops, %0d lines requested, rate %0.1f%% of LANES", label, count, line_requests.size(), rate);
    if (check_rate && rate < 99.0)
      fail($sformatf("%s: rate %0.1f%% of LANES, below 99%%", label, rate));
  endtask

  task automatic case_workload();
    int count;
    int skip;
    real rate;
    count = 2400;
    skip = 160;
    fill_lat_min = 24;
    fill_lat_max = 24;
    credit_lat_min = 0;
    credit_lat_max = 1;
    rate_start(count, skip);
    for (int segment = 0; segment < count / 200; segment++)
      run_stream(segment % 3, 200, 32'(segment) << 20);
    drain("workload");
    rate_on = 0;
    rate = rate_pct();
    check_counters("workload", 1);
    $display("FIGURE index_rate_pct %0.1f", rate);
    $display("FIGURE cycles %0d", cyc);
  endtask

  task automatic case_latency();
    int worst;
    worst = -1;
    fill_lat_min = 8;
    fill_lat_max = 8;
    for (int n = 0; n < 4; n++) begin
      vrp_uop uop;
      idx_hold = 1;
      case (n)
        0: uop = stimulus.add_stream_uop(ONE_LINE, 0, 32'h0001_0000);
        1: uop = stimulus.add_stream_uop(UNIT_STRIDE, 0, 32'h0002_0000);
        2: uop = stimulus.add_stream_uop(ALL_LINES, 0, 32'h0003_0000);
        default: begin
          logic [511:0] data;
          for (int i = 0; i < 64; i++)
            data[8 * i +: 8] = 8'(4 * i);
          stimulus.add_line(data);
          uop = stimulus.add_uop(0, 2'd0, 2'd1, 16'hffff, REGION + 64'h0004_0000, 1);
        end
      endcase
      wait_taken(uop, "latency");
      cycles(20);
      latency_mark = -2;
      latency_seen = -1;
      idx_hold = 0;
      wait_done(uop, "latency");
      if (latency_seen < 0)
        fail("latency: no miss request after the index line");
      $display("latency case %0d: %0d cycles from index line to first miss request", n, latency_seen);
      if (latency_seen > worst)
        worst = latency_seen;
      latency_mark = -1;
      drain("latency");
    end
    check_counters("latency", 1);
    expect_reg(REG_CREDIT_STALLS, 32'h0, "latency: CREDIT_STALLS");
    $display("FIGURE miss_latency_cycles %0d", worst);
  endtask

  // sustained insert and retire rates of eight 16-line scatters, without the pipeline's fill and drain
  function automatic real event_rate(int cycles[$], int skip);
    cycles.sort();
    if (cycles.size() < 2 * skip + 2 || cycles[cycles.size() - 1 - skip] == cycles[skip])
      return 0.0;
    return real'(cycles.size() - 2 * skip - 1) / real'(cycles[cycles.size() - 1 - skip] - cycles[skip]);
  endfunction

  task automatic scatter_rate(string label, logic [31:0] start, int line_step, real insert_expected,
                              real retire_expected);
    vrp_uop scatters[8];
    vrp_scatter_line entries[$];
    int insert_events;
    int insert_cycles;
    int retires[$];
    real insert_rate;
    real retire_rate;
    ret_hold_from = stimulus.seq_count;
    pair_pct = 100;
    for (int n = 0; n < 8; n++) begin
      logic [31:0] offsets[16];
      for (int i = 0; i < 16; i++)
        offsets[i] = start + 32'(64 * line_step * (16 * n + i));
      scatters[n] = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    end
    wait_done(scatters[7], label);
    arm({label, ": inserts not taken"}, 2000);
    while (scatters[7].last_insert_cycle < 0)
      @(step_done);
    disarm();

    // inserts within each scatter, retires over all of them
    insert_events = 0;
    insert_cycles = 0;
    foreach (scatters[n]) begin
      int cycles[$];
      foreach (scatters[n].distinct[i]) begin
        vrp_scatter_line entry;
        entry = order.scatter_entry(scatters[n].seq, scatters[n].distinct[i]);
        entries.push_back(entry);
        cycles.push_back(entry.insert_cycle);
      end
      cycles.sort();
      insert_events += cycles.size() - 1;
      insert_cycles += cycles[cycles.size() - 1] - cycles[0];
    end
    insert_rate = real'(insert_events) / real'(insert_cycles);
    ret_hold_from = NEVER;
    drain(label);
    foreach (entries[i])
      retires.push_back(entries[i].retire_cycle);
    retire_rate = event_rate(retires, 8);
    $display("%s: %0.2f inserts and %0.2f retires a cycle", label, insert_rate, retire_rate);
    if (insert_rate < 0.99 * insert_expected)
      fail($sformatf("%s: inserts below %0.2f a cycle", label, insert_expected));
    if (retire_rate < 0.99 * retire_expected)
      fail($sformatf("%s: retires below %0.2f a cycle", label, retire_expected));
    pair_pct = 50;
  endtask

  // Each lane sums the base and index to exactly a line boundary, then to one byte short of it.
  // Lanes are two lines apart, so a carry lost or added lands on a line that nothing requests.
  task automatic carry_sweep(string label, logic [31:0] start);
    line_requests.delete();
    for (int low = 0; low < 64; low++)
      for (int under = 0; under < 2; under++) begin
        logic [511:0] data;
        logic [63:0] base;
        base = REGION + 64'(start) + 64'(4096 * (2 * low + under)) + 64'(low);
        for (int i = 0; i < 16; i++)
          data[32 * i +: 32] = 32'(64 - low - under + 128 * i);
        stimulus.add_line(data);
        void'(stimulus.add_uop(0, 2'd2, 2'd0, 16'hffff, base, 1));
      end
    drain(label);
    foreach (line_requests[line])
      if (line_requests[line] > 1)
        fail($sformatf("%s: line %h requested %0d times", label, line, line_requests[line]));
    $display("%s: %0d lines requested", label, line_requests.size());
  endtask

  task automatic case_streams();
    fill_lat_min = 24;
    fill_lat_max = 24;
    credit_lat_min = 0;
    credit_lat_max = 1;
    checked_stream("DR-1 unit-stride stream", UNIT_STRIDE, 500, 32'h0010_0000, 1);
    checked_stream("DR-1 stride-8 stream", STRIDE_8, 500, 32'h0020_0000, 1);
    checked_stream("DR-8 bank-conflicting line pairs", BANK_PAIRS, 500, 32'h0040_0000, 1);
    scatter_rate("DR-8 scatter lines spread over the four banks", 32'h0050_0000, 1, 2.0 / 3.0, 1.0);
    for (int bank = 0; bank < 4; bank++)
      scatter_rate($sformatf("DR-8 scatter lines in bank %0d", bank), 32'h0060_0000 + 32'(bank) * 32'h0001_0040, 4,
                   0.5, 0.5);
    carry_sweep("unaligned bases, every lane at a line boundary", 32'h0070_0000);

    // lanes that matched a recent-line entry keep the ID while the entry is replaced
    fill_lat_min = 4;
    fill_lat_max = 90;
    $display("DR-2 hot eight-line set with a ninth line every micro-op");
    run_stream(HOT_SET, 300, 32'h0080_0000);
    drain("DR-2 hot set");

    // one line a micro-op: both parities in use
    fill_lat_min = 200;
    fill_lat_max = 200;
    channel_requests[0] = 0;
    channel_requests[1] = 0;
    run_stream(ONE_LINE, 200, 32'h00a0_0000);
    drain("DR-3 one-line stream");
    $display("DR-3 one line a micro-op: %0d requests on channel 0, %0d on channel 1", channel_requests[0],
             channel_requests[1]);
    if (channel_requests[0] < 80 || channel_requests[1] < 80)
      fail("DR-3: one-line micro-ops do not use both request channels evenly");

    // sixteen lines a micro-op and long fills fill the whole miss table
    fill_lat_min = 300;
    fill_lat_max = 300;
    outstanding_peak = 0;
    run_stream(ALL_LINES, 40, 32'h00c0_0000);
    drain("DR-3 full table", 6000);
    $display("DR-3 sixteen lines a micro-op: peak %0d outstanding", outstanding_peak);
    if (outstanding_peak != MISS_ENTRIES)
      fail($sformatf("DR-3: peak of %0d outstanding misses, 256 expected", outstanding_peak));
    check_counters("streams", 1);
  endtask

  // ordering cases
  task automatic expect_held(int earlier, int lines, string what);
    logic [31:0] held;
    reg_read(REG_HELD, held);
    if (held !== 32'(earlier + lines))
      fail($sformatf("%s: HELD grew by %0d, %0d expected", what, int'(held) - earlier, lines));
  endtask

  task automatic read_held(output int value);
    logic [31:0] held;
    reg_read(REG_HELD, held);
    value = int'(held);
  endtask

  task automatic case_scatter_then_gather();
    vrp_uop scatter;
    vrp_uop gather;
    logic [31:0] offsets[16];
    int held;
    $display("R2-1 gather directly behind a scatter to the same line");
    read_held(held);
    for (int i = 0; i < 16; i++)
      offsets[i] = 32'h0100_0000 + 32'(4 * i);
    scatter = stimulus.add_offsets(1, offsets, 16'h00ff, 0);
    ret_hold_from = scatter.seq;
    gather = stimulus.add_offsets(0, offsets, 16'hffff, 1, 0);
    wait_taken(gather, "R2-1");
    cycles(150);
    if (gather.done)
      fail("R2-1: gather completed while the scatter to its line had not retired");
    expect_held(held, 1, "R2-1");
    ret_hold_from = NEVER;
    drain("R2-1");
  endtask

  task automatic case_histogram();
    logic [31:0] offsets[16];
    $display("DR-4 histogram loop on one line, older and younger scatters interleaved");
    ret_delay_min = 0;
    ret_delay_max = 6;
    fill_lat_min = 10;
    fill_lat_max = 40;
    for (int n = 0; n < 24; n++) begin
      for (int i = 0; i < 16; i++)
        offsets[i] = 32'h0110_0000 + 32'(4 * ((i * 7 + n) % 16));
      void'(stimulus.add_offsets(0, offsets, 16'hffff, 0));
      void'(stimulus.add_offsets(1, offsets, 16'hffff, 1, 0));
    end
    drain("DR-4");
    ret_delay_max = 0;
  endtask

  task automatic case_retire_sweep();
    fill_lat_min = 12;
    fill_lat_max = 12;
    for (int d = 0; d < 16; d++) begin
      vrp_uop scatter;
      vrp_uop gather;
      logic [31:0] line_offset;
      $display("DR-5 retire %0d cycles after the scatter's last insert", d);
      ret_delay_min = d;
      ret_delay_max = d;
      line_offset = 32'h0120_0000 + 32'(64 * d);
      scatter = stimulus.add_one_line(1, line_offset, 16'h0003);
      gather = stimulus.add_one_line(0, line_offset);
      drain("DR-5");
    end
    ret_delay_min = 0;
    ret_delay_max = 0;
  endtask

  task automatic case_same_set();
    vrp_uop scatter;
    vrp_uop gathers[16];
    logic [31:0] offsets[16];
    int held;
    $display("DR-7 sixteen scatter lines in one filter set, then a gather to each");
    read_held(held);
    for (int i = 0; i < 16; i++)
      offsets[i] = 32'h0200_0000 + 32'(16384 * i);
    scatter = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    ret_hold_from = scatter.seq;
    for (int i = 0; i < 16; i++)
      gathers[i] = stimulus.add_one_line(0, 32'h0200_0000 + 32'(16384 * i));
    wait_taken(gathers[15], "DR-7");
    cycles(120);
    foreach (gathers[i])
      if (gathers[i].done)
        fail($sformatf("DR-7: gather to line %0d completed before the scatter retired", i));
    expect_held(held, 16, "DR-7");
    ret_hold_from = NEVER;
    ret_delay_min = 0;
    ret_delay_max = 3;
    drain("DR-7");
    ret_delay_max = 0;
  endtask

  task automatic case_overflow_reuse();
    vrp_uop ways;
    vrp_uop first;
    vrp_uop gather;
    vrp_uop second;
    logic [31:0] offsets[16];
    int start;
    int retired;
    $display("R2-2 set overflow, a way freed, a younger scatter to the overflowed line, then the older retire");
    for (int i = 0; i < 16; i++)
      offsets[i] = 32'h0300_0000 + 32'(16384 * (i % 4));
    ways = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    first = stimulus.add_one_line(1, 32'h0300_0000 + 32'(16384 * 4), 16'h0001);
    gather = stimulus.add_one_line(0, 32'h0300_0000 + 32'(16384 * 4));
    second = stimulus.add_one_line(1, 32'h0300_0000 + 32'(16384 * 4), 16'h0001);
    ins_hold_from = second.seq;
    ret_hold_from = first.seq;
    start = cyc;
    retired = retires_taken;
    while (retires_taken < retired + 4 || first.inserts_taken == 0) begin
      @(step_done);
      if (cyc - start > 3000) begin
        fail("R2-2: the way scatter did not retire");
        break;
      end
    end
    ins_hold_from = NEVER;
    start = cyc;
    while (second.inserts_taken == 0) begin
      @(step_done);
      if (cyc - start > 1000) begin
        fail("R2-2: the younger scatter's insert was not taken");
        break;
      end
    end
    cycles(20);
    ret_hold_from = NEVER;
    drain("R2-2");
  endtask

  task automatic case_zero_mask();
    vrp_uop scatter;
    vrp_uop gather;
    int held;
    $display("R2-3 zero-mask scatter followed by gathers to its line");
    read_held(held);
    scatter = stimulus.add_one_line(1, 32'h0400_0000, 16'h0000);
    gather = stimulus.add_one_line(0, 32'h0400_0000);
    void'(stimulus.add_one_line(0, 32'h0400_0000, 16'h0000));
    void'(stimulus.add_one_line(0, 32'h0400_0040));
    drain("R2-3");
    expect_held(held, 0, "R2-3");
  endtask

  task automatic case_insert_limit();
    vrp_uop scatters[INSERT_LIMIT + 1];
    vrp_uop gather;
    int start;
    int held;
    $display("R2-4 thirty-two unretired scatters to one line, then a gather");
    read_held(held);
    for (int n = 0; n <= INSERT_LIMIT; n++)
      scatters[n] = stimulus.add_one_line(1, 32'h0500_0000, 16'h0001 << (n % 16));
    gather = stimulus.add_one_line(0, 32'h0500_0000);
    ret_hold_from = scatters[0].seq;
    start = cyc;
    while (scatters[INSERT_LIMIT - 1].inserts_taken == 0) begin
      @(step_done);
      if (cyc - start > 4000) begin
        fail("R2-4: the first 31 inserts were not all taken");
        break;
      end
    end
    cycles(100);
    if (scatters[INSERT_LIMIT].inserts_taken != 0)
      fail("R2-4: a 32nd unretired insert to one line was taken");
    ret_hold_from = scatters[1].seq;
    start = cyc;
    while (scatters[INSERT_LIMIT].inserts_taken == 0) begin
      @(step_done);
      if (cyc - start > 400) begin
        fail("R2-4: the 32nd insert was not taken after a retire");
        break;
      end
    end
    cycles(60);
    if (gather.done)
      fail("R2-4: gather completed while 31 scatters to its line were pending");
    expect_held(held, 1, "R2-4");
    ret_hold_from = NEVER;
    drain("R2-4", 6000);
  endtask

  task automatic case_alias();
    vrp_uop scatter;
    vrp_uop gather;
    $display("partial-tag alias: a gather to another line with the scatter's tag is only delayed");
    scatter = stimulus.add_one_line(1, 32'h0600_0000, 16'h0001);
    ret_hold_from = scatter.seq;
    gather = stimulus.add_one_line(0, 32'h8600_0000);
    void'(stimulus.add_one_line(0, 32'h0600_4000));
    cycles(200);
    ret_hold_from = NEVER;
    drain("alias");
  endtask

  // four scatter lines fill the ways of one set, so a fifth line finds no way and no pending overflow
  task automatic case_four_ways();
    $display("four scatter lines in one set of each bank, then gathers to that set");
    for (int bank = 0; bank < 4; bank++) begin
      vrp_uop scatter;
      vrp_uop other;
      vrp_uop gathers[4];
      logic [31:0] offsets[16];
      logic [31:0] line_offset;
      string what;
      int held;
      what = $sformatf("four ways of bank %0d", bank);
      line_offset = 32'h0d00_0000 + 32'(64 * (4 * (8 + bank) + bank));
      read_held(held);
      for (int i = 0; i < 16; i++)
        offsets[i] = line_offset + SET_STRIDE * 32'(i % 4) + 32'(4 * i);
      scatter = stimulus.add_offsets(1, offsets, 16'hffff, 1);
      ret_hold_from = scatter.seq;
      other = stimulus.add_one_line(0, line_offset + 4 * SET_STRIDE);
      for (int w = 0; w < 4; w++)
        gathers[w] = stimulus.add_one_line(0, line_offset + SET_STRIDE * 32'(w));
      wait_done(other, {what, ": gather to a fifth line of the set"}, 600);
      wait_taken(gathers[3], what);
      cycles(100);
      foreach (gathers[w])
        if (gathers[w].done)
          fail($sformatf("%s: gather to way line %0d completed before the scatter retired", what, w));
      expect_held(held, 4, what);
      ret_hold_from = NEVER;
      drain(what);
    end
  endtask

  task automatic case_insert_pair_order();
    $display("two inserts to one bank offered in one cycle, to two sets and to one set");
    pair_pct = 100;
    for (int bank = 0; bank < 4; bank++)
      for (int same = 0; same < 2; same++) begin
        vrp_uop scatter;
        vrp_scatter_line first;
        vrp_scatter_line second;
        logic [31:0] offsets[16];
        logic [31:0] line_offset;
        line_offset = 32'h0e00_0000 + 32'(64 * (4 * (16 + 2 * bank + same) + bank));
        for (int i = 0; i < 16; i++)
          offsets[i] = line_offset + (i < 8 ? 32'(4 * i) : (same ? SET_STRIDE : 32'd256) + 32'(4 * (i - 8)));
        scatter = stimulus.add_offsets(1, offsets, 16'hffff, 1);
        wait_inserts(scatter, "insert pair");
        first = order.scatter_entry(scatter.seq, scatter.distinct[0]);
        second = order.scatter_entry(scatter.seq, scatter.distinct[1]);
        if (first.insert_cycle >= second.insert_cycle)
          fail($sformatf("inserts to bank %0d offered together: channel 1 taken at %0d, channel 0 at %0d", bank,
                         second.insert_cycle, first.insert_cycle));
        drain("insert pair");
      end
    pair_pct = 50;
  endtask

  // While the 32nd insert to a line waits, retires to other lines of its set unblock it, each
  // followed by a retire to another set of the bank.
  task automatic limit_in_bank(int bank, int channel, logic [31:0] start);
    vrp_uop older;
    vrp_uop scatters[INSERT_LIMIT];
    vrp_uop extra;
    vrp_uop gather;
    vrp_scatter_line last_retire;
    logic [31:0] offsets[16];
    logic [31:0] line_offset;
    string what;
    int held;
    what = $sformatf("R2-4 bank %0d channel %0d", bank, channel);
    line_offset = start + 32'(64 * (4 * 20 + bank));
    read_held(held);
    pair_pct = 100;
    ins_channel = channel;
    for (int i = 0; i < 16; i++)
      offsets[i] = line_offset;
    for (int j = 0; j < 3; j++) begin
      offsets[2 * j] = line_offset + SET_STRIDE * 32'(j + 1) + 32'(8 * j);
      offsets[2 * j + 1] = line_offset + 32'(256 * (j + 1)) + 32'(8 * j + 4);
    end
    older = stimulus.add_offsets(1, offsets, 16'h003f, 1);
    for (int n = 0; n < INSERT_LIMIT; n++)
      scatters[n] = stimulus.add_one_line(1, line_offset, 16'h0001 << (n % 16));
    extra = stimulus.add_one_line(1, line_offset, 16'h0001);
    gather = stimulus.add_one_line(0, line_offset);
    ret_hold_from = older.seq;
    wait_inserts(scatters[INSERT_LIMIT - 1], what, 4000);
    cycles(40);
    if (extra.inserts_taken != 0)
      fail($sformatf("%s: a 32nd unretired insert to one line was taken", what));

    ret_hold_from = scatters[0].seq;
    last_retire = order.scatter_entry(older.seq, older.distinct[older.distinct.size() - 1]);
    arm({what, ": the older scatter did not retire"}, 400);
    while (last_retire.retire_cycle < 0)
      @(step_done);
    disarm();
    cycles(30);
    if (extra.inserts_taken != 0)
      fail($sformatf("%s: the 32nd insert was taken after retires to other lines", what));

    ret_hold_from = NEVER;
    wait_inserts(extra, what, 600);
    drain(what, 6000);
    expect_held(held, 1, what);
    ins_channel = -1;
    pair_pct = 50;
  endtask

  // Scatter S1 (lines A and B, its marked last insert on B) completes while its inserts are held,
  // and scatter S2 behind gather G takes S1's tag. A's way has 31 inserts pending, so A waits for
  // a retire after B is taken, and S2's insert is offered meanwhile. Despite the tag it is S2's
  // insert, so it must wait for S2's own barrier and never hold G.
  task automatic case_tag_reuse_after_last();
    vrp_uop older[INSERT_LIMIT];
    vrp_uop first;
    vrp_uop gather;
    vrp_uop second;
    vrp_scatter_line unmarked;
    vrp_scatter_line next;
    logic [31:0] offsets[16];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    string what;
    int held;
    what = "tag reuse after the last insert";
    $display("%s: a younger scatter takes the tag of a completed scatter whose inserts are still open", what);
    a = 32'h1100_0000;
    b = a + SET_STRIDE;
    c = a + 2 * SET_STRIDE;
    for (int n = 0; n < INSERT_LIMIT; n++)
      older[n] = stimulus.add_one_line(1, a, 16'h0001 << (n % 16));
    ret_hold_from = older[0].seq;
    wait_inserts(older[INSERT_LIMIT - 1], what, 2000);

    read_held(held);
    for (int i = 0; i < 16; i++)
      offsets[i] = (i < 8 ? a : b) + 32'(4 * (i % 8));
    first = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    ins_hold_from = first.seq;
    wait_taken(first, what);
    gather = stimulus.add_one_line(0, c);
    second = stimulus.add_one_line(1, c, 16'h0001);
    tag_reserved_for = second;
    tag_reserved = int'(first.tag);
    wait_done(first, what);
    wait_taken(second, what, 400);
    tag_reserved = -1;
    tag_reserved_for = null;
    if (second.tag !== first.tag)
      fail($sformatf("%s: the younger scatter has tag %0d, not the freed tag %0d", what, second.tag, first.tag));

    // the marked last insert goes in on channel 0, and S2's insert follows it there at once
    pair_pct = 100;
    ins_pair_swapped = 1;
    ins_eager = 1;
    ins_hold_from = NEVER;
    unmarked = order.scatter_entry(first.seq, first.distinct[0]);
    next = order.scatter_entry(second.seq, second.distinct[0]);
    arm({what, ": the younger scatter's insert was not offered"}, 500);
    while (!(next.eligible_cycle >= 0 || next.insert_cycle >= 0))
      @(step_done);
    disarm();
    ins_pair_swapped = 0;
    ins_eager = 0;
    cycles(30);
    if (unmarked.insert_cycle >= 0)
      fail({what, ": a 32nd pending insert was taken on one way"});
    if (next.insert_cycle >= 0)
      fail({what, ": the younger scatter's insert was taken while the older barrier waited for its unmarked insert"});

    // a retire of the older scatters lets A count, and the barrier closes with S2's insert still waiting
    ret_hold_from = first.seq;
    wait_done(gather, what, 600);
    if (next.retire_cycle >= 0)
      fail({what, ": the younger scatter retired before the gather completed"});
    expect_held(held, 0, what);
    ret_hold_from = NEVER;
    drain(what, 6000);
    pair_pct = 50;
  endtask

  task automatic case_ordering();
    case_scatter_then_gather();
    case_histogram();
    case_retire_sweep();
    case_same_set();
    case_overflow_reuse();
    case_zero_mask();
    case_insert_limit();
    case_alias();
    case_four_ways();
    case_insert_pair_order();
    case_tag_reuse_after_last();
    for (int bank = 0; bank < 4; bank++)
      for (int channel = 0; channel < 2; channel++)
        limit_in_bank(bank, channel, 32'h0f00_0000 + 32'(2 * bank + channel) * 32'h0010_0000);
    check_counters("ordering", 0);
  endtask

  task automatic mix_body();
    for (int n = 0; n < gen_count; n++) begin
      wait_queue_below(8);
      if (gen_stop)
        break;
      stimulus.add_mix_line(gen_scatter_pct, gen_narrow_pct);
    end
  endtask

  task automatic case_random();
    int profile;
    profile = (seed - 1) % 4;
    case (profile)
      0: begin
        fill_lat_min = 5;
        fill_lat_max = 60;
        credit_lat_max = 6;
        cmp_ready_pct = 80;
        idx_gap_pct = 10;
        uop_gap_pct = 10;
        ret_delay_max = 10;
        ins_delay_max = 4;
        drop_pct = 2;
        axi_ready_pct = 60;
        random_mix(700, 25, 20);
      end
      1: begin
        fill_lat_min = 1;
        fill_lat_max = 8;
        credit_lat_max = 1;
        pair_pct = 80;
        ret_delay_max = 2;
        apply_credits(32'h0000_0101, "random");
        random_mix(350, 40, 20);
        core_reset(4, 0);
        wait_core_live();
        random_mix(350, 40, 20);
      end
      2: begin
        fill_lat_min = 50;
        fill_lat_max = 200;
        credit_lat_max = 20;
        cmp_ready_pct = 50;
        idx_gap_pct = 30;
        uop_gap_pct = 30;
        ret_delay_max = 30;
        ins_delay_max = 10;
        apply_credits(32'h0000_0000, "random");
        random_mix(500, 15, 20);
      end
      default: begin
        fill_lat_min = 10;
        fill_lat_max = 40;
        credit_lat_max = 3;
        cmp_ready_pct = 90;
        ret_delay_max = 5;
        drop_pct = 5;
        random_mix(300, 35, 80);
        core_reset(3, 0);
        wait_core_live();
        random_mix(300, 35, 80);
      end
    endcase
    drop_pct = 0;
    drain("random", 8000);
    check_counters("random", 0);
  endtask

  // back-pressure and full tables
  task automatic case_backpressure();
    int start;
    int taken;
    fill_lat_min = 5;
    fill_lat_max = 40;
    credit_lat_max = 3;

    $display("completion port stalled for long stretches");
    fork
      random_mix(200, 25, 20);
      begin
        for (int n = 0; n < 6; n++) begin
          cmp_hold = 1;
          cycles(150);
          cmp_hold = 0;
          cycles(40);
        end
      end
    join
    drain("completion back-pressure");

    $display("credits withheld with requests waiting");
    credit_hold = 1;
    run_stream(ALL_LINES, 12, 32'h0700_0000);
    cycles(200);
    for (int k = 0; k < 2; k++)
      if (credits_used[k] != credits_limit[k])
        fail($sformatf("channel %0d sent %0d requests on %0d credits while lines waited", k, credits_used[k],
                       credits_limit[k]));
    credit_hold = 0;
    drain("credits withheld");
    begin
      logic [31:0] stalls;
      reg_read(REG_CREDIT_STALLS, stalls);
      if (stalls == 0)
        fail("CREDIT_STALLS did not count while requests waited for credits");
    end

    $display("fills withheld");
    fill_hold = 1;
    fork
      random_mix(120, 20, 20);
      begin
        cycles(300);
        fill_hold = 0;
      end
    join
    drain("fills withheld");

    $display("index buffer full");
    taken = idx_lines_taken;
    uop_hold = 1;
    for (int n = 0; n < 160; n++)
      void'(stimulus.add_stream_uop(ONE_LINE, n, 32'h0800_0000));
    start = cyc;
    while (stimulus.lines.size() > 0 || idx_busy) begin
      @(step_done);
      if (cyc - start > 400)
        break;
    end
    $display("index buffer took %0d lines with no micro-op", idx_lines_taken - taken);
    uop_hold = 0;
    drain("index buffer full");

    $display("micro-op queue full");
    taken = uops_taken;
    idx_hold = 1;
    for (int n = 0; n < 40; n++)
      void'(stimulus.add_stream_uop(ONE_LINE, n, 32'h0900_0000));
    cycles(200);
    $display("micro-op queue took %0d micro-ops with no index line", uops_taken - taken);
    idx_hold = 0;
    drain("micro-op queue full");

    $display("all ports at once");
    cmp_ready_pct = 30;
    idx_gap_pct = 40;
    uop_gap_pct = 40;
    credit_lat_max = 12;
    fill_lat_max = 120;
    ret_delay_max = 20;
    ins_delay_max = 8;
    random_mix(250, 30, 20);
    drain("all ports", 8000);
    check_counters("back-pressure", 0);
  endtask

  // The core reset pin is low across exactly one clock edge while retires stream into the overflow
  // of set 0 of bank 2. Scatter "ways" takes the set's four ways and scatter "overflow", behind
  // it, twelve lines on the overflow. Scatter "again" inserts the way lines once more, so the ways
  // stay valid while the overflow retires. Nine retires are taken before the reset, so those still
  // waiting in the channels all go to the overflow, and each round moves the reset by one cycle
  // against the bank's read and write. After the sweep the set must be as empty as every other: a
  // gather to it completes, and a scatter to it takes its inserts and holds a gather until its
  // retire. Set 0 is used because the sign-off command's mutant build reads the overflow counts of
  // every other set as zero.
  task automatic short_core_reset(int round);
    vrp_uop ways;
    vrp_uop overflow;
    vrp_uop again;
    vrp_uop probe;
    vrp_uop lone;
    vrp_uop check;
    vrp_uop gather;
    logic [31:0] offsets[16];
    logic [31:0] line_offset;
    string what;
    int delay_max;
    int retired;
    int held;
    what = $sformatf("one-cycle core reset, round %0d", round);
    $display("%s: retires to the overflow of bank 2 set 0 in flight", what);
    line_offset = 32'h0e00_0080 + 32'(round) * 32'h0001_0000;
    pair_pct = 100;
    delay_max = ret_delay_max;
    ret_delay_max = 0;
    for (int i = 0; i < 16; i++)
      offsets[i] = line_offset + SET_STRIDE * 32'(i % 4) + 32'(4 * i);
    ways = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    for (int i = 0; i < 16; i++)
      offsets[i] = line_offset + SET_STRIDE * 32'(4 + i % 12) + 32'(4 * i);
    overflow = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    for (int i = 0; i < 16; i++)
      offsets[i] = line_offset + SET_STRIDE * 32'(i % 4) + 32'(4 * i);
    again = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    ret_hold_from = ways.seq;
    wait_inserts(again, what, 1000);
    ret_hold_from = again.seq;
    retired = retires_taken;
    arm({what, ": retires before the reset were not taken"}, 1000);
    while (retires_taken < retired + 9)
      @(step_done);
    disarm();
    cycles(round);
    core_reset(1, 1);
    ret_delay_max = delay_max;

    // the first cycle after the sweep: an index line, a micro-op and a stray fill
    probe = stimulus.add_one_line(0, line_offset + 32'h8000);
    fill_busy[0] = 1;
    fill_held_id[0] = 5;
    wait_core_live();
    read_held(held);
    lone = stimulus.add_one_line(0, line_offset + 20 * SET_STRIDE);
    wait_done(lone, {what, ": gather to the set with no scatter pending"}, 400);

    for (int i = 0; i < 16; i++)
      offsets[i] = line_offset + SET_STRIDE * 32'(17 + i % 2) + 32'(4 * i);
    check = stimulus.add_offsets(1, offsets, 16'hffff, 1);
    gather = stimulus.add_one_line(0, line_offset + 17 * SET_STRIDE);
    ret_hold_from = check.seq;
    wait_inserts(check, what, 400);
    cycles(60);
    if (gather.done)
      fail({what, ": the gather completed before the scatter to its line retired"});
    expect_held(held, 1, what);
    ret_hold_from = NEVER;
    drain(what);
    if (fill_drops != 1)
      fail($sformatf("%s: %0d fills dropped after the reset, 1 expected", what, fill_drops));
    check_counters(what, 0);
    pair_pct = 50;
  endtask

  // resets
  task automatic case_resets();
    line_t pending_lines[$];
    logic [31:0] value;
    int start;
    vrp_uop first;

    $display("DR-6 core reset alone in mid-traffic with pending scatters");
    fill_lat_min = 5;
    fill_lat_max = 40;
    ret_delay_max = 4;
    reg_write(REG_CREDITS, 32'h0000_0305);
    for (int n = 0; n < 6; n++) begin
      vrp_uop scatter;
      scatter = stimulus.add_one_line(1, 32'h0a00_0000 + 32'(16384 * n), 16'h000f);
      if (n == 0)
        ret_hold_from = scatter.seq;
      pending_lines.push_back(scatter.lines[0]);
      void'(stimulus.add_one_line(0, 32'h0a00_0000 + 32'(16384 * n)));
    end
    fork
      random_mix(60, 20, 20);
      cycles(250);
    join_any
    stop_generator();
    if (inserts_taken == 0)
      fail("DR-6: no scatter insert was taken before the reset");

    core_reset(6, 1);
    ret_hold_from = NEVER;
    // the first cycle after the sweep: an index line, a micro-op and a stray fill
    first = stimulus.add_one_line(0, 32'h0a00_0000);
    fill_busy[0] = 1;
    fill_held_id[0] = 5;
    cycles(6);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h during the core reset", value));
    expect_reg(REG_UOPS, 32'h0, "UOPS during the core reset");
    wait_core_live();
    for (int n = 1; n < 6; n++)
      void'(stimulus.add_one_line(0, 32'h0a00_0000 + 32'(16384 * n)));
    drain("DR-6 gathers after the core reset");
    if (fill_drops != 1)
      fail($sformatf("DR-6: %0d fills dropped after the reset, 1 expected", fill_drops));
    check_counters("core reset", 1);

    // the core copied CREDITS at its reset exit
    credit_hold = 1;
    run_stream(ALL_LINES, 6, 32'h0b00_0000);
    cycles(150);
    for (int k = 0; k < 2; k++)
      if (credits_used[k] != credits_limit[k])
        fail($sformatf("after the core reset channel %0d sent %0d requests, %0d credits configured", k,
                       credits_used[k], credits_limit[k]));
    credit_hold = 0;
    drain("credits after the core reset");

    for (int round = 0; round < 4; round++)
      short_core_reset(round);

    // the neighbours are reset with the block, so every core input falls with rst_n, inserts included
    $display("core resets with scatter traffic in flight");
    for (int round = 0; round < 80; round++) begin
      fork
        random_mix(1000, 60, 20);
        cycles(30 + (37 * round) % 120);
      join_any
      stop_generator();
      core_reset(2 + round % 5, 0);
      wait_core_live();
    end
    drain("core resets with scatter traffic");

    $display("lite reset alone in mid-traffic");
    apply_credits(32'h0000_0406, "lite reset");
    fork
      random_mix(200, 25, 20);
      begin
        cycles(100);
        axi_ready_pct = 0;
        axi_abort_allowed = 1;
        fork
          axi_access(0, REG_UOPS, '0, '0, 0, '0, "");
          begin
            cycles(12);
            lite_reset(5, 1);
          end
        join
        axi_ready_pct = 100;
        axi_abort_allowed = 0;
        if (!axi_result_aborted)
          fail("the read held on its data channel was not abandoned by the lite reset");
        expect_reg(REG_ID, ID_VALUE, "first access after the lite reset");
        for (int a = 0; a < 4; a++)
          expect_reg(12'(4 * a), reg_reset_value(12'(4 * a), lanes), "register after the lite reset");
        cycles(100);
        lite_reset(5, 1);
        reg_write(REG_CREDITS, 32'h0000_0707);
        expect_reg(REG_CREDITS, 32'h0000_0707, "CREDITS written in the first cycle after the lite reset");
      end
    join
    drain("lite reset traffic");
    check_counters("after the lite resets", 0);
  endtask

  // registers
  task automatic case_csr();
    logic [11:0] unmapped[6];
    logic [31:0] value;

    for (int a = 0; a < 5; a++)
      expect_reg(12'(4 * a), reg_reset_value(12'(4 * a), lanes), "reset value");
    for (int a = 0; a < 8; a++)
      expect_reg(REG_UOPS + 12'(4 * a), 32'h0, "counter reset value");

    // low address bits and unmapped words
    expect_reg(12'h001, ID_VALUE, "ID at 0x001");
    expect_reg(12'h003, ID_VALUE, "ID at 0x003");
    expect_reg(12'h006, reg_params(lanes), "PARAMS at 0x006");
    expect_reg(12'h10D, 32'h0, "COALESCED at 0x10D");
    expect_reg(12'h00A, CREDITS_RESET, "CREDITS at 0x00A");
    expect_reg(12'h00F, 32'h0, "CONTROL at 0x00F");
    expect_reg(12'h013, 32'h2, "STATUS at 0x013");
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h120, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], 32'hffff_ffff);
    end
    for (int a = 0; a < 5; a++)
      expect_reg(12'(4 * a), reg_reset_value(12'(4 * a), lanes), "after writes to unmapped words");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_PARAMS, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_UOPS, 32'h55);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_PARAMS, reg_params(lanes), "PARAMS after a write");
    expect_reg(REG_STATUS, 32'h2, "STATUS after a write");
    expect_reg(REG_UOPS, 32'h0, "UOPS after a write");

    // CREDITS fields, unused bits and strobes
    reg_write(REG_CREDITS, 32'hffff_ffff);
    expect_reg(REG_CREDITS, 32'h0000_1f1f, "CREDITS written with ones");
    reg_write(REG_CREDITS, 32'h0000_0305, 4'b0001);
    expect_reg(REG_CREDITS, 32'h0000_1f05, "CREDITS written with one strobe");
    reg_write(12'h00B, 32'h0000_0c0c, 4'b0010);
    expect_reg(REG_CREDITS, 32'h0000_0c05, "CREDITS written at 0x00B with the second strobe");
    reg_write(REG_CONTROL, 32'hffff_fffe);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL without the apply bit");

    // writes issued before the previous response is taken
    axi_ready_pct = 30;
    write_burst(REG_CREDITS, '{32'h0000_0101, 32'h0000_0202, 32'h0000_0303, 32'h0000_0404, 32'h0000_0a0b});
    axi_ready_pct = 100;
    expect_reg(REG_CREDITS, 32'h0000_0a0b, "CREDITS after a burst of writes");

    // each response waits five cycles while the next write is offered, address and data in every order
    burst_hold = 5;
    for (int offer = TOGETHER; offer <= DATA_FIRST; offer++) begin
      logic [31:0] values[$];
      burst_order = offer;
      values = '{32'h0000_0102 + 32'(offer), 32'h0000_0d0c - 32'(offer), 32'h0000_0605 + 32'(offer << 8)};
      write_burst(REG_CREDITS, values);
      expect_reg(REG_CREDITS, values[2], $sformatf("CREDITS after writes behind waiting responses, order %0d", offer));
    end
    burst_hold = 0;
    burst_order = TOGETHER;

    // apply with the unit empty, then use exactly the new credits
    apply_credits(32'h0000_0203, "apply 3 and 2");
    fill_lat_min = 10;
    fill_lat_max = 30;
    credit_hold = 1;
    run_stream(ALL_LINES, 6, 32'h0c00_0000);
    cycles(120);
    for (int k = 0; k < 2; k++)
      if (credits_used[k] != credits_limit[k])
        fail($sformatf("channel %0d sent %0d requests on %0d applied credits", k, credits_used[k], credits_limit[k]));

    // an apply waits until every credit is back
    reg_write(REG_CREDITS, 32'h0000_1400);
    reg_write(REG_CONTROL, 32'h1);
    cycles(20);
    expect_reg(REG_CONTROL, 32'h1, "CONTROL while credits are out");
    reg_read(REG_STATUS, value);
    if (value[2:1] !== 2'b10)
      fail($sformatf("STATUS reads %h with an apply waiting on a busy core", value));
    credit_hold = 0;
    drain("apply while busy");
    begin
      int start;
      start = cyc;
      do begin
        reg_read(REG_CONTROL, value);
        if (cyc - start > 2000) begin
          fail("CONTROL.apply never cleared after the unit emptied");
          break;
        end
      end while (value[0] === 1'b1);
    end
    credits_limit[0] = credits_of(reg_credits, 0);
    credits_limit[1] = credits_of(reg_credits, 1);
    expect_reg(REG_STATUS, 32'h2, "STATUS after the apply");

    // 0 and 20 both give 16 credits
    credit_hold = 1;
    run_stream(ALL_LINES, 6, 32'h0d00_0000);
    cycles(150);
    for (int k = 0; k < 2; k++)
      if (credits_used[k] != 16)
        fail($sformatf("channel %0d sent %0d requests with CREDITS field %0d, 16 expected", k, credits_used[k],
                       k == 0 ? 0 : 20));
    credit_hold = 0;
    drain("sixteen credits");

    // one credit a channel
    apply_credits(32'h0000_0101, "apply 1 and 1");
    random_mix(100, 0, 20);
    drain("one credit");

    check_counters("csr", 1);
    begin
      logic [31:0] stalls;
      reg_read(REG_CREDIT_STALLS, stalls);
      if (stalls == 0)
        fail("CREDIT_STALLS is zero after requests waited for credits");
    end
  endtask

  initial begin
    forever begin
      @(step_done);
      if (gen_busy) begin
        if (gen_kind == GEN_MIX)
          mix_body();
        else
          stream_body();
        gen_busy = 0;
      end
    end
  end

  task automatic run_test();
    start_up();
    case (test_name)
      "workload": case_workload();
      "latency": case_latency();
      "streams": case_streams();
      "ordering": case_ordering();
      "backpressure": case_backpressure();
      "resets": case_resets();
      "csr": case_csr();
      "random": case_random();
      "models": case_models();
      default: fail({"unknown test ", test_name});
    endcase
  endtask
