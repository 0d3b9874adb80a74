module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];
    integer i;

    // An unknown enable or address while the macro may be selected corrupts the whole
    // array and the read data, as the kit's own model does.
    always @(posedge clk) begin
        if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
            for (i = 0; i < 64; i = i + 1) begin
                mem[i] <= {256{1'bx}};
            end
            rd_out <= {256{1'bx}};
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
