module vrp_idx_buffer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          enable_next,

    // index line port
    input  wire          idx_valid,
    input  wire [511:0]  idx_data,
    output reg           idx_ready,

    // head line, read by the micro-ops
    output reg           head_valid,
    output reg  [511:0]  head_line,
    input  wire          line_release
);

    integer n;

    // Lines are numbered in arrival order modulo 256. Line x sits in bank pair x[0] at
    // address x[6:1], its low half in the _lo SRAM and its high half in the _hi SRAM.
    reg  [7:0]   arrive_count;
    reg          in_valid;
    reg  [7:0]   in_number;
    reg  [511:0] in_line;
    reg  [7:0]   head_next;
    reg  [7:0]   read_number;
    reg  [1:0]   out_valid;
    reg  [1:0]   hold_valid;
    reg  [15:0]  hold_number;
    reg  [11:0]  hold_address;
    reg  [511:0] hold_line0;
    reg  [511:0] hold_line1;

    wire [511:0] pair_data0;
    wire [511:0] pair_data1;

    // input register
    wire accept = idx_valid & idx_ready;
    wire in_clock;

    vrp_clock_gate u_in_gate (
        .clk     (clk),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (in_clock)
    );

    always @(posedge in_clock) begin
        in_line <= idx_data;
    end

    // The head takes the next line from its pair's read data, or straight from the
    // input register when that line has not been written yet.
    wire head_free = ~head_valid | line_release;
    wire next_pair = head_next[0];
    wire from_pair = out_valid[next_pair];
    wire from_input = in_valid & (in_number == head_next) & ~from_pair;
    wire head_load = head_free & (from_pair | from_input);
    wire forward = head_load & from_input;

    wire head_clock;

    vrp_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_clock)
    );

    always @(posedge head_clock) begin
        if (from_pair) begin
            head_line <= next_pair ? pair_data1 : pair_data0;
        end else begin
            head_line <= in_line;
        end
    end

    // each pair's read data holds the next line of its parity
    wire read_pair = read_number[0];
    wire read_arrived = read_number != arrive_count;
    wire read_in_input = in_valid & (in_number == read_number);
    wire read_in_hold = hold_valid[read_pair] & (hold_number[read_pair*8 +: 8] == read_number);
    wire read_fire = ~out_valid[read_pair] & read_arrived & ~read_in_input & ~read_in_hold;
    wire [1:0] read_enable = {read_fire & read_pair, read_fire & ~read_pair};

    // A read takes the pair first, and the line then waits one cycle in the pair's
    // write register.
    wire [1:0] in_for_pair = {in_valid & in_number[0], in_valid & ~in_number[0]};
    wire [1:0] to_hold = in_for_pair & read_enable;
    wire [1:0] write_enable = hold_valid | (in_for_pair & ~read_enable);

    wire hold_clock0;
    wire hold_clock1;

    vrp_clock_gate u_hold_gate0 (
        .clk     (clk),
        .en      (to_hold[0]),
        .test_en (scan_en),
        .gclk    (hold_clock0)
    );

    vrp_clock_gate u_hold_gate1 (
        .clk     (clk),
        .en      (to_hold[1]),
        .test_en (scan_en),
        .gclk    (hold_clock1)
    );

    always @(posedge hold_clock0) begin
        hold_line0 <= in_line;
    end

    always @(posedge hold_clock1) begin
        hold_line1 <= in_line;
    end

    always @(posedge clk) begin
        for (n = 0; n < 2; n = n + 1) begin
            if (to_hold[n]) begin
                hold_number[n*8 +: 8] <= in_number;
                hold_address[n*6 +: 6] <= in_number[6:1];
            end
        end
    end

    // bank pairs
    wire [5:0]   address0 = read_enable[0] ? read_number[6:1]
                          : hold_valid[0] ? hold_address[5:0] : in_number[6:1];
    wire [5:0]   address1 = read_enable[1] ? read_number[6:1]
                          : hold_valid[1] ? hold_address[11:6] : in_number[6:1];
    wire [511:0] write_data0 = hold_valid[0] ? hold_line0 : in_line;
    wire [511:0] write_data1 = hold_valid[1] ? hold_line1 : in_line;

    // Each pair's clock gate takes a superset of its access from flops alone, since the
    // exact enable leaves too little of the cycle for the gate's setup. A read needs the
    // pair's output free, the pair at the read number and a line not yet read.
    wire [1:0]   read_may = {~out_valid[1] & read_number[0], ~out_valid[0] & ~read_number[0]} & {2{read_arrived}};
    wire [1:0]   clock_enable = hold_valid | in_for_pair | read_may;

    vrp_sram_64x256 u_bank0_lo (
        .clk          (clk),
        .test_en      (scan_en),
        .clock_enable (clock_enable[0]),
        .ce           (read_enable[0] | write_enable[0]),
        .we           (write_enable[0]),
        .addr         (address0),
        .wdata        (write_data0[255:0]),
        .rdata        (pair_data0[255:0])
    );

    vrp_sram_64x256 u_bank0_hi (
        .clk          (clk),
        .test_en      (scan_en),
        .clock_enable (clock_enable[0]),
        .ce           (read_enable[0] | write_enable[0]),
        .we           (write_enable[0]),
        .addr         (address0),
        .wdata        (write_data0[511:256]),
        .rdata        (pair_data0[511:256])
    );

    vrp_sram_64x256 u_bank1_lo (
        .clk          (clk),
        .test_en      (scan_en),
        .clock_enable (clock_enable[1]),
        .ce           (read_enable[1] | write_enable[1]),
        .we           (write_enable[1]),
        .addr         (address1),
        .wdata        (write_data1[255:0]),
        .rdata        (pair_data1[255:0])
    );

    vrp_sram_64x256 u_bank1_hi (
        .clk          (clk),
        .test_en      (scan_en),
        .clock_enable (clock_enable[1]),
        .ce           (read_enable[1] | write_enable[1]),
        .we           (write_enable[1]),
        .addr         (address1),
        .wdata        (write_data1[511:256]),
        .rdata        (pair_data1[511:256])
    );

    // control
    wire [7:0] read_number_next = read_number + {7'd0, read_fire | forward};
    wire [7:0] waiting = arrive_count - read_number_next;

    always @(posedge clk) begin
        if (rst) begin
            arrive_count <= 8'd0;
            in_valid <= 1'b0;
            head_valid <= 1'b0;
            head_next <= 8'd0;
            read_number <= 8'd0;
            out_valid <= 2'b00;
            hold_valid <= 2'b00;
            idx_ready <= 1'b0;
        end else begin
            in_valid <= accept;
            if (accept) begin
                arrive_count <= arrive_count + 8'd1;
                in_number <= arrive_count;
            end
            head_valid <= head_load | (head_valid & ~line_release);
            if (head_load) begin
                head_next <= head_next + 8'd1;
            end
            read_number <= read_number_next;
            for (n = 0; n < 2; n = n + 1) begin
                if (read_enable[n]) begin
                    out_valid[n] <= 1'b1;
                end else if (head_load && from_pair && next_pair == n[0]) begin
                    out_valid[n] <= 1'b0;
                end
            end
            hold_valid <= to_hold;
            // A line taken at the next edge gets number arrive_count + 1 at most, and
            // its slot must have been read by then.
            idx_ready <= enable_next & (waiting <= 8'd126);
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!line_release || head_valid);
            assert ((hold_valid & read_enable) == 2'b00);
            assert ((hold_valid & in_for_pair) == 2'b00);
            assert (((read_enable | write_enable) & ~clock_enable) == 2'b00);
            assert (arrive_count - read_number <= 8'd128);
            assert (read_number - head_next <= 8'd2);
        end
    end

endmodule
