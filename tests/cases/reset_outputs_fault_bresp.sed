s/^\( *assign axi_bvalid = write_response\) & ~lite_rst;/\1;/
