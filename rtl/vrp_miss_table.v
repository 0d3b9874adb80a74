module vrp_miss_table (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          ports_enabled,

    // lookup bundle from the filter
    input  wire          lk_valid,
    output wire          lk_ready,
    input  wire          lk_uop,
    input  wire [5:0]    lk_tag,
    input  wire [6:0]    lk_seq,
    input  wire          lk_scatter,
    input  wire          lk_last,
    input  wire [15:0]   lk_mask,
    input  wire [1:0]    lk_slot_valid,
    input  wire [115:0]  lk_slot_line,
    input  wire [9:0]    lk_slot_num,
    input  wire [1:0]    lk_slot_held,
    input  wire [31:0]   lk_slot_hold,
    input  wire [15:0]   lk_lane_valid,
    input  wire [143:0]  lk_lane_ref,
    input  wire [7:0]    lk_evict_mask,
    input  wire [71:0]   lk_evict_ref,
    input  wire [55:0]   lk_evict_seq,

    // release events
    input  wire [1:0]    rel_valid,
    input  wire [21:0]   rel_where,
    input  wire [9:0]    rel_count,

    // allocation results to the coalescer
    output reg  [1:0]    res_valid,
    output reg  [9:0]    res_num,
    output reg  [15:0]   res_id,

    // miss requests
    output reg  [1:0]    miss_valid,
    output reg  [115:0]  miss_line,
    output reg  [15:0]   miss_id,
    output reg  [1:0]    miss_write,
    input  wire [1:0]    miss_credit,

    // fill returns
    input  wire [1:0]    fill_valid,
    input  wire [15:0]   fill_id,
    output wire [1:0]    fill_ready,

    // configuration
    input  wire          cfg_load,
    input  wire [4:0]    cfg_credits0,
    input  wire [4:0]    cfg_credits1,

    // element map and entry state for completion
    output reg           map_valid,
    output reg  [5:0]    map_tag,
    output reg  [6:0]    map_seq,
    output reg  [15:0]   map_mask,
    output reg           map_last,
    output reg  [15:0]   map_lane_valid,
    output wire [127:0]  map_lane_id,
    output wire [255:0]  entry_filled,
    output wire [255:0]  entry_held,
    input  wire          done_valid,
    input  wire [6:0]    done_seq,

    // counter events and status
    output reg  [1:0]    ev_requests,
    output reg  [1:0]    ev_held,
    output reg  [1:0]    ev_fill_drops,
    output reg           ev_credit_stall,
    output reg           mt_empty
);

    function [127:0] lowest_128;
        input [127:0] value;
        reg   [127:0] below;
        begin
            below = value << 1;
            below = below | (below << 1);
            below = below | (below << 2);
            below = below | (below << 4);
            below = below | (below << 8);
            below = below | (below << 16);
            below = below | (below << 32);
            below = below | (below << 64);
            lowest_128 = value & ~below;
        end
    endfunction

    function [127:0] above_128;
        input [127:0] onehot;
        reg   [127:0] spread;
        begin
            spread = onehot;
            spread = spread | (spread << 1);
            spread = spread | (spread << 2);
            spread = spread | (spread << 4);
            spread = spread | (spread << 8);
            spread = spread | (spread << 16);
            spread = spread | (spread << 32);
            spread = spread | (spread << 64);
            above_128 = spread << 1;
        end
    endfunction

    function [63:0] lowest_64;
        input [63:0] value;
        reg   [63:0] below;
        begin
            below = value << 1;
            below = below | (below << 1);
            below = below | (below << 2);
            below = below | (below << 4);
            below = below | (below << 8);
            below = below | (below << 16);
            below = below | (below << 32);
            lowest_64 = value & ~below;
        end
    endfunction

    function [15:0] lowest_16;
        input [15:0] value;
        reg   [15:0] below;
        begin
            below = value << 1;
            below = below | (below << 1);
            below = below | (below << 2);
            below = below | (below << 4);
            below = below | (below << 8);
            lowest_16 = value & ~below;
        end
    endfunction

    function [6:0] index_128;
        input [127:0] onehot;
        integer position;
        begin
            index_128 = 7'd0;
            for (position = 0; position < 128; position = position + 1)
                if (onehot[position])
                    index_128 = index_128 | position[6:0];
        end
    endfunction

    function [3:0] index_16;
        input [15:0] onehot;
        integer position;
        begin
            index_16 = 4'd0;
            for (position = 0; position < 16; position = position + 1)
                if (onehot[position])
                    index_16 = index_16 | position[3:0];
        end
    endfunction

    // 0 and anything above 16 mean 16
    function [4:0] credit_limit;
        input [4:0] value;
        begin
            if (value == 5'd0 || value > 5'd16)
                credit_limit = 5'd16;
            else
                credit_limit = value;
        end
    endfunction

    integer i;
    integer k;

    // entry state, indexed by miss id
    reg  [255:0] allocated;
    reg  [255:0] requested;
    reg  [255:0] filled;
    reg  [255:0] held;
    reg  [255:0] named;
    reg  [255:0] busy;
    reg  [255:0] waiting;
    reg  [6:0]   last_seq [0:255];
    reg  [7:0]   free_count_even;
    reg  [7:0]   free_count_odd;

    // allocation number table
    reg  [255:0] number_table;
    reg  [31:0]  number_known;

    // held lines
    reg  [15:0]  hold_valid;
    reg  [15:0]  hold_released;
    reg  [7:0]   hold_id [0:15];
    reg  [10:0]  hold_where [0:15];
    reg  [4:0]   hold_ticket [0:15];
    reg  [1:0]   slot_released_before;

    // request channels
    reg  [4:0]   credits [0:1];
    reg  [4:0]   credits_configured [0:1];
    reg  [1:0]   credit_return;
    reg  [127:0] pick_above [0:1];
    reg  [1:0]   pick_valid;
    reg  [6:0]   pick_index [0:1];
    reg  [1:0]   read_valid;
    reg  [6:0]   read_index [0:1];
    reg  [1:0]   sent_valid;
    reg  [15:0]  sent_id;

    // fills
    reg  [1:0]   fill_taken;
    reg  [15:0]  fill_taken_id;

    // m2 stage
    reg          m2_valid;
    reg  [1:0]   write_valid;
    reg  [13:0]  write_index;
    reg  [117:0] write_word;
    reg  [7:0]   m2_evict_valid;
    reg  [63:0]  m2_evict_id;
    reg  [55:0]  m2_evict_seq;
    reg  [127:0] m2_lane_table_id;
    reg  [15:0]  m2_lane_own0;
    reg  [15:0]  m2_lane_own1;
    reg  [15:0]  m2_slot_id;

    wire [63:0]  read_data_even;
    wire [63:0]  read_data_odd;
    wire         m2_clk;
    wire         number_clk;
    wire         seq_clk;

    assign fill_ready = {2{ports_enabled}};
    assign entry_filled = filled;
    assign entry_held = held;

    // parity views
    reg  [127:0] free_even;
    reg  [127:0] free_odd;
    reg  [127:0] waiting_even;
    reg  [127:0] waiting_odd;

    always @* begin
        for (i = 0; i < 128; i = i + 1) begin
            free_even[i] = ~allocated[2 * i];
            free_odd[i] = ~allocated[2 * i + 1];
            waiting_even[i] = waiting[2 * i];
            waiting_odd[i] = waiting[2 * i + 1];
        end
    end

    // free list heads
    wire [127:0] head_even_onehot = lowest_128(free_even);
    wire [127:0] head_odd_onehot = lowest_128(free_odd);
    wire [6:0]   head_even = index_128(head_even_onehot);
    wire [6:0]   head_odd = index_128(head_odd_onehot);
    wire         even_empty = (free_count_even == 8'd0);
    wire         odd_empty = (free_count_odd == 8'd0);

    // parity choice
    wire         pair = &lk_slot_valid;
    wire         lone = ^lk_slot_valid;
    wire         lone_odd = (free_count_odd > free_count_even);
    wire [1:0]   slot_odd = pair ? 2'b10 : {2{lone_odd}};

    // releases met at m1
    reg  [1:0]   release_now;
    reg  [1:0]   slot_hold_claim;
    reg  [1:0]   slot_hold_stall;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            release_now[k] = 1'b0;
            for (i = 0; i < 2; i = i + 1)
                if (rel_valid[i] && lk_slot_hold[16 * k + 5 +: 11] == rel_where[11 * i +: 11] && lk_slot_hold[16 * k +: 5] == rel_count[5 * i +: 5])
                    release_now[k] = 1'b1;
            slot_hold_claim[k] = lk_slot_valid[k] & lk_slot_held[k] & ~release_now[k] & ~slot_released_before[k];
            slot_hold_stall[k] = lk_slot_valid[k] & lk_slot_held[k] & ~slot_released_before[k];
        end
    end

    // held table space
    wire [15:0]  hold_first = lowest_16(~hold_valid);
    wire [15:0]  hold_second = lowest_16(~hold_valid & ~hold_first);
    wire [15:0]  hold_place0 = hold_first;
    wire [15:0]  hold_place1 = slot_hold_claim[0] ? hold_second : hold_first;
    wire [15:0]  hold_room1 = slot_hold_stall[0] ? hold_second : hold_first;
    wire         hold_full = (slot_hold_stall[0] & ~|hold_first) | (slot_hold_stall[1] & ~|hold_room1);

    // m1 handshake
    wire         id_short = pair ? (even_empty | odd_empty) : (lone & even_empty & odd_empty);
    assign lk_ready = ports_enabled & ~id_short & ~hold_full;
    wire         advance = lk_valid & lk_ready;
    wire [1:0]   grant = {2{advance}} & lk_slot_valid;

    reg  [7:0]   slot_id [0:1];

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            if (slot_odd[k])
                slot_id[k] = {head_odd, 1'b1};
            else
                slot_id[k] = {head_even, 1'b0};
        end
    end

    // line of the slot that takes each parity
    reg  [57:0]  parity_line [0:1];
    reg  [1:0]   parity_granted;
    reg  [1:0]   parity_held;

    always @* begin : parity_slots
        integer p;
        integer s;
        for (p = 0; p < 2; p = p + 1) begin
            parity_granted[p] = 1'b0;
            parity_held[p] = 1'b0;
            parity_line[p] = lk_slot_line[57:0];
            for (s = 0; s < 2; s = s + 1) begin
                if (lk_slot_valid[s] && slot_odd[s] == p[0]) begin
                    parity_granted[p] = advance;
                    parity_held[p] = advance & slot_hold_claim[s];
                    parity_line[p] = lk_slot_line[58 * s +: 58];
                end
            end
        end
    end

    // straight to the request register, or wait
    wire [1:0]   credit_ready = {credits[1] != 5'd0, credits[0] != 5'd0};
    wire [1:0]   queue_clear = {~|waiting_odd & ~pick_valid[1] & ~read_valid[1], ~|waiting_even & ~pick_valid[0] & ~read_valid[0]};
    wire [1:0]   direct = parity_granted & ~parity_held & credit_ready & queue_clear;
    wire [1:0]   parity_wait = parity_granted & ~parity_held & ~(credit_ready & queue_clear);

    // grant vectors
    reg  [255:0] grant_vector;
    reg  [255:0] grant_held_vector;
    reg  [255:0] grant_wait_vector;

    always @* begin : grant_vectors
        integer n;
        for (n = 0; n < 128; n = n + 1) begin
            grant_vector[2 * n] = parity_granted[0] & head_even_onehot[n];
            grant_vector[2 * n + 1] = parity_granted[1] & head_odd_onehot[n];
            grant_held_vector[2 * n] = parity_held[0] & head_even_onehot[n];
            grant_held_vector[2 * n + 1] = parity_held[1] & head_odd_onehot[n];
            grant_wait_vector[2 * n] = parity_wait[0] & head_even_onehot[n];
            grant_wait_vector[2 * n + 1] = parity_wait[1] & head_odd_onehot[n];
        end
    end

    // reference resolution; a lane on a slot of its own group takes that slot's id at m2
    reg  [127:0] lane_table_id;
    reg  [15:0]  lane_own0;
    reg  [15:0]  lane_own1;
    reg  [63:0]  evict_id;
    reg  [4:0]   number;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            number = lk_lane_ref[9 * i +: 5];
            lane_own0[i] = lk_lane_ref[9 * i + 8] & lk_slot_valid[0] & (number == lk_slot_num[4:0]);
            lane_own1[i] = lk_lane_ref[9 * i + 8] & lk_slot_valid[1] & (number == lk_slot_num[9:5]) & ~lane_own0[i];
            if (lk_lane_ref[9 * i + 8])
                lane_table_id[8 * i +: 8] = number_table[8 * number +: 8];
            else
                lane_table_id[8 * i +: 8] = lk_lane_ref[9 * i +: 8];
        end
        for (i = 0; i < 8; i = i + 1) begin
            number = lk_evict_ref[9 * i +: 5];
            if (lk_evict_ref[9 * i + 8])
                evict_id[8 * i +: 8] = number_table[8 * number +: 8];
            else
                evict_id[8 * i +: 8] = lk_evict_ref[9 * i +: 8];
        end
    end

    // number table and results
    vrp_clock_gate u_number_gate (
        .clk     (clk),
        .en      (|grant),
        .test_en (scan_en),
        .gclk    (number_clk)
    );

    always @(posedge number_clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (grant[0] && lk_slot_num[4:0] == i[4:0])
                number_table[8 * i +: 8] <= slot_id[0];
            else if (grant[1] && lk_slot_num[9:5] == i[4:0])
                number_table[8 * i +: 8] <= slot_id[1];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            number_known <= 32'd0;
        end else begin
            for (i = 0; i < 32; i = i + 1)
                if ((grant[0] && lk_slot_num[4:0] == i[4:0]) || (grant[1] && lk_slot_num[9:5] == i[4:0]))
                    number_known[i] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            res_valid <= 2'b00;
        else
            res_valid <= grant;
        res_num <= lk_slot_num;
        res_id <= {slot_id[1], slot_id[0]};
    end

    // m2 stage registers
    vrp_clock_gate u_m2_gate (
        .clk     (clk),
        .en      (advance),
        .test_en (scan_en),
        .gclk    (m2_clk)
    );

    always @(posedge m2_clk) begin
        map_tag <= lk_tag;
        map_seq <= lk_seq;
        map_mask <= lk_mask;
        map_last <= lk_last;
        map_lane_valid <= lk_uop ? lk_lane_valid : 16'd0;
        m2_lane_table_id <= lane_table_id;
        m2_lane_own0 <= lane_own0;
        m2_lane_own1 <= lane_own1;
        m2_slot_id <= {slot_id[1], slot_id[0]};
        m2_evict_id <= evict_id;
        m2_evict_seq <= lk_evict_seq;
        write_index <= {head_odd, head_even};
        write_word <= {lk_scatter, parity_line[1], lk_scatter, parity_line[0]};
    end

    always @(posedge clk) begin
        if (rst) begin
            m2_valid <= 1'b0;
            map_valid <= 1'b0;
            m2_evict_valid <= 8'd0;
            write_valid <= 2'b00;
        end else begin
            m2_valid <= advance;
            map_valid <= advance & lk_uop;
            m2_evict_valid <= advance ? lk_evict_mask : 8'd0;
            write_valid <= parity_granted;
        end
    end

    // line memories, even and odd ids
    vrp_rf_128x64 u_lines_even (
        .clk           (clk),
        .test_en       (scan_en),
        .write_enable  (write_valid[0]),
        .write_address (write_index[6:0]),
        .write_data    ({5'd0, write_word[58:0]}),
        .write_mask    ({64{1'b1}}),
        .read_enable   (pick_valid[0]),
        .read_address  (pick_index[0]),
        .read_data     (read_data_even)
    );

    vrp_rf_128x64 u_lines_odd (
        .clk           (clk),
        .test_en       (scan_en),
        .write_enable  (write_valid[1]),
        .write_address (write_index[13:7]),
        .write_data    ({5'd0, write_word[117:59]}),
        .write_mask    ({64{1'b1}}),
        .read_enable   (pick_valid[1]),
        .read_address  (pick_index[1]),
        .read_data     (read_data_odd)
    );

    // lane ids at m2
    reg  [127:0] lane_id;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            if (m2_lane_own0[i])
                lane_id[8 * i +: 8] = m2_slot_id[7:0];
            else if (m2_lane_own1[i])
                lane_id[8 * i +: 8] = m2_slot_id[15:8];
            else
                lane_id[8 * i +: 8] = m2_lane_table_id[8 * i +: 8];
        end
    end

    assign map_lane_id = lane_id;

    // lane and eviction updates at m2
    reg  [255:0] lane_vector;
    reg  [255:0] evict_vector;

    always @* begin
        lane_vector = 256'd0;
        evict_vector = 256'd0;
        for (i = 0; i < 16; i = i + 1)
            if (map_valid && map_lane_valid[i])
                lane_vector[map_lane_id[8 * i +: 8]] = 1'b1;
        for (i = 0; i < 8; i = i + 1)
            if (m2_valid && m2_evict_valid[i])
                evict_vector[m2_evict_id[8 * i +: 8]] = 1'b1;
    end

    // completed micro-ops
    reg  [255:0] done_vector;

    always @* begin
        for (i = 0; i < 256; i = i + 1)
            done_vector[i] = done_valid & busy[i] & (last_seq[i] == done_seq);
    end

    vrp_clock_gate u_seq_gate (
        .clk     (clk),
        .en      (advance | map_valid),
        .test_en (scan_en),
        .gclk    (seq_clk)
    );

    always @(posedge seq_clk) begin
        for (i = 0; i < 256; i = i + 1) begin
            if (grant_vector[i])
                last_seq[i] <= lk_seq;
            else if (lane_vector[i])
                last_seq[i] <= map_seq;
        end
    end

    // freeing, two ids of each parity a cycle
    wire [255:0] freeable = allocated & filled & ~named & ~busy;
    reg  [127:0] freeable_even;
    reg  [127:0] freeable_odd;

    always @* begin
        for (i = 0; i < 128; i = i + 1) begin
            freeable_even[i] = freeable[2 * i];
            freeable_odd[i] = freeable[2 * i + 1];
        end
    end

    wire [127:0] free_pick_even = {lowest_64(freeable_even[127:64]), lowest_64(freeable_even[63:0])};
    wire [127:0] free_pick_odd = {lowest_64(freeable_odd[127:64]), lowest_64(freeable_odd[63:0])};
    wire [1:0]   freed_even = {1'b0, |free_pick_even[127:64]} + {1'b0, |free_pick_even[63:0]};
    wire [1:0]   freed_odd = {1'b0, |free_pick_odd[127:64]} + {1'b0, |free_pick_odd[63:0]};
    reg  [255:0] free_vector;

    always @* begin
        for (i = 0; i < 128; i = i + 1) begin
            free_vector[2 * i] = free_pick_even[i];
            free_vector[2 * i + 1] = free_pick_odd[i];
        end
    end

    // held table: release match, drain one a cycle
    reg  [15:0]  hold_match;

    always @* begin
        for (k = 0; k < 16; k = k + 1) begin
            hold_match[k] = 1'b0;
            for (i = 0; i < 2; i = i + 1)
                if (rel_valid[i] && hold_where[k] == rel_where[11 * i +: 11] && hold_ticket[k] == rel_count[5 * i +: 5])
                    hold_match[k] = 1'b1;
        end
    end

    wire [15:0]  drain_onehot = lowest_16(hold_valid & hold_released);
    wire [3:0]   drain_entry = index_16(drain_onehot);
    wire         drain = |drain_onehot;
    wire [7:0]   drain_id = hold_id[drain_entry];
    reg  [255:0] drain_vector;

    always @* begin
        drain_vector = 256'd0;
        if (drain)
            drain_vector[drain_id] = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= 16'd0;
            hold_released <= 16'd0;
            slot_released_before <= 2'b00;
        end else begin
            hold_released <= (hold_released | (hold_valid & hold_match)) & ~drain_onehot;
            hold_valid <= (hold_valid & ~drain_onehot) | (slot_hold_claim[0] & advance ? hold_place0 : 16'd0) | (slot_hold_claim[1] & advance ? hold_place1 : 16'd0);
            if (advance || !lk_valid)
                slot_released_before <= 2'b00;
            else
                slot_released_before <= slot_released_before | (release_now & lk_slot_valid & lk_slot_held);
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 16; k = k + 1) begin
            if (advance && slot_hold_claim[0] && hold_place0[k]) begin
                hold_id[k] <= slot_id[0];
                hold_where[k] <= lk_slot_hold[15:5];
                hold_ticket[k] <= lk_slot_hold[4:0];
            end else if (advance && slot_hold_claim[1] && hold_place1[k]) begin
                hold_id[k] <= slot_id[1];
                hold_where[k] <= lk_slot_hold[31:21];
                hold_ticket[k] <= lk_slot_hold[20:16];
            end
        end
    end

    // waiting requests: round-robin pick, read back, send
    reg  [127:0] pick_onehot [0:1];
    reg  [1:0]   pick_go;
    reg  [127:0] pick_view;
    reg  [127:0] pick_upper;
    reg  [255:0] pick_vector;

    always @* begin
        for (k = 0; k < 2; k = k + 1) begin
            pick_view = (k == 1) ? waiting_odd : waiting_even;
            pick_upper = pick_view & pick_above[k];
            if (|pick_upper)
                pick_onehot[k] = lowest_128(pick_upper);
            else
                pick_onehot[k] = lowest_128(pick_view);
            pick_go[k] = |pick_view & credit_ready[k];
        end
        for (i = 0; i < 128; i = i + 1) begin
            pick_vector[2 * i] = pick_go[0] & pick_onehot[0][i];
            pick_vector[2 * i + 1] = pick_go[1] & pick_onehot[1][i];
        end
    end

    wire [1:0]   spend = pick_go | direct;
    wire [1:0]   request_next = direct | read_valid;

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 2'b00;
            read_valid <= 2'b00;
            miss_valid <= 2'b00;
            sent_valid <= 2'b00;
            credit_return <= 2'b00;
            pick_above[0] <= {128{1'b1}};
            pick_above[1] <= {128{1'b1}};
        end else begin
            for (k = 0; k < 2; k = k + 1)
                if (pick_go[k])
                    pick_above[k] <= above_128(pick_onehot[k]);
            pick_valid <= pick_go;
            read_valid <= pick_valid;
            miss_valid <= request_next;
            sent_valid <= miss_valid;
            credit_return <= miss_credit;
        end
        for (k = 0; k < 2; k = k + 1) begin
            if (pick_go[k])
                pick_index[k] <= index_128(pick_onehot[k]);
            read_index[k] <= pick_index[k];
        end
        sent_id <= miss_id;
    end

    // request registers
    always @(posedge clk) begin
        if (read_valid[0]) begin
            miss_line[57:0] <= read_data_even[57:0];
            miss_write[0] <= read_data_even[58];
            miss_id[7:0] <= {read_index[0], 1'b0};
        end else if (direct[0]) begin
            miss_line[57:0] <= parity_line[0];
            miss_write[0] <= lk_scatter;
            miss_id[7:0] <= {head_even, 1'b0};
        end
        if (read_valid[1]) begin
            miss_line[115:58] <= read_data_odd[57:0];
            miss_write[1] <= read_data_odd[58];
            miss_id[15:8] <= {read_index[1], 1'b1};
        end else if (direct[1]) begin
            miss_line[115:58] <= parity_line[1];
            miss_write[1] <= lk_scatter;
            miss_id[15:8] <= {head_odd, 1'b1};
        end
    end

    // credits follow the configuration until the ports open
    wire [4:0]   configured0 = credit_limit(cfg_credits0);
    wire [4:0]   configured1 = credit_limit(cfg_credits1);

    // a load meets no returns, since it waits for every credit, but it can meet a request
    always @(posedge clk) begin
        if (rst || !ports_enabled || cfg_load) begin
            credits[0] <= configured0 - {4'd0, spend[0]};
            credits[1] <= configured1 - {4'd0, spend[1]};
            credits_configured[0] <= configured0;
            credits_configured[1] <= configured1;
        end else begin
            for (k = 0; k < 2; k = k + 1)
                credits[k] <= credits[k] + {4'd0, credit_return[k]} - {4'd0, spend[k]};
        end
    end

    // fills
    reg  [255:0] outstanding;
    reg  [1:0]   fill_accept;
    reg  [1:0]   fill_same_cycle;
    reg  [7:0]   taken_id;
    reg  [255:0] fill_vector;
    reg  [255:0] request_vector;

    always @* begin
        outstanding = allocated & requested & ~filled;
        for (k = 0; k < 2; k = k + 1) begin
            taken_id = fill_taken_id[8 * k +: 8];
            fill_same_cycle[k] = sent_valid[taken_id[0]] && sent_id[8 * taken_id[0] +: 8] == taken_id;
            fill_accept[k] = fill_taken[k] & outstanding[taken_id] & ~fill_same_cycle[k];
        end
        if (fill_taken[0] && fill_taken_id[7:0] == fill_taken_id[15:8])
            fill_accept[1] = 1'b0;
        fill_vector = 256'd0;
        for (k = 0; k < 2; k = k + 1)
            if (fill_accept[k])
                fill_vector[fill_taken_id[8 * k +: 8]] = 1'b1;
        request_vector = 256'd0;
        for (k = 0; k < 2; k = k + 1)
            if (miss_valid[k])
                request_vector[miss_id[8 * k +: 8]] = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            fill_taken <= 2'b00;
        end else begin
            fill_taken <= fill_valid & fill_ready;
        end
        fill_taken_id <= fill_id;
    end

    // entry state update
    always @(posedge clk) begin
        if (rst) begin
            allocated <= 256'd0;
            requested <= 256'd0;
            filled <= 256'd0;
            held <= 256'd0;
            named <= 256'd0;
            busy <= 256'd0;
            waiting <= 256'd0;
            free_count_even <= 8'd128;
            free_count_odd <= 8'd128;
        end else begin
            allocated <= (allocated | grant_vector) & ~free_vector;
            requested <= (requested & ~grant_vector) | request_vector;
            filled <= (filled & ~grant_vector) | fill_vector;
            held <= (held & ~drain_vector) | grant_held_vector;
            named <= (named & ~evict_vector) | grant_vector;
            busy <= (busy & ~done_vector) | lane_vector | grant_vector;
            waiting <= (waiting & ~pick_vector) | grant_wait_vector | drain_vector;
            free_count_even <= free_count_even - {7'd0, parity_granted[0]} + {6'd0, freed_even};
            free_count_odd <= free_count_odd - {7'd0, parity_granted[1]} + {6'd0, freed_odd};
        end
    end

    // events and status
    wire [1:0]   request_count = {1'b0, request_next[0]} + {1'b0, request_next[1]};
    wire [1:0]   held_count = {1'b0, advance & slot_hold_claim[0]} + {1'b0, advance & slot_hold_claim[1]};
    wire [1:0]   drop_count = {1'b0, fill_taken[0] & ~fill_accept[0]} + {1'b0, fill_taken[1] & ~fill_accept[1]};
    wire         credit_stall = (|waiting_even & ~credit_ready[0]) | (|waiting_odd & ~credit_ready[1]);
    wire         credits_home = (credits[0] == credits_configured[0]) & (credits[1] == credits_configured[1]);

    always @(posedge clk) begin
        if (rst) begin
            ev_requests <= 2'd0;
            ev_held <= 2'd0;
            ev_fill_drops <= 2'd0;
            ev_credit_stall <= 1'b0;
            mt_empty <= 1'b0;
        end else begin
            ev_requests <= request_count;
            ev_held <= held_count;
            ev_fill_drops <= drop_count;
            ev_credit_stall <= credit_stall;
            mt_empty <= ~|(allocated & ~filled) & ~|hold_valid & ~|miss_valid & credits_home;
        end
    end

    // invariants
    always @(posedge clk) begin
        if (!rst) begin
            for (i = 0; i < 16; i = i + 1) begin
                if (advance && lk_uop && lk_lane_valid[i] && !lane_own0[i] && !lane_own1[i]) begin
                    assert (allocated[lane_table_id[8 * i +: 8]]) else $error("lane %0d resolves to free id %0d", i, lane_table_id[8 * i +: 8]);
                    assert (!lk_lane_ref[9 * i + 8] || number_known[lk_lane_ref[9 * i +: 5]]) else $error("lane %0d names an unused allocation number", i);
                end
            end
            for (i = 0; i < 8; i = i + 1) begin
                if (advance && lk_evict_mask[i]) begin
                    assert (allocated[evict_id[8 * i +: 8]]) else $error("eviction %0d resolves to free id %0d", i, evict_id[8 * i +: 8]);
                    assert (named[evict_id[8 * i +: 8]]) else $error("eviction %0d of id %0d that is not named", i, evict_id[8 * i +: 8]);
                end
                if (m2_valid && m2_evict_valid[i])
                    assert (m2_evict_seq[7 * i +: 7] == (lane_vector[m2_evict_id[8 * i +: 8]] ? map_seq : last_seq[m2_evict_id[8 * i +: 8]])) else $error("eviction %0d order number differs from the entry's last reference", i);
            end
            assert ((grant_vector & allocated) == 256'd0) else $error("id granted while allocated");
            assert (!(grant[0] && grant[1] && slot_odd[0] == slot_odd[1])) else $error("two writes to one line memory");
            assert ((fill_vector & ~requested) == 256'd0) else $error("fill on an entry that was not requested");
            assert ((request_vector & ~allocated) == 256'd0) else $error("request for a free id");
            assert (credits[0] <= credits_configured[0] && credits[1] <= credits_configured[1]) else $error("credits above the configured count");
            assert (!(credit_return[0] && credits[0] == credits_configured[0] && !spend[0])) else $error("credit returned on channel 0 with every credit home");
            assert (!(credit_return[1] && credits[1] == credits_configured[1] && !spend[1])) else $error("credit returned on channel 1 with every credit home");
            assert (!(spend[0] && credits[0] == 5'd0) && !(spend[1] && credits[1] == 5'd0)) else $error("request without a credit");
            assert ({1'b0, free_count_even} == 9'd128 - $countones(allocated & {128{2'b01}})) else $error("even free count wrong");
            assert ({1'b0, free_count_odd} == 9'd128 - $countones(allocated & {128{2'b10}})) else $error("odd free count wrong");
            assert ((free_vector & (busy | named | ~filled)) == 256'd0) else $error("entry freed while in use");
            assert (!read_valid[0] || read_data_even[63:59] == 5'd0) else $error("even line word read back corrupt");
            assert (!read_valid[1] || read_data_odd[63:59] == 5'd0) else $error("odd line word read back corrupt");
        end
    end

endmodule
