module vrp_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  // Both reset synchronizers take two edges, so the third edge after a reset pin falls is
  // the first at which its registers can be loaded.
  localparam int SETTLE_EDGES = 3;

  // lite_clk rises with every second rise of clk
  real period_ns = 0.9;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  int core_edges = 0;
  int lite_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // both resets asserted from the start, functional mode, inputs idle with unknown data
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic idx_valid = 1'b0;
  logic [511:0] idx_data = 'x;
  wire idx_ready;
  logic uop_valid = 1'b0;
  logic [159:0] uop_data = 'x;
  wire uop_ready;
  logic [1:0] sct_ins_valid = '0;
  logic [115:0] sct_ins_line = 'x;
  logic [11:0] sct_ins_tag = 'x;
  logic [1:0] sct_ins_last = 'x;
  wire [1:0] sct_ins_ready;
  logic [1:0] sct_ret_valid = '0;
  logic [115:0] sct_ret_line = 'x;
  wire [1:0] sct_ret_ready;
  logic [1:0] fill_valid = '0;
  logic [15:0] fill_id = 'x;
  wire [1:0] fill_ready;
  wire [1:0] miss_valid;
  wire [115:0] miss_line;
  wire [15:0] miss_id;
  wire [1:0] miss_write;
  logic [1:0] miss_credit = '0;
  wire cmp_valid;
  wire [5:0] cmp_tag;
  wire [15:0] cmp_mask;
  logic cmp_ready = 1'b1;
  logic [11:0] axi_awaddr = 'x;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = 'x;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b1;

  vrp dut (.*);

  // edges since each reset pin fell
  always @(posedge clk)
    if (!rst_n || core_edges > 0)
      core_edges <= core_edges + 1;

  always @(posedge lite_clk)
    if (!lite_rst_n || lite_edges > 0)
      lite_edges <= lite_edges + 1;

  int checks = 0;
  int unknown_before = 0;

  task automatic check(string name, logic [1:0] value, int width = 1);
    checks++;
    if ($isunknown(value)) begin
      $display("%s is %s after clk edge %0d and lite_clk edge %0d from the fall of the resets",
               name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value),
               core_edges, lite_edges);
      $display("XCHECK FAIL");
      $fatal(1, "unknown control output");
    end
  endtask

  // sampled between the edges, so that every output has settled
  always @(negedge clk) begin
    if (core_edges == 1)
      unknown_before = $countbits({idx_ready, uop_ready, sct_ins_ready, sct_ret_ready, fill_ready,
                                   miss_valid, cmp_valid, axi_awready, axi_wready, axi_bvalid,
                                   axi_bresp, axi_arready, axi_rvalid, axi_rresp}, 'x, 'z);
    if (core_edges >= SETTLE_EDGES) begin
      check("idx_ready", idx_ready);
      check("uop_ready", uop_ready);
      check("sct_ins_ready", sct_ins_ready, 2);
      check("sct_ret_ready", sct_ret_ready, 2);
      check("fill_ready", fill_ready, 2);
      check("miss_valid", miss_valid, 2);
      check("cmp_valid", cmp_valid);
    end
    if (lite_edges >= SETTLE_EDGES) begin
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_bvalid", axi_bvalid);
      check("axi_bresp", axi_bresp, 2);
      check("axi_arready", axi_arready);
      check("axi_rvalid", axi_rvalid);
      check("axi_rresp", axi_rresp, 2);
    end
  end

  initial begin
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (RUN_CYCLES)
      @(negedge clk);
    #(period_ns / 4.0);
    if (core_edges < SETTLE_EDGES + RUN_CYCLES || lite_edges < SETTLE_EDGES) begin
      $display("XCHECK FAIL");
      $fatal(1, "the clocks did not run");
    end

    // A run whose registers did not start unknown proves nothing.
    if (unknown_before == 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "no control output was unknown before the resets acted");
    end
    $display("%0d control output bits unknown before the resets acted", unknown_before);
    $display("%0d cycles after reset, %0d output samples, none unknown", RUN_CYCLES, checks);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
