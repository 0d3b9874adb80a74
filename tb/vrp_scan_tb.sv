module vrp_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // The flush gives up on an output that stays unknown for twice the longest chain that the
  // layout reports, or for this many shifts without a report.
  localparam int LIMIT = 65536;

  // both clocks at the shift rate, in phase
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    lite_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    lite_clk = 1'b0;
  end

  // shift mode, functional inputs idle
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  vrp dut (.*);

  // scan_in before each shift edge, scan_out after it
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    sent.push_back(bits);
    @(posedge clk);
    @(negedge clk);
    seen.push_back(scan_out);
  endtask

  // chain lengths that the layout reports, one "chain length" pair a line
  int expected [CHAINS];

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    foreach (expected[i])
      expected[i] = -1;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("no +lengths=FILE with the layout's chain lengths");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read %s", path);
      return;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2)
      if (chain >= 0 && chain < CHAINS)
        expected[chain] = length;
    $fclose(file);
  endtask

  // walking one, then 0011 in a phase of the chain's own, then zeros
  function automatic logic pattern_bit(int chain, int offset, int depth);
    if (offset == 0)
      return 1'b1;
    if (offset < 8)
      return 1'b0;
    if (offset < depth + 16)
      return 1'(((offset + chain) >> 1) & 1);
    return 1'b0;
  endfunction

  int known_at [CHAINS];
  int failures = 0;

  initial begin
    int cycle;
    int known;
    int depth;
    int start;
    int total;
    int longest;
    int limit;
    logic [CHAINS-1:0] bits;

    read_expected();
    longest = -1;
    foreach (expected[i])
      longest = expected[i] > longest ? expected[i] : longest;
    limit = longest < 0 ? LIMIT : 2 * longest + 64;
    @(negedge clk);

    // flush with zeros until every output is known
    foreach (known_at[i])
      known_at[i] = -1;
    known = 0;
    cycle = 0;
    while (known < CHAINS && cycle < limit) begin
      shift('0);
      for (int i = 0; i < CHAINS; i++) begin
        if (known_at[i] < 0 && !$isunknown(seen[cycle][i])) begin
          known_at[i] = cycle;
          known++;
        end
      end
      cycle++;
    end
    depth = 0;
    foreach (known_at[i])
      depth = known_at[i] + 1 > depth ? known_at[i] + 1 : depth;

    // marker and pattern, long enough to pass through the longest chain
    start = cycle;
    total = 8 + (depth + 8) + depth + 8;
    for (int offset = 0; offset < total; offset++) begin
      for (int i = 0; i < CHAINS; i++)
        bits[i] = pattern_bit(i, offset, depth);
      shift(bits);
    end

    for (int i = 0; i < CHAINS; i++) begin
      int arrival;
      int length;
      logic flushed;
      logic invert;
      int wrong;
      string result;

      if (known_at[i] < 0) begin
        $display("chain %2d: output still unknown after %0d shifts, FAIL", i, limit);
        failures++;
        continue;
      end

      // the first change after the flush is the marker
      flushed = seen[start - 1][i];
      arrival = -1;
      for (int c = start; c < seen.size() && arrival < 0; c++)
        if (seen[c][i] !== flushed)
          arrival = c;
      if (arrival < 0) begin
        $display("chain %2d: the marker never arrived at scan_out, FAIL", i);
        failures++;
        continue;
      end
      length = arrival - start + 1;
      invert = 1'(length & 1);

      // every bit after the marker, in order and with the chain's inversion
      wrong = 0;
      if (flushed !== invert)
        wrong++;
      for (int c = arrival; c < seen.size(); c++)
        if (seen[c][i] !== (sent[c - length + 1][i] ^ invert))
          wrong++;

      result = "pass";
      if (wrong) begin
        result = $sformatf("FAIL, %0d bits wrong", wrong);
        failures++;
      end else if (expected[i] < 0) begin
        result = "FAIL, no length from the layout";
        failures++;
      end else if (expected[i] != length) begin
        result = $sformatf("FAIL, the layout has %0d", expected[i]);
        failures++;
      end
      $display("chain %2d: %5d flops, %s, %s", i, length, invert ? "inverting" : "not inverting", result);
    end

    $display("%0d shifts", seen.size());
    if (failures) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
