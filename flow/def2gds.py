import os

import pya

platform = os.environ["PLATFORM_DIR"]
memories = os.environ["MACRO_NAMES"].split()

# layer map and database unit of the kit's technology file
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    + [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells come in from the kit's GDS. The memories have no GDS in the kit, so
# they keep the outline and pins that the LEF gives them.
for vt in ("L", "R", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            target.copy_tree(cell)

missing = [
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).name not in memories
]
if missing:
    raise SystemExit(f"cells without layout: {' '.join(sorted(set(missing))[:10])}")

layout.write(gds_file)
