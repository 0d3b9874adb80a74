module vrp_sram_64x256 (
    input  wire         clk,
    input  wire         test_en,
    input  wire         clock_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    wire ram_clk;

    // clock_enable is ce or a superset of it
    vrp_sram_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (clock_enable),
        .test_en (test_en),
        .gclk    (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
