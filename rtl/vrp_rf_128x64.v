module vrp_rf_128x64 (
    input  wire          clk,
    input  wire          test_en,
    input  wire          write_enable,
    input  wire [6:0]    write_address,
    input  wire [63:0]   write_data,
    input  wire [63:0]   write_mask,
    input  wire          read_enable,
    input  wire [6:0]    read_address,
    output wire [63:0]   read_data
);

    wire write_clk;
    wire read_clk;

    // each port's clock runs only in the cycles that use the port
    vrp_sram_clock_gate u_write_gate (
        .clk     (clk),
        .en      (write_enable),
        .test_en (test_en),
        .gclk    (write_clk)
    );

    vrp_sram_clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_enable),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    fakeregfile_128x64 u_ram (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rdata_out (read_data)
    );

endmodule
