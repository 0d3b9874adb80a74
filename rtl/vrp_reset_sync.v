module vrp_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // Plain flops, so both stay on the scan chains. They hold the pin's own polarity,
    // so that flops which start at zero start in reset.
    reg [1:0] sync_q;

    always @(posedge clk) begin
        sync_q <= {sync_q[0], rst_n};
    end

    assign rst = ~sync_q[1];

endmodule
