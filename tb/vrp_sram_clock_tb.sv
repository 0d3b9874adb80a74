module vrp_sram_clock_tb;
  import vrp_ref_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int PINS = 32;
  localparam int FILTER_PINS = 16;
  localparam logic [63:0] REGION = 64'h0000_0100_0000_0000;

  // bank 2, set 37, away from the sets that the sweep writes first
  localparam int REUSE_BANK = 2;
  localparam int REUSE_SET = 37;
  localparam int REUSE_LINE = 256 * 3 + 4 * REUSE_SET + REUSE_BANK;

  // clocks
  real period_ns = 0.9;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  int cyc = 0;
  realtime clk_rise_time = 0;

  // lite_clk rises with every second rise of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      cyc = cyc + 1;
      clk_rise_time = $realtime;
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

  // SRAM clock pins and their access enables
  wire [PINS-1:0] pin_clock;
  wire [PINS-1:0] pin_enable;
  wire [FILTER_PINS-1:0] filter_write;
  wire [5:0] filter_address[FILTER_PINS];
  wire [27:0] filter_data[FILTER_PINS];
  string pin_name[PINS];

  for (genvar b = 0; b < 4; b++) begin : g_filter_bank
    for (genvar w = 0; w < 4; w++) begin : g_filter_way
      assign pin_clock[4 * b + w] = dut.u_filter.g_bank[b].g_way[w].u_way.u_ram.clk;
      assign pin_enable[4 * b + w] = dut.u_filter.g_bank[b].g_way[w].u_way.u_ram.ce_in;
      assign filter_write[4 * b + w] = dut.u_filter.g_bank[b].g_way[w].u_way.u_ram.we_in;
      assign filter_address[4 * b + w] = dut.u_filter.g_bank[b].g_way[w].u_way.u_ram.addr_in;
      assign filter_data[4 * b + w] = dut.u_filter.g_bank[b].g_way[w].u_way.u_ram.wd_in;
      initial pin_name[4 * b + w] = $sformatf("u_filter.g_bank[%0d].g_way[%0d] clk", b, w);
    end
  end

  assign pin_clock[16] = dut.u_idx_buffer.u_bank0_lo.u_ram.clk;
  assign pin_enable[16] = dut.u_idx_buffer.u_bank0_lo.u_ram.ce_in;
  assign pin_clock[17] = dut.u_idx_buffer.u_bank0_hi.u_ram.clk;
  assign pin_enable[17] = dut.u_idx_buffer.u_bank0_hi.u_ram.ce_in;
  assign pin_clock[18] = dut.u_idx_buffer.u_bank1_lo.u_ram.clk;
  assign pin_enable[18] = dut.u_idx_buffer.u_bank1_lo.u_ram.ce_in;
  assign pin_clock[19] = dut.u_idx_buffer.u_bank1_hi.u_ram.clk;
  assign pin_enable[19] = dut.u_idx_buffer.u_bank1_hi.u_ram.ce_in;

  assign pin_clock[20] = dut.u_miss_table.u_lines_even.u_ram.wclk;
  assign pin_enable[20] = dut.u_miss_table.u_lines_even.u_ram.wen_in;
  assign pin_clock[21] = dut.u_miss_table.u_lines_even.u_ram.rclk;
  assign pin_enable[21] = dut.u_miss_table.u_lines_even.u_ram.ren_in;
  assign pin_clock[22] = dut.u_miss_table.u_lines_odd.u_ram.wclk;
  assign pin_enable[22] = dut.u_miss_table.u_lines_odd.u_ram.wen_in;
  assign pin_clock[23] = dut.u_miss_table.u_lines_odd.u_ram.rclk;
  assign pin_enable[23] = dut.u_miss_table.u_lines_odd.u_ram.ren_in;

  for (genvar b = 0; b < 4; b++) begin : g_map
    assign pin_clock[24 + 2 * b] = dut.u_complete.map[b].u_row.u_ram.wclk;
    assign pin_enable[24 + 2 * b] = dut.u_complete.map[b].u_row.u_ram.wen_in;
    assign pin_clock[25 + 2 * b] = dut.u_complete.map[b].u_row.u_ram.rclk;
    assign pin_enable[25 + 2 * b] = dut.u_complete.map[b].u_row.u_ram.ren_in;
    initial begin
      pin_name[24 + 2 * b] = $sformatf("u_complete.map[%0d].u_row wclk", b);
      pin_name[25 + 2 * b] = $sformatf("u_complete.map[%0d].u_row rclk", b);
    end
  end

  initial begin
    pin_name[16] = "u_idx_buffer.u_bank0_lo clk";
    pin_name[17] = "u_idx_buffer.u_bank0_hi clk";
    pin_name[18] = "u_idx_buffer.u_bank1_lo clk";
    pin_name[19] = "u_idx_buffer.u_bank1_hi clk";
    pin_name[20] = "u_miss_table.u_lines_even wclk";
    pin_name[21] = "u_miss_table.u_lines_even rclk";
    pin_name[22] = "u_miss_table.u_lines_odd wclk";
    pin_name[23] = "u_miss_table.u_lines_odd rclk";
  end

  // run control
  string test_name = "sweep";
  int seed = 1;
  int watchdog_cycles = 40000;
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

  // pin edges, seen at each pin and judged at the falling edge of clk
  int pin_rise_cycle[PINS];
  bit pin_rise_write[FILTER_PINS];
  logic [5:0] pin_rise_address[FILTER_PINS];
  bit pin_rise_zero[FILTER_PINS];
  int pin_off_edge[PINS];
  logic [PINS-1:0] enable_at_rise = '0;
  int pin_edges[PINS];
  int pin_accesses[PINS];
  int pin_missed[PINS];
  bit edges_wanted = 0;
  int edges_from = NEVER;
  bit judge_sweep = 0;

  typedef struct {
    int cycle;
    int sram;
    int address;
    bit zero;
  } write_event_t;

  write_event_t filter_writes[$];

  initial
    for (int i = 0; i < PINS; i++) begin
      pin_rise_cycle[i] = -1;
      pin_off_edge[i] = 0;
      pin_edges[i] = 0;
      pin_accesses[i] = 0;
      pin_missed[i] = 0;
    end

  always @(posedge clk)
    enable_at_rise = pin_enable;

  for (genvar i = 0; i < PINS; i++) begin : g_pin
    always @(posedge pin_clock[i]) begin
      if (!(clk === 1'b1 && $realtime == clk_rise_time))
        pin_off_edge[i]++;
      pin_rise_cycle[i] = cyc;
    end
  end

  for (genvar i = 0; i < FILTER_PINS; i++) begin : g_filter_pin
    always @(posedge pin_clock[i]) begin
      pin_rise_write[i] = pin_enable[i] === 1'b1 && filter_write[i] === 1'b1;
      pin_rise_address[i] = filter_address[i];
      pin_rise_zero[i] = filter_data[i] === 28'd0;
    end
  end

  function automatic void judge_pins();
    for (int i = 0; i < PINS; i++) begin
      bit rose;
      rose = pin_rise_cycle[i] == cyc;
      if (rose)
        pin_edges[i]++;
      if (judge_sweep && rose && i < FILTER_PINS && pin_rise_write[i])
        filter_writes.push_back('{cycle: cyc, sram: i, address: int'(pin_rise_address[i]), zero: pin_rise_zero[i]});
      if (!edges_wanted || cyc < edges_from)
        continue;
      if (enable_at_rise[i] === 1'b1) begin
        pin_accesses[i]++;
        if (!rose) begin
          pin_missed[i]++;
          fail($sformatf("%s: enable high at the rising edge of clk, no edge on the pin", pin_name[i]));
        end
      end else if (enable_at_rise[i] !== 1'b0)
        fail($sformatf("%s: enable unknown at the rising edge of clk", pin_name[i]));
      if (pin_off_edge[i] != 0) begin
        fail($sformatf("%s: %0d rising edges away from a rising edge of clk", pin_name[i], pin_off_edge[i]));
        pin_off_edge[i] = 0;
      end
    end
  endfunction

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

  typedef struct {
    vrp_uop owner;
    line_t line;
    bit last;
  } scatter_line_t;

  scatter_line_t insert_queue[$];
  scatter_line_t retire_queue[$];
  int insert_taken_cycle[int];
  bit [1:0] ins_busy = '0;
  scatter_line_t ins_slot[2];
  bit [1:0] ret_busy = '0;
  scatter_line_t ret_slot[2];
  int ret_ready_from = -1;
  bit retire_hold = 0;
  int ret_delay_max = 0;
  int pair_pct = 50;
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
  int cmp_ready_pct = 90;

  // resets
  int sweep_first = NEVER;
  int ready_edge = NEVER;
  int core_rst_cycles = 0;
  int sweep_resets = 0;
  int sweep_writes_min = NEVER;
  int sweep_writes_max = 0;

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

  // lines from a small pool, some 256 apart so that they share a filter set
  function automatic void add_mix(int count, int scatter_pct, int first_line);
    int pool[$];
    pool = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 14, 256, 257, 259, 512, 513, 768, 1030, 1535};
    for (int n = 0; n < count; n++) begin
      int lines[16];
      logic [15:0] mask;
      foreach (lines[i])
        lines[i] = first_line + pool[rng.below(pool.size())];
      mask = rng.percent(30) ? 16'hffff : 16'(rng.next()) | 16'h0100;
      void'(add_uop(rng.percent(scatter_pct), lines, mask));
    end
  endfunction

  function automatic void add_gathers(int count, int first_line);
    for (int n = 0; n < count; n++) begin
      int lines[16];
      foreach (lines[i])
        lines[i] = first_line + 2 * n + i / 8;
      void'(add_uop(0, lines, 16'hffff));
    end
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

  // the core, its L1D and the L2 queue are reset with the block
  function automatic void clear_core_state();
    line_queue.delete();
    uop_queue.delete();
    line_taken_cycle.delete();
    lines_taken = line_count;
    open_uops.delete();
    foreach (tag_busy[i])
      tag_busy[i] = 0;
    idx_busy = 0;
    uop_busy = 0;
    insert_queue.delete();
    retire_queue.delete();
    insert_taken_cycle.delete();
    ins_busy = '0;
    ret_busy = '0;
    ret_ready_from = -1;
    fill_busy = '0;
    credit_due[0].delete();
    credit_due[1].delete();
    foreach (outstanding[i])
      outstanding[i] = 0;
    outstanding_count = 0;
    fill_jobs.delete();
  endfunction

  function automatic int oldest_open_seq();
    foreach (open_uops[i])
      if (!open_uops[i].done)
        return open_uops[i].seq;
    return NEVER;
  endfunction

  function automatic void completion_step();
    vrp_uop head;
    cmp_ready = rng.percent(cmp_ready_pct);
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

  function automatic void miss_step();
    for (int k = 0; k < 2; k++) begin
      int id;
      if (miss_valid[k] !== 1'b1)
        continue;
      id = int'(miss_id[8 * k +: 8]);
      if (id % 2 != k || outstanding[id])
        fail($sformatf("miss ID %0d on channel %0d: wrong parity or still outstanding", id, k));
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

  // retires in program order, after their insert and after every older micro-op has completed
  function automatic bit retire_eligible(scatter_line_t entry);
    int key;
    if (retire_hold)
      return 0;
    key = scatter_key(entry);
    if (!insert_taken_cycle.exists(key) || insert_taken_cycle[key] >= cyc)
      return 0;
    return oldest_open_seq() >= entry.owner.seq;
  endfunction

  function automatic int scatter_key(scatter_line_t entry);
    foreach (entry.owner.distinct[i])
      if (entry.owner.distinct[i] == entry.line)
        return 64 * entry.owner.seq + i;
    return -1;
  endfunction

  function automatic void retire_step();
    if (!ret_busy[0] && !ret_busy[1] && retire_queue.size() > 0 && retire_eligible(retire_queue[0])) begin
      if (ret_ready_from < 0)
        ret_ready_from = cyc + rng.range(0, ret_delay_max);
      if (cyc >= ret_ready_from) begin
        ret_ready_from = -1;
        if (retire_queue.size() > 1 && rng.percent(pair_pct) && retire_eligible(retire_queue[1])) begin
          ret_slot[0] = retire_queue.pop_front();
          ret_slot[1] = retire_queue.pop_front();
          ret_busy[0] = 1;
          ret_busy[1] = 1;
        end else begin
          int k;
          k = rng.percent(30) ? 1 : 0;
          ret_slot[k] = retire_queue.pop_front();
          ret_busy[k] = 1;
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      sct_ret_valid[k] = ret_busy[k];
      sct_ret_line[58 * k +: 58] = '0;
      if (ret_busy[k])
        sct_ret_line[58 * k +: 58] = ret_slot[k].line;
      if (ret_busy[k] && sct_ret_ready[k] === 1'b1) begin
        ret_busy[k] = 0;
        retires_taken++;
      end
    end
  endfunction

  // inserts in program order, once their micro-op and its index line are taken
  function automatic bit insert_eligible(scatter_line_t entry);
    if (entry.owner.taken_cycle < 0 || entry.owner.taken_cycle >= cyc)
      return 0;
    return line_taken_cycle.exists(entry.owner.line_number) && line_taken_cycle[entry.owner.line_number] < cyc;
  endfunction

  function automatic void insert_step();
    if (!ins_busy[0] && !ins_busy[1] && insert_queue.size() > 0 && insert_eligible(insert_queue[0])) begin
      if (insert_queue.size() > 1 && insert_queue[1].owner == insert_queue[0].owner && rng.percent(pair_pct)) begin
        ins_slot[0] = insert_queue.pop_front();
        ins_slot[1] = insert_queue.pop_front();
        ins_busy[0] = 1;
        ins_busy[1] = 1;
      end else begin
        int k;
        k = rng.percent(30) ? 1 : 0;
        ins_slot[k] = insert_queue.pop_front();
        ins_busy[k] = 1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      sct_ins_valid[k] = ins_busy[k];
      sct_ins_line[58 * k +: 58] = '0;
      sct_ins_tag[6 * k +: 6] = '0;
      sct_ins_last[k] = 1'b0;
      if (ins_busy[k]) begin
        sct_ins_line[58 * k +: 58] = ins_slot[k].line;
        sct_ins_tag[6 * k +: 6] = ins_slot[k].owner.tag;
        sct_ins_last[k] = ins_slot[k].last;
      end
      if (ins_busy[k] && sct_ins_ready[k] === 1'b1) begin
        ins_busy[k] = 0;
        insert_taken_cycle[scatter_key(ins_slot[k])] = cyc;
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
    uop_data = '0;
    if (uop_busy)
      uop_data = uop_current.pack();
    if (uop_busy && uop_ready === 1'b1) begin
      uop_busy = 0;
      uop_current.taken_cycle = cyc;
      open_uops.push_back(uop_current);
      if (uop_current.barrier())
        foreach (uop_current.distinct[i]) begin
          scatter_line_t entry;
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

  // Ports are judged against the reset pin: the synchronizer releases at the second edge
  // with the pin high, the sweep writes at the next 64 edges and the ports open after them.
  function automatic void port_step();
    bit any_ready;
    if (dut.core_rst === 1'b1)
      core_rst_cycles++;
    if (core_live || sweep_first == NEVER)
      return;
    any_ready = idx_ready === 1'b1 || uop_ready === 1'b1 || fill_ready !== 2'b00 || sct_ins_ready !== 2'b00 ||
                sct_ret_ready !== 2'b00;
    if (cyc + 1 < sweep_first + SWEEP_CYCLES) begin
      if (cyc + 1 > sweep_first && any_ready)
        fail("a core port is ready before the sweep has ended");
      return;
    end
    if (!(idx_ready === 1'b1 && uop_ready === 1'b1)) begin
      if (cyc + 1 == sweep_first + SWEEP_CYCLES)
        fail("core ports not ready in the first cycle after the sweep");
      return;
    end
    ready_edge = cyc + 1;
    core_live = 1;
  endfunction

  always @(negedge clk) begin
    judge_pins();
    port_step();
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

  task automatic wait_inserts(int count, string what);
    arm({what, ": inserts were not taken"}, 2000);
    while (inserts_taken < count)
      @(step_done);
    disarm();
  endtask

  // every filter SRAM written at each of its 64 addresses between the reset's end and the open ports
  function automatic void check_sweep(string label);
    logic [63:0] written[FILTER_PINS];
    int writes[FILTER_PINS];
    int nonzero;
    int low;
    int high;
    int full;
    nonzero = 0;
    low = NEVER;
    high = 0;
    full = 0;
    for (int s = 0; s < FILTER_PINS; s++) begin
      written[s] = '0;
      writes[s] = 0;
    end
    foreach (filter_writes[i])
      if (filter_writes[i].cycle >= sweep_first && filter_writes[i].cycle < ready_edge) begin
        writes[filter_writes[i].sram]++;
        written[filter_writes[i].sram][filter_writes[i].address] = 1'b1;
        if (!filter_writes[i].zero)
          nonzero++;
      end
    filter_writes.delete();
    for (int s = 0; s < FILTER_PINS; s++) begin
      if (writes[s] < low)
        low = writes[s];
      if (writes[s] > high)
        high = writes[s];
      if (&written[s])
        full++;
      else
        for (int a = 0; a < 64; a++)
          if (!written[s][a]) begin
            fail($sformatf("%s: %s has no write edge at address %0d (%0d write edges in the window)", label,
                           pin_name[s], a, writes[s]));
            break;
          end
    end
    if (nonzero != 0)
      fail($sformatf("%s: %0d sweep writes with data other than zero", label, nonzero));
    if (low < sweep_writes_min)
      sweep_writes_min = low;
    if (high > sweep_writes_max)
      sweep_writes_max = high;
    sweep_resets++;
    $display("%s: edges %0d to %0d (%0d cycles), write edges per filter SRAM %0d to %0d, all 64 addresses in %0d of 16",
             label, sweep_first, ready_edge - 1, ready_edge - sweep_first, low, high, full);
  endfunction

  // The pin goes low just after a falling edge of clk and high after low_cycles rising edges.
  task automatic core_reset(int low_cycles, string label);
    rst_n = 1'b0;
    core_rst_cycles = 0;
    core_live = 0;
    sweep_first = NEVER;
    ready_edge = NEVER;
    clear_core_state();
    idle_core_inputs();
    cycles(low_cycles);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    sweep_first = cyc + 3;
    if (edges_from == NEVER)
      edges_from = sweep_first;
    arm({label, ": core ports did not open after the reset"}, SWEEP_CYCLES + 20);
    while (!core_live)
      @(step_done);
    disarm();
    $display("%s: rst_n low for %0d cycles, core reset high for %0d cycles, ports ready at edge %0d", label,
             low_cycles, core_rst_cycles, ready_edge);
    if (judge_sweep)
      check_sweep(label);
  endtask

  task automatic start_up();
    core_reset(8, "reset at start");
  endtask

  function automatic int pending_sets();
    return $countones(dut.u_filter.set_pending);
  endfunction

  // sweep: writes at every address of every filter SRAM after each kind of core reset
  task automatic case_sweep();
    judge_sweep = 1;
    start_up();

    ret_delay_max = 6;
    add_mix(40, 30, 0);
    drain("traffic before the reset in mid-traffic");

    retire_hold = 1;
    add_mix(24, 40, 64);
    arm("reset in mid-traffic: no set pending", 2000);
    while (inserts_taken < 12 || pending_sets() < 4)
      @(step_done);
    disarm();
    cycles(3);
    $display("reset in mid-traffic: %0d inserts and %0d retires taken, %0d filter sets pending, %0d micro-ops queued",
             inserts_taken, retires_taken, pending_sets(), uop_queue.size());
    core_reset(5, "reset in mid-traffic");
    retire_hold = 0;

    add_mix(40, 30, 128);
    drain("traffic before the one-cycle reset");

    // the last retires are written a few cycles after the port takes them
    arm("filter sets still pending with the traffic drained", 40);
    while (pending_sets() != 0)
      @(step_done);
    disarm();
    core_reset(1, "one-cycle reset, no scatter pending");
    if (core_rst_cycles != 1)
      fail($sformatf("one-cycle reset: core reset high for %0d cycles", core_rst_cycles));

    retire_hold = 1;
    add_mix(16, 40, 192);
    arm("one-cycle reset in mid-traffic: no set pending", 2000);
    while (pending_sets() < 2)
      @(step_done);
    disarm();
    cycles(2);
    $display("one-cycle reset in mid-traffic: %0d filter sets pending", pending_sets());
    core_reset(1, "one-cycle reset in mid-traffic");
    if (core_rst_cycles != 1)
      fail($sformatf("one-cycle reset in mid-traffic: core reset high for %0d cycles", core_rst_cycles));
    retire_hold = 0;

    add_mix(20, 30, 256);
    drain("traffic after the last reset");
    $display("FIGURE sweep_resets=%0d", sweep_resets);
    $display("FIGURE sweep_write_edges=%0d..%0d", sweep_writes_min, sweep_writes_max);
  endtask

  function automatic logic [27:0] reuse_word(int way);
    case (way)
      0: return dut.u_filter.g_bank[REUSE_BANK].g_way[0].u_way.u_ram.mem[REUSE_SET];
      1: return dut.u_filter.g_bank[REUSE_BANK].g_way[1].u_way.u_ram.mem[REUSE_SET];
      2: return dut.u_filter.g_bank[REUSE_BANK].g_way[2].u_way.u_ram.mem[REUSE_SET];
      default: return dut.u_filter.g_bank[REUSE_BANK].g_way[3].u_way.u_ram.mem[REUSE_SET];
    endcase
  endfunction

  function automatic string reuse_words();
    return $sformatf("%h %h %h %h", reuse_word(0), reuse_word(1), reuse_word(2), reuse_word(3));
  endfunction

  // reuse: a line inserted before a core reset, and never retired, serves a new scatter after it
  task automatic case_reuse();
    vrp_uop stale;
    vrp_uop scatter;
    vrp_uop held;
    vrp_uop after;
    int held_released;
    start_up();

    retire_hold = 1;
    stale = add_one_line(1, REUSE_LINE, 16'h00ff);
    wait_inserts(1, "scatter before the reset");
    wait_done(stale, "scatter before the reset", 400);
    cycles(8);
    if (!dut.u_filter.set_pending[64 * REUSE_BANK + REUSE_SET])
      fail("the inserted line does not make its filter set pending before the reset");
    $display("before the reset: line %h inserted, not retired, set %0d of bank %0d ways %s", stale.distinct[0],
             REUSE_SET, REUSE_BANK, reuse_words());
    core_reset(4, "reset with the line pending");
    $display("after the sweep: ways %s", reuse_words());

    // the gather is held until the new scatter retires, so its ticket must count from zero
    scatter = add_one_line(1, REUSE_LINE, 16'h00ff);
    held = add_one_line(0, REUSE_LINE);
    wait_inserts(inserts_taken + 1, "scatter after the reset");
    wait_done(scatter, "scatter after the reset", 400);
    cycles(30);
    if (held.done)
      fail("gather completed before the retire of the older scatter to its line");
    retire_hold = 0;
    held_released = cyc;
    wait_done(held, "gather between the insert and the retire of the line", 600);
    $display("gather between insert and retire: taken at %0d, retire offered at %0d, completed at %0d",
             held.taken_cycle, held_released, held.done_cycle);
    drain("scatter after the reset");

    after = add_one_line(0, REUSE_LINE);
    wait_done(after, "gather after the retire", 400);
    $display("gather after the retire: taken at %0d, completed at %0d", after.taken_cycle, after.done_cycle);
    drain("gather after the retire");
    $display("FIGURE reuse_gathers_completed=2");
  endtask

  // edges: an edge on every SRAM clock pin whose enable is high, and none on the filter in gather-only traffic
  task automatic case_edges();
    int base_edges[PINS];
    int stretch_from;
    int stretch_cycles;
    int stretch_requests;
    int filter_edges;
    int total_accesses;
    vrp_uop scatter;
    edges_wanted = 1;
    start_up();

    ret_delay_max = 8;
    add_mix(80, 30, 0);
    drain("mixed traffic");

    // lookups of a pending set while no insert or retire waits for its bank
    retire_hold = 1;
    scatter = add_one_line(1, REUSE_LINE, 16'h000f);
    for (int n = 0; n < 6; n++)
      void'(add_one_line(0, REUSE_LINE + 256 * (n % 3)));
    wait_done(scatter, "held lookups", 600);
    cycles(80);
    retire_hold = 0;
    drain("held lookups");

    retire_hold = 1;
    add_mix(30, 40, 64);
    cycles(150);
    core_reset(3, "reset in mid-traffic");
    retire_hold = 0;

    add_mix(30, 30, 128);
    cycles(120);
    core_reset(1, "one-cycle reset in mid-traffic");

    // gather-only traffic from the open ports on; slow credits make the miss table read back
    stretch_from = cyc;
    stretch_requests = requests_seen;
    foreach (base_edges[i])
      base_edges[i] = pin_edges[i];
    credit_latency = 40;
    fill_latency = 30;
    add_gathers(160, 4096);
    drain("gather-only traffic");
    stretch_cycles = cyc - stretch_from;
    credit_latency = 2;
    fill_latency = 12;
    filter_edges = 0;
    for (int i = 0; i < PINS; i++) begin
      int count;
      count = pin_edges[i] - base_edges[i];
      if (i < FILTER_PINS) begin
        filter_edges += count;
        if (count != 0)
          fail($sformatf("%s: %0d edges in gather-only traffic", pin_name[i], count));
      end else if (count == 0) begin
        fail($sformatf("%s: no edge in gather-only traffic", pin_name[i]));
      end else
        $display("gather-only traffic: %s %0d edges", pin_name[i], count);
    end
    $display("gather-only traffic: %0d cycles from the open ports, 160 micro-ops, %0d requests, %0d filter edges",
             stretch_cycles, requests_seen - stretch_requests, filter_edges);

    add_mix(40, 30, 192);
    drain("mixed traffic after the gathers");

    total_accesses = 0;
    for (int i = 0; i < PINS; i++) begin
      total_accesses += pin_accesses[i];
      $display("%s: %0d edges with the enable high, %0d edges, %0d missed", pin_name[i], pin_accesses[i],
               pin_edges[i], pin_missed[i]);
      if (pin_accesses[i] == 0)
        fail($sformatf("%s: never enabled, so never checked", pin_name[i]));
    end
    $display("FIGURE edges_enabled=%0d", total_accesses);
    $display("FIGURE gather_only_cycles=%0d", stretch_cycles);
    $display("FIGURE gather_only_filter_edges=%0d", filter_edges);
  endtask

  function automatic void finish_run();
    int missed;
    missed = 0;
    foreach (pin_missed[i])
      missed += pin_missed[i];
    $display("bench: test %s, %0d cycles, %0d requests, %0d missed pin edges", test_name, cyc, requests_seen, missed);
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
      "sweep": case_sweep();
      "reuse": case_reuse();
      "edges": case_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
