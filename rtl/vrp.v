module vrp #(
    parameter LANES = 8
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          lite_clk,
    input  wire          lite_rst_n,

    // scan
    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out,

    // index line
    input  wire          idx_valid,
    input  wire [511:0]  idx_data,
    output wire          idx_ready,

    // micro-op
    input  wire          uop_valid,
    input  wire [159:0]  uop_data,
    output wire          uop_ready,

    // scatter insert, two channels
    input  wire [1:0]    sct_ins_valid,
    input  wire [115:0]  sct_ins_line,
    input  wire [11:0]   sct_ins_tag,
    input  wire [1:0]    sct_ins_last,
    output wire [1:0]    sct_ins_ready,

    // scatter retire, two channels
    input  wire [1:0]    sct_ret_valid,
    input  wire [115:0]  sct_ret_line,
    output wire [1:0]    sct_ret_ready,

    // fill return, two channels
    input  wire [1:0]    fill_valid,
    input  wire [15:0]   fill_id,
    output wire [1:0]    fill_ready,

    // miss request, two channels
    output wire [1:0]    miss_valid,
    output wire [115:0]  miss_line,
    output wire [15:0]   miss_id,
    output wire [1:0]    miss_write,
    input  wire [1:0]    miss_credit,

    // element completion
    output wire          cmp_valid,
    output wire [5:0]    cmp_tag,
    output wire [15:0]   cmp_mask,
    input  wire          cmp_ready,

    // axi4-lite slave, lite_clk
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    output wire [1:0]    axi_bresp,
    output wire          axi_bvalid,
    input  wire          axi_bready,
    input  wire [11:0]   axi_araddr,
    input  wire          axi_arvalid,
    output wire          axi_arready,
    output wire [31:0]   axi_rdata,
    output wire [1:0]    axi_rresp,
    output wire          axi_rvalid,
    input  wire          axi_rready
);

    // resets
    wire core_rst;
    wire lite_rst;

    vrp_reset_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    vrp_reset_sync u_lite_reset_sync (
        .clk   (lite_clk),
        .rst_n (lite_rst_n),
        .rst   (lite_rst)
    );

    // The core ports open once the filter has swept its SRAMs after a core reset.
    wire sweep_busy;
    wire ports_enabled = ~core_rst & ~sweep_busy;

    // The ready flops of the index and micro-op ports are loaded a cycle ahead, so the
    // sweep's cycles are counted here too, to know the cycle in which it ends.
    reg  [5:0] sweep_count;
    wire       ports_opening = ~core_rst & (~sweep_busy | sweep_count == 6'd63);

    always @(posedge clk) begin
        if (core_rst) begin
            sweep_count <= 6'd0;
        end else if (sweep_busy) begin
            sweep_count <= sweep_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!core_rst) begin
            assert (ports_enabled == $past(ports_opening));
        end
    end

    // The flow stitches the scan chains and drives these outputs from their last flops.
    assign scan_out = 16'b0;

    // port valids and readies
    // Each is a flop that still holds its last value in the first cycle of its domain's
    // internal reset, so the reset register masks it there. fill_ready is ports_enabled.
    wire       queue_ready;
    wire       buffer_ready;
    wire [1:0] insert_ready;
    wire [1:0] retire_ready;
    wire [1:0] request_valid;
    wire       complete_valid;
    wire       write_response;
    wire       read_response;

    assign uop_ready = queue_ready & ~core_rst;
    assign idx_ready = buffer_ready & ~core_rst;
    assign sct_ins_ready = insert_ready & ~{2{core_rst}};
    assign sct_ret_ready = retire_ready & ~{2{core_rst}};
    assign miss_valid = request_valid & ~{2{core_rst}};
    assign cmp_valid = complete_valid & ~core_rst;
    assign axi_bvalid = write_response & ~lite_rst;
    assign axi_rvalid = read_response & ~lite_rst;

    // micro-op queue
    wire          uop_head_valid;
    wire [63:0]   uop_head_base;
    wire [15:0]   uop_head_mask;
    wire [5:0]    uop_head_tag;
    wire          uop_head_scatter;
    wire [1:0]    uop_head_width;
    wire [1:0]    uop_head_group;
    wire          uop_head_release;
    wire [6:0]    uop_head_seq;
    wire          uop_pop;
    wire          ev_uop;
    wire          queue_idle;

    vrp_uop_queue u_uop_queue (
        .clk          (clk),
        .rst          (core_rst),
        .enable_next  (ports_opening),
        .uop_valid    (uop_valid),
        .uop_data     (uop_data),
        .uop_ready    (queue_ready),
        .head_valid   (uop_head_valid),
        .head_base    (uop_head_base),
        .head_mask    (uop_head_mask),
        .head_tag     (uop_head_tag),
        .head_scatter (uop_head_scatter),
        .head_width   (uop_head_width),
        .head_group   (uop_head_group),
        .head_release (uop_head_release),
        .head_seq     (uop_head_seq),
        .pop          (uop_pop),
        .ev_uop       (ev_uop),
        .idle         (queue_idle)
    );

    // index buffer
    wire          line_head_valid;
    wire [511:0]  line_head;
    wire          line_release;

    vrp_idx_buffer u_idx_buffer (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .enable_next  (ports_opening),
        .idx_valid    (idx_valid),
        .idx_data     (idx_data),
        .idx_ready    (buffer_ready),
        .head_valid   (line_head_valid),
        .head_line    (line_head),
        .line_release (line_release)
    );

    // extract, x1
    localparam INDEX_BITS = LANES > 8 ? 512 + (LANES - 8) * 32 : LANES * 64;

    wire                   x1_valid;
    wire [INDEX_BITS-1:0]  x1_index;
    wire [63:0]            x1_base;
    wire [LANES-1:0]       x1_lane_valid;
    wire [15:0]            x1_mask;
    wire [5:0]             x1_tag;
    wire [6:0]             x1_seq;
    wire                   x1_scatter;
    wire                   x1_half;
    wire                   x1_first;
    wire                   x1_last;
    wire                   a1_ready;
    wire                   extract_idle;

    vrp_extract #(
        .LANES (LANES)
    ) u_extract (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .uop_head_valid   (uop_head_valid),
        .uop_head_base    (uop_head_base),
        .uop_head_mask    (uop_head_mask),
        .uop_head_tag     (uop_head_tag),
        .uop_head_scatter (uop_head_scatter),
        .uop_head_width   (uop_head_width),
        .uop_head_group   (uop_head_group),
        .uop_head_release (uop_head_release),
        .uop_head_seq     (uop_head_seq),
        .uop_pop          (uop_pop),
        .line_head_valid  (line_head_valid),
        .line_head        (line_head),
        .line_release     (line_release),
        .x1_valid         (x1_valid),
        .x1_index         (x1_index),
        .x1_base          (x1_base),
        .x1_lane_valid    (x1_lane_valid),
        .x1_mask          (x1_mask),
        .x1_tag           (x1_tag),
        .x1_seq           (x1_seq),
        .x1_scatter       (x1_scatter),
        .x1_half          (x1_half),
        .x1_first         (x1_first),
        .x1_last          (x1_last),
        .a1_ready         (a1_ready),
        .idle             (extract_idle)
    );

    // address generation, a1
    wire                   a1_valid;
    wire [LANES*58-1:0]    a1_line;
    wire [LANES-1:0]       a1_lane_valid;
    wire [15:0]            a1_mask;
    wire [5:0]             a1_tag;
    wire [6:0]             a1_seq;
    wire                   a1_scatter;
    wire                   a1_half;
    wire                   a1_first;
    wire                   a1_last;
    wire                   a1_take;
    wire [4:0]             ev_elements;
    wire                   agu_idle;

    vrp_agu #(
        .LANES (LANES)
    ) u_agu (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .x1_valid      (x1_valid),
        .x1_index      (x1_index),
        .x1_base       (x1_base),
        .x1_lane_valid (x1_lane_valid),
        .x1_mask       (x1_mask),
        .x1_tag        (x1_tag),
        .x1_seq        (x1_seq),
        .x1_scatter    (x1_scatter),
        .x1_half       (x1_half),
        .x1_first      (x1_first),
        .x1_last       (x1_last),
        .a1_ready      (a1_ready),
        .a1_valid      (a1_valid),
        .a1_line       (a1_line),
        .a1_lane_valid (a1_lane_valid),
        .a1_mask       (a1_mask),
        .a1_tag        (a1_tag),
        .a1_seq        (a1_seq),
        .a1_scatter    (a1_scatter),
        .a1_half       (a1_half),
        .a1_first      (a1_first),
        .a1_last       (a1_last),
        .a1_take       (a1_take),
        .ev_elements   (ev_elements),
        .idle          (agu_idle)
    );

    // coalescer, c1 and c2
    wire          grp_valid;
    wire          grp_ready;
    wire          grp_uop;
    wire [5:0]    grp_tag;
    wire [6:0]    grp_seq;
    wire          grp_scatter;
    wire          grp_first;
    wire          grp_last;
    wire [15:0]   grp_mask;
    wire [1:0]    grp_slot_valid;
    wire [115:0]  grp_slot_line;
    wire [9:0]    grp_slot_num;
    wire [15:0]   grp_lane_valid;
    wire [143:0]  grp_lane_ref;
    wire [7:0]    grp_evict_mask;
    wire [71:0]   grp_evict_ref;
    wire [55:0]   grp_evict_seq;
    wire          barrier_done;
    wire [1:0]    res_valid;
    wire [9:0]    res_num;
    wire [15:0]   res_id;
    wire [4:0]    ev_coalesced;
    wire          coalesce_idle;

    vrp_coalesce #(
        .LANES (LANES)
    ) u_coalesce (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .a1_valid       (a1_valid),
        .a1_line        (a1_line),
        .a1_lane_valid  (a1_lane_valid),
        .a1_mask        (a1_mask),
        .a1_tag         (a1_tag),
        .a1_seq         (a1_seq),
        .a1_scatter     (a1_scatter),
        .a1_half        (a1_half),
        .a1_first       (a1_first),
        .a1_last        (a1_last),
        .a1_take        (a1_take),
        .grp_valid      (grp_valid),
        .grp_ready      (grp_ready),
        .grp_uop        (grp_uop),
        .grp_tag        (grp_tag),
        .grp_seq        (grp_seq),
        .grp_scatter    (grp_scatter),
        .grp_first      (grp_first),
        .grp_last       (grp_last),
        .grp_mask       (grp_mask),
        .grp_slot_valid (grp_slot_valid),
        .grp_slot_line  (grp_slot_line),
        .grp_slot_num   (grp_slot_num),
        .grp_lane_valid (grp_lane_valid),
        .grp_lane_ref   (grp_lane_ref),
        .grp_evict_mask (grp_evict_mask),
        .grp_evict_ref  (grp_evict_ref),
        .grp_evict_seq  (grp_evict_seq),
        .barrier_done   (barrier_done),
        .res_valid      (res_valid),
        .res_num        (res_num),
        .res_id         (res_id),
        .ev_coalesced   (ev_coalesced),
        .idle           (coalesce_idle)
    );

    // filter, f1 and f2
    wire          lk_valid;
    wire          lk_ready;
    wire          lk_uop;
    wire [5:0]    lk_tag;
    wire [6:0]    lk_seq;
    wire          lk_scatter;
    wire          lk_first;
    wire          lk_last;
    wire [15:0]   lk_mask;
    wire [1:0]    lk_slot_valid;
    wire [115:0]  lk_slot_line;
    wire [9:0]    lk_slot_num;
    wire [15:0]   lk_lane_valid;
    wire [143:0]  lk_lane_ref;
    wire [7:0]    lk_evict_mask;
    wire [71:0]   lk_evict_ref;
    wire [55:0]   lk_evict_seq;
    wire [1:0]    lk_slot_held;
    wire [31:0]   lk_slot_hold;
    wire [1:0]    rel_valid;
    wire [21:0]   rel_where;
    wire [9:0]    rel_count;
    wire          filter_idle;
    wire          ev_alias;

    vrp_filter u_filter (
        .clk            (clk),
        .rst            (core_rst),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .ports_enabled  (ports_enabled),
        .sct_ins_valid  (sct_ins_valid),
        .sct_ins_line   (sct_ins_line),
        .sct_ins_tag    (sct_ins_tag),
        .sct_ins_last   (sct_ins_last),
        .sct_ins_ready  (insert_ready),
        .sct_ret_valid  (sct_ret_valid),
        .sct_ret_line   (sct_ret_line),
        .sct_ret_ready  (retire_ready),
        .grp_valid      (grp_valid),
        .grp_ready      (grp_ready),
        .grp_uop        (grp_uop),
        .grp_tag        (grp_tag),
        .grp_seq        (grp_seq),
        .grp_scatter    (grp_scatter),
        .grp_first      (grp_first),
        .grp_last       (grp_last),
        .grp_mask       (grp_mask),
        .grp_slot_valid (grp_slot_valid),
        .grp_slot_line  (grp_slot_line),
        .grp_slot_num   (grp_slot_num),
        .grp_lane_valid (grp_lane_valid),
        .grp_lane_ref   (grp_lane_ref),
        .grp_evict_mask (grp_evict_mask),
        .grp_evict_ref  (grp_evict_ref),
        .grp_evict_seq  (grp_evict_seq),
        .barrier_done   (barrier_done),
        .lk_valid       (lk_valid),
        .lk_ready       (lk_ready),
        .lk_uop         (lk_uop),
        .lk_tag         (lk_tag),
        .lk_seq         (lk_seq),
        .lk_scatter     (lk_scatter),
        .lk_first       (lk_first),
        .lk_last        (lk_last),
        .lk_mask        (lk_mask),
        .lk_slot_valid  (lk_slot_valid),
        .lk_slot_line   (lk_slot_line),
        .lk_slot_num    (lk_slot_num),
        .lk_lane_valid  (lk_lane_valid),
        .lk_lane_ref    (lk_lane_ref),
        .lk_evict_mask  (lk_evict_mask),
        .lk_evict_ref   (lk_evict_ref),
        .lk_evict_seq   (lk_evict_seq),
        .lk_slot_held   (lk_slot_held),
        .lk_slot_hold   (lk_slot_hold),
        .rel_valid      (rel_valid),
        .rel_where      (rel_where),
        .rel_count      (rel_count),
        .sweep_busy     (sweep_busy),
        .filter_idle    (filter_idle),
        .ev_alias       (ev_alias)
    );

    // miss table, m1 and m2
    wire          map_valid;
    wire [5:0]    map_tag;
    wire [6:0]    map_seq;
    wire [15:0]   map_mask;
    wire          map_last;
    wire [15:0]   map_lane_valid;
    wire [127:0]  map_lane_id;
    wire [255:0]  entry_filled;
    wire [255:0]  entry_held;
    wire          done_valid;
    wire [6:0]    done_seq;
    wire          cfg_load;
    wire [4:0]    cfg_credits0;
    wire [4:0]    cfg_credits1;
    wire [1:0]    ev_requests;
    wire [1:0]    ev_held;
    wire [1:0]    ev_fill_drops;
    wire          ev_credit_stall;
    wire          mt_empty;

    vrp_miss_table u_miss_table (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .ports_enabled   (ports_enabled),
        .lk_valid        (lk_valid),
        .lk_ready        (lk_ready),
        .lk_uop          (lk_uop),
        .lk_tag          (lk_tag),
        .lk_seq          (lk_seq),
        .lk_scatter      (lk_scatter),
        .lk_last         (lk_last),
        .lk_mask         (lk_mask),
        .lk_slot_valid   (lk_slot_valid),
        .lk_slot_line    (lk_slot_line),
        .lk_slot_num     (lk_slot_num),
        .lk_slot_held    (lk_slot_held),
        .lk_slot_hold    (lk_slot_hold),
        .lk_lane_valid   (lk_lane_valid),
        .lk_lane_ref     (lk_lane_ref),
        .lk_evict_mask   (lk_evict_mask),
        .lk_evict_ref    (lk_evict_ref),
        .lk_evict_seq    (lk_evict_seq),
        .rel_valid       (rel_valid),
        .rel_where       (rel_where),
        .rel_count       (rel_count),
        .res_valid       (res_valid),
        .res_num         (res_num),
        .res_id          (res_id),
        .miss_valid      (request_valid),
        .miss_line       (miss_line),
        .miss_id         (miss_id),
        .miss_write      (miss_write),
        .miss_credit     (miss_credit),
        .fill_valid      (fill_valid),
        .fill_id         (fill_id),
        .fill_ready      (fill_ready),
        .cfg_load        (cfg_load),
        .cfg_credits0    (cfg_credits0),
        .cfg_credits1    (cfg_credits1),
        .map_valid       (map_valid),
        .map_tag         (map_tag),
        .map_seq         (map_seq),
        .map_mask        (map_mask),
        .map_last        (map_last),
        .map_lane_valid  (map_lane_valid),
        .map_lane_id     (map_lane_id),
        .entry_filled    (entry_filled),
        .entry_held      (entry_held),
        .done_valid      (done_valid),
        .done_seq        (done_seq),
        .ev_requests     (ev_requests),
        .ev_held         (ev_held),
        .ev_fill_drops   (ev_fill_drops),
        .ev_credit_stall (ev_credit_stall),
        .mt_empty        (mt_empty)
    );

    // completion
    wire          complete_idle;

    vrp_complete u_complete (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .map_valid      (map_valid),
        .map_tag        (map_tag),
        .map_seq        (map_seq),
        .map_mask       (map_mask),
        .map_last       (map_last),
        .map_lane_valid (map_lane_valid),
        .map_lane_id    (map_lane_id),
        .entry_filled   (entry_filled),
        .entry_held     (entry_held),
        .done_valid     (done_valid),
        .done_seq       (done_seq),
        .cmp_valid      (complete_valid),
        .cmp_tag        (cmp_tag),
        .cmp_mask       (cmp_mask),
        .cmp_ready      (cmp_ready),
        .cmp_empty      (complete_idle)
    );

    // configuration and counters
    wire core_empty = queue_idle & extract_idle & agu_idle & coalesce_idle
                    & filter_idle & mt_empty & complete_idle;

    vrp_csr #(
        .LANES (LANES)
    ) u_csr (
        .lite_clk        (lite_clk),
        .lite_rst        (lite_rst),
        .clk             (clk),
        .rst             (core_rst),
        .axi_awaddr      (axi_awaddr),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (write_response),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (read_response),
        .axi_rready      (axi_rready),
        .core_ready      (ports_enabled),
        .core_empty      (core_empty),
        .ev_uop          (ev_uop),
        .ev_elements     (ev_elements),
        .ev_requests     (ev_requests),
        .ev_coalesced    (ev_coalesced),
        .ev_held         (ev_held),
        .ev_fill_drops   (ev_fill_drops),
        .ev_credit_stall (ev_credit_stall),
        .ev_alias        (ev_alias),
        .cfg_load        (cfg_load),
        .cfg_credits0    (cfg_credits0),
        .cfg_credits1    (cfg_credits1)
    );

endmodule
