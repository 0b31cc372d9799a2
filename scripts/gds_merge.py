import re
import sys

import pya

# the LEF files come with their full paths, because the technology file would
# look for its own from the DEF's folder and lose the vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(routed, options)
top_index = layout.cell(top).cell_index()

# cells take their library layouts in place of their LEF abstracts. a hardened
# block's GDS brings the library cells once more, so a cell read again
# replaces the earlier copy rather than doubling its shapes
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cells.split():
    layout.read(path, replace)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
missing = []
for cell in merged.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays a black box")
    else:
        missing.append(cell.name)
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    print(f"gds: cells without layout {missing}, orphans {orphans}")
    sys.exit(1)

merged.write(out)
print(f"gds: wrote {out}, {merged.cells()} cells")
