s/^\( *assign axi_rvalid = read_response\) & ~lite_rst;/\1;/
