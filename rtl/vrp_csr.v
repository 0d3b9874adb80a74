module vrp_csr #(
    parameter LANES = 16
) (
    input  wire          lite_clk,
    input  wire          lite_rst,
    input  wire          clk,
    input  wire          rst,

    // axi4-lite slave
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    output reg  [1:0]    axi_bresp,
    output reg           axi_bvalid,
    input  wire          axi_bready,
    input  wire [11:0]   axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          axi_arvalid,
    output wire          axi_arready,
    output reg  [31:0]   axi_rdata,
    output reg  [1:0]    axi_rresp,
    output reg           axi_rvalid,
    input  wire          axi_rready,

    // core status
    input  wire          core_ready,
    input  wire          core_empty,

    // counter events
    input  wire          ev_uop,
    input  wire [4:0]    ev_elements,
    input  wire [1:0]    ev_requests,
    input  wire [4:0]    ev_coalesced,
    input  wire [1:0]    ev_held,
    input  wire [1:0]    ev_fill_drops,
    input  wire          ev_credit_stall,
    input  wire          ev_alias,

    // configuration copy for the miss table
    output reg           cfg_load,
    output reg  [4:0]    cfg_credits0,
    output reg  [4:0]    cfg_credits1
);

    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;

    integer n;

    // core domain

    // events registered at the counters
    reg          uop_event;
    reg  [4:0]   elements_event;
    reg  [1:0]   requests_event;
    reg  [4:0]   coalesced_event;
    reg  [1:0]   held_event;
    reg  [1:0]   fill_drops_event;
    reg          credit_stall_event;
    reg          alias_event;

    always @(posedge clk) begin
        if (rst) begin
            uop_event <= 1'b0;
            elements_event <= 5'd0;
            requests_event <= 2'd0;
            coalesced_event <= 5'd0;
            held_event <= 2'd0;
            fill_drops_event <= 2'd0;
            credit_stall_event <= 1'b0;
            alias_event <= 1'b0;
        end else begin
            uop_event <= ev_uop;
            elements_event <= ev_elements;
            requests_event <= ev_requests;
            coalesced_event <= ev_coalesced;
            held_event <= ev_held;
            fill_drops_event <= ev_fill_drops;
            credit_stall_event <= ev_credit_stall;
            alias_event <= ev_alias;
        end
    end

    // counters in register order, 0x100 to 0x11c
    wire [39:0] increment = {4'd0, alias_event, 4'd0, credit_stall_event, 3'd0, fill_drops_event,
                             3'd0, held_event, coalesced_event, 3'd0, requests_event, elements_event,
                             4'd0, uop_event};

    reg  [255:0] counter;

    always @(posedge clk) begin
        for (n = 0; n < 8; n = n + 1) begin
            if (rst) begin
                counter[n*32 +: 32] <= 32'd0;
            end else begin
                counter[n*32 +: 32] <= counter[n*32 +: 32] + {27'd0, increment[n*5 +: 5]};
            end
        end
    end

    // snapshot of the counter that the lite side selects
    reg  [2:0]   select;
    reg  [31:0]  snapshot;

    always @(posedge clk) begin
        if (rst) begin
            snapshot <= 32'd0;
        end else begin
            snapshot <= counter[select*32 +: 32];
        end
    end

    // status and configuration copy
    reg          in_reset;
    reg          empty;
    reg          ready_seen;
    reg          apply_ack;
    reg          apply_request;
    reg  [4:0]   credits0;
    reg  [4:0]   credits1;

    wire         reset_copy = core_ready & ~ready_seen;
    wire         apply_copy = core_ready & apply_request & ~apply_ack & empty;

    function [4:0] credit_count;
        input [4:0] field;
        begin
            credit_count = (field == 5'd0 || field > 5'd16) ? 5'd16 : field;
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            in_reset <= 1'b1;
            empty <= 1'b0;
            ready_seen <= 1'b0;
            apply_ack <= 1'b0;
            cfg_load <= 1'b0;
            cfg_credits0 <= 5'd8;
            cfg_credits1 <= 5'd8;
        end else begin
            in_reset <= ~core_ready;
            empty <= core_empty;
            ready_seen <= core_ready;
            apply_ack <= apply_request & (apply_ack | apply_copy);
            cfg_load <= reset_copy | apply_copy;
            if (reset_copy || apply_copy) begin
                cfg_credits0 <= credit_count(credits0);
                cfg_credits1 <= credit_count(credits1);
            end
        end
    end

    // lite domain

    // A new apply waits while the core still acknowledges the one before.
    reg          apply_wanted;
    wire         apply_pending = apply_wanted | apply_request;

    // write channel
    reg          aw_held;
    reg          w_held;
    reg  [9:0]   write_word;
    reg  [4:0]   write_low;
    reg  [4:0]   write_high;
    reg  [1:0]   write_strobe;

    // The readies are masked by the reset after their flops, so that the slave takes
    // an access in the first cycle after its reset.
    reg          aw_open;
    reg          w_open;
    reg          ar_open;

    assign axi_awready = aw_open & ~lite_rst;
    assign axi_wready = w_open & ~lite_rst;
    assign axi_arready = ar_open & ~lite_rst;

    wire aw_take = axi_awvalid & axi_awready;
    wire w_take = axi_wvalid & axi_wready;
    wire write_now = aw_held & w_held & ~axi_bvalid;

    wire write_credits = write_word == 10'h002;
    wire write_control = write_word == 10'h003;
    wire write_known = write_word <= 10'h004 | write_word[9:3] == 7'h08;

    wire aw_held_next = (aw_held | aw_take) & ~write_now;
    wire w_held_next = (w_held | w_take) & ~write_now;
    wire bvalid_next = write_now | (axi_bvalid & ~axi_bready);

    always @(posedge lite_clk) begin
        if (aw_take) begin
            write_word <= axi_awaddr[11:2];
        end
        if (w_take) begin
            write_low <= axi_wdata[4:0];
            write_high <= axi_wdata[12:8];
            write_strobe <= axi_wstrb[1:0];
        end
    end

    always @(posedge lite_clk) begin
        if (lite_rst) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            aw_open <= 1'b1;
            w_open <= 1'b1;
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
            credits0 <= 5'd8;
            credits1 <= 5'd8;
            apply_wanted <= 1'b0;
            apply_request <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            aw_open <= ~aw_held_next & ~bvalid_next;
            w_open <= ~w_held_next & ~bvalid_next;
            axi_bvalid <= bvalid_next;
            if (write_now) begin
                axi_bresp <= write_known ? OKAY : SLVERR;
            end
            if (write_now && write_credits && write_strobe[0]) begin
                credits0 <= write_low;
            end
            if (write_now && write_credits && write_strobe[1]) begin
                credits1 <= write_high;
            end
            if (write_now && write_control && write_strobe[0] && write_low[0]) begin
                apply_wanted <= 1'b1;
            end else if (apply_wanted && !apply_request && !apply_ack) begin
                apply_wanted <= 1'b0;
            end
            if (apply_wanted && !apply_request && !apply_ack) begin
                apply_request <= 1'b1;
            end else if (apply_ack) begin
                apply_request <= 1'b0;
            end
        end
    end

    // read channel; a counter read waits one more lite cycle for the core's snapshot
    reg          read_busy;
    reg          read_wait;
    reg  [9:0]   read_word;

    wire ar_take = axi_arvalid & axi_arready;
    wire read_counter = read_word[9:3] == 7'h08;
    wire read_now = read_busy & ~read_wait & ~axi_rvalid;
    wire r_done = axi_rvalid & axi_rready;
    wire read_busy_next = (read_busy | ar_take) & ~r_done;

    reg  [31:0]  read_value;
    reg          read_known;

    always @* begin
        read_known = 1'b1;
        read_value = 32'd0;
        if (read_counter) begin
            read_value = snapshot;
        end else begin
            case (read_word)
                10'h000: read_value = 32'h5652_5001;
                10'h001: read_value = {8'd0, 16'd256, LANES[7:0]};
                10'h002: read_value = {19'd0, credits1, 3'd0, credits0};
                10'h003: read_value = {31'd0, apply_pending};
                10'h004: read_value = {29'd0, apply_pending, empty & ~in_reset, in_reset};
                default: read_known = 1'b0;
            endcase
        end
    end

    always @(posedge lite_clk) begin
        if (ar_take) begin
            read_word <= axi_araddr[11:2];
            select <= axi_araddr[4:2];
        end
        if (read_now) begin
            axi_rdata <= read_value;
        end
    end

    always @(posedge lite_clk) begin
        if (lite_rst) begin
            read_busy <= 1'b0;
            read_wait <= 1'b0;
            ar_open <= 1'b1;
            axi_rvalid <= 1'b0;
            axi_rresp <= OKAY;
        end else begin
            read_busy <= read_busy_next;
            read_wait <= ar_take & axi_araddr[11:5] == 7'h08;
            ar_open <= ~read_busy_next;
            if (read_now) begin
                axi_rvalid <= 1'b1;
                axi_rresp <= read_known ? OKAY : SLVERR;
            end else if (r_done) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    always @(posedge lite_clk) begin
        if (!lite_rst) begin
            assert (!(aw_take && aw_held));
            assert (!(w_take && w_held));
            assert (!(ar_take && read_busy));
        end
    end

endmodule
