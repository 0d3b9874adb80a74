s/^\( *assign miss_valid = request_valid\) & ~{2{core_rst}};/\1;/
