include = "signoff/vrp.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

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

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_en selects the scan input of every synchronizer flop, so the reset pins reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first placement"

[power]
# The core's bumps stand over the block on a 40 um pitch for each rail, each a 10 um square on
# M9, so each feed is a row of points along the M9 strap under it. pdn.tcl writes these lines
# to build/vrp/reports/power_sources.toml whenever the outline changes.
sources.VDD = [
    ["M9", 18.580, 16.000],
    ["M9", 18.580, 18.000],
    ["M9", 18.580, 20.000],
    ["M9", 18.580, 22.000],
    ["M9", 18.580, 24.000],
    ["M9", 58.580, 16.000],
    ["M9", 58.580, 18.000],
    ["M9", 58.580, 20.000],
    ["M9", 58.580, 22.000],
    ["M9", 58.580, 24.000],
    ["M9", 98.580, 16.000],
    ["M9", 98.580, 18.000],
    ["M9", 98.580, 20.000],
    ["M9", 98.580, 22.000],
    ["M9", 98.580, 24.000],
    ["M9", 138.580, 16.000],
    ["M9", 138.580, 18.000],
    ["M9", 138.580, 20.000],
    ["M9", 138.580, 22.000],
    ["M9", 138.580, 24.000],
    ["M9", 178.580, 16.000],
    ["M9", 178.580, 18.000],
    ["M9", 178.580, 20.000],
    ["M9", 178.580, 22.000],
    ["M9", 178.580, 24.000],
    ["M9", 218.580, 16.000],
    ["M9", 218.580, 18.000],
    ["M9", 218.580, 20.000],
    ["M9", 218.580, 22.000],
    ["M9", 218.580, 24.000],
    ["M9", 258.580, 16.000],
    ["M9", 258.580, 18.000],
    ["M9", 258.580, 20.000],
    ["M9", 258.580, 22.000],
    ["M9", 258.580, 24.000],
    ["M9", 18.580, 56.000],
    ["M9", 18.580, 58.000],
    ["M9", 18.580, 60.000],
    ["M9", 18.580, 62.000],
    ["M9", 18.580, 64.000],
    ["M9", 58.580, 56.000],
    ["M9", 58.580, 58.000],
    ["M9", 58.580, 60.000],
    ["M9", 58.580, 62.000],
    ["M9", 58.580, 64.000],
    ["M9", 98.580, 56.000],
    ["M9", 98.580, 58.000],
    ["M9", 98.580, 60.000],
    ["M9", 98.580, 62.000],
    ["M9", 98.580, 64.000],
    ["M9", 138.580, 56.000],
    ["M9", 138.580, 58.000],
    ["M9", 138.580, 60.000],
    ["M9", 138.580, 62.000],
    ["M9", 138.580, 64.000],
    ["M9", 178.580, 56.000],
    ["M9", 178.580, 58.000],
    ["M9", 178.580, 60.000],
    ["M9", 178.580, 62.000],
    ["M9", 178.580, 64.000],
    ["M9", 218.580, 56.000],
    ["M9", 218.580, 58.000],
    ["M9", 218.580, 60.000],
    ["M9", 218.580, 62.000],
    ["M9", 218.580, 64.000],
    ["M9", 258.580, 56.000],
    ["M9", 258.580, 58.000],
    ["M9", 258.580, 60.000],
    ["M9", 258.580, 62.000],
    ["M9", 258.580, 64.000],
    ["M9", 18.580, 96.000],
    ["M9", 18.580, 98.000],
    ["M9", 18.580, 100.000],
    ["M9", 18.580, 102.000],
    ["M9", 18.580, 104.000],
    ["M9", 58.580, 96.000],
    ["M9", 58.580, 98.000],
    ["M9", 58.580, 100.000],
    ["M9", 58.580, 102.000],
    ["M9", 58.580, 104.000],
    ["M9", 98.580, 96.000],
    ["M9", 98.580, 98.000],
    ["M9", 98.580, 100.000],
    ["M9", 98.580, 102.000],
    ["M9", 98.580, 104.000],
    ["M9", 138.580, 96.000],
    ["M9", 138.580, 98.000],
    ["M9", 138.580, 100.000],
    ["M9", 138.580, 102.000],
    ["M9", 138.580, 104.000],
    ["M9", 178.580, 96.000],
    ["M9", 178.580, 98.000],
    ["M9", 178.580, 100.000],
    ["M9", 178.580, 102.000],
    ["M9", 178.580, 104.000],
    ["M9", 218.580, 96.000],
    ["M9", 218.580, 98.000],
    ["M9", 218.580, 100.000],
    ["M9", 218.580, 102.000],
    ["M9", 218.580, 104.000],
    ["M9", 258.580, 96.000],
    ["M9", 258.580, 98.000],
    ["M9", 258.580, 100.000],
    ["M9", 258.580, 102.000],
    ["M9", 258.580, 104.000],
    ["M9", 18.580, 136.000],
    ["M9", 18.580, 138.000],
    ["M9", 18.580, 140.000],
    ["M9", 18.580, 142.000],
    ["M9", 18.580, 144.000],
    ["M9", 58.580, 136.000],
    ["M9", 58.580, 138.000],
    ["M9", 58.580, 140.000],
    ["M9", 58.580, 142.000],
    ["M9", 58.580, 144.000],
    ["M9", 98.580, 136.000],
    ["M9", 98.580, 138.000],
    ["M9", 98.580, 140.000],
    ["M9", 98.580, 142.000],
    ["M9", 98.580, 144.000],
    ["M9", 138.580, 136.000],
    ["M9", 138.580, 138.000],
    ["M9", 138.580, 140.000],
    ["M9", 138.580, 142.000],
    ["M9", 138.580, 144.000],
    ["M9", 18.580, 176.000],
    ["M9", 18.580, 178.000],
    ["M9", 18.580, 180.000],
    ["M9", 18.580, 182.000],
    ["M9", 18.580, 184.000],
    ["M9", 58.580, 176.000],
    ["M9", 58.580, 178.000],
    ["M9", 58.580, 180.000],
    ["M9", 58.580, 182.000],
    ["M9", 58.580, 184.000],
    ["M9", 98.580, 176.000],
    ["M9", 98.580, 178.000],
    ["M9", 98.580, 180.000],
    ["M9", 98.580, 182.000],
    ["M9", 98.580, 184.000],
    ["M9", 138.580, 176.000],
    ["M9", 138.580, 178.000],
    ["M9", 138.580, 180.000],
    ["M9", 138.580, 182.000],
    ["M9", 138.580, 184.000]
]
sources.VSS = [
    ["M9", 43.580, 36.000],
    ["M9", 43.580, 38.000],
    ["M9", 43.580, 40.000],
    ["M9", 43.580, 42.000],
    ["M9", 43.580, 44.000],
    ["M9", 83.580, 36.000],
    ["M9", 83.580, 38.000],
    ["M9", 83.580, 40.000],
    ["M9", 83.580, 42.000],
    ["M9", 83.580, 44.000],
    ["M9", 123.580, 36.000],
    ["M9", 123.580, 38.000],
    ["M9", 123.580, 40.000],
    ["M9", 123.580, 42.000],
    ["M9", 123.580, 44.000],
    ["M9", 163.580, 36.000],
    ["M9", 163.580, 38.000],
    ["M9", 163.580, 40.000],
    ["M9", 163.580, 42.000],
    ["M9", 163.580, 44.000],
    ["M9", 203.580, 36.000],
    ["M9", 203.580, 38.000],
    ["M9", 203.580, 40.000],
    ["M9", 203.580, 42.000],
    ["M9", 203.580, 44.000],
    ["M9", 243.580, 36.000],
    ["M9", 243.580, 38.000],
    ["M9", 243.580, 40.000],
    ["M9", 243.580, 42.000],
    ["M9", 243.580, 44.000],
    ["M9", 43.580, 76.000],
    ["M9", 43.580, 78.000],
    ["M9", 43.580, 80.000],
    ["M9", 43.580, 82.000],
    ["M9", 43.580, 84.000],
    ["M9", 83.580, 76.000],
    ["M9", 83.580, 78.000],
    ["M9", 83.580, 80.000],
    ["M9", 83.580, 82.000],
    ["M9", 83.580, 84.000],
    ["M9", 123.580, 76.000],
    ["M9", 123.580, 78.000],
    ["M9", 123.580, 80.000],
    ["M9", 123.580, 82.000],
    ["M9", 123.580, 84.000],
    ["M9", 163.580, 76.000],
    ["M9", 163.580, 78.000],
    ["M9", 163.580, 80.000],
    ["M9", 163.580, 82.000],
    ["M9", 163.580, 84.000],
    ["M9", 203.580, 76.000],
    ["M9", 203.580, 78.000],
    ["M9", 203.580, 80.000],
    ["M9", 203.580, 82.000],
    ["M9", 203.580, 84.000],
    ["M9", 243.580, 76.000],
    ["M9", 243.580, 78.000],
    ["M9", 243.580, 80.000],
    ["M9", 243.580, 82.000],
    ["M9", 243.580, 84.000],
    ["M9", 43.580, 116.000],
    ["M9", 43.580, 118.000],
    ["M9", 43.580, 120.000],
    ["M9", 43.580, 122.000],
    ["M9", 43.580, 124.000],
    ["M9", 83.580, 116.000],
    ["M9", 83.580, 118.000],
    ["M9", 83.580, 120.000],
    ["M9", 83.580, 122.000],
    ["M9", 83.580, 124.000],
    ["M9", 123.580, 116.000],
    ["M9", 123.580, 118.000],
    ["M9", 123.580, 120.000],
    ["M9", 123.580, 122.000],
    ["M9", 123.580, 124.000],
    ["M9", 43.580, 156.000],
    ["M9", 43.580, 158.000],
    ["M9", 43.580, 160.000],
    ["M9", 43.580, 162.000],
    ["M9", 43.580, 164.000],
    ["M9", 83.580, 156.000],
    ["M9", 83.580, 158.000],
    ["M9", 83.580, 160.000],
    ["M9", 83.580, 162.000],
    ["M9", 83.580, 164.000],
    ["M9", 123.580, 156.000],
    ["M9", 123.580, 158.000],
    ["M9", 123.580, 160.000],
    ["M9", 123.580, 162.000],
    ["M9", 123.580, 164.000],
    ["M9", 43.580, 196.000],
    ["M9", 43.580, 198.000],
    ["M9", 43.580, 200.000],
    ["M9", 43.580, 202.000],
    ["M9", 43.580, 204.000],
    ["M9", 83.580, 196.000],
    ["M9", 83.580, 198.000],
    ["M9", 83.580, 200.000],
    ["M9", 83.580, 202.000],
    ["M9", 83.580, 204.000],
    ["M9", 123.580, 196.000],
    ["M9", 123.580, 198.000],
    ["M9", 123.580, 200.000],
    ["M9", 123.580, 202.000],
    ["M9", 123.580, 204.000]
]
