include = ["signoff/vrp.limits.toml", "signoff/vrp_common.toml"]

[vars]
build = "build/vrp"                 # another build folder: -D build=FOLDER

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrp_shift.sdc"]
