# Aging and correlation update, read after the mode's own file. It raises the hold
# uncertainty to 10 ps and lowers the transition limit to 120 ps on every net. The 50 ps
# pin-skew allowance between clk and lite_clk stays on top of the new figure.
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 60 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 60 -from [get_clocks lite_clk] -to [get_clocks clk]

set_max_transition 120 [current_design]
