module vrp_coalesce #(
    parameter LANES = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,

    // a1 stage
    input  wire                 a1_valid,
    input  wire [LANES*58-1:0]  a1_line,
    input  wire [LANES-1:0]     a1_lane_valid,
    input  wire [15:0]          a1_mask,
    input  wire [5:0]           a1_tag,
    input  wire [6:0]           a1_seq,
    input  wire                 a1_scatter,
    input  wire                 a1_half,
    input  wire                 a1_first,
    input  wire                 a1_last,
    output wire                 a1_take,

    // group bundle
    output reg                  grp_valid,
    input  wire                 grp_ready,
    output wire                 grp_uop,
    output wire [5:0]           grp_tag,
    output wire [6:0]           grp_seq,
    output wire                 grp_scatter,
    output wire                 grp_first,
    output wire                 grp_last,
    output wire [15:0]          grp_mask,
    output wire [1:0]           grp_slot_valid,
    output wire [115:0]         grp_slot_line,
    output wire [9:0]           grp_slot_num,
    output wire [15:0]          grp_lane_valid,
    output wire [143:0]         grp_lane_ref,
    output wire [7:0]           grp_evict_mask,
    output wire [71:0]          grp_evict_ref,
    output wire [55:0]          grp_evict_seq,

    // barrier and allocation results
    input  wire                 barrier_done,
    input  wire [1:0]           res_valid,
    input  wire [9:0]           res_num,
    input  wire [15:0]          res_id,

    output reg  [4:0]           ev_coalesced,
    output wire                 idle
);

    localparam PAIRS = LANES * (LANES - 1) / 2;
    localparam HALVES = 16 / LANES;

    genvar i;
    genvar j;
    genvar e;
    genvar k;
    integer n;
    integer m;

    // recent-line file
    reg  [7:0]          entry_valid;
    reg  [8*58-1:0]     entry_line;
    reg  [7:0]          entry_write;
    reg  [8*9-1:0]      entry_ref;
    reg  [8*7-1:0]      entry_seq;
    reg  [2:0]          write_pointer;
    reg  [4:0]          alloc_num;

    // file changes since the c1 match vectors were formed
    reg  [7:0]          changed;
    reg  [1:0]          last_valid;
    reg  [1:0]          last_write;
    reg  [115:0]        last_line;
    reg  [15:0]         last_entry;

    // c1 register
    reg                 c1_valid;
    reg  [LANES*58-1:0] c1_line;
    reg  [LANES-1:0]    c1_first_seen;
    reg  [PAIRS-1:0]    c1_pair;
    reg  [LANES*8-1:0]  c1_match;
    reg  [LANES-1:0]    c1_pending;
    reg                 c1_started;
    reg  [15:0]         c1_mask;
    reg  [5:0]          c1_tag;
    reg  [6:0]          c1_seq;
    reg                 c1_scatter;
    reg                 c1_half;
    reg                 c1_first;
    reg                 c1_last;

    reg                 barrier_pending;
    reg                 barrier_seen;
    reg                 skid_valid;
    reg  [LANES-1:0]    coalesced_lanes;
    reg  [4:0]          coalesced_count;

    // c1 compares
    wire [PAIRS-1:0]    pair_match;
    wire [LANES*8-1:0]  file_match;
    wire [LANES-1:0]    first_seen;

    generate
        for (i = 1; i < LANES; i = i + 1) begin : g_pair_row
            for (j = 0; j < i; j = j + 1) begin : g_pair
                assign pair_match[i*(i-1)/2+j] = a1_line[i*58 +: 58] == a1_line[j*58 +: 58];
            end
        end

        for (i = 0; i < LANES; i = i + 1) begin : g_file_row
            for (e = 0; e < 8; e = e + 1) begin : g_file
                assign file_match[i*8+e] = entry_valid[e] & (entry_write[e] | ~a1_scatter)
                                         & (a1_line[i*58 +: 58] == entry_line[e*58 +: 58]);
            end
        end

        assign first_seen[0] = a1_lane_valid[0];
        for (i = 1; i < LANES; i = i + 1) begin : g_first
            wire [i-1:0] earlier;
            for (j = 0; j < i; j = j + 1) begin : g_earlier
                assign earlier[j] = pair_match[i*(i-1)/2+j] & a1_lane_valid[j];
            end
            assign first_seen[i] = a1_lane_valid[i] & ~|earlier;
        end
    endgenerate

    // c2 joins, in the first group of a beat only
    wire [LANES*LANES-1:0] same_before;
    wire [LANES*2-1:0]     last_match;
    wire [LANES*8-1:0]     joinable;
    wire [LANES-1:0]       join_file;
    wire [1:0]             last_joinable = last_valid & (last_write | {2{~c1_scatter}});

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_same_row
            for (j = 0; j < LANES; j = j + 1) begin : g_same
                if (j < i) begin : g_below
                    assign same_before[i*LANES+j] = c1_pair[i*(i-1)/2+j];
                end else begin : g_above
                    assign same_before[i*LANES+j] = 1'b0;
                end
            end
        end

        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            for (k = 0; k < 2; k = k + 1) begin : g_last
                assign last_match[i*2+k] = last_joinable[k] & (c1_line[i*58 +: 58] == last_line[k*58 +: 58]);
            end
            assign joinable[i*8 +: 8] = {8{~c1_started}}
                                      & ((c1_match[i*8 +: 8] & ~changed)
                                      | ({8{last_match[i*2]}} & last_entry[7:0])
                                      | ({8{last_match[i*2+1]}} & last_entry[15:8]));
            assign join_file[i] = |joinable[i*8 +: 8];
        end
    endgenerate

    // first two new lines take the slots
    wire [LANES-1:0] new_line = c1_pending & c1_first_seen & ~join_file;
    wire [LANES-1:0] one_before;
    wire [LANES-1:0] two_before;

    // both slots are picked at once from prefix ors, not one after the other
    assign one_before[0] = 1'b0;
    assign two_before[0] = 1'b0;

    generate
        for (i = 1; i < LANES; i = i + 1) begin : g_before
            assign one_before[i] = |new_line[i-1:0];
            assign two_before[i] = |(new_line[i-1:0] & one_before[i-1:0]);
        end
    endgenerate

    wire [LANES-1:0] slot0_lane = new_line & ~one_before;
    wire [LANES-1:0] slot1_lane = new_line & one_before & ~two_before;
    wire             more_lines = |(new_line & two_before);
    wire             slot0_valid = |new_line;
    wire             slot1_valid = |(new_line & one_before);

    wire [LANES-1:0] take0;
    wire [LANES-1:0] take1;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_take
            assign take0[i] = slot0_lane[i] | |(same_before[i*LANES +: LANES] & slot0_lane);
            assign take1[i] = slot1_lane[i] | |(same_before[i*LANES +: LANES] & slot1_lane);
        end
    endgenerate

    wire [LANES-1:0] resolved = c1_pending & (join_file | take0 | take1);
    wire [LANES-1:0] coalesced = resolved & ~slot0_lane & ~slot1_lane;

    wire [4:0] slot0_num = alloc_num;
    wire [4:0] slot1_num = alloc_num + 5'd1;

    reg  [57:0]        slot0_line;
    reg  [57:0]        slot1_line;
    reg  [LANES*9-1:0] lane_ref;
    reg  [7:0]         joined;
    reg  [8:0]         file_ref;

    always @* begin
        slot0_line = 58'd0;
        slot1_line = 58'd0;
        joined = 8'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            slot0_line = slot0_line | ({58{slot0_lane[n]}} & c1_line[n*58 +: 58]);
            slot1_line = slot1_line | ({58{slot1_lane[n]}} & c1_line[n*58 +: 58]);
            joined = joined | ({8{resolved[n]}} & joinable[n*8 +: 8]);
        end
    end

    // lane references: an entry's reference, or the number of a slot of this group
    always @* begin
        for (n = 0; n < LANES; n = n + 1) begin
            file_ref = 9'd0;
            for (m = 0; m < 8; m = m + 1) begin
                file_ref = file_ref | ({9{joinable[n*8+m]}} & entry_ref[m*9 +: 9]);
            end
            if (join_file[n]) begin
                lane_ref[n*9 +: 9] = file_ref;
            end else if (take0[n]) begin
                lane_ref[n*9 +: 9] = {4'b1000, slot0_num};
            end else begin
                lane_ref[n*9 +: 9] = {4'b1000, slot1_num};
            end
        end
    end

    // slots take the entries at the write pointer in turn
    wire [7:0] victim0 = 8'd1 << write_pointer;
    wire [7:0] victim1 = 8'd1 << (write_pointer + 3'd1);
    wire [7:0] written = ({8{slot0_valid}} & victim0) | ({8{slot1_valid}} & victim1);
    wire [2:0] slot_count = {1'b0, slot1_valid, slot0_valid & ~slot1_valid};

    // stage control
    wire c2_advance = ~skid_valid;
    wire beat_fire = c1_valid & c2_advance;
    wire beat_done = beat_fire & ~more_lines;
    wire clear_fire = ~c1_valid & barrier_pending & barrier_seen & c2_advance;
    wire group_fire = beat_fire | clear_fire;
    wire c1_load = a1_valid & ~barrier_pending & (~c1_valid | beat_done);
    wire barrier_start = c1_load & a1_scatter & a1_last & |a1_mask;

    assign a1_take = c1_load;
    assign idle = ~c1_valid & ~grp_valid & ~skid_valid & ~barrier_pending;

    always @(posedge clk) begin
        if (rst) begin
            c1_valid <= 1'b0;
            barrier_pending <= 1'b0;
            barrier_seen <= 1'b0;
            ev_coalesced <= 5'd0;
        end else begin
            if (c1_load) begin
                c1_valid <= 1'b1;
            end else if (beat_done) begin
                c1_valid <= 1'b0;
            end
            if (barrier_start) begin
                barrier_pending <= 1'b1;
            end else if (clear_fire) begin
                barrier_pending <= 1'b0;
            end
            if (clear_fire) begin
                barrier_seen <= 1'b0;
            end else if (barrier_done) begin
                barrier_seen <= 1'b1;
            end
            ev_coalesced <= coalesced_count;
        end
    end

    // The coalesced lanes are counted a cycle later, to keep the count off the c2 path.
    always @* begin
        coalesced_count = 5'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            coalesced_count = coalesced_count + {4'd0, coalesced_lanes[n]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            coalesced_lanes <= {LANES{1'b0}};
        end else begin
            coalesced_lanes <= coalesced & {LANES{beat_fire}};
        end
    end

    // c1 register, its wide part on a gated clock
    wire c1_clock;

    vrp_clock_gate u_c1_gate (
        .clk     (clk),
        .en      (c1_load),
        .test_en (scan_en),
        .gclk    (c1_clock)
    );

    // The match vectors were formed against the file before this edge, so the entries
    // written at this edge are masked and their new lines are compared again in c2.
    always @(posedge c1_clock) begin
        c1_match <= file_match;
        changed <= written & {8{beat_fire}};
        last_valid <= {slot1_valid & beat_fire, slot0_valid & beat_fire};
        last_write <= {2{c1_scatter}};
        last_line <= {slot1_line, slot0_line};
        last_entry <= {victim1, victim0};
        c1_line <= a1_line;
        c1_first_seen <= first_seen;
        c1_pair <= pair_match;
        c1_mask <= a1_mask;
        c1_tag <= a1_tag;
        c1_seq <= a1_seq;
        c1_scatter <= a1_scatter;
        c1_half <= a1_half;
        c1_first <= a1_first;
        c1_last <= a1_last;
    end

    always @(posedge clk) begin
        if (c1_load) begin
            c1_pending <= a1_lane_valid;
            c1_started <= 1'b0;
        end else if (beat_fire) begin
            c1_pending <= c1_pending & ~resolved;
            c1_started <= 1'b1;
        end
    end

    // recent-line file
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 8'd0;
            write_pointer <= 3'd0;
            alloc_num <= 5'd0;
        end else begin
            if (clear_fire) begin
                entry_valid <= 8'd0;
            end else if (beat_fire) begin
                entry_valid <= entry_valid | written;
            end
            if (beat_fire) begin
                write_pointer <= write_pointer + slot_count;
                alloc_num <= alloc_num + {2'd0, slot_count};
            end
        end
    end

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire take_slot = beat_fire & ((slot0_valid & victim0[e]) | (slot1_valid & victim1[e]));
            wire resolve0 = res_valid[0] & entry_ref[e*9+8] & (entry_ref[e*9 +: 5] == res_num[4:0]);
            wire resolve1 = res_valid[1] & entry_ref[e*9+8] & (entry_ref[e*9 +: 5] == res_num[9:5]);
            wire line_clock;

            vrp_clock_gate u_line_gate (
                .clk     (clk),
                .en      (take_slot),
                .test_en (scan_en),
                .gclk    (line_clock)
            );

            always @(posedge line_clock) begin
                entry_line[e*58 +: 58] <= victim0[e] ? slot0_line : slot1_line;
            end

            always @(posedge clk) begin
                if (take_slot) begin
                    entry_write[e] <= c1_scatter;
                    entry_ref[e*9 +: 9] <= {4'b1000, victim0[e] ? slot0_num : slot1_num};
                    entry_seq[e*7 +: 7] <= c1_seq;
                end else begin
                    if (resolve0) begin
                        entry_ref[e*9 +: 9] <= {1'b0, res_id[7:0]};
                    end else if (resolve1) begin
                        entry_ref[e*9 +: 9] <= {1'b0, res_id[15:8]};
                    end
                    if (beat_fire && joined[e]) begin
                        entry_seq[e*7 +: 7] <= c1_seq;
                    end
                end
            end
        end
    endgenerate

    // group fields
    reg  [15:0]  out_lane_valid;
    reg  [143:0] out_lane_ref;
    reg  [7:0]   out_evict_mask;
    reg  [55:0]  out_evict_seq;

    always @* begin
        out_lane_valid = 16'd0;
        out_lane_ref = 144'd0;
        for (n = 0; n < 16; n = n + 1) begin
            if (HALVES == 1 || (n / LANES) == {31'd0, c1_half}) begin
                out_lane_valid[n] = resolved[n % LANES];
                out_lane_ref[n*9 +: 9] = lane_ref[(n % LANES)*9 +: 9];
            end
        end
        for (n = 0; n < 8; n = n + 1) begin
            out_evict_seq[n*7 +: 7] = (beat_fire & joined[n]) ? c1_seq : entry_seq[n*7 +: 7];
        end
        out_evict_mask = clear_fire ? entry_valid : written & entry_valid;
    end

    // group register with a skid behind it, so that c2 sees only a registered ready
    localparam GROUP_BITS = 457;

    wire [GROUP_BITS-1:0] group_next = {
        beat_fire,
        c1_tag,
        c1_seq,
        c1_scatter & beat_fire,
        beat_fire & c1_first & ~c1_started,
        beat_fire & c1_last & ~more_lines,
        beat_fire ? c1_mask : 16'd0,
        slot1_valid & beat_fire,
        slot0_valid & beat_fire,
        slot1_line,
        slot0_line,
        slot1_num,
        slot0_num,
        beat_fire ? out_lane_valid : 16'd0,
        out_lane_ref,
        out_evict_mask,
        entry_ref,
        out_evict_seq
    };

    reg  [GROUP_BITS-1:0] group;
    reg  [GROUP_BITS-1:0] group_skid;

    wire out_free = ~grp_valid | grp_ready;
    wire group_load = out_free & (skid_valid | group_fire);
    wire skid_load = ~out_free & group_fire;

    assign {grp_uop, grp_tag, grp_seq, grp_scatter, grp_first, grp_last, grp_mask,
            grp_slot_valid, grp_slot_line, grp_slot_num, grp_lane_valid, grp_lane_ref,
            grp_evict_mask, grp_evict_ref, grp_evict_seq} = group;

    always @(posedge clk) begin
        if (rst) begin
            grp_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            grp_valid <= group_load | (grp_valid & ~grp_ready);
            if (out_free) begin
                skid_valid <= 1'b0;
            end else if (group_fire) begin
                skid_valid <= 1'b1;
            end
        end
    end

    wire group_clock;
    wire skid_clock;

    vrp_clock_gate u_group_gate (
        .clk     (clk),
        .en      (group_load),
        .test_en (scan_en),
        .gclk    (group_clock)
    );

    vrp_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load),
        .test_en (scan_en),
        .gclk    (skid_clock)
    );

    always @(posedge group_clock) begin
        group <= skid_valid ? group_skid : group_next;
    end

    always @(posedge skid_clock) begin
        group_skid <= group_next;
    end

    // invariants
    always @(posedge clk) begin
        if (!rst) begin
            if (barrier_done) begin
                assert (barrier_pending && !barrier_seen);
            end
        end
    end

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_check
            always @(posedge clk) begin
                if (!rst && beat_fire && resolved[i]) begin
                    assert ($onehot0(joinable[i*8 +: 8]));
                end
            end
        end
        for (e = 0; e < 8; e = e + 1) begin : g_check_number
            always @(posedge clk) begin
                if (!rst && beat_fire && entry_valid[e] && entry_ref[e*9+8]) begin
                    assert (!(slot0_valid && entry_ref[e*9 +: 5] == slot0_num));
                    assert (!(slot1_valid && entry_ref[e*9 +: 5] == slot1_num));
                end
            end
        end
    endgenerate

endmodule
