include = ["signoff/vrp.limits.toml", "signoff/vrp_common.toml"]

# B0 is the A0 layout after the hold and transition ECO (eco/b0.tcl). Its netlist is still
# compared with A0's synthesized netlist, since the RTL did not change.
[files]
synth = "build/vrp/synth.v"
def = "build/vrp_b0/6_final.def"
gds = "build/vrp_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrp_func.sdc", "constraints/vrp_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrp_shift.sdc", "constraints/vrp_b0.sdc"]

[frozen]
start = "build/vrp/6_final.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the ECO may only add hold cells and resize cells; macros, ports, the clock tree and every A0 cell stay where they are"

# the ECO's own limits: at most 3% of instances added and 2% moved, and no setup slack lost
# against A0's sign-off figure of 10.573 ps
[[goal]]
figure = "eco_added_pct"
value = "cells_added * 100.0 / placed_cells"
max = 3

[[goal]]
figure = "eco_moved_pct"
value = "cells_moved * 100.0 / placed_cells"
max = 2

[[goal]]
figure = "setup_slack_ns"
min = 0.010573
