module vrp_agu #(
    parameter LANES = 16
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    // x1 stage
    input  wire                   x1_valid,
    input  wire [(LANES > 8 ? 512 + (LANES - 8) * 32 : LANES * 64)-1:0] x1_index,
    input  wire [63:0]            x1_base,
    input  wire [LANES-1:0]       x1_lane_valid,
    input  wire [15:0]            x1_mask,
    input  wire [5:0]             x1_tag,
    input  wire [6:0]             x1_seq,
    input  wire                   x1_scatter,
    input  wire                   x1_half,
    input  wire                   x1_first,
    input  wire                   x1_last,
    output wire                   a1_ready,

    // a1 stage
    output reg                    a1_valid,
    output reg  [LANES*58-1:0]    a1_line,
    output reg  [LANES-1:0]       a1_lane_valid,
    output reg  [15:0]            a1_mask,
    output reg  [5:0]             a1_tag,
    output reg  [6:0]             a1_seq,
    output reg                    a1_scatter,
    output reg                    a1_half,
    output reg                    a1_first,
    output reg                    a1_last,
    input  wire                   a1_take,

    output reg  [4:0]             ev_elements,
    output wire                   idle
);

    localparam STATE_BITS = LANES * 58 + LANES + 16 + 6 + 7 + 4;

    genvar i;
    integer n;

    // line addresses
    wire [LANES*58-1:0] line;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            wire [63:0] index;
            wire        carry;
            if (i < 8) begin : g_wide
                assign index = x1_index[i*64 +: 64];
            end else begin : g_narrow
                assign index = {32'd0, x1_index[512+(i-8)*32 +: 32]};
            end
            assign carry = {1'b0, x1_base[5:0]} + {1'b0, index[5:0]} > 7'd63;
            assign line[i*58 +: 58] = x1_base[63:6] + index[63:6] + {57'd0, carry};
        end
    endgenerate

    wire [STATE_BITS-1:0] result = {line, x1_lane_valid, x1_mask, x1_tag, x1_seq,
                                    x1_scatter, x1_half, x1_first, x1_last};

    // skid register, so that the ready towards x1 is a flop
    reg                   skid_valid;
    reg  [STATE_BITS-1:0] skid;

    wire move = x1_valid & ~skid_valid;
    wire main_free = ~a1_valid | a1_take;
    wire main_load = main_free & (skid_valid | move);
    wire skid_load = ~main_free & move;

    assign a1_ready = ~skid_valid;
    assign idle = ~a1_valid & ~skid_valid;

    reg [4:0] element_count;

    always @* begin
        element_count = 5'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            element_count = element_count + {4'd0, x1_lane_valid[n]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            a1_valid <= 1'b0;
            skid_valid <= 1'b0;
            ev_elements <= 5'd0;
        end else begin
            if (main_free) begin
                a1_valid <= skid_valid | move;
                skid_valid <= 1'b0;
            end else if (move) begin
                skid_valid <= 1'b1;
            end
            ev_elements <= move ? element_count : 5'd0;
        end
    end

    wire main_clock;
    wire skid_clock;

    vrp_clock_gate u_main_gate (
        .clk     (clk),
        .en      (main_load),
        .test_en (scan_en),
        .gclk    (main_clock)
    );

    vrp_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load),
        .test_en (scan_en),
        .gclk    (skid_clock)
    );

    always @(posedge main_clock) begin
        {a1_line, a1_lane_valid, a1_mask, a1_tag, a1_seq,
         a1_scatter, a1_half, a1_first, a1_last} <= skid_valid ? skid : result;
    end

    always @(posedge skid_clock) begin
        skid <= result;
    end

endmodule
