module vrp #(
    parameter LANES = 16
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          lite_clk,
    input  wire          lite_rst_n,

    // scan
    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out,

    // index line
    input  wire          idx_valid,
    input  wire [511:0]  idx_data,
    output wire          idx_ready,

    // micro-op
    input  wire          uop_valid,
    input  wire [159:0]  uop_data,
    output wire          uop_ready,

    // scatter insert, two channels
    input  wire [1:0]    sct_ins_valid,
    input  wire [115:0]  sct_ins_line,
    input  wire [11:0]   sct_ins_tag,
    input  wire [1:0]    sct_ins_last,
    output wire [1:0]    sct_ins_ready,

    // scatter retire, two channels
    input  wire [1:0]    sct_ret_valid,
    input  wire [115:0]  sct_ret_line,
    output wire [1:0]    sct_ret_ready,

    // fill return, two channels
    input  wire [1:0]    fill_valid,
    input  wire [15:0]   fill_id,
    output wire [1:0]    fill_ready,

    // miss request, two channels
    output wire [1:0]    miss_valid,
    output wire [115:0]  miss_line,
    output wire [15:0]   miss_id,
    output wire [1:0]    miss_write,
    input  wire [1:0]    miss_credit,

    // element completion
    output wire          cmp_valid,
    output wire [5:0]    cmp_tag,
    output wire [15:0]   cmp_mask,
    input  wire          cmp_ready,

    // axi4-lite slave, lite_clk
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    output wire [1:0]    axi_bresp,
    output wire          axi_bvalid,
    input  wire          axi_bready,
    input  wire [11:0]   axi_araddr,
    input  wire          axi_arvalid,
    output wire          axi_arready,
    output wire [31:0]   axi_rdata,
    output wire [1:0]    axi_rresp,
    output wire          axi_rvalid,
    input  wire          axi_rready
);

endmodule
