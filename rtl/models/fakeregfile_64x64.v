module fakeregfile_64x64 (
    input  wire          wclk,
    input  wire          rclk,
    input  wire          wen_in,
    input  wire          ren_in,
    input  wire [5:0]    waddr_in,
    input  wire [5:0]    raddr_in,
    input  wire [63:0]   wdata_in,
    input  wire [63:0]   wmask_in,
    output reg  [63:0]   rdata_out
);

    reg [63:0] memory [0:63];
    integer word;

    // write port
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (word = 0; word < 64; word = word + 1)
                memory[word] <= {64{1'bx}};
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read port, data held until the next read
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx))
            rdata_out <= {64{1'bx}};
        else if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
