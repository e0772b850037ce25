# GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]

# Read the DEF with the kit's layer map, its LEFs given by full path so that
# vias are kept wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.abspath(lef) for lef in os.environ.get("MACRO_LEFS", "").split()]
)
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
print(f"Read {design} with {top.child_cells()} cell masters")

# Empty the cell masters and take their layout from the kit's cell GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Take each hardened block's layout from its own GDS. Its cells of the kit are
# already filled, so only the block's own cell is taken from the file.
for cell in layout.each_cell():
    if cell.is_empty():
        cell.ghost_cell = True
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in os.environ.get("MACRO_GDS", "").split():
    layout.read(gds, skip)
    print(f"Read {gds}")

# Keep the design's tree alone and stop on a master without layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))
# The kit's SRAMs have no layout and stay black boxes
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    print(f"Cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)
# Write no timestamps, so that a rebuild of the same layout gives the same file
output = os.path.join(build, "final.gds")
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(output, options)
print(f"Wrote {output}")
