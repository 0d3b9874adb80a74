module vrp_sram_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    // An SRAM clock pin is a 25 fF load, so this gate is sized to drive it alone within
    // the clock slew limits. The clock-tree script places it beside the pin.
    ICGx5_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
