module vrp_reset_outputs_tb;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int SWEEP_CYCLES = 64;
  localparam logic [63:0] REGION = 64'h0000_0200_0000_0000;
  localparam logic [11:0] UNMAPPED = 12'h020;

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
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge lite_clk)
    lite_cyc = lite_cyc + 1;

  // ports
  logic idx_valid = 1'b0;
  logic [511:0] idx_data = '0;
  wire idx_ready;
  logic uop_valid = 1'b0;
  logic [159:0] uop_data = '0;
  wire uop_ready;
  wire [1:0] sct_ins_ready;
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
  wire [15:0] scan_out;

  vrp #(
    .LANES(8)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .idx_valid(idx_valid),
    .idx_data(idx_data),
    .idx_ready(idx_ready),
    .uop_valid(uop_valid),
    .uop_data(uop_data),
    .uop_ready(uop_ready),
    .sct_ins_valid(2'b00),
    .sct_ins_line(116'd0),
    .sct_ins_tag(12'h000),
    .sct_ins_last(2'b00),
    .sct_ins_ready(sct_ins_ready),
    .sct_ret_valid(2'b00),
    .sct_ret_line(116'd0),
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
  string test_name = "bresp";
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("CHECK FAIL cycle %0d: %s", cyc, message);
  endfunction

  function automatic void finish_run();
    $display("bench: test %s, %0d cycles, %0d lite cycles", test_name, cyc, lite_cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d checks failed): %s", errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  // Reset windows in the cycles of each domain. The pin is low at the edge that ends cycle
  // *_low, and rises in cycle *_high. Both pins are low from time zero, so the first edge
  // samples them low.
  int core_low = 0;
  int core_high = NEVER;
  int lite_low = 0;
  int lite_high = NEVER;

  function automatic bit core_window();
    return cyc >= core_low + 2 && (core_high == NEVER || cyc <= core_high + 1 + SWEEP_CYCLES);
  endfunction

  function automatic bit lite_window();
    return lite_cyc >= lite_low + 2 && (lite_high == NEVER || lite_cyc <= lite_high + 1);
  endfunction

  // outputs that are high, or not known, by name
  function automatic string core_outputs();
    string names;
    names = "";
    if (idx_ready !== 1'b0)
      names = {names, " idx_ready"};
    if (uop_ready !== 1'b0)
      names = {names, " uop_ready"};
    if (sct_ins_ready !== 2'b00)
      names = {names, " sct_ins_ready"};
    if (sct_ret_ready !== 2'b00)
      names = {names, " sct_ret_ready"};
    if (fill_ready !== 2'b00)
      names = {names, " fill_ready"};
    if (miss_valid !== 2'b00)
      names = {names, " miss_valid"};
    if (cmp_valid !== 1'b0)
      names = {names, " cmp_valid"};
    return names;
  endfunction

  function automatic string lite_outputs();
    string names;
    names = "";
    if (axi_awready !== 1'b0)
      names = {names, " axi_awready"};
    if (axi_wready !== 1'b0)
      names = {names, " axi_wready"};
    if (axi_bvalid !== 1'b0)
      names = {names, " axi_bvalid"};
    if (axi_arready !== 1'b0)
      names = {names, " axi_arready"};
    if (axi_rvalid !== 1'b0)
      names = {names, " axi_rvalid"};
    return names;
  endfunction

  // Outputs come from flops, so the middle of a cycle sees its settled values. The lite
  // domain is judged in the first half of its cycle, while lite_clk is high.
  int core_checked = 0;
  int lite_checked = 0;

  always @(negedge clk) begin
    string names;
    if (core_window()) begin
      core_checked++;
      names = core_outputs();
      if (names != "")
        fail($sformatf("cycle %0d of reset (rst_n low at the edge ending cycle %0d):%s", cyc - core_low - 1, core_low,
                       names));
    end
    if (lite_clk === 1'b1 && lite_window()) begin
      lite_checked++;
      names = lite_outputs();
      if (names != "")
        fail($sformatf("lite cycle %0d, cycle %0d of reset (lite_rst_n low at the edge ending lite cycle %0d):%s",
                       lite_cyc, lite_cyc - lite_low - 1, lite_low, names));
    end
  end

  // Requests and beats are recorded outside the core reset only, where the window check
  // has not already failed them.
  int miss_count = 0;
  int miss_cycle = -1;
  int miss_channel = 0;
  logic [7:0] last_miss_id;
  logic [57:0] last_miss_line;
  logic last_miss_write;
  int beat_count = 0;
  logic [15:0] beat_mask = '0;
  logic [5:0] beat_tag;

  always @(negedge clk) begin
    for (int k = 0; k < 2; k++)
      if (miss_valid[k] === 1'b1 && !core_window()) begin
        miss_count++;
        miss_cycle = cyc;
        miss_channel = k;
        last_miss_id = miss_id[8 * k +: 8];
        last_miss_line = miss_line[58 * k +: 58];
        last_miss_write = miss_write[k];
      end
    if (cmp_valid === 1'b1 && cmp_ready && !core_window()) begin
      beat_count++;
      beat_tag = cmp_tag;
      beat_mask |= cmp_mask;
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic lite_step(int count = 1);
    repeat (count) begin
      @(posedge lite_clk);
      @(negedge clk);
    end
  endtask

  // start-up: both pins low for 8 cycles, then the core's sweep
  task automatic start_up();
    step(8);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    core_high = cyc;
    lite_high = lite_cyc;
    step(SWEEP_CYCLES + 2);
    if (idx_ready !== 1'b1 || uop_ready !== 1'b1)
      fail("core ports not ready after the start-up sweep");
  endtask

  // AXI4-Lite manager
  task automatic lite_write(logic [11:0] address, logic [31:0] data);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    for (int n = 0; n < 20 && (axi_awvalid || axi_wvalid); n++) begin
      bit address_taken;
      bit data_taken;
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      lite_step();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
    end
    if (axi_awvalid || axi_wvalid)
      fail("write address or data not taken in 20 lite cycles");
  endtask

  task automatic lite_read(logic [11:0] address);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int n = 0; n < 20 && axi_arvalid; n++) begin
      bit taken;
      taken = axi_arready === 1'b1;
      lite_step();
      if (taken)
        axi_arvalid = 1'b0;
    end
    if (axi_arvalid)
      fail("read address not taken in 20 lite cycles");
  endtask

  task automatic wait_bvalid(string what);
    for (int n = 0; n < 20 && axi_bvalid !== 1'b1; n++)
      lite_step();
    if (axi_bvalid !== 1'b1)
      fail({what, ": no write response in 20 lite cycles"});
  endtask

  task automatic wait_rvalid(string what);
    for (int n = 0; n < 20 && axi_rvalid !== 1'b1; n++)
      lite_step();
    if (axi_rvalid !== 1'b1)
      fail({what, ": no read response in 20 lite cycles"});
  endtask

  // The pin falls in lite cycle lite_low and rises low_cycles later. The manager gives up
  // the access with the reset, so its valids and readies fall with the pin.
  task automatic lite_reset(int low_cycles);
    lite_step();
    lite_rst_n = 1'b0;
    lite_low = lite_cyc;
    lite_high = NEVER;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    lite_step(low_cycles);
    lite_rst_n = 1'b1;
    lite_high = lite_cyc;
    lite_step(2);
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1 || axi_bvalid !== 1'b0 ||
        axi_rvalid !== 1'b0)
      fail($sformatf("lite cycle %0d, the first after the reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     lite_cyc, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endtask

  // responses of one channel, with the manager ready
  task automatic count_responses(bit write, int lite_cycles, output int beats, output logic [1:0] resp,
                                 output logic [31:0] data);
    beats = 0;
    for (int n = 0; n < lite_cycles; n++) begin
      if (write && axi_bvalid === 1'b1) begin
        beats++;
        resp = axi_bresp;
      end
      if (!write && axi_rvalid === 1'b1) begin
        beats++;
        resp = axi_rresp;
        data = axi_rdata;
      end
      lite_step();
    end
  endtask

  // bresp: a write response held on bready low when the lite reset arrives
  task automatic case_bresp();
    int beats;
    logic [1:0] resp;
    logic [31:0] data;
    start_up();

    lite_write(UNMAPPED, 32'h0000_0303);
    wait_bvalid("held write");
    lite_step(3);
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b10)
      fail($sformatf("held write: bvalid %b bresp %b, want the SLVERR response held", axi_bvalid, axi_bresp));
    $display("held write: axi_bvalid high at lite cycle %0d, outputs high:%s", lite_cyc, lite_outputs());
    lite_reset(4);

    // the first cycle after the reset takes a write, and only its own response follows
    axi_bready = 1'b1;
    lite_write(12'h008, 32'h0000_0c0a);
    count_responses(1, 12, beats, resp, data);
    if (beats != 1 || resp !== 2'b00)
      fail($sformatf("after the reset: %0d write responses, last %b, want one OKAY", beats, resp));
    axi_rready = 1'b1;
    lite_read(12'h008);
    wait_rvalid("CREDITS read after the reset");
    if (axi_rdata !== 32'h0000_0c0a)
      fail($sformatf("CREDITS reads %h after the write in the first cycle after the reset", axi_rdata));
    lite_step();
    $display("after the reset: %0d write response, CREDITS %h", beats, axi_rdata);
  endtask

  // rresp: a read response held on rready low when the lite reset arrives
  task automatic case_rresp();
    int beats;
    logic [1:0] resp;
    logic [31:0] data;
    start_up();

    lite_read(UNMAPPED);
    wait_rvalid("held read");
    lite_step(3);
    if (axi_rvalid !== 1'b1 || axi_rresp !== 2'b10)
      fail($sformatf("held read: rvalid %b rresp %b, want the SLVERR response held", axi_rvalid, axi_rresp));
    $display("held read: axi_rvalid high at lite cycle %0d, outputs high:%s", lite_cyc, lite_outputs());
    lite_reset(4);

    // the first cycle after the reset takes a read of ID, and only its response follows
    axi_rready = 1'b1;
    lite_read(12'h000);
    count_responses(0, 12, beats, resp, data);
    if (beats != 1 || resp !== 2'b00 || data !== 32'h5652_5001)
      fail($sformatf("after the reset: %0d read responses, last %b %h, want one OKAY 56525001", beats, resp, data));
    $display("after the reset: %0d read response, ID %h", beats, data);
  endtask

  // gather of 16 elements with 32-bit indices 4 * i, all on one line
  function automatic logic [159:0] gather_uop(logic [63:0] base, logic [5:0] tag);
    logic [159:0] uop;
    uop = '0;
    uop[63:0] = base;
    uop[79:64] = 16'hffff;
    uop[85:80] = tag;
    uop[88:87] = 2'd2;
    uop[91] = 1'b1;
    return uop;
  endfunction

  function automatic logic [511:0] index_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32 * i +: 32] = 32'(4 * i);
    return line;
  endfunction

  // line and micro-op offered in the same cycle
  task automatic offer_gather(logic [63:0] base, logic [5:0] tag, output int offered, input bit first_cycle);
    idx_valid = 1'b1;
    idx_data = index_line();
    uop_valid = 1'b1;
    uop_data = gather_uop(base, tag);
    offered = cyc;
    for (int n = 0; n < 40 && (idx_valid || uop_valid); n++) begin
      bit line_taken;
      bit uop_taken;
      line_taken = idx_valid && idx_ready === 1'b1;
      uop_taken = uop_valid && uop_ready === 1'b1;
      if (first_cycle && n == 0 && !(line_taken && uop_taken))
        fail($sformatf("first cycle after the sweep: idx_ready %b uop_ready %b", idx_ready, uop_ready));
      step();
      if (line_taken)
        idx_valid = 1'b0;
      if (uop_taken)
        uop_valid = 1'b0;
    end
    if (idx_valid || uop_valid)
      fail("gather line or micro-op not taken in 40 cycles");
  endtask

  task automatic wait_miss(int count, string what);
    for (int n = 0; n < 40 && miss_count < count; n++)
      step();
    if (miss_count < count)
      fail({what, ": no miss request in 40 cycles"});
  endtask

  // fills the last request on channel 0 and returns its credit
  task automatic fill_last();
    miss_credit[miss_channel] = 1'b1;
    fill_valid[0] = 1'b1;
    fill_id[7:0] = last_miss_id;
    step();
    miss_credit = 2'b00;
    for (int n = 0; n < 20 && fill_ready[0] !== 1'b1; n++)
      step();
    if (fill_ready[0] !== 1'b1)
      fail("fill not taken in 20 cycles");
    step();
    fill_valid = 2'b00;
  endtask

  // core: a completion held on cmp_ready low and a request in flight when rst_n falls
  task automatic case_core();
    int offered;
    int delay;
    int low_at;
    start_up();

    // the first gather measures the request delay and leaves its completion held
    offer_gather(REGION, 6'd0, offered, 1);
    wait_miss(1, "first gather");
    delay = miss_cycle - offered;
    if (last_miss_line !== REGION[63:6] || last_miss_write !== 1'b0)
      fail($sformatf("first gather: request for line %h, want %h", last_miss_line, REGION[63:6]));
    fill_last();
    for (int n = 0; n < 40 && cmp_valid !== 1'b1; n++)
      step();
    if (cmp_valid !== 1'b1 || cmp_tag !== 6'd0)
      fail($sformatf("first gather: completion valid %b tag %0d, want tag 0 held", cmp_valid, cmp_tag));
    $display("first gather: offered at %0d, request at %0d (%0d cycles), completion held from %0d", offered,
             miss_cycle, delay, cyc);

    // Drop rst_n so that the second gather's request is due in the first cycle of the
    // internal reset. The request register still holds it then, so miss_valid is judged too.
    offer_gather(REGION + 64'h1000, 6'd1, offered, 0);
    low_at = offered + delay - 2;
    while (cyc < low_at)
      step();
    $display("before the reset: outputs high at cycle %0d:%s", cyc, core_outputs());
    rst_n = 1'b0;
    core_low = cyc;
    core_high = NEVER;
    step();
    $display("before the reset: outputs high at cycle %0d:%s", cyc, core_outputs());
    if (idx_ready !== 1'b1 || uop_ready !== 1'b1 || fill_ready !== 2'b11 || sct_ret_ready !== 2'b11 ||
        cmp_valid !== 1'b1)
      fail({"outputs at the last cycle before the reset, want idx_ready uop_ready fill_ready sct_ret_ready ",
            "cmp_valid high:", core_outputs()});
    if (miss_count != 1)
      fail($sformatf("%0d requests before the reset, want one", miss_count));
    step(2);
    rst_n = 1'b1;
    core_high = cyc;
    step(SWEEP_CYCLES + 2);
    if (cyc != core_high + SWEEP_CYCLES + 2)
      fail("core reset sequence out of step");
    $display("reset: rst_n low at the edge ending %0d, high from %0d, %0d cycles judged", core_low, core_high,
             core_checked);

    // the first cycle after the sweep takes a gather, which completes alone
    cmp_ready = 1'b1;
    beat_count = 0;
    beat_mask = '0;
    offer_gather(REGION + 64'h2000, 6'd7, offered, 1);
    wait_miss(2, "gather after the reset");
    if (last_miss_line !== REGION[63:6] + 58'h80)
      fail($sformatf("gather after the reset: request for line %h", last_miss_line));
    fill_last();
    for (int n = 0; n < 40 && beat_mask != 16'hffff; n++)
      step();
    step(10);
    if (beat_mask !== 16'hffff || beat_tag !== 6'd7 || miss_count != 2)
      fail($sformatf("after the reset: %0d beats, tag %0d, mask %h, %0d requests in all, want tag 7, ffff and 2",
                     beat_count, beat_tag, beat_mask, miss_count));
    $display("after the reset: offered at %0d, request at %0d, %0d completion beats", offered, miss_cycle, beat_count);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        case (test_name)
          "bresp": case_bresp();
          "rresp": case_rresp();
          "core": case_core();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
      begin
        step(3000);
        fail("watchdog: run still going after 3000 cycles");
      end
    join_any
    if (core_checked == 0 || lite_checked == 0)
      fail("no reset cycle judged");
    $display("judged %0d core and %0d lite cycles in reset", core_checked, lite_checked);
    finish_run();
  end

endmodule
