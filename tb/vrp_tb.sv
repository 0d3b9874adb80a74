module vrp_tb;
  import vrp_ref_pkg::*;
  import vrp_tb_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;

  // clocks
  real period_ns = 0.9;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  int cyc = 0;
  int lite_cyc = 0;

  // lite_clk rises with every second rise of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      cyc = cyc + 1;
      if (lite_clk)
        lite_cyc = lite_cyc + 1;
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

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;

  vrp dut (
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
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 60000;
  int errors = 0;
  string first_error = "";
  vrp_rng rng;
  event step_done;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 12)
      $display("CHECK FAIL cycle %0d: %s", cyc, message);
  endfunction

  // reset bookkeeping, in cycles of each clock
  int core_low_cycle = 0;
  int core_first_cycle = NEVER;
  int lite_low_cycle = 0;
  int lite_first_cycle = NEVER;
  int lanes = 16;

  // knobs
  int idx_gap_pct = 0;
  int uop_gap_pct = 0;
  int cmp_ready_pct = 100;
  int pair_pct = 50;
  int ins_delay_min = 0;
  int ins_delay_max = 0;
  int ret_delay_min = 0;
  int ret_delay_max = 0;
  int fill_lat_min = 20;
  int fill_lat_max = 20;
  int credit_lat_min = 0;
  int credit_lat_max = 0;
  int drop_pct = 0;
  int axi_ready_pct = 100;
  bit idx_hold = 0;
  bit uop_hold = 0;
  bit cmp_hold = 0;
  bit credit_hold = 0;
  bit fill_hold = 0;
  int ins_hold_from = NEVER;
  int ret_hold_from = NEVER;
  int ret_limit = NEVER;
  bit ins_pair_swapped = 0;
  bit ins_eager = 0;
  int ins_channel = -1;
  bit fill_newest_first = 0;
  bit gen_stop = 0;

  // a tag kept back for one micro-op, which takes it once it is free
  int tag_reserved = -1;
  vrp_uop tag_reserved_for = null;

  // scenario waits and the end of the run
  int wait_deadline = NEVER;
  string wait_what = "";
  bit finish_request = 0;

  // program: index lines and micro-ops in program order
  vrp_stimulus stimulus;
  int idx_taken_cycle[int];

  // core-side state
  vrp_order order;
  vrp_scatter_line insert_pending[$];
  vrp_scatter_line retire_pending[$];
  vrp_scatter_line ins_slot[2];
  vrp_scatter_line ret_slot[2];
  bit tag_busy[TAGS];
  int last_freed_tag = -1;
  bit idx_busy = 0;
  index_line_t idx_current;
  bit uop_busy = 0;
  vrp_uop uop_current;

  // completion port
  bit cmp_pending = 0;
  logic [5:0] cmp_held_tag = '0;
  logic [15:0] cmp_held_mask = '0;
  int cmp_offer_cycle = 0;

  // L2 queue
  typedef struct {
    int id;
    int due;
  } fill_job_t;

  vrp_request outstanding[MISS_ENTRIES];
  fill_job_t fill_jobs[$];
  int credit_due[2][$];
  int credits_used[2];
  int credits_limit[2];
  bit fill_busy[2];
  int fill_held_id[2];
  int outstanding_count = 0;
  int outstanding_peak = 0;
  int channel_requests[2];
  int line_requests[line_t];

  // bench counts, cleared by a core reset
  int uops_taken = 0;
  int elements_taken = 0;
  int requests_seen = 0;
  int fill_drops = 0;
  int inserts_taken = 0;
  int retires_taken = 0;
  int line_unretired[line_t];
  int idx_lines_taken = 0;

  // rate window
  bit rate_on = 0;
  int rate_index = 0;
  int rate_from = 0;
  int rate_to = 0;
  int rate_first = 0;
  int rate_last = 0;
  int rate_elements = 0;

  // first transfers after a reset
  bit core_probe = 0;
  bit lite_probe = 0;
  bit core_late = 0;
  bit lite_late = 0;
  int latency_mark = -1;
  int latency_seen = -1;

  // configuration as the bench wrote it
  logic [31:0] reg_credits = CREDITS_RESET;

  // axi4-lite master
  localparam int AXI_IDLE = 0;
  localparam int AXI_ADDRESS = 1;
  localparam int AXI_RESPONSE = 2;

  int axi_phase = AXI_IDLE;
  bit axi_request = 0;
  bit axi_is_write = 0;
  logic [11:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = '0;
  bit aw_done = 0;
  bit w_done = 0;
  bit ar_done = 0;
  int axi_start = 0;
  bit axi_check = 0;
  logic [31:0] axi_expected = '0;
  string axi_what = "";
  bit axi_abort_allowed = 0;
  bit axi_result_ready = 0;
  bit axi_result_aborted = 0;
  logic [31:0] axi_result_data = '0;
  logic [1:0] axi_result_resp = '0;
  bit b_pending = 0;
  bit r_pending = 0;

  logic [1:0] b_held_resp = '0;
  logic [31:0] r_held_data = '0;
  logic [1:0] r_held_resp = '0;

  // writes issued back to back, each before the previous response
  bit burst_active = 0;
  logic [31:0] burst_data[$];
  logic [11:0] burst_address = '0;
  int burst_sent = 0;
  int burst_answered = 0;
  int burst_order = 0;
  int burst_hold = 0;
  int burst_offer = 0;
  int burst_response = -1;

  // orders of a write's address and data
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // write handshakes since the lite reset
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic bit core_live();
    return rst_n === 1'b1 && cyc >= core_first_cycle;
  endfunction

  function automatic bit lite_live();
    return lite_rst_n === 1'b1 && lite_cyc >= lite_first_cycle;
  endfunction

  function automatic vrp_uop open_head();
    foreach (order.window[i])
      if (!order.window[i].done)
        return order.window[i];
    return null;
  endfunction

  function automatic void clear_core_state();
    stimulus.clear();
    idx_taken_cycle.delete();
    order.clear();
    insert_pending.delete();
    retire_pending.delete();
    ins_slot[0] = null;
    ins_slot[1] = null;
    ret_slot[0] = null;
    ret_slot[1] = null;
    foreach (tag_busy[i])
      tag_busy[i] = 0;
    last_freed_tag = -1;
    tag_reserved = -1;
    tag_reserved_for = null;
    idx_busy = 0;
    uop_busy = 0;
    cmp_pending = 0;
    foreach (outstanding[i])
      outstanding[i] = null;
    fill_jobs.delete();
    for (int k = 0; k < 2; k++) begin
      credit_due[k].delete();
      credits_used[k] = 0;
      fill_busy[k] = 0;
      channel_requests[k] = 0;
    end
    line_requests.delete();
    outstanding_count = 0;
    uops_taken = 0;
    elements_taken = 0;
    requests_seen = 0;
    fill_drops = 0;
    inserts_taken = 0;
    retires_taken = 0;
    line_unretired.delete();
  endfunction

  function automatic void idle_core_inputs();
    idx_valid = 1'b0;
    uop_valid = 1'b0;
    sct_ins_valid = '0;
    sct_ins_last = '0;
    sct_ret_valid = '0;
    fill_valid = '0;
    miss_credit = '0;
    cmp_ready = 1'b0;
  endfunction

  // completion port
  function automatic void completion_step(int c);
    vrp_uop head;
    string kind;
    if (cmp_pending && (cmp_valid !== 1'b1 || cmp_tag !== cmp_held_tag || cmp_mask !== cmp_held_mask))
      fail("completion beat dropped or changed before it was taken");
    if (cmp_valid === 1'b1 && !cmp_pending)
      cmp_offer_cycle = c;
    cmp_ready = !cmp_hold && rng.percent(cmp_ready_pct);
    if (cmp_valid !== 1'b1) begin
      cmp_pending = 0;
      return;
    end
    if (!cmp_ready) begin
      cmp_pending = 1;
      cmp_held_tag = cmp_tag;
      cmp_held_mask = cmp_mask;
      return;
    end
    cmp_pending = 0;
    if ($isunknown({cmp_tag, cmp_mask}))
      fail("unknown bits in a completion beat");
    if (trace)
      $display("%0d: completion tag %0d mask %h offered at %0d", c, cmp_tag, cmp_mask, cmp_offer_cycle);

    head = open_head();
    if (head == null) begin
      fail($sformatf("completion beat (tag %0d, mask %h) with no micro-op open", cmp_tag, cmp_mask));
      return;
    end
    if (cmp_tag !== head.tag) begin
      fail($sformatf("completion beat for tag %0d while the oldest open micro-op has tag %0d", cmp_tag, head.tag));
      return;
    end
    kind = head.scatter ? "scatter" : "gather";
    if (head.active == 0) begin
      if (cmp_mask !== 16'h0)
        fail($sformatf("micro-op tag %0d with a zero mask completed with mask %h", head.tag, cmp_mask));
      head.remaining = '0;
    end else begin
      if (cmp_mask == 16'h0)
        fail($sformatf("empty completion beat for micro-op tag %0d with active elements", head.tag));
      if ((cmp_mask & ~head.remaining) != 16'h0)
        fail($sformatf("completion beat for tag %0d names elements %h that are inactive or already completed",
                       head.tag, cmp_mask & ~head.remaining));
      for (int i = 0; i < ELEMENTS; i++) begin
        if (!(cmp_mask[i] && head.remaining[i]))
          continue;
        if (!head.scatter && !order.gather_released(head.seq, head.lines[i], cmp_offer_cycle))
          fail($sformatf("gather tag %0d element %0d on line %h completed before the older scatter's retire",
                         head.tag, i, head.lines[i]));
        else if (!order.element_served(head, i, cmp_offer_cycle))
          fail($sformatf("%s tag %0d element %0d completed without a fill for line %h that may serve it",
                         kind, head.tag, i, head.lines[i]));
      end
      head.remaining = head.remaining & ~cmp_mask;
    end
    if (head.remaining == 0) begin
      head.done = 1;
      head.done_cycle = c;
      tag_busy[head.tag] = 0;
      last_freed_tag = int'(head.tag);
    end
  endfunction

  // miss requests, fills and credits
  function automatic void miss_step(int c);
    vrp_request fresh[$];

    for (int k = 0; k < 2; k++) begin
      int id;
      line_t line;
      bit write;
      vrp_request request;
      if (miss_valid[k] === 1'b0)
        continue;
      if (miss_valid[k] !== 1'b1) begin
        fail($sformatf("miss_valid[%0d] is unknown", k));
        continue;
      end
      if ($isunknown({miss_id[8 * k +: 8], miss_line[58 * k +: 58], miss_write[k]}))
        fail($sformatf("unknown bits in the request on channel %0d", k));
      id = int'(miss_id[8 * k +: 8]);
      line = miss_line[58 * k +: 58];
      write = miss_write[k];
      if (id % 2 != k)
        fail($sformatf("miss ID %0d on channel %0d has the wrong parity", id, k));
      if (outstanding[id] != null)
        fail($sformatf("miss ID %0d requested again before its fill", id));
      if (credits_used[k] >= credits_limit[k])
        fail($sformatf("channel %0d request with no credit left (%0d of %0d in use)", k, credits_used[k], credits_limit[k]));
      if (!order.request_allowed(line, write, c))
        fail($sformatf("request for line %h (write %0d) that no open micro-op may request now", line, write));
      if (trace)
        $display("%0d: request ch%0d id %0d line %h write %0d", c, k, id, line, write);
      request = new(id, line, write, c);
      order.record_request(request);
      fresh.push_back(request);
      requests_seen++;
      channel_requests[k]++;
      if (line_requests.exists(line))
        line_requests[line]++;
      else
        line_requests[line] = 1;
      credits_used[k]++;
      credit_due[k].push_back(c + 1 + rng.range(credit_lat_min, credit_lat_max));
      fill_jobs.push_back('{id: id, due: c + rng.range(fill_lat_min, fill_lat_max)});
      if (latency_mark >= 0 && latency_seen < 0)
        latency_seen = c - latency_mark;
    end

    // fills: channel 0 first, and a fill for an ID that is not outstanding is dropped
    for (int k = 0; k < 2; k++) begin
      if (fill_busy[k])
        continue;
      if (!fill_hold && fill_jobs.size() > 0) begin
        int due_count;
        int pick;
        due_count = 0;
        foreach (fill_jobs[j])
          if (fill_jobs[j].due <= c)
            due_count++;
        if (due_count > 0) begin
          pick = fill_newest_first ? due_count - 1 : rng.below(due_count < 4 ? due_count : 4);
          foreach (fill_jobs[j])
            if (fill_jobs[j].due <= c) begin
              if (pick == 0) begin
                fill_busy[k] = 1;
                fill_held_id[k] = fill_jobs[j].id;
                fill_jobs.delete(j);
                break;
              end
              pick--;
            end
        end
      end
      if (!fill_busy[k] && drop_pct > 0 && rng.percent(drop_pct)) begin
        int id;
        id = rng.below(MISS_ENTRIES);
        if (outstanding[id] == null) begin
          fill_busy[k] = 1;
          fill_held_id[k] = id;
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      fill_valid[k] = fill_busy[k];
      fill_id[8 * k +: 8] = fill_busy[k] ? 8'(fill_held_id[k]) : 8'h00;
    end
    for (int k = 0; k < 2; k++) begin
      if (!(fill_busy[k] && fill_ready[k] === 1'b1))
        continue;
      if (trace)
        $display("%0d: fill ch%0d id %0d%s", c, k, fill_held_id[k], outstanding[fill_held_id[k]] == null ? " dropped" : "");
      fill_busy[k] = 0;
      if (outstanding[fill_held_id[k]] != null) begin
        outstanding[fill_held_id[k]].fill_cycle = c;
        outstanding[fill_held_id[k]] = null;
        outstanding_count--;
      end else
        fill_drops++;
    end

    foreach (fresh[i]) begin
      if (outstanding[fresh[i].id] == null)
        outstanding_count++;
      outstanding[fresh[i].id] = fresh[i];
    end
    if (outstanding_count > outstanding_peak)
      outstanding_peak = outstanding_count;

    for (int k = 0; k < 2; k++) begin
      miss_credit[k] = 1'b0;
      if (!credit_hold && credit_due[k].size() > 0 && credit_due[k][0] <= c) begin
        miss_credit[k] = 1'b1;
        void'(credit_due[k].pop_front());
        credits_used[k]--;
      end
    end
  endfunction

  // retires in program order, after every older micro-op has completed
  function automatic bit retire_eligible(vrp_scatter_line entry, int c);
    if (entry.insert_cycle < 0 || entry.insert_cycle >= c || entry.seq >= ret_hold_from)
      return 0;
    if (order.oldest_open_seq() < entry.seq)
      return 0;
    if (entry.eligible_cycle < 0) begin
      entry.eligible_cycle = c;
      entry.delay = rng.range(ret_delay_min, ret_delay_max);
    end
    return c >= entry.eligible_cycle + entry.delay;
  endfunction

  function automatic void retire_step(int c);
    if (ret_slot[0] == null && ret_slot[1] == null && retire_pending.size() > 0 && retires_taken < ret_limit &&
        retire_eligible(retire_pending[0], c)) begin
      bit pair;
      pair = retire_pending.size() > 1 && retires_taken + 1 < ret_limit && rng.percent(pair_pct) &&
             retire_eligible(retire_pending[1], c);
      if (pair) begin
        ret_slot[0] = retire_pending.pop_front();
        ret_slot[1] = retire_pending.pop_front();
      end else
        ret_slot[rng.percent(25) ? 1 : 0] = retire_pending.pop_front();
    end
    for (int k = 0; k < 2; k++) begin
      sct_ret_valid[k] = ret_slot[k] != null;
      sct_ret_line[58 * k +: 58] = '0;
      if (ret_slot[k] != null)
        sct_ret_line[58 * k +: 58] = ret_slot[k].line;
    end
    for (int k = 0; k < 2; k++)
      if (ret_slot[k] != null && sct_ret_ready[k] === 1'b1) begin
        ret_slot[k].retire_cycle = c;
        if (line_unretired.exists(ret_slot[k].line))
          line_unretired[ret_slot[k].line]--;
        if (trace)
          $display("%0d: retire ch%0d line %h", c, k, ret_slot[k].line);
        ret_slot[k] = null;
        retires_taken++;
      end
  endfunction

  // inserts in program order, once the scatter and its index line are taken
  function automatic bit insert_eligible(vrp_scatter_line entry, int c);
    int number;
    if (entry.seq >= ins_hold_from)
      return 0;
    number = entry.owner.line_number;
    if (!idx_taken_cycle.exists(number) || idx_taken_cycle[number] >= c || entry.owner.taken_cycle >= c)
      return 0;
    if (entry.eligible_cycle < 0) begin
      entry.eligible_cycle = c;
      entry.delay = rng.range(ins_delay_min, ins_delay_max);
    end
    return c >= entry.eligible_cycle + entry.delay;
  endfunction

  function automatic void insert_step(int c);
    if (ins_slot[0] == null && ins_slot[1] == null && insert_pending.size() > 0 &&
        insert_eligible(insert_pending[0], c)) begin
      bit pair;
      pair = insert_pending.size() > 1 && insert_pending[1].seq == insert_pending[0].seq &&
             rng.percent(pair_pct) && insert_eligible(insert_pending[1], c);
      // a swapped pair puts the younger insert, often the last, on channel 0
      if (pair) begin
        ins_slot[ins_pair_swapped ? 1 : 0] = insert_pending.pop_front();
        ins_slot[ins_pair_swapped ? 0 : 1] = insert_pending.pop_front();
      end else
        ins_slot[ins_channel >= 0 ? ins_channel : rng.percent(25) ? 1 : 0] = insert_pending.pop_front();
    end

    // An eager core offers the next insert on a free channel once the scatter on the other one
    // has its marked last insert taken, even while an older insert still waits there.
    if (ins_eager && insert_pending.size() > 0 && (ins_slot[0] == null) != (ins_slot[1] == null)) begin
      vrp_scatter_line waiting;
      vrp_scatter_line last;
      waiting = ins_slot[0] == null ? ins_slot[1] : ins_slot[0];
      last = order.scatter_entry(waiting.seq, waiting.owner.distinct[waiting.owner.distinct.size() - 1]);
      if (last.insert_cycle >= 0 && insert_eligible(insert_pending[0], c))
        ins_slot[ins_slot[0] == null ? 0 : 1] = insert_pending.pop_front();
    end

    for (int k = 0; k < 2; k++) begin
      sct_ins_valid[k] = ins_slot[k] != null;
      sct_ins_line[58 * k +: 58] = '0;
      sct_ins_tag[6 * k +: 6] = '0;
      sct_ins_last[k] = 1'b0;
      if (ins_slot[k] != null) begin
        sct_ins_line[58 * k +: 58] = ins_slot[k].line;
        sct_ins_tag[6 * k +: 6] = ins_slot[k].owner.tag;
        sct_ins_last[k] = ins_slot[k].last;
      end
    end
    for (int k = 0; k < 2; k++)
      if (ins_slot[k] != null && sct_ins_ready[k] === 1'b1) begin
        vrp_uop owner;
        owner = ins_slot[k].owner;
        ins_slot[k].insert_cycle = c;
        // the pending count of a line never exceeds that of the filter target that holds it
        if (!line_unretired.exists(ins_slot[k].line))
          line_unretired[ins_slot[k].line] = 0;
        if (line_unretired[ins_slot[k].line] >= INSERT_LIMIT)
          fail($sformatf("insert on channel %0d taken for line %h with %0d inserts not retired", k, ins_slot[k].line,
                         line_unretired[ins_slot[k].line]));
        line_unretired[ins_slot[k].line]++;
        if (trace)
          $display("%0d: insert ch%0d line %h tag %0d last %0d", c, k, ins_slot[k].line, ins_slot[k].owner.tag,
                   ins_slot[k].last);
        ins_slot[k].eligible_cycle = -1;
        owner.inserts_taken++;
        if (owner.inserts_taken == owner.distinct.size())
          owner.last_insert_cycle = c;
        ins_slot[k] = null;
        inserts_taken++;
      end
  endfunction

  // tags are reused in no fixed order, often the one just freed
  function automatic int free_tag();
    int start;
    if (tag_reserved >= 0 && stimulus.uops[0] == tag_reserved_for)
      return tag_busy[tag_reserved] ? -1 : tag_reserved;
    if (last_freed_tag >= 0 && !tag_busy[last_freed_tag] && last_freed_tag != tag_reserved && rng.percent(50))
      return last_freed_tag;
    start = rng.below(TAGS);
    for (int i = 0; i < TAGS; i++)
      if (!tag_busy[(start + i) % TAGS] && (start + i) % TAGS != tag_reserved)
        return (start + i) % TAGS;
    return -1;
  endfunction

  function automatic void uop_step(int c);
    if (!uop_busy && !uop_hold && stimulus.uops.size() > 0 && !rng.percent(uop_gap_pct)) begin
      int tag;
      tag = free_tag();
      if (tag >= 0) begin
        uop_current = stimulus.uops.pop_front();
        uop_current.tag = 6'(tag);
        tag_busy[tag] = 1;
        uop_busy = 1;
      end
    end
    uop_valid = uop_busy;
    uop_data = '0;
    if (uop_busy)
      uop_data = uop_current.pack();
    if (uop_busy && uop_ready === 1'b1) begin
      vrp_uop uop;
      uop = uop_current;
      uop_busy = 0;
      uop.taken_cycle = c;
      if (trace)
        $display("%0d: micro-op seq %0d tag %0d scatter %0d mask %h lines %0d", c, uop.seq, uop.tag, uop.scatter,
                 uop.active, uop.distinct.size());
      order.take(uop);
      uops_taken++;
      elements_taken += popcount16(uop.active);
      if (uop.barrier())
        foreach (uop.distinct[i]) begin
          vrp_scatter_line entry;
          entry = order.scatter_entry(uop.seq, uop.distinct[i]);
          insert_pending.push_back(entry);
          retire_pending.push_back(entry);
        end
      if (rate_on) begin
        if (rate_index == rate_from)
          rate_first = c;
        if (rate_index > rate_from && rate_index < rate_to) begin
          rate_last = c;
          rate_elements += popcount16(uop.active);
        end
        rate_index++;
      end
    end
  endfunction

  function automatic void idx_step(int c);
    if (!idx_busy && !idx_hold && stimulus.lines.size() > 0 && !rng.percent(idx_gap_pct)) begin
      idx_current = stimulus.lines.pop_front();
      idx_busy = 1;
    end
    idx_valid = idx_busy;
    idx_data = idx_busy ? idx_current.data : '0;
    if (idx_busy && idx_ready === 1'b1) begin
      idx_busy = 0;
      idx_taken_cycle[idx_current.number] = c;
      idx_lines_taken++;
      if (latency_mark == -2)
        latency_mark = c;
    end
  endfunction

  // one core cycle, at the falling edge: outputs are settled, inputs are driven until the next rise
  task automatic core_step();
    int c;
    c = cyc;
    // The synchronizer takes two edges, and no port may take a transfer in the internal
    // reset, so outputs are judged from the cycle after that second edge until the sweep has ended.
    if (!core_live()) begin
      idle_core_inputs();
      if (c >= core_low_cycle + 2 &&
          (idx_ready !== 1'b0 || uop_ready !== 1'b0 || sct_ins_ready !== 2'b00 || sct_ret_ready !== 2'b00 ||
           fill_ready !== 2'b00 || miss_valid !== 2'b00 || cmp_valid !== 1'b0))
        fail($sformatf("core port valid or ready not low in reset or sweep (idx %b uop %b ins %b ret %b fill %b miss %b cmp %b)",
                       idx_ready, uop_ready, sct_ins_ready, sct_ret_ready, fill_ready, miss_valid, cmp_valid));
      return;
    end
    if ($isunknown({idx_ready, uop_ready, sct_ins_ready, sct_ret_ready, fill_ready, miss_valid, cmp_valid}))
      fail("core port valid or ready unknown after reset");

    completion_step(c);
    miss_step(c);
    retire_step(c);
    insert_step(c);
    uop_step(c);
    idx_step(c);

    if (core_probe && c == core_first_cycle) begin
      core_probe = 0;
      if (!(idx_valid && idx_ready === 1'b1))
        fail("index line not taken in the first cycle after the sweep");
      if (!(uop_valid && uop_ready === 1'b1))
        fail("micro-op not taken in the first cycle after the sweep");
      if (!(fill_valid[0] && fill_ready[0] === 1'b1))
        fail("fill not taken in the first cycle after the sweep");
      core_late = !(idx_valid && idx_ready === 1'b1 && uop_valid && uop_ready === 1'b1);
    end else if (core_late && idx_ready === 1'b1 && uop_ready === 1'b1) begin
      core_late = 0;
      $display("core ports first ready %0d cycles after the first cycle after the sweep", c - core_first_cycle);
    end
    order.prune();
  endtask

  // response and read data against the register map
  function automatic void axi_done();
    logic [1:0] expected_resp;
    string kind;
    kind = axi_is_write ? "write" : "read";
    axi_result_ready = 1;
    expected_resp = reg_mapped(axi_address) ? RESP_OKAY : RESP_SLVERR;
    if (axi_result_resp !== expected_resp)
      fail($sformatf("%s of %h answered %b, %b expected", kind, axi_address,
                     axi_result_resp, expected_resp));
    if (!axi_is_write && !reg_mapped(axi_address) && axi_result_data !== 32'h0)
      fail($sformatf("read of unmapped %h returned %h", axi_address, axi_result_data));
    if (!axi_is_write && axi_check && axi_result_data !== axi_expected)
      fail($sformatf("%s: register %h reads %h, expected %h", axi_what, axi_address, axi_result_data, axi_expected));
    if (axi_is_write && reg_mapped(axi_address) && reg_word(axi_address) == REG_CREDITS && axi_result_resp === RESP_OKAY)
      reg_credits = (reg_credits & ~strobe_bits(axi_strobe)) |
                    (axi_data & strobe_bits(axi_strobe) & reg_writable_bits(axi_address));
  endfunction

  function automatic void count_writes();
    if (axi_awvalid && axi_awready === 1'b1)
      aw_count++;
    if (axi_wvalid && axi_wready === 1'b1)
      w_count++;
    if (axi_bvalid === 1'b1 && axi_bready)
      b_count++;
  endfunction

  function automatic void burst_step(int l);
    if (axi_bvalid === 1'b1 && burst_answered >= burst_sent)
      fail("write response with no write waiting for it");
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awvalid = burst_sent < burst_data.size() && !aw_done && l >= burst_offer + (burst_order == DATA_FIRST ? 3 : 0);
    axi_wvalid = burst_sent < burst_data.size() && !w_done && l >= burst_offer + (burst_order == ADDRESS_FIRST ? 3 : 0);
    axi_awaddr = burst_address;
    axi_wdata = burst_sent < burst_data.size() ? burst_data[burst_sent] : '0;
    axi_wstrb = 4'hf;
    if (burst_hold > 0) begin
      if (axi_bvalid === 1'b1 && burst_response < 0)
        burst_response = l;
      axi_bready = axi_bvalid === 1'b1 && l >= burst_response + burst_hold;
    end else
      axi_bready = rng.percent(axi_ready_pct);
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (axi_bresp !== RESP_OKAY)
        fail($sformatf("write %0d of a burst answered %b", burst_answered, axi_bresp));
      burst_answered++;
      burst_response = -1;
    end
    if (axi_awvalid && axi_awready === 1'b1)
      aw_done = 1;
    if (axi_wvalid && axi_wready === 1'b1)
      w_done = 1;
    if (aw_done && w_done) begin
      aw_done = 0;
      w_done = 0;
      burst_sent++;
      burst_offer = l + 1;
    end
    if (l - axi_start > 400) begin
      fail($sformatf("burst of writes to %h: %0d of %0d answered", burst_address, burst_answered, burst_data.size()));
      burst_answered = burst_data.size();
    end
    if (burst_answered == burst_data.size()) begin
      burst_active = 0;
      if (burst_address == REG_CREDITS)
        reg_credits = burst_data[burst_data.size() - 1] & CREDITS_BITS;
    end
    b_pending = axi_bvalid === 1'b1 && !axi_bready;
    b_held_resp = axi_bresp;
    r_pending = 0;
  endfunction

  // one lite_clk cycle, at the falling edge of clk inside its first half
  task automatic lite_step();
    int l;
    l = lite_cyc;
    if (!lite_live()) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (l >= lite_low_cycle + 2 &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0))
        fail("AXI4-Lite valid or ready not low in lite reset");
      if (axi_phase != AXI_IDLE) begin
        axi_phase = AXI_IDLE;
        axi_result_aborted = 1;
        axi_result_ready = 1;
        if (!axi_abort_allowed)
          fail($sformatf("access to %h abandoned by a lite reset", axi_address));
      end
      b_pending = 0;
      r_pending = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      return;
    end
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI4-Lite valid or ready unknown after reset");

    // each write ready stays low from its handshake until the response is taken
    if (aw_count > b_count && axi_awready === 1'b1)
      fail("axi_awready high before the last write's response was taken");
    if (w_count > b_count && axi_wready === 1'b1)
      fail("axi_wready high before the last write's response was taken");

    if (b_pending && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp))
      fail("write response dropped or changed before it was taken");
    if (r_pending && (axi_rvalid !== 1'b1 || axi_rdata !== r_held_data || axi_rresp !== r_held_resp))
      fail("read data dropped or changed before it was taken");
    if (burst_active) begin
      burst_step(l);
      count_writes();
      return;
    end
    if (axi_bvalid === 1'b1 && !(axi_phase == AXI_RESPONSE && axi_is_write))
      fail("write response with no write waiting for it");
    if (axi_rvalid === 1'b1 && !(axi_phase == AXI_RESPONSE && !axi_is_write))
      fail("read data with no read waiting for it");

    if (axi_phase == AXI_IDLE && axi_request) begin
      axi_request = 0;
      axi_phase = AXI_ADDRESS;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      axi_start = l;
    end
    axi_awvalid = axi_phase == AXI_ADDRESS && axi_is_write && !aw_done;
    axi_wvalid = axi_phase == AXI_ADDRESS && axi_is_write && !w_done;
    axi_arvalid = axi_phase == AXI_ADDRESS && !axi_is_write && !ar_done;
    axi_awaddr = axi_address;
    axi_araddr = axi_address;
    axi_wdata = axi_data;
    axi_wstrb = axi_strobe;
    axi_bready = rng.percent(axi_ready_pct);
    axi_rready = rng.percent(axi_ready_pct);

    if (lite_probe && l == lite_first_cycle) begin
      lite_probe = 0;
      lite_late = axi_is_write ? axi_awready !== 1'b1 : axi_arready !== 1'b1;
      if (lite_late)
        fail("AXI4-Lite access not accepted in the first cycle after the lite reset");
    end else if (lite_late && (axi_is_write ? axi_awready === 1'b1 : axi_arready === 1'b1)) begin
      lite_late = 0;
      $display("AXI4-Lite access accepted %0d lite_clk cycles after the first cycle after the lite reset",
               l - lite_first_cycle);
    end

    if (axi_phase == AXI_RESPONSE && axi_is_write && axi_bvalid === 1'b1 && axi_bready) begin
      axi_result_resp = axi_bresp;
      axi_result_data = '0;
      axi_phase = AXI_IDLE;
      axi_done();
    end else if (axi_phase == AXI_RESPONSE && !axi_is_write && axi_rvalid === 1'b1 && axi_rready) begin
      axi_result_resp = axi_rresp;
      axi_result_data = axi_rdata;
      axi_phase = AXI_IDLE;
      axi_done();
    end
    if (axi_awvalid && axi_awready === 1'b1)
      aw_done = 1;
    if (axi_wvalid && axi_wready === 1'b1)
      w_done = 1;
    if (axi_arvalid && axi_arready === 1'b1)
      ar_done = 1;
    if (axi_phase == AXI_ADDRESS && (axi_is_write ? aw_done && w_done : ar_done))
      axi_phase = AXI_RESPONSE;
    if (axi_phase != AXI_IDLE && l - axi_start > 200) begin
      fail($sformatf("AXI4-Lite access to %h got no response", axi_address));
      axi_phase = AXI_IDLE;
      axi_result_aborted = 1;
      axi_result_ready = 1;
    end

    count_writes();
    b_pending = axi_bvalid === 1'b1 && !axi_bready;
    r_pending = axi_rvalid === 1'b1 && !axi_rready;
    b_held_resp = axi_bresp;
    r_held_data = axi_rdata;
    r_held_resp = axi_rresp;
  endtask

  always @(negedge clk) begin
    core_step();
    if (lite_clk)
      lite_step();
    if (cyc > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    if (cyc > wait_deadline) begin
      fail(wait_what);
      report_state();
    end
    if (finish_request || errors > 40 || cyc > watchdog_cycles || cyc > wait_deadline)
      finish_run();
    -> step_done;
  end

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  function automatic void report_state();
    vrp_uop head;
    head = open_head();
    if (head != null)
      $display("  oldest open micro-op: tag %0d seq %0d scatter %0d remaining %h", head.tag, head.seq, head.scatter,
               head.remaining);
    $display("  queued micro-ops %0d, index lines %0d, inserts %0d, retires %0d, outstanding %0d, fills %0d",
             stimulus.uops.size(), stimulus.lines.size(), insert_pending.size(), retire_pending.size(), outstanding_count,
             fill_jobs.size());
  endfunction

  function automatic void finish_run();
    vrp_uop head;
    head = open_head();
    if (head != null)
      fail($sformatf("micro-op tag %0d never completed (remaining %h)", head.tag, head.remaining));
    else if (finish_request && !traffic_quiet())
      fail("run ended with stimulus or fills still in flight");
    $display("bench: %0d cycles, %0d micro-ops, %0d requests, %0d fill drops, peak %0d outstanding",
             cyc, uops_taken, requests_seen, fill_drops, outstanding_peak);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("first failing check: %s", first_error);
      $display("BENCH FAIL (%0d checks failed)", errors);
    end
    $finish;
  endfunction

  task automatic wait_queue_below(int depth);
    while (stimulus.uops.size() >= depth && !gen_stop)
      @(step_done);
  endtask

  function automatic bit traffic_quiet();
    if (stimulus.uops.size() != 0 || stimulus.lines.size() != 0 || uop_busy || idx_busy || open_head() != null)
      return 0;
    if (insert_pending.size() != 0 || retire_pending.size() != 0 || ins_slot[0] != null || ins_slot[1] != null ||
        ret_slot[0] != null || ret_slot[1] != null)
      return 0;
    if (outstanding_count != 0 || fill_jobs.size() != 0 || fill_busy[0] || fill_busy[1])
      return 0;
    if (credits_used[0] != 0 || credits_used[1] != 0 || cmp_valid === 1'b1 || miss_valid !== 2'b00)
      return 0;
    return 1;
  endfunction

  // a scenario wait that passes its deadline ends the run
  function automatic void arm(string what, int limit);
    wait_what = what;
    wait_deadline = cyc + limit;
  endfunction

  function automatic void disarm();
    wait_deadline = NEVER;
  endfunction

  task automatic drain(string what, int limit = 4000);
    arm({what, ": traffic did not drain"}, limit);
    while (!traffic_quiet())
      @(step_done);
    disarm();
    cycles(4);
  endtask

  task automatic wait_done(vrp_uop uop, string what, int limit = 3000);
    arm({what, ": micro-op did not complete"}, limit);
    while (!uop.done)
      @(step_done);
    disarm();
  endtask

  task automatic wait_taken(vrp_uop uop, string what, int limit = 3000);
    arm({what, ": micro-op was not taken"}, limit);
    while (uop.taken_cycle < 0)
      @(step_done);
    disarm();
  endtask

  // register access
  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit check,
                            logic [31:0] expected, string what);
    axi_is_write = write;
    axi_address = address;
    axi_data = data;
    axi_strobe = strobe;
    axi_check = check;
    axi_expected = expected;
    axi_what = what;
    axi_result_ready = 0;
    axi_result_aborted = 0;
    axi_request = 1;
    while (!axi_result_ready)
      @(step_done);
  endtask

  task automatic write_burst(logic [11:0] address, logic [31:0] values[$]);
    burst_address = address;
    burst_data = values;
    burst_sent = 0;
    burst_answered = 0;
    aw_done = 0;
    w_done = 0;
    axi_start = lite_cyc;
    burst_offer = lite_cyc;
    burst_response = -1;
    burst_active = 1;
    while (burst_active)
      @(step_done);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    axi_access(0, address, '0, '0, 0, '0, "");
    value = axi_result_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hf);
    axi_access(1, address, value, strobe, 0, '0, "");
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    axi_access(0, address, '0, '0, 1, expected, what);
  endtask

  // counters against the bench's own counts, with the unit idle
  task automatic check_counters(string what, bit gathers_only);
    logic [11:0] address[7];
    logic [31:0] expected[7];
    address = '{REG_UOPS, REG_ELEMENTS, REG_REQUESTS, REG_COALESCED, REG_FILL_DROPS, REG_HELD, REG_ALIAS_DELAYS};
    expected = '{32'(uops_taken), 32'(elements_taken), 32'(requests_seen), 32'(elements_taken - requests_seen),
                 32'(fill_drops), 32'h0, 32'h0};
    for (int i = 0; i < (gathers_only ? 7 : 5); i++)
      expect_reg(address[i], expected[i], {what, " counters"});
  endtask

  task automatic apply_credits(logic [31:0] value, string what);
    logic [31:0] control;
    int start;
    reg_write(REG_CREDITS, value);
    reg_write(REG_CONTROL, 32'h1);
    start = cyc;
    do begin
      reg_read(REG_CONTROL, control);
      if (cyc - start > 2000) begin
        fail($sformatf("%s: CONTROL.apply still set after %0d cycles", what, cyc - start));
        break;
      end
    end while (control[0] === 1'b1);
    if (control !== 32'h0)
      fail($sformatf("%s: CONTROL reads %h after the apply", what, control));
    credits_limit[0] = credits_of(reg_credits, 0);
    credits_limit[1] = credits_of(reg_credits, 1);
  endtask

  // resets
  task automatic core_reset(int low_cycles, bit probe);
    rst_n = 1'b0;
    core_low_cycle = cyc;
    core_first_cycle = NEVER;
    clear_core_state();
    idle_core_inputs();
    cycles(low_cycles);
    rst_n = 1'b1;
    core_first_cycle = cyc + 2 + SWEEP_CYCLES;
    credits_limit[0] = credits_of(reg_credits, 0);
    credits_limit[1] = credits_of(reg_credits, 1);
    core_probe = probe;
  endtask

  task automatic wait_core_live();
    while (cyc < core_first_cycle)
      @(step_done);
  endtask

  task automatic lite_reset(int low_cycles, bit probe);
    lite_rst_n = 1'b0;
    lite_low_cycle = lite_cyc;
    lite_first_cycle = NEVER;
    reg_credits = CREDITS_RESET;
    cycles(low_cycles);
    lite_rst_n = 1'b1;
    lite_first_cycle = lite_cyc + 2;
    lite_probe = probe;
  endtask

  task automatic start_up();
    cycles(8);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    core_first_cycle = cyc + 2 + SWEEP_CYCLES;
    lite_first_cycle = lite_cyc + 2;
    credits_limit[0] = credits_of(reg_credits, 0);
    credits_limit[1] = credits_of(reg_credits, 1);
    begin
      logic [31:0] params;
      reg_read(REG_PARAMS, params);
      lanes = int'(params[7:0]);
      if (lanes != 8 && lanes != 16) begin
        fail($sformatf("PARAMS reads %h: LANES must be 8 or 16", params));
        lanes = 16;
      end
      if (params[31:8] !== 24'(MISS_ENTRIES))
        fail($sformatf("PARAMS reads %h: 256 miss-table entries expected in bits 23:8", params));
    end
    wait_core_live();
  endtask

  // rate over the micro-ops of one stream, without its first and last few
  task automatic rate_start(int count, int skip);
    rate_on = 1;
    rate_index = 0;
    rate_from = skip;
    rate_to = count - skip;
    rate_elements = 0;
  endtask

  function automatic real rate_pct();
    int span;
    span = rate_last - rate_first;
    if (span <= 0)
      return 0.0;
    return 100.0 * real'(rate_elements) / (real'(lanes) * real'(span));
  endfunction

  `include "vrp_tb_cases.svh"
  `include "vrp_tb_models.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(seed);
    order = new();
    stimulus = new(rng);
    clear_core_state();
    credits_limit[0] = 8;
    credits_limit[1] = 8;
    run_test();
    finish_request = 1;
  end

endmodule
