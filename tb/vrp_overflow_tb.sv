module vrp_overflow_tb;
  import vrp_ref_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam logic [63:0] REGION = 64'h0000_0300_0000_0000;

  // clocks
  real period_ns = 0.9;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  int cyc = 0;

  // lite_clk rises with every second rise of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      cyc = cyc + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic idx_valid = 1'b0;
  logic [511:0] idx_data = '0;
  wire idx_ready;

  logic uop_valid = 1'b0;
  logic [159:0] uop_data = '0;
  wire uop_ready;

  logic [1:0] sct_ins_valid = '0;
  logic [115:0] sct_ins_line = '0;
  logic [11:0] sct_ins_tag = '0;
  logic [1:0] sct_ins_last = '0;
  wire [1:0] sct_ins_ready;

  logic [1:0] sct_ret_valid = '0;
  logic [115:0] sct_ret_line = '0;
  wire [1:0] sct_ret_ready;

  logic [1:0] fill_valid = '0;
  logic [15:0] fill_id = '0;
  wire [1:0] fill_ready;

  wire [1:0] miss_valid;
  wire [115:0] miss_line;
  wire [15:0] miss_id;
  wire [1:0] miss_write;
  logic [1:0] miss_credit = '0;

  wire cmp_valid;
  wire [5:0] cmp_tag;
  wire [15:0] cmp_mask;
  logic cmp_ready = 1'b0;

  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;

  vrp #(
    .LANES(8)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .idx_valid(idx_valid),
    .idx_data(idx_data),
    .idx_ready(idx_ready),
    .uop_valid(uop_valid),
    .uop_data(uop_data),
    .uop_ready(uop_ready),
    .sct_ins_valid(sct_ins_valid),
    .sct_ins_line(sct_ins_line),
    .sct_ins_tag(sct_ins_tag),
    .sct_ins_last(sct_ins_last),
    .sct_ins_ready(sct_ins_ready),
    .sct_ret_valid(sct_ret_valid),
    .sct_ret_line(sct_ret_line),
    .sct_ret_ready(sct_ret_ready),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_ready(fill_ready),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_id(miss_id),
    .miss_write(miss_write),
    .miss_credit(miss_credit),
    .cmp_valid(cmp_valid),
    .cmp_tag(cmp_tag),
    .cmp_mask(cmp_mask),
    .cmp_ready(cmp_ready),
    .axi_awaddr(12'h000),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_araddr(12'h000),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0)
  );

  // run control
  string test_name = "limit";
  int seed = 1;
  int watchdog_cycles = 60000;
  int errors = 0;
  string first_error = "";
  vrp_rng rng;
  event step_done;
  int wait_deadline = NEVER;
  string wait_what = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("CHECK FAIL cycle %0d: %s", cyc, message);
  endfunction

  // one line of a scatter, from its insert to its retire
  class scatter_line;
    vrp_uop owner;
    line_t line;
    bit last;
    int insert_cycle = -1;
    int retire_cycle = -1;
  endclass

  // program: one index line of 32-bit indices for each micro-op
  logic [511:0] line_queue[$];
  vrp_uop uop_queue[$];
  int seq_count = 0;
  int line_count = 0;
  int lines_taken = 0;
  int line_taken_cycle[int];

  // core side
  bit core_live = 0;
  vrp_uop open_uops[$];
  bit tag_busy[TAGS];
  int tag_next = 0;
  bit idx_busy = 0;
  logic [511:0] idx_current;
  bit uop_busy = 0;
  vrp_uop uop_current;

  scatter_line insert_queue[$];
  scatter_line retire_queue[$];
  scatter_line unretired[$];
  bit [1:0] ins_busy = '0;
  scatter_line ins_slot[2];
  bit [1:0] ret_busy = '0;
  scatter_line ret_slot[2];
  int retire_budget = NEVER;
  int retires_started = 0;
  int inserts_taken = 0;
  int retires_taken = 0;

  // L2 queue
  typedef struct {
    int id;
    int due;
  } fill_job_t;

  bit outstanding[MISS_ENTRIES];
  int outstanding_count = 0;
  fill_job_t fill_jobs[$];
  int credit_due[2][$];
  bit [1:0] fill_busy = '0;
  int fill_held_id[2];
  int fill_latency = 12;
  int credit_latency = 2;
  int requests_seen = 0;
  int held_requests_checked = 0;

  function automatic vrp_uop add_uop(bit scatter, int lines[16], logic [15:0] mask);
    logic [511:0] data;
    vrp_uop uop;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = 32'(64 * lines[i] + 4 * i);
    uop = new(seq_count, scatter, 2'd2, 2'd0, mask, REGION, 1);
    seq_count++;
    uop.line_number = line_count;
    line_count++;
    uop.resolve(data);
    line_queue.push_back(data);
    uop_queue.push_back(uop);
    return uop;
  endfunction

  function automatic vrp_uop add_one_line(bit scatter, int line, logic [15:0] mask = 16'hffff);
    int lines[16];
    foreach (lines[i])
      lines[i] = line;
    return add_uop(scatter, lines, mask);
  endfunction

  function automatic void idle_core_inputs();
    idx_valid = 1'b0;
    idx_data = '0;
    uop_valid = 1'b0;
    uop_data = '0;
    sct_ins_valid = '0;
    sct_ins_last = '0;
    sct_ret_valid = '0;
    fill_valid = '0;
    miss_credit = '0;
    cmp_ready = 1'b0;
  endfunction

  function automatic int oldest_open_seq();
    foreach (open_uops[i])
      if (!open_uops[i].done)
        return open_uops[i].seq;
    return NEVER;
  endfunction

  function automatic void completion_step();
    vrp_uop head;
    cmp_ready = rng.percent(90);
    if (cmp_valid === 1'b1 && cmp_ready) begin
      while (open_uops.size() > 0 && open_uops[0].done)
        void'(open_uops.pop_front());
      if (open_uops.size() == 0)
        fail($sformatf("completion beat for tag %0d with no micro-op open", cmp_tag));
      else begin
        head = open_uops[0];
        if (cmp_tag !== head.tag || cmp_mask === 16'h0 || (cmp_mask & ~head.remaining) !== 16'h0)
          fail($sformatf("completion beat tag %0d mask %h, oldest open micro-op tag %0d remaining %h", cmp_tag,
                         cmp_mask, head.tag, head.remaining));
        else begin
          head.remaining &= ~cmp_mask;
          if (head.remaining == 0) begin
            head.done = 1;
            head.done_cycle = cyc;
            tag_busy[head.tag] = 0;
          end
        end
      end
    end
  endfunction

  // A gather line is not requested while a scatter older than every gather that waits on it
  // has not retired it. The oldest waiting gather stands for the request, since the port does
  // not say which micro-op asked.
  function automatic void check_held_request(line_t line);
    int gather_seq;
    gather_seq = NEVER;
    foreach (open_uops[i])
      if (!open_uops[i].done && !open_uops[i].scatter && open_uops[i].waits_on_line(line)) begin
        gather_seq = open_uops[i].seq;
        break;
      end
    if (gather_seq == NEVER)
      return;
    held_requests_checked++;
    foreach (unretired[i])
      if (unretired[i].line == line && unretired[i].owner.seq < gather_seq) begin
        fail($sformatf("gather line %h requested while older scatter %0d has not retired it", line,
                       unretired[i].owner.seq));
        return;
      end
  endfunction

  function automatic void miss_step();
    for (int k = 0; k < 2; k++) begin
      int id;
      if (miss_valid[k] !== 1'b1)
        continue;
      id = int'(miss_id[8 * k +: 8]);
      if (id % 2 != k || outstanding[id])
        fail($sformatf("miss ID %0d on channel %0d: wrong parity or still outstanding", id, k));
      if (miss_write[k] === 1'b0)
        check_held_request(miss_line[58 * k +: 58]);
      outstanding[id] = 1;
      outstanding_count++;
      requests_seen++;
      fill_jobs.push_back('{id: id, due: cyc + fill_latency});
      credit_due[k].push_back(cyc + credit_latency);
    end

    for (int k = 0; k < 2; k++) begin
      if (!fill_busy[k] && fill_jobs.size() > 0 && fill_jobs[0].due <= cyc) begin
        fill_busy[k] = 1;
        fill_held_id[k] = fill_jobs[0].id;
        void'(fill_jobs.pop_front());
      end
      fill_valid[k] = fill_busy[k];
      fill_id[8 * k +: 8] = fill_busy[k] ? 8'(fill_held_id[k]) : 8'h00;
      if (fill_busy[k] && fill_ready[k] === 1'b1) begin
        fill_busy[k] = 0;
        outstanding[fill_held_id[k]] = 0;
        outstanding_count--;
      end
    end

    for (int k = 0; k < 2; k++) begin
      miss_credit[k] = 1'b0;
      if (credit_due[k].size() > 0 && credit_due[k][0] <= cyc) begin
        miss_credit[k] = 1'b1;
        void'(credit_due[k].pop_front());
      end
    end
  endfunction

  // retires in program order, after their insert and after every older micro-op has completed,
  // and no more of them started than the budget allows
  function automatic bit retire_eligible(scatter_line entry, int started);
    if (started >= retire_budget)
      return 0;
    if (entry.insert_cycle < 0 || entry.insert_cycle >= cyc)
      return 0;
    return oldest_open_seq() >= entry.owner.seq;
  endfunction

  function automatic void retire_step();
    if (ret_busy == 2'b00 && retire_queue.size() > 0 && retire_eligible(retire_queue[0], retires_started)) begin
      if (retire_queue.size() > 1 && rng.percent(50) && retire_eligible(retire_queue[1], retires_started + 1)) begin
        ret_slot[0] = retire_queue.pop_front();
        ret_slot[1] = retire_queue.pop_front();
        ret_busy = 2'b11;
        retires_started += 2;
      end else begin
        int k;
        k = rng.percent(30) ? 1 : 0;
        ret_slot[k] = retire_queue.pop_front();
        ret_busy[k] = 1;
        retires_started++;
      end
    end
    for (int k = 0; k < 2; k++) begin
      sct_ret_valid[k] = ret_busy[k];
      sct_ret_line[58 * k +: 58] = ret_busy[k] ? ret_slot[k].line : '0;
      if (ret_busy[k] && sct_ret_ready[k] === 1'b1) begin
        ret_busy[k] = 0;
        ret_slot[k].retire_cycle = cyc;
        foreach (unretired[i])
          if (unretired[i] == ret_slot[k]) begin
            unretired.delete(i);
            break;
          end
        retires_taken++;
      end
    end
  endfunction

  // inserts in program order, once their micro-op and its index line are taken
  function automatic bit insert_eligible(scatter_line entry);
    if (entry.owner.taken_cycle < 0 || entry.owner.taken_cycle >= cyc)
      return 0;
    return line_taken_cycle.exists(entry.owner.line_number) && line_taken_cycle[entry.owner.line_number] < cyc;
  endfunction

  function automatic void insert_step();
    if (ins_busy == 2'b00 && insert_queue.size() > 0 && insert_eligible(insert_queue[0])) begin
      if (insert_queue.size() > 1 && insert_queue[1].owner == insert_queue[0].owner && rng.percent(50)) begin
        ins_slot[0] = insert_queue.pop_front();
        ins_slot[1] = insert_queue.pop_front();
        ins_busy = 2'b11;
      end else begin
        int k;
        k = rng.percent(30) ? 1 : 0;
        ins_slot[k] = insert_queue.pop_front();
        ins_busy[k] = 1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      sct_ins_valid[k] = ins_busy[k];
      sct_ins_line[58 * k +: 58] = ins_busy[k] ? ins_slot[k].line : '0;
      sct_ins_tag[6 * k +: 6] = ins_busy[k] ? ins_slot[k].owner.tag : '0;
      sct_ins_last[k] = ins_busy[k] && ins_slot[k].last;
      if (ins_busy[k] && sct_ins_ready[k] === 1'b1) begin
        ins_busy[k] = 0;
        ins_slot[k].insert_cycle = cyc;
        ins_slot[k].owner.inserts_taken++;
        ins_slot[k].owner.last_insert_cycle = cyc;
        unretired.push_back(ins_slot[k]);
        inserts_taken++;
      end
    end
  endfunction

  function automatic void uop_step();
    if (!uop_busy && uop_queue.size() > 0) begin
      int tag;
      tag = -1;
      for (int i = 0; i < TAGS && tag < 0; i++)
        if (!tag_busy[(tag_next + i) % TAGS])
          tag = (tag_next + i) % TAGS;
      if (tag >= 0) begin
        tag_next = (tag + 1) % TAGS;
        tag_busy[tag] = 1;
        uop_current = uop_queue.pop_front();
        uop_current.tag = 6'(tag);
        uop_busy = 1;
      end
    end
    uop_valid = uop_busy;
    uop_data = uop_busy ? uop_current.pack() : '0;
    if (uop_busy && uop_ready === 1'b1) begin
      uop_busy = 0;
      uop_current.taken_cycle = cyc;
      open_uops.push_back(uop_current);
      if (uop_current.barrier())
        foreach (uop_current.distinct[i]) begin
          scatter_line entry;
          entry = new();
          entry.owner = uop_current;
          entry.line = uop_current.distinct[i];
          entry.last = i == uop_current.distinct.size() - 1;
          insert_queue.push_back(entry);
          retire_queue.push_back(entry);
        end
    end
  endfunction

  function automatic void idx_step();
    if (!idx_busy && line_queue.size() > 0) begin
      idx_current = line_queue.pop_front();
      idx_busy = 1;
    end
    idx_valid = idx_busy;
    idx_data = idx_busy ? idx_current : '0;
    if (idx_busy && idx_ready === 1'b1) begin
      idx_busy = 0;
      line_taken_cycle[lines_taken] = cyc;
      lines_taken++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_live) begin
      completion_step();
      miss_step();
      retire_step();
      insert_step();
      uop_step();
      idx_step();
    end else
      idle_core_inputs();
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cyc > wait_deadline) begin
      fail(wait_what);
      report_state();
      finish_run();
    end
    if (errors > 60)
      finish_run();
    -> step_done;
  end

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  function automatic void arm(string what, int limit);
    wait_what = what;
    wait_deadline = cyc + limit;
  endfunction

  function automatic void disarm();
    wait_deadline = NEVER;
  endfunction

  function automatic bit traffic_quiet();
    if (line_queue.size() != 0 || uop_queue.size() != 0 || idx_busy || uop_busy || oldest_open_seq() != NEVER)
      return 0;
    if (insert_queue.size() != 0 || retire_queue.size() != 0 || ins_busy != 2'b00 || ret_busy != 2'b00)
      return 0;
    if (outstanding_count != 0 || fill_jobs.size() != 0 || fill_busy != 2'b00)
      return 0;
    return credit_due[0].size() == 0 && credit_due[1].size() == 0 && cmp_valid !== 1'b1;
  endfunction

  function automatic void report_state();
    $display("  open micro-op seq %0d, queued micro-ops %0d, inserts %0d, retires %0d, outstanding %0d",
             oldest_open_seq(), uop_queue.size(), insert_queue.size(), retire_queue.size(), outstanding_count);
  endfunction

  task automatic drain(string what, int limit = 6000);
    arm({what, ": traffic did not drain"}, limit);
    while (!traffic_quiet())
      @(step_done);
    disarm();
    cycles(4);
  endtask

  task automatic wait_done(vrp_uop uop, string what, int limit);
    arm({what, ": micro-op did not complete"}, limit);
    while (!uop.done)
      @(step_done);
    disarm();
  endtask

  task automatic wait_insert(vrp_uop uop, string what, int limit);
    arm({what, ": insert was not taken"}, limit);
    while (uop.inserts_taken == 0)
      @(step_done);
    disarm();
  endtask

  task automatic wait_retires(int count, string what);
    arm({what, ": retires were not taken"}, 1000);
    while (retires_taken < count)
      @(step_done);
    disarm();
  endtask

  // The ports open 64 sweep cycles after the synchronizer releases the core reset.
  task automatic start_up();
    cycles(8);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    arm("core ports did not open after the reset", SWEEP_CYCLES + 20);
    while (!(idx_ready === 1'b1 && uop_ready === 1'b1))
      @(step_done);
    disarm();
    core_live = 1;
  endtask

  // the set's overflow counts, read for the log and to confirm the case reached its state
  function automatic string overflow_counts(int bank, int set);
    return $sformatf("%0d inserts, %0d retires", dut.u_filter.overflow_inserts[320 * bank + 5 * set +: 5],
                     dut.u_filter.overflow_retires[320 * bank + 5 * set +: 5]);
  endfunction

  function automatic int line_in_set(int bank, int set, int tag);
    return 256 * tag + 4 * set + bank;
  endfunction

  // Scatter "ways" takes the four ways of the set, and 31 one-line scatters to three other lines
  // fill its overflow from zero, so the overflow insert count is 31 and its retire count 0.
  // Gather "held" to an overflow line is then held, and the insert of scatter "extra" to a
  // fourth line must wait, even after the way lines retire, until an overflow retire is taken.
  // Gather "late" to the extra line must be held until that scatter retires.
  task automatic overflow_limit(int bank, int set);
    vrp_uop ways;
    vrp_uop overflow_scatters[INSERT_LIMIT];
    vrp_uop held;
    vrp_uop extra;
    vrp_uop late;
    int lines[16];
    int released;
    string what;
    what = $sformatf("bank %0d set %0d", bank, set);
    retire_budget = retires_taken;
    foreach (lines[i])
      lines[i] = line_in_set(bank, set, 1 + i % 4);
    ways = add_uop(1, lines, 16'hffff);
    for (int n = 0; n < INSERT_LIMIT; n++)
      overflow_scatters[n] = add_one_line(1, line_in_set(bank, set, 8 + n % 3), 16'h0001 << (n % 16));
    held = add_one_line(0, line_in_set(bank, set, 8));
    extra = add_one_line(1, line_in_set(bank, set, 11), 16'h0001);
    late = add_one_line(0, line_in_set(bank, set, 11));

    // the 31st insert is written within two cycles of its ready
    wait_insert(overflow_scatters[INSERT_LIMIT - 1], {what, ": 31st overflow insert"}, 3000);
    cycles(3);
    $display("%s: four ways and 31 overflow inserts taken by cycle %0d, overflow %s", what,
             overflow_scatters[INSERT_LIMIT - 1].last_insert_cycle, overflow_counts(bank, set));
    if (dut.u_filter.overflow_inserts[320 * bank + 5 * set +: 5] !== 5'd31 ||
        dut.u_filter.overflow_retires[320 * bank + 5 * set +: 5] !== 5'd0)
      fail($sformatf("%s: the case did not reach 31 overflow inserts and no retire (%s)", what,
                     overflow_counts(bank, set)));
    cycles(100);
    if (extra.inserts_taken != 0)
      fail($sformatf("%s: a 32nd unretired insert to the overflow was taken at cycle %0d", what,
                     extra.last_insert_cycle));
    if (held.done)
      fail($sformatf("%s: gather to an overflow line completed before its scatters retired", what));

    retire_budget = retires_taken + 4;
    wait_retires(retire_budget, {what, ": way lines"});
    cycles(60);
    if (extra.inserts_taken != 0)
      fail($sformatf("%s: the 32nd overflow insert was taken at cycle %0d with the ways retired", what,
                     extra.last_insert_cycle));

    retire_budget++;
    if (extra.inserts_taken == 0) begin
      released = cyc;
      wait_insert(extra, {what, ": the 32nd overflow insert after an overflow retire"}, 400);
      cycles(60);
      $display("%s: 32nd overflow insert taken %0d cycles after one overflow retire was offered, overflow %s", what,
               extra.last_insert_cycle - released, overflow_counts(bank, set));
    end else
      cycles(60);
    if (held.done)
      fail($sformatf("%s: gather completed after one of its 31 overflow scatters retired", what));

    retire_budget = NEVER;
    wait_done(held, {what, ": held gather"}, 2000);
    wait_done(late, {what, ": gather behind the 32nd overflow insert"}, 2000);
    drain(what);
    $display("%s: gathers completed at %0d and %0d, overflow %s", what, held.done_cycle, late.done_cycle,
             overflow_counts(bank, set));
  endtask

  // limit: the 31-insert limit of a set's overflow, in one set of every bank
  task automatic case_limit();
    int sets[4] = '{0, 21, 42, 63};
    start_up();
    for (int bank = 0; bank < 4; bank++)
      overflow_limit(bank, sets[bank]);
    $display("FIGURE overflow_sets=4");
    $display("FIGURE held_requests_checked=%0d", held_requests_checked);
  endtask

  function automatic void finish_run();
    $display("bench: test %s, %0d cycles, %0d requests, %0d inserts, %0d retires", test_name, cyc, requests_seen,
             inserts_taken, retires_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d checks failed): %s", errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    case (test_name)
      "limit": case_limit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
