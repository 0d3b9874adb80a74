# The second stage of the core reset synchronizer loses its data input, so the core reset
# stays unknown after the pin falls.
/u_core_reset_sync\.sync_q\[1\]/,/);$/s/\.D([^)]*)/.D()/
