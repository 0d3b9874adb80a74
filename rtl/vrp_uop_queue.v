module vrp_uop_queue #(
    parameter DEPTH = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          enable_next,

    // micro-op port
    input  wire          uop_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [159:0]  uop_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           uop_ready,

    // queue head
    output wire          head_valid,
    output wire [63:0]   head_base,
    output wire [15:0]   head_mask,
    output wire [5:0]    head_tag,
    output wire          head_scatter,
    output wire [1:0]    head_width,
    output wire [1:0]    head_group,
    output wire          head_release,
    output wire [6:0]    head_seq,
    input  wire          pop,

    output wire          ev_uop,
    output wire          idle
);

    localparam ENTRY_BITS = 64 + 16 + 6 + 1 + 2 + 2 + 1 + 7;
    localparam COUNT_BITS = DEPTH < 8 ? 3 : DEPTH < 16 ? 4 : 5;

    integer n;

    // pin register; bits 159:92 are reserved
    reg         in_valid;
    reg  [91:0] in_uop;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= uop_valid & uop_ready;
        end
        if (uop_valid && uop_ready) begin
            in_uop <= uop_data[91:0];
        end
    end

    // mask bits 15:8 do not exist for 64-bit indices
    wire [1:0]  in_width = in_uop[88:87];
    wire [15:0] in_mask = in_width == 2'd3 ? {8'd0, in_uop[71:64]} : in_uop[79:64];

    // order numbers
    reg  [6:0]  next_seq;

    always @(posedge clk) begin
        if (rst) begin
            next_seq <= 7'd0;
        end else if (in_valid) begin
            next_seq <= next_seq + 7'd1;
        end
    end

    wire [ENTRY_BITS-1:0] in_entry = {in_uop[63:0], in_mask, in_uop[85:80], in_uop[86],
                                      in_width, in_uop[90:89], in_uop[91], next_seq};

    // shift queue, head in entry 0
    reg  [ENTRY_BITS-1:0] entry [0:DEPTH-1];
    reg  [COUNT_BITS-1:0] count;

    wire [COUNT_BITS-1:0] count_after_pop = count - {{(COUNT_BITS-1){1'b0}}, pop};
    wire [COUNT_BITS-1:0] count_next = count_after_pop + {{(COUNT_BITS-1){1'b0}}, in_valid};

    always @(posedge clk) begin
        for (n = 0; n < DEPTH; n = n + 1) begin
            if (in_valid && count_after_pop == n[COUNT_BITS-1:0]) begin
                entry[n] <= in_entry;
            end else if (pop && n < DEPTH - 1) begin
                entry[n] <= entry[n+1];
            end
        end
    end

    // A micro-op taken at this edge still sits in the pin register for a cycle, so
    // ready leaves room for one more beyond the queue.
    always @(posedge clk) begin
        if (rst) begin
            count <= {COUNT_BITS{1'b0}};
            uop_ready <= 1'b0;
        end else begin
            count <= count_next;
            uop_ready <= enable_next & (count_next <= DEPTH - 2);
        end
    end

    assign head_valid = count != {COUNT_BITS{1'b0}};
    assign {head_base, head_mask, head_tag, head_scatter, head_width, head_group,
            head_release, head_seq} = entry[0];

    assign ev_uop = in_valid;
    assign idle = ~head_valid & ~in_valid;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!pop || head_valid);
            assert (!in_valid || count_after_pop < DEPTH);
        end
    end

endmodule
