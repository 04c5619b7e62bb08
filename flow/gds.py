import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
build = os.environ["BUILD_DIR"]

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would drop the vias, so every LEF is given
# here by its full path.
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x128.lef",
    platform + "/lef/fakeregfile_64x64.lef",
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(build + "/6_final.def", options)
top = layout.top_cell()

# cell layouts in place of their abstracts
filled = set()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = pya.Layout()
    library.read(platform + "/gds/" + name)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# The SRAM views have no layout, so the macros keep their abstracts.
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in filled
           and not cell.name.startswith(("fakeram_256x128", "fakeregfile_64x64", "VIA", "via"))
           and cell.parent_cells() > 0 and not cell.is_proxy()]
# The layout tool exits 0 on SystemExit with a message, so the failure is printed and the exit code given.
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(build + "/6_final.gds")
print("gds: %d cell layouts merged into %s" % (len(filled), build + "/6_final.gds"))
