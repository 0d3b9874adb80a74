module vrp_complete (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // element map writes from the miss table
    input  wire          map_valid,
    input  wire [5:0]    map_tag,
    input  wire [6:0]    map_seq,
    input  wire [15:0]   map_mask,
    input  wire          map_last,
    input  wire [15:0]   map_lane_valid,
    input  wire [127:0]  map_lane_id,

    // entry state from the miss table
    input  wire [255:0]  entry_filled,
    input  wire [255:0]  entry_held,
    output reg           done_valid,
    output reg  [6:0]    done_seq,

    // completion port
    output reg           cmp_valid,
    output reg  [5:0]    cmp_tag,
    output reg  [15:0]   cmp_mask,
    input  wire          cmp_ready,
    output reg           cmp_empty
);

    integer i;

    // map memories, four elements each
    wire [255:0] map_row;
    reg          fetch_valid;
    reg  [5:0]   fetch_tag;
    reg  [6:0]   fetch_seq;
    reg  [15:0]  fetch_mask;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : map
            wire [63:0] write_data;
            wire [63:0] write_mask;
            genvar lane;
            for (lane = 0; lane < 4; lane = lane + 1) begin : field
                assign write_data[16 * lane +: 16] = {7'd0, 1'b1, map_lane_id[8 * (4 * bank + lane) +: 8]};
                assign write_mask[16 * lane +: 16] = {16{map_lane_valid[4 * bank + lane]}};
            end
            vrp_rf_64x64 u_row (
                .clk           (clk),
                .test_en       (scan_en),
                .write_enable  (map_valid & |map_lane_valid[4 * bank +: 4]),
                .write_address (map_tag),
                .write_data    (write_data),
                .write_mask    (write_mask),
                .read_enable   (fetch_valid),
                .read_address  (fetch_tag),
                .read_data     (map_row[64 * bank +: 64])
            );
        end
    endgenerate

    // micro-ops in order, queued by their last group
    reg  [28:0]  queue [0:63];
    reg  [5:0]   queue_write;
    reg  [5:0]   queue_read;
    reg  [6:0]   queue_count;
    wire         queue_clk;
    wire         enqueue = map_valid & map_last;

    vrp_clock_gate u_queue_gate (
        .clk     (clk),
        .en      (enqueue),
        .test_en (scan_en),
        .gclk    (queue_clk)
    );

    always @(posedge queue_clk) begin
        queue[queue_write] <= {map_tag, map_seq, map_mask};
    end

    // rows fetched or held, at most four
    reg  [2:0]   rows_reserved;
    wire         fetch = (queue_count != 7'd0) & (rows_reserved != 3'd4);
    wire [28:0]  queue_head = queue[queue_read];
    reg          read_valid;
    reg  [5:0]   read_tag;
    reg  [6:0]   read_seq;
    reg  [15:0]  read_mask;

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            fetch_valid <= fetch;
            read_valid <= fetch_valid;
        end
        if (fetch) begin
            fetch_tag <= queue_head[28:23];
            fetch_seq <= queue_head[22:16];
            fetch_mask <= queue_head[15:0];
        end
        read_tag <= fetch_tag;
        read_seq <= fetch_seq;
        read_mask <= fetch_mask;
    end

    // row buffer
    wire [511:0] row_id;
    wire [63:0]  row_mapped;
    wire [23:0]  row_tag;
    wire [27:0]  row_seq;
    reg  [15:0]  row_left [0:3];
    reg  [3:0]   row_full;
    reg  [1:0]   row_write;
    reg  [1:0]   row_read;
    wire [3:0]   row_clk;
    reg  [127:0] arriving_id;
    reg  [15:0]  arriving_mapped;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            arriving_id[8 * i +: 8] = map_row[16 * i +: 8];
            arriving_mapped[i] = map_row[16 * i + 8];
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : row
            localparam [1:0] ENTRY = slot;

            vrp_clock_gate u_gate (
                .clk     (clk),
                .en      (read_valid && row_write == ENTRY),
                .test_en (scan_en),
                .gclk    (row_clk[slot])
            );

            reg [127:0] id;
            reg [15:0]  mapped;
            reg [5:0]   tag;
            reg [6:0]   seq;

            always @(posedge row_clk[slot]) begin
                id <= arriving_id;
                mapped <= arriving_mapped;
                tag <= read_tag;
                seq <= read_seq;
            end

            assign row_id[128 * slot +: 128] = id;
            assign row_mapped[16 * slot +: 16] = mapped;
            assign row_tag[6 * slot +: 6] = tag;
            assign row_seq[7 * slot +: 7] = seq;
        end
    endgenerate

    // head micro-op
    wire [127:0] head_id = row_id[128 * row_read +: 128];
    wire [5:0]   head_tag = row_tag[6 * row_read +: 6];
    wire [6:0]   head_seq = row_seq[7 * row_read +: 7];
    wire [15:0]  head_mapped = row_mapped[16 * row_read +: 16];
    wire [15:0]  head_left = row_left[row_read];
    wire         head_full = row_full[row_read];
    reg  [15:0]  element_ready;

    always @* begin
        for (i = 0; i < 16; i = i + 1)
            element_ready[i] = entry_filled[head_id[8 * i +: 8]] & ~entry_held[head_id[8 * i +: 8]];
    end

    reg          skid_valid;
    reg  [5:0]   skid_tag;
    reg  [15:0]  skid_mask;
    reg          skid_last;
    reg  [6:0]   skid_seq;
    reg          cmp_last;
    reg  [6:0]   cmp_seq;

    wire [15:0]  beat_mask = head_left & element_ready;
    wire [15:0]  beat_left = head_left & ~element_ready;
    wire         beat_last = ~|beat_left;
    wire         beat = head_full & ~skid_valid & (|beat_mask | beat_last);
    wire         retire = beat & beat_last;

    always @(posedge clk) begin
        if (rst) begin
            row_full <= 4'd0;
            row_write <= 2'd0;
            row_read <= 2'd0;
            rows_reserved <= 3'd0;
            queue_write <= 6'd0;
            queue_read <= 6'd0;
            queue_count <= 7'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (read_valid && row_write == i[1:0])
                    row_full[i] <= 1'b1;
                else if (retire && row_read == i[1:0])
                    row_full[i] <= 1'b0;
            end
            if (read_valid)
                row_write <= row_write + 2'd1;
            if (retire)
                row_read <= row_read + 2'd1;
            rows_reserved <= rows_reserved + {2'd0, fetch} - {2'd0, retire};
            if (enqueue)
                queue_write <= queue_write + 6'd1;
            if (fetch)
                queue_read <= queue_read + 6'd1;
            queue_count <= queue_count + {6'd0, enqueue} - {6'd0, fetch};
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (read_valid && row_write == i[1:0])
                row_left[i] <= read_mask;
            else if (beat && row_read == i[1:0])
                row_left[i] <= beat_left;
        end
    end

    // output register with a skid entry
    wire         taken = cmp_valid & cmp_ready;

    always @(posedge clk) begin
        if (rst) begin
            cmp_valid <= 1'b0;
            skid_valid <= 1'b0;
            done_valid <= 1'b0;
            cmp_empty <= 1'b0;
        end else begin
            if (!cmp_valid || cmp_ready) begin
                cmp_valid <= skid_valid | beat;
                skid_valid <= 1'b0;
            end else if (beat) begin
                skid_valid <= 1'b1;
            end
            done_valid <= taken & cmp_last;
            cmp_empty <= (queue_count == 7'd0) & (rows_reserved == 3'd0) & ~cmp_valid & ~skid_valid & ~enqueue;
        end
        if (rst) begin
            cmp_tag <= 6'd0;
            cmp_mask <= 16'd0;
        end else if (!cmp_valid || cmp_ready) begin
            if (skid_valid) begin
                cmp_tag <= skid_tag;
                cmp_mask <= skid_mask;
            end else if (beat) begin
                cmp_tag <= head_tag;
                cmp_mask <= beat_mask;
            end
        end
        if (!cmp_valid || cmp_ready) begin
            if (skid_valid) begin
                cmp_last <= skid_last;
                cmp_seq <= skid_seq;
            end else begin
                cmp_last <= beat_last;
                cmp_seq <= head_seq;
            end
        end
        if (beat) begin
            skid_tag <= head_tag;
            skid_mask <= beat_mask;
            skid_last <= beat_last;
            skid_seq <= head_seq;
        end
        done_seq <= cmp_seq;
    end

    // invariants
    reg  [6:0]   done_expected;
    reg          done_seen;

    always @(posedge clk) begin
        if (rst) begin
            done_seen <= 1'b0;
        end else if (done_valid) begin
            done_seen <= 1'b1;
            done_expected <= done_seq + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(enqueue && queue_count == 7'd64)) else $error("micro-op queue overflow");
            assert (!head_full || (head_left & ~head_mapped) == 16'd0) else $error("active element of tag %0d not in the element map", head_tag);
            assert (!(done_valid && done_seen) || done_seq == done_expected) else $error("micro-op %0d done out of order", done_seq);
            assert (!(read_valid && row_full[row_write])) else $error("row buffer overrun");
        end
    end

endmodule
