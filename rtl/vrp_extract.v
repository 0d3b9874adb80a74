module vrp_extract #(
    parameter LANES = 16
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    // head of the micro-op queue
    input  wire                   uop_head_valid,
    input  wire [63:0]            uop_head_base,
    input  wire [15:0]            uop_head_mask,
    input  wire [5:0]             uop_head_tag,
    input  wire                   uop_head_scatter,
    input  wire [1:0]             uop_head_width,
    input  wire [1:0]             uop_head_group,
    input  wire                   uop_head_release,
    input  wire [6:0]             uop_head_seq,
    output wire                   uop_pop,

    // head of the index buffer
    input  wire                   line_head_valid,
    input  wire [511:0]           line_head,
    output wire                   line_release,

    // x1 stage
    output reg                    x1_valid,
    output reg  [(LANES > 8 ? 512 + (LANES - 8) * 32 : LANES * 64)-1:0] x1_index,
    output reg  [63:0]            x1_base,
    output reg  [LANES-1:0]       x1_lane_valid,
    output reg  [15:0]            x1_mask,
    output reg  [5:0]             x1_tag,
    output reg  [6:0]             x1_seq,
    output reg                    x1_scatter,
    output reg                    x1_half,
    output reg                    x1_first,
    output reg                    x1_last,
    input  wire                   a1_ready,

    output wire                   idle
);

    localparam INDEX_BITS = LANES > 8 ? 512 + (LANES - 8) * 32 : LANES * 64;
    localparam HALVES = 16 / LANES;

    genvar i;
    genvar h;
    genvar g;

    // with eight lanes a micro-op takes one beat for each half that has elements
    reg  high_pending;
    wire has_low = |uop_head_mask[7:0];
    wire has_high = |uop_head_mask[15:8];
    wire beat_half = HALVES > 1 ? high_pending | (~has_low & has_high) : 1'b0;
    wire beat_last = HALVES > 1 ? beat_half | ~has_high : 1'b1;
    wire beat_first = ~high_pending;

    wire x1_free = ~x1_valid | a1_ready;
    wire issue = x1_free & uop_head_valid & line_head_valid;

    assign uop_pop = issue & beat_last;
    assign line_release = issue & beat_last & uop_head_release;
    assign idle = ~x1_valid;

    always @(posedge clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            high_pending <= 1'b0;
        end else begin
            x1_valid <= issue | (x1_valid & ~a1_ready);
            if (issue) begin
                high_pending <= ~beat_last;
            end
        end
    end

    // element e reads index 16*group+e of the line at its width
    wire [INDEX_BITS-1:0] index;
    wire [LANES-1:0]      lane_valid;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            wire [HALVES*4*8-1:0]  byte_option;
            wire [HALVES*2*16-1:0] half_option;
            wire [HALVES*32-1:0]   word_option;
            wire [31:0]            word_selected;
            wire [7:0]             byte_selected;
            wire [15:0]            short_selected;

            for (h = 0; h < HALVES; h = h + 1) begin : g_half
                for (g = 0; g < 4; g = g + 1) begin : g_byte
                    assign byte_option[(h*4+g)*8 +: 8] = line_head[(16*g+h*LANES+i)*8 +: 8];
                end
                for (g = 0; g < 2; g = g + 1) begin : g_short
                    assign half_option[(h*2+g)*16 +: 16] = line_head[(16*g+h*LANES+i)*16 +: 16];
                end
                assign word_option[h*32 +: 32] = line_head[(h*LANES+i)*32 +: 32];
            end

            if (HALVES > 1) begin : g_pick_two
                assign byte_selected = byte_option[{beat_half, uop_head_group}*8 +: 8];
                assign short_selected = half_option[{beat_half, uop_head_group[0]}*16 +: 16];
                assign word_selected = word_option[beat_half*32 +: 32];
            end else begin : g_pick_one
                assign byte_selected = byte_option[uop_head_group*8 +: 8];
                assign short_selected = half_option[uop_head_group[0]*16 +: 16];
                assign word_selected = word_option;
            end

            // lanes 8 to 15 never carry a 64-bit index
            if (i < 8) begin : g_wide
                assign index[i*64 +: 64] = uop_head_width == 2'd0 ? {56'd0, byte_selected}
                                         : uop_head_width == 2'd1 ? {48'd0, short_selected}
                                         : uop_head_width == 2'd2 ? {32'd0, word_selected}
                                         : line_head[i*64 +: 64];
            end else begin : g_narrow
                assign index[512+(i-8)*32 +: 32] = uop_head_width == 2'd0 ? {24'd0, byte_selected}
                                                 : uop_head_width == 2'd1 ? {16'd0, short_selected}
                                                 : word_selected;
            end

            if (HALVES > 1) begin : g_two
                assign lane_valid[i] = beat_half ? uop_head_mask[LANES+i] : uop_head_mask[i];
            end else begin : g_one
                assign lane_valid[i] = uop_head_mask[i];
            end
        end
    endgenerate

    // x1 register
    wire x1_clock;

    vrp_clock_gate u_x1_gate (
        .clk     (clk),
        .en      (issue),
        .test_en (scan_en),
        .gclk    (x1_clock)
    );

    always @(posedge x1_clock) begin
        x1_index <= index;
        x1_base <= uop_head_base;
        x1_lane_valid <= lane_valid;
        x1_mask <= uop_head_mask;
        x1_tag <= uop_head_tag;
        x1_seq <= uop_head_seq;
        x1_scatter <= uop_head_scatter;
        x1_half <= beat_half;
        x1_first <= beat_first;
        x1_last <= beat_last;
    end

endmodule
