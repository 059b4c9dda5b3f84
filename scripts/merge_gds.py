# GDS merge of the routed layout with the kit's cell layouts
#
# Run by KLayout: klayout -zz -rd def_file=DEF -rd gds_file=OUT -rd platform=PLATFORM_DIR -r scripts/merge_gds.py

import os
import re
import sys

import pya

# The kit ships no layout for its fake memories, so their cells keep the outline and pins of their LEF.
ALLOW_EMPTY = re.compile(r"^fake(ram|regfile).*$")
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]

lef_folder = os.path.join(platform, "lef")
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]

# Read the routed DEF with the technology's layer map
# The LEF files are named by absolute path, because the technology file's own paths count from the DEF's folder
# and a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")
] + [os.path.join(lef_folder, f"{macro}.lef") for macro in MACROS]
lefdef.lef_files = lef_files
options.lefdef_config = lefdef
layout = pya.Layout()
print(f"merge: reading {def_file}")  # noqa: F821
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
print(f"merge: top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view by its layout
laid = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in names:
            cell.clear()
            replaced += 1
    reading = pya.LoadLayoutOptions()
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    layout.read(path, reading)
    laid |= names
    print(f"merge: {os.path.basename(path)} gives {replaced} cells")

# Remove the cells of the kit that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
unused = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index) and index not in used]
for index in unused:
    if layout.is_valid_cell_index(index) and layout.cell(index).is_top():
        layout.cell(index).prune_cell()
print(f"merge: {len(unused)} unused kit cells removed")

# Stop on a used library cell without a layout, unless it is a fake memory
# Via cells come from the DEF and LEF with their own shapes, so only the LEF's macros are held to a layout.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used_names = {layout.cell(index).name for index in top.called_cells()} & macros
memories = sorted(name for name in used_names - laid if ALLOW_EMPTY.match(name))
missing = sorted(name for name in used_names - laid if not ALLOW_EMPTY.match(name))
if missing:
    print(f"merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)
print(f"merge: every used cell has a layout but the fake memories, which keep their LEF views: {', '.join(memories)}")

layout.write(gds_file)  # noqa: F821
print(f"merge: wrote {gds_file} ({os.path.getsize(gds_file)} bytes)")  # noqa: F821
