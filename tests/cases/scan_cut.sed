# The second stage of the lite_clk reset synchronizer loses its scan input. The stitch
# always takes that input from the first stage, so this opens the lite_clk chain in the
# middle, whatever the placement.
/u_lite_reset_sync\.sync_q\[1\]/,/);$/s/\.SI([^)]*)/.SI()/
