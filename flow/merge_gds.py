import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "vrp"
memories = ["fakeram7_64x256", "fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64"]
thresholds = ["L", "SL", "R"]

# The platform's technology gives the layer map. Its LEF paths are relative to the DEF's
# folder, where a stream made elsewhere would silently lose its vias, so they are named here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
lefs += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells come in empty of their LEF shapes and take their drawn layouts from the kit's GDS.
# The via cells that the DEF reader makes stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# The SRAMs have no drawn layout in the kit. They stay empty instances, which sign-off
# takes as black boxes with their LEF pins.
errors = 0
black_box = re.compile(r"^fake(ram|regfile)")
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if black_box.match(cell.name):
            print(f"merge: {cell.name} is a black box")
        else:
            print(f"merge: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is placed nowhere")
        errors += 1

merged.write(out)
print(f"merge: wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
