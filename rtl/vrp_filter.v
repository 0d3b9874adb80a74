module vrp_filter (
    input  wire          clk,
    input  wire          rst,
    // the reset pin, read only by an assertion
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          ports_enabled,

    // scatter insert, two channels
    input  wire [1:0]    sct_ins_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [115:0]  sct_ins_line,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [11:0]   sct_ins_tag,
    input  wire [1:0]    sct_ins_last,
    output wire [1:0]    sct_ins_ready,

    // scatter retire, two channels
    input  wire [1:0]    sct_ret_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [115:0]  sct_ret_line,
    // verilator lint_on UNUSEDSIGNAL
    output wire [1:0]    sct_ret_ready,

    // group bundle from the coalescer
    input  wire          grp_valid,
    output wire          grp_ready,
    input  wire          grp_uop,
    input  wire [5:0]    grp_tag,
    input  wire [6:0]    grp_seq,
    input  wire          grp_scatter,
    input  wire          grp_first,
    input  wire          grp_last,
    input  wire [15:0]   grp_mask,
    input  wire [1:0]    grp_slot_valid,
    input  wire [115:0]  grp_slot_line,
    input  wire [9:0]    grp_slot_num,
    input  wire [15:0]   grp_lane_valid,
    input  wire [143:0]  grp_lane_ref,
    input  wire [7:0]    grp_evict_mask,
    input  wire [71:0]   grp_evict_ref,
    input  wire [55:0]   grp_evict_seq,
    output reg           barrier_done,

    // lookup bundle to the miss table
    output reg           lk_valid,
    input  wire          lk_ready,
    output reg           lk_uop,
    output reg  [5:0]    lk_tag,
    output reg  [6:0]    lk_seq,
    output reg           lk_scatter,
    output reg           lk_first,
    output reg           lk_last,
    output reg  [15:0]   lk_mask,
    output reg  [1:0]    lk_slot_valid,
    output reg  [115:0]  lk_slot_line,
    output reg  [9:0]    lk_slot_num,
    output reg  [15:0]   lk_lane_valid,
    output reg  [143:0]  lk_lane_ref,
    output reg  [7:0]    lk_evict_mask,
    output reg  [71:0]   lk_evict_ref,
    output reg  [55:0]   lk_evict_seq,
    output reg  [1:0]    lk_slot_held,
    output reg  [31:0]   lk_slot_hold,

    // release events
    output reg  [1:0]    rel_valid,
    output reg  [21:0]   rel_where,
    output reg  [9:0]    rel_count,

    // status and counter event
    output reg           sweep_busy,
    output reg           filter_idle,
    output reg           ev_alias
);

    genvar b;
    genvar w;
    genvar k;
    integer n;

    // a release event reaches the ticket of a hold reference {bank, set, way, ticket}
    function release_hit;
        input [15:0] hold;
        input [1:0]  valid;
        input [21:0] where;
        input [9:0]  count;
        begin
            release_hit = (valid[0] & (where[10:0] == hold[15:5]) & (count[4:0] == hold[4:0]))
                        | (valid[1] & (where[21:11] == hold[15:5]) & (count[9:5] == hold[4:0]));
        end
    endfunction

    // reset sweep
    reg  [5:0]   sweep_set;
    wire         sweep_write = sweep_busy & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            sweep_busy <= 1'b1;
            sweep_set <= 6'd0;
        end else if (sweep_busy) begin
            sweep_set <= sweep_set + 6'd1;
            if (sweep_set == 6'd63) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // state shared between banks, channels and lookups
    wire [447:0]  way_rdata;
    wire [255:0]  set_pending;
    wire [255:0]  set_full;
    wire [1279:0] overflow_inserts;
    wire [1279:0] overflow_retires;

    wire [3:0]    bank_write_busy;
    wire [23:0]   bank_write_set;
    wire [3:0]    bank_update_first;
    wire [23:0]   bank_update_set;
    wire [7:0]    bank_look_grant;
    wire [15:0]   bank_source_grant;
    wire [15:0]   bank_done;
    wire [3:0]    bank_accept;
    wire [43:0]   bank_where;
    wire [19:0]   bank_count;

    // update sources: inserts 0 and 1, retires 0 and 1
    wire [1:0]    insert_request;
    wire [1:0]    insert_ahead;
    wire [1:0]    retire_request;
    wire [3:0]    source_request = {retire_request, insert_request};
    wire [99:0]   source_line;
    wire [3:0]    source_present;
    reg  [3:0]    source_waited;
    reg  [3:0]    source_grant;

    always @(*) begin
        source_grant = 4'd0;
        for (n = 0; n < 4; n = n + 1) begin
            source_grant = source_grant | bank_source_grant[n*4 +: 4];
        end
    end

    // a channel that loses to the other channel of its kind in one bank goes first next time
    wire [1:0]    pair_contend = {source_request[3] & source_request[2] & (source_line[76:75] == source_line[51:50]),
                                  source_request[1] & source_request[0] & (source_line[26:25] == source_line[1:0])};
    wire [1:0]    pair_second = {source_waited[3] & ~source_waited[2], source_waited[1] & ~source_waited[0]};

    always @(posedge clk) begin
        if (rst) begin
            source_waited <= 4'd0;
        end else begin
            source_waited <= {pair_contend[1] & ~pair_second[1], pair_contend[1] & pair_second[1],
                              pair_contend[0] & ~pair_second[0], pair_contend[0] & pair_second[0]};
        end
    end

    // f1 slots
    wire [1:0]    f1_slot_bank0 = grp_slot_line[1:0];
    wire [1:0]    f1_slot_bank1 = grp_slot_line[59:58];
    wire [5:0]    f1_slot_set0 = grp_slot_line[7:2];
    wire [5:0]    f1_slot_set1 = grp_slot_line[65:60];
    wire [1:0]    f1_lookup = {2{grp_valid & grp_uop & ~grp_scatter}} & grp_slot_valid;
    wire [1:0]    f1_pending = {set_pending[{f1_slot_bank1, f1_slot_set1}], set_pending[{f1_slot_bank0, f1_slot_set0}]};
    reg  [1:0]    f1_done;
    wire [1:0]    f1_need = f1_lookup & f1_pending & ~f1_done;
    reg  [1:0]    look_grant;

    always @(*) begin
        look_grant = 2'd0;
        for (n = 0; n < 4; n = n + 1) begin
            look_grant = look_grant | bank_look_grant[n*2 +: 2];
        end
    end

    reg           f2_valid;
    wire          f2_advance = f2_valid & (~lk_valid | lk_ready);
    wire          f2_free = ~f2_valid | f2_advance;
    wire          f1_complete = &(~f1_need | look_grant);

    assign grp_ready = ~sweep_busy & f1_complete & f2_free;

    wire          f1_advance = grp_valid & grp_ready;

    // banks
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            reg          write_busy;
            reg  [1:0]   write_source;
            reg  [5:0]   write_set;
            reg  [16:0]  write_tag;
            reg          look_first;
            reg  [63:0]  pending;
            reg  [63:0]  full;
            reg  [319:0] bank_overflow_inserts;
            reg  [319:0] bank_overflow_retires;
            reg          pending_seen;

            // arbitration
            wire [1:0]   look_request;
            wire [3:0]   update_request;

            assign look_request[0] = f1_need[0] & (f1_slot_bank0 == BANK);
            assign look_request[1] = f1_need[1] & (f1_slot_bank1 == BANK);

            for (k = 0; k < 4; k = k + 1) begin : g_source
                assign update_request[k] = source_request[k] & (source_line[k*25 +: 2] == BANK);
            end

            // inserts first, then lookups and retires in turn
            wire [1:0]   bank_inserts = update_request[1:0];
            wire [1:0]   bank_retires = update_request[3:2];
            wire         insert_any = |bank_inserts;
            wire         retire_any = |bank_retires;
            wire         look_any = |look_request;
            // an insert already given its ready goes first among inserts
            wire [1:0]   inserts_ahead = bank_inserts & insert_ahead;
            wire         insert_pick = inserts_ahead[1]
                                     | (~inserts_ahead[0] & (~bank_inserts[0] | (bank_inserts[1] & source_waited[1] & ~source_waited[0])));
            wire         retire_pick = ~bank_retires[0] | (bank_retires[1] & source_waited[3] & ~source_waited[2]);
            wire [1:0]   update_pick = insert_any ? {1'b0, insert_pick} : {1'b1, retire_pick};
            wire         bank_free = ~write_busy & ~sweep_busy;
            wire         insert_now = bank_free & insert_any;
            wire         retire_now = bank_free & ~insert_any & retire_any & (~look_first | ~look_any);
            wire         update_now = insert_now | retire_now;
            wire         look_now = bank_free & look_any & ~insert_any & ~(retire_any & ~look_first);
            wire [5:0]   update_set = source_line[update_pick*25+2 +: 6];
            wire [16:0]  update_tag = source_line[update_pick*25+8 +: 17];
            wire [5:0]   read_set = look_now ? (look_request[0] ? f1_slot_set0 : f1_slot_set1) : update_set;

            assign bank_look_grant[b*2 +: 2] = {2{look_now}} & {~look_request[0], look_request[0]};
            assign bank_source_grant[b*4 +: 4] = {{retire_now & retire_pick}, {retire_now & ~retire_pick},
                                                  {insert_now & insert_pick}, {insert_now & ~insert_pick}};
            assign bank_update_first[b] = bank_free & (insert_any | (retire_any & ~look_first));
            assign bank_update_set[b*6 +: 6] = update_set;
            assign bank_write_busy[b] = write_busy;
            assign bank_write_set[b*6 +: 6] = write_set;

            // read-modify-write, second cycle
            wire [111:0] words = way_rdata[b*112 +: 112];
            wire [3:0]   way_valid;
            wire [3:0]   way_match;
            wire [3:0]   way_full;

            for (w = 0; w < 4; w = w + 1) begin : g_word
                wire [27:0] word = words[w*28 +: 28];
                assign way_valid[w] = word[27];
                assign way_match[w] = word[27] & (word[26:10] == write_tag);
                assign way_full[w] = word[27] & (word[9:5] + 5'd1 == word[4:0]);
            end

            wire [4:0]   overflow_insert_count = bank_overflow_inserts[write_set*5 +: 5];
            wire [4:0]   overflow_retire_count = bank_overflow_retires[write_set*5 +: 5];
            wire         overflow_pending = overflow_insert_count != overflow_retire_count;
            wire         overflow_full = overflow_insert_count + 5'd1 == overflow_retire_count;
            wire         write_insert = ~write_source[1];
            wire         any_match = |way_match;
            wire [1:0]   match_way = way_match[0] ? 2'd0
                                   : way_match[1] ? 2'd1
                                   : way_match[2] ? 2'd2
                                   : 2'd3;
            wire [1:0]   free_way = ~way_valid[0] ? 2'd0
                                  : ~way_valid[1] ? 2'd1
                                  : ~way_valid[2] ? 2'd2
                                  : 2'd3;

            // target: matching way, else a pending overflow, else a free way, else the overflow
            wire         to_way = any_match | (write_insert & ~overflow_pending & ~&way_valid);
            wire [1:0]   target_way = any_match ? match_way : free_way;
            wire [9:0]   target_counts = words[target_way*28 +: 10];
            wire [4:0]   old_inserts = ~to_way ? overflow_insert_count
                                     : any_match ? target_counts[9:5]
                                     : 5'd0;
            wire [4:0]   old_retires = ~to_way ? overflow_retire_count
                                     : any_match ? target_counts[4:0]
                                     : 5'd0;
            wire         at_limit = to_way ? any_match & way_full[match_way] : overflow_full;
            wire         accept = ~write_insert | ~at_limit;
            wire [4:0]   new_inserts = old_inserts + {4'd0, write_insert};
            wire [4:0]   new_retires = old_retires + {4'd0, ~write_insert};
            wire         new_pending = new_inserts != new_retires;
            wire         new_full = new_inserts + 5'd1 == new_retires;
            wire         update_way = write_busy & to_way & accept;
            wire         update_overflow = write_busy & ~to_way & accept;
            wire [3:0]   write_way = {4{update_way}} & (4'b0001 << target_way);
            wire [3:0]   valid_after = (way_valid & ~write_way) | (write_way & {4{new_pending}});
            wire [3:0]   full_after = (way_full & ~write_way) | (write_way & {4{new_full}});
            wire         overflow_pending_after = update_overflow ? new_pending : overflow_pending;
            wire         overflow_full_after = update_overflow ? new_full : overflow_full;

            assign bank_done[b*4 +: 4] = {4{write_busy}} & (4'b0001 << write_source);
            assign bank_accept[b] = accept;
            assign bank_where[b*11 +: 11] = {BANK, write_set, to_way ? {1'b0, target_way} : 3'd4};
            assign bank_count[b*5 +: 5] = new_retires;
            assign set_pending[b*64 +: 64] = pending;
            assign set_full[b*64 +: 64] = full;
            assign overflow_inserts[b*320 +: 320] = bank_overflow_inserts;
            assign overflow_retires[b*320 +: 320] = bank_overflow_retires;

            always @(posedge clk) begin
                if (rst) begin
                    write_busy <= 1'b0;
                    look_first <= 1'b0;
                    pending <= 64'd0;
                    full <= 64'd0;
                    bank_overflow_inserts <= 320'd0;
                    bank_overflow_retires <= 320'd0;
                end else begin
                    write_busy <= update_now;
                    if (update_now) begin
                        look_first <= 1'b1;
                    end else if (look_now) begin
                        look_first <= 1'b0;
                    end
                    if (write_busy) begin
                        pending[write_set] <= (|valid_after) | overflow_pending_after;
                        full[write_set] <= (|full_after) | overflow_full_after;
                    end
                    if (update_overflow) begin
                        bank_overflow_inserts[write_set*5 +: 5] <= new_inserts;
                        bank_overflow_retires[write_set*5 +: 5] <= new_retires;
                    end
                end
            end

            // loaded whenever an update asks, since a lookup that wins leaves write_busy low
            always @(posedge clk) begin
                if (bank_free & (insert_any | retire_any)) begin
                    write_source <= update_pick;
                    write_set <= update_set;
                    write_tag <= update_tag;
                end
            end

            // way macros
            wire [5:0]   address = sweep_write ? sweep_set
                                 : write_busy ? write_set
                                 : read_set;
            wire [27:0]  write_data = sweep_write ? 28'd0 : {new_pending, write_tag, new_inserts, new_retires};
            wire [3:0]   way_write = {4{sweep_write}} | write_way;
            wire [3:0]   way_enable = way_write | {4{bank_free & (look_any | insert_any | retire_any)}};

            // way clock enable
            // The exact way_enable comes from the read data and the arbitration, too late for
            // the clock gate, so the gate takes a superset from flops: the sweep, a write in
            // flight, an insert or retire held for this bank, or pending_seen, which covers every
            // set pending now because a set becomes pending only by a write (lookups read only
            // pending sets). sweep_busy enters as the flop itself, so the sweep's first set is
            // written however short the reset was.
            wire [3:0]   source_here;

            for (k = 0; k < 4; k = k + 1) begin : g_present
                assign source_here[k] = source_present[k] & (source_line[k*25 +: 2] == BANK);
            end

            wire         clock_enable = sweep_busy | write_busy | pending_seen | (|source_here);

            always @(posedge clk) begin
                pending_seen <= (|pending) | write_busy;
            end

            for (w = 0; w < 4; w = w + 1) begin : g_way
                vrp_sram_64x28 u_way (
                    .clk          (clk),
                    .test_en      (scan_en),
                    .clock_enable (clock_enable),
                    .ce           (way_enable[w]),
                    .we           (way_write[w]),
                    .addr         (address),
                    .wdata        (write_data),
                    .rdata        (way_rdata[(b*4+w)*28 +: 28])
                );
            end

            // invariants
            wire [4:0]   old_pending_count = old_inserts - old_retires;

            always @(posedge clk) begin
                if (!rst) begin
                    assert (!(write_busy && (look_now || update_now)));
                    assert (!(&inserts_ahead));
                    assert ((way_enable & ~{4{clock_enable}}) == 4'd0) else $error("bank %0d accessed with its clock gated", b);
                    if (look_now) begin
                        assert (!(write_busy && write_set == read_set));
                    end
                    if (write_busy) begin
                        assert ($onehot0(way_match));
                        assert (write_insert || any_match || overflow_pending) else $error("retire finds no pending way or overflow in bank %0d set %0d", b, write_set);
                        assert (!(write_insert && accept && old_pending_count == 5'd31)) else $error("insert past 31 pending in bank %0d set %0d", b, write_set);
                        assert (!(write_insert && !accept && old_pending_count != 5'd31));
                    end
                end
            end
        end
    endgenerate

    // write results, seen the cycle after the write
    reg  [3:0]   done_source;
    reg  [1:0]   insert_accept;
    reg  [21:0]  done_where;
    reg  [9:0]   done_count;

    always @(*) begin
        done_source = 4'd0;
        insert_accept = 2'd0;
        done_where = 22'd0;
        done_count = 10'd0;
        for (n = 0; n < 4; n = n + 1) begin
            done_source = done_source | bank_done[n*4 +: 4];
            insert_accept = insert_accept | (bank_done[n*4 +: 2] & {2{bank_accept[n]}});
            done_where = done_where | ({{11{bank_done[n*4+3]}}, {11{bank_done[n*4+2]}}} & {2{bank_where[n*11 +: 11]}});
            done_count = done_count | ({{5{bank_done[n*4+3]}}, {5{bank_done[n*4+2]}}} & {2{bank_count[n*5 +: 5]}});
        end
    end

    reg  [1:0]   insert_result;
    reg  [1:0]   insert_result_accept;

    always @(posedge clk) begin
        if (rst) begin
            insert_result <= 2'd0;
            rel_valid <= 2'd0;
        end else begin
            insert_result <= done_source[1:0];
            rel_valid <= done_source[3:2];
        end
    end

    always @(posedge clk) begin
        insert_result_accept <= insert_accept;
        rel_where <= done_where;
        rel_count <= done_count;
    end

    // barrier scatter
    reg          barrier_active;
    reg  [5:0]   barrier_tag;
    reg          barrier_last;
    reg          barrier_closing;
    wire [1:0]   insert_outstanding;
    wire [1:0]   insert_last_now;
    wire [1:0]   insert_last_taken;
    wire         barrier_start = f1_advance & grp_uop & grp_scatter & grp_last & (|grp_mask);
    wire         barrier_fire = barrier_active & (barrier_last | (|insert_last_now)) & ~|insert_outstanding;

    always @(posedge clk) begin
        if (rst) begin
            barrier_active <= 1'b0;
            barrier_last <= 1'b0;
            barrier_closing <= 1'b0;
            barrier_done <= 1'b0;
        end else begin
            barrier_done <= barrier_fire;
            if (barrier_start) begin
                barrier_active <= 1'b1;
            end else if (barrier_fire) begin
                barrier_active <= 1'b0;
            end
            if (barrier_fire) begin
                barrier_last <= 1'b0;
            end else if (|insert_last_now) begin
                barrier_last <= 1'b1;
            end
            if (barrier_fire) begin
                barrier_closing <= 1'b0;
            end else if (barrier_active & (|insert_last_taken)) begin
                barrier_closing <= 1'b1;
            end
        end
    end

    // an insert registered after the barrier's last one was taken belongs to a younger scatter, even with the same tag
    wire         barrier_after_last = barrier_active & ~barrier_fire & (barrier_closing | (|insert_last_taken));

    always @(posedge clk) begin
        if (barrier_start) begin
            barrier_tag <= grp_tag;
        end
    end

    // insert channels
    wire [1:0]   insert_valid_any;
    wire [1:0]   insert_busy_any;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_insert
            reg          valid;
            reg  [24:0]  line;
            reg  [5:0]   tag;
            reg          last;
            reg          younger;
            reg          busy;
            reg          busy_last;
            reg          early;
            reg          counted;
            reg          blocked;
            reg          ahead;
            reg          waiting;
            reg          room;
            reg          ready;

            wire         offered = sct_ins_valid[k];
            wire         mine = tag == barrier_tag;
            wire [7:0]   index = {line[1:0], line[7:2]};
            wire         counted_now = insert_result[k] & insert_result_accept[k];
            wire         refused_now = insert_result[k] & ~insert_result_accept[k];
            wire         unblock = (rel_valid[0] & (rel_where[10:3] == index)) | (rel_valid[1] & (rel_where[21:14] == index));
            wire         early_ok = ~set_full[index];

            // the read is certain next cycle when the bank now writes another set and no other insert goes first
            wire [1:0]   own_bank = line[1:0];
            wire         bank_writes_other = bank_write_busy[own_bank] & (bank_write_set[own_bank*6 +: 6] != line[7:2]);
            wire         rival = insert_request[1-k] & (source_line[(1-k)*25 +: 2] == own_bank);
            wire         first_next = (k == 1) ? ~pair_second[0] : pair_second[0];
            wire         ahead_next = ports_enabled & insert_request[k] & waiting & room & bank_writes_other & (~rival | first_next);

            // ready for the read cycle when ahead, else for the write cycle when no count of the set is at the limit
            wire         ready_next = ahead_next | (ports_enabled & ((source_grant[k] & ~ahead & early_ok) | (counted_now & ~early)));

            assign insert_request[k] = valid & ~younger & ~busy & ~counted & ~blocked & barrier_active & mine;
            assign source_present[k] = valid;
            assign insert_ahead[k] = ahead;
            assign insert_outstanding[k] = ((valid & ~younger & mine) | busy) & ~counted & ~counted_now;
            assign insert_last_now[k] = counted_now & busy_last;
            assign insert_last_taken[k] = ready & last;
            assign source_line[k*25 +: 25] = line;
            assign sct_ins_ready[k] = ready;
            assign insert_valid_any[k] = valid | counted;
            assign insert_busy_any[k] = busy;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                    waiting <= 1'b0;
                    younger <= 1'b0;
                    busy <= 1'b0;
                    early <= 1'b0;
                    counted <= 1'b0;
                    blocked <= 1'b0;
                    ahead <= 1'b0;
                    ready <= 1'b0;
                end else begin
                    valid <= offered & ~ready;
                    waiting <= valid;
                    ahead <= ahead_next;
                    ready <= ready_next;
                    if (!valid) begin
                        younger <= barrier_after_last;
                    end else if (barrier_fire) begin
                        younger <= 1'b0;
                    end
                    if (source_grant[k]) begin
                        busy <= 1'b1;
                        early <= early_ok;
                    end else if (insert_result[k]) begin
                        busy <= 1'b0;
                    end
                    if (ready) begin
                        counted <= 1'b0;
                    end else if (counted_now & ~early) begin
                        counted <= 1'b1;
                    end
                    if (refused_now) begin
                        blocked <= 1'b1;
                    end else if (unblock) begin
                        blocked <= 1'b0;
                    end
                end
            end

            // pins registered while no offer is held
            always @(posedge clk) begin
                if (!valid) begin
                    line <= sct_ins_line[k*58 +: 25];
                    tag <= sct_ins_tag[k*6 +: 6];
                    last <= sct_ins_last[k];
                end
            end

            // the full bit is taken a cycle early to keep the ready flop's input shallow, and it is
            // still current when the bank writes, because the cycle before a write is its read
            always @(posedge clk) begin
                room <= early_ok;
            end

            // the pin register reloads before the count, so the last flag is kept from the grant
            always @(posedge clk) begin
                if (source_grant[k]) begin
                    busy_last <= last;
                end
            end

            always @(posedge clk) begin
                if (!rst) begin
                    if (insert_result[k] && early) begin
                        assert (insert_result_accept[k]) else $error("insert %0d refused after its early ready", k);
                    end
                    // Once rst_n has fallen the core may withdraw the offer, and the reset clears the read.
                    if (ahead) begin
                        assert ((source_grant[k] && early_ok) || (!valid && !$past(rst_n))) else $error("insert %0d taken ahead without its read", k);
                    end
                    if (valid && !younger && barrier_active && !barrier_last && !counted) begin
                        assert (mine) else $error("insert %0d offered for tag %0d ahead of the barrier", k, tag);
                    end
                end
            end
        end
    endgenerate

    // retire channels, head and skid registers
    wire [1:0]   retire_valid_any;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_retire
            reg          head_valid;
            reg  [24:0]  head_line;
            reg          head_busy;
            reg          spare_valid;
            reg  [24:0]  spare_line;
            reg          ready;

            wire         take = sct_ret_valid[k] & ready;
            wire [24:0]  pin_line = sct_ret_line[k*58 +: 25];
            wire         head_free = ~head_valid | head_busy;
            wire         spare_next = head_free ? spare_valid & take : spare_valid | take;

            assign retire_request[k] = head_valid & ~head_busy;
            assign source_present[k+2] = head_valid;
            assign source_line[(k+2)*25 +: 25] = head_line;
            assign sct_ret_ready[k] = ready;
            assign retire_valid_any[k] = head_valid | spare_valid;

            always @(posedge clk) begin
                if (rst) begin
                    head_valid <= 1'b0;
                    head_busy <= 1'b0;
                    spare_valid <= 1'b0;
                    ready <= 1'b0;
                end else begin
                    head_busy <= source_grant[k+2];
                    if (head_free) begin
                        head_valid <= spare_valid | take;
                    end
                    spare_valid <= spare_next;
                    ready <= ports_enabled & ~spare_next;
                end
            end

            always @(posedge clk) begin
                if (head_free) begin
                    head_line <= spare_valid ? spare_line : pin_line;
                end
                if (take & ~(head_free & ~spare_valid)) begin
                    spare_line <= pin_line;
                end
            end
        end
    endgenerate

    // compare, the cycle after a lookup read
    reg  [1:0]   compare_valid;
    reg  [1:0]   compare_owner;
    reg  [3:0]   compare_bank;
    reg  [11:0]  compare_set;
    reg  [33:0]  compare_tag;
    wire [1:0]   compare_held;

    always @(posedge clk) begin
        if (rst) begin
            compare_valid <= 2'd0;
        end else begin
            compare_valid <= look_grant;
        end
    end

    // taken every cycle from f1, and used only after a read
    always @(posedge clk) begin
        compare_owner <= {2{f1_advance}};
        compare_bank <= {f1_slot_bank1, f1_slot_bank0};
        compare_set <= {f1_slot_set1, f1_slot_set0};
        compare_tag <= {grp_slot_line[82:66], grp_slot_line[24:8]};
    end

    reg  [1:0]   f1_result_held;
    reg  [31:0]  f1_result_hold;
    reg  [1:0]   f2_result_held;
    reg  [31:0]  f2_result_hold;
    wire [1:0]   f1_slot_held;
    wire [31:0]  f1_slot_hold;
    wire [1:0]   f2_slot_held;
    wire [31:0]  f2_slot_hold;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_compare
            wire [1:0]   bank = compare_bank[k*2 +: 2];
            wire [5:0]   set = compare_set[k*6 +: 6];
            wire [16:0]  tag = compare_tag[k*17 +: 17];
            wire [7:0]   index = {bank, set};
            wire [111:0] words = way_rdata[bank*112 +: 112];
            wire [4:0]   overflow_insert_count = overflow_inserts[index*5 +: 5];
            wire         overflow_hit = overflow_insert_count != overflow_retires[index*5 +: 5];
            wire [3:0]   way_hit;

            for (w = 0; w < 4; w = w + 1) begin : g_way_hit
                wire [27:0] word = words[w*28 +: 28];
                assign way_hit[w] = word[27] & (word[26:10] == tag) & (word[9:5] != word[4:0]);
            end

            wire         hit = |way_hit;
            wire [1:0]   hit_way = way_hit[0] ? 2'd0
                                 : way_hit[1] ? 2'd1
                                 : way_hit[2] ? 2'd2
                                 : 2'd3;
            wire [4:0]   hit_inserts = words[hit_way*28+5 +: 5];
            wire         found = hit | overflow_hit;
            wire [15:0]  found_hold = found ? {bank, set, hit ? {1'b0, hit_way} : 3'd4, hit ? hit_inserts : overflow_insert_count} : 16'd0;

            assign compare_held[k] = found & ~release_hit(found_hold, rel_valid, rel_where, rel_count);

            // the result joins its group in f1 or f2, and waits there for release events
            wire         to_f1 = compare_valid[k] & ~compare_owner[k];
            wire         to_f2 = compare_valid[k] & compare_owner[k];
            wire [15:0]  f1_hold = f1_result_hold[k*16 +: 16];
            wire [15:0]  f2_hold = f2_result_hold[k*16 +: 16];

            assign f1_slot_held[k] = to_f1 ? compare_held[k] : f1_result_held[k] & ~release_hit(f1_hold, rel_valid, rel_where, rel_count);
            assign f1_slot_hold[k*16 +: 16] = to_f1 ? found_hold : f1_hold;
            assign f2_slot_held[k] = to_f2 ? compare_held[k] : f2_result_held[k] & ~release_hit(f2_hold, rel_valid, rel_where, rel_count);
            assign f2_slot_hold[k*16 +: 16] = to_f2 ? found_hold : f2_hold;

            always @(posedge clk) begin
                if (!rst && compare_valid[k]) begin
                    assert ($onehot0(way_hit));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            f1_done <= 2'd0;
            f1_result_held <= 2'd0;
            f2_result_held <= 2'd0;
            f2_valid <= 1'b0;
        end else begin
            if (f1_advance) begin
                f1_done <= 2'd0;
                f1_result_held <= 2'd0;
            end else begin
                f1_done <= f1_done | look_grant;
                f1_result_held <= f1_slot_held;
            end
            if (f2_free) begin
                f2_result_held <= f1_slot_held;
            end else begin
                f2_result_held <= f2_slot_held;
            end
            if (f2_free) begin
                f2_valid <= f1_advance;
            end
        end
    end

    // a free f2 takes the f1 results whether or not a group moves in, since an empty f2 ignores them
    always @(posedge clk) begin
        f1_result_hold <= f1_slot_hold;
        if (f2_free) begin
            f2_result_hold <= f1_slot_hold;
        end else begin
            f2_result_hold <= f2_slot_hold;
        end
    end

    // f2 group register
    wire         f2_clock;
    reg          f2_uop;
    reg  [5:0]   f2_tag;
    reg  [6:0]   f2_seq;
    reg          f2_scatter;
    reg          f2_first;
    reg          f2_last;
    reg  [15:0]  f2_mask;
    reg  [1:0]   f2_slot_valid;
    reg  [115:0] f2_slot_line;
    reg  [9:0]   f2_slot_num;
    reg  [15:0]  f2_lane_valid;
    reg  [143:0] f2_lane_ref;
    reg  [7:0]   f2_evict_mask;
    reg  [71:0]  f2_evict_ref;
    reg  [55:0]  f2_evict_seq;

    vrp_clock_gate u_f2_gate (
        .clk     (clk),
        .en      (f1_advance),
        .test_en (scan_en),
        .gclk    (f2_clock)
    );

    always @(posedge f2_clock) begin
        f2_uop <= grp_uop;
        f2_tag <= grp_tag;
        f2_seq <= grp_seq;
        f2_scatter <= grp_scatter;
        f2_first <= grp_first;
        f2_last <= grp_last;
        f2_mask <= grp_mask;
        f2_slot_valid <= grp_slot_valid;
        f2_slot_line <= grp_slot_line;
        f2_slot_num <= grp_slot_num;
        f2_lane_valid <= grp_lane_valid;
        f2_lane_ref <= grp_lane_ref;
        f2_evict_mask <= grp_evict_mask;
        f2_evict_ref <= grp_evict_ref;
        f2_evict_seq <= grp_evict_seq;
    end

    // lookup register
    wire         lk_clock;

    vrp_clock_gate u_lk_gate (
        .clk     (clk),
        .en      (f2_advance),
        .test_en (scan_en),
        .gclk    (lk_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            lk_valid <= 1'b0;
        end else if (~lk_valid | lk_ready) begin
            lk_valid <= f2_valid;
        end
    end

    always @(posedge lk_clock) begin
        lk_uop <= f2_uop;
        lk_tag <= f2_tag;
        lk_seq <= f2_seq;
        lk_scatter <= f2_scatter;
        lk_first <= f2_first;
        lk_last <= f2_last;
        lk_mask <= f2_mask;
        lk_slot_valid <= f2_slot_valid;
        lk_slot_line <= f2_slot_line;
        lk_slot_num <= f2_slot_num;
        lk_lane_valid <= f2_lane_valid;
        lk_lane_ref <= f2_lane_ref;
        lk_evict_mask <= f2_evict_mask;
        lk_evict_ref <= f2_evict_ref;
        lk_evict_seq <= f2_evict_seq;
        lk_slot_held <= f2_slot_held;
        lk_slot_hold <= f2_slot_hold;
    end

    // alias: a lookup that waits while its bank reads or writes an update to its set
    wire [5:0]   slot_write_set0 = bank_write_set[f1_slot_bank0*6 +: 6];
    wire [5:0]   slot_write_set1 = bank_write_set[f1_slot_bank1*6 +: 6];
    wire [5:0]   slot_update_set0 = bank_update_set[f1_slot_bank0*6 +: 6];
    wire [5:0]   slot_update_set1 = bank_update_set[f1_slot_bank1*6 +: 6];
    wire         alias0 = (bank_write_busy[f1_slot_bank0] & (slot_write_set0 == f1_slot_set0))
                        | (bank_update_first[f1_slot_bank0] & (slot_update_set0 == f1_slot_set0));
    wire         alias1 = (bank_write_busy[f1_slot_bank1] & (slot_write_set1 == f1_slot_set1))
                        | (bank_update_first[f1_slot_bank1] & (slot_update_set1 == f1_slot_set1));
    wire [1:0]   slot_alias = f1_need & {alias1, alias0};

    always @(posedge clk) begin
        if (rst) begin
            ev_alias <= 1'b0;
            filter_idle <= 1'b0;
        end else begin
            ev_alias <= |slot_alias;
            filter_idle <= ~(grp_valid | f2_valid | lk_valid | sweep_busy
                             | (|insert_valid_any) | (|insert_busy_any) | (|retire_valid_any) | (|bank_write_busy));
        end
    end

    always @(posedge clk) begin
        if (!rst && barrier_start) begin
            assert (!barrier_active) else $error("second barrier scatter while tag %0d is open", barrier_tag);
        end
    end

endmodule
