include = ["signoff/vrp.limits.toml", "signoff/vrp_common.toml"]

# C1 is C0 with its port valids and readies masked by the internal resets, laid out anew from
# synthesis. Like C0 it is timed with the aging and correlation update: 10 ps of hold
# uncertainty and 120 ps of transition on every net (constraints/vrp_update.sdc).

[vars]
build = "build/vrp"                 # another build folder: -D build=FOLDER

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrp_func.sdc", "constraints/vrp_update.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrp_shift.sdc", "constraints/vrp_update.sdc"]

# SRAM clock gating brings the workload's power from release 1.0's 206.9 mW under this bar
[[goal]]
figure = "power_mw"
max = 150
