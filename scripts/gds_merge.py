# GDS of the routed block

# Reads the final DEF with the kit's layer map and LEF views, puts the
# kit's cell layouts under the cell references, and writes the GDS. The
# memories have no layout in the kit: their cells keep the LEF's pins and
# outline only, and are named in the log. Any other cell without a layout
# stops the merge.
#
# usage: $PYTHON_EXE scripts/gds_merge.py PLATFORM_DIR DEF GDS TOP LEF...

import sys

import klayout.db as db

if len(sys.argv) < 6:
    print("usage: gds_merge.py PLATFORM_DIR DEF GDS TOP LEF...", file=sys.stderr)
    sys.exit(2)
platform_dir, def_file, gds_file, top_name = sys.argv[1:5]
lef_files = sys.argv[5:]
memory_masters = {"fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64"}

# Load the kit's layer map and reader options
technology = db.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = db.Layout()
print("gds_merge: reading", def_file)
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print("gds_merge: the DEF has no cell", top_name, file=sys.stderr)
    sys.exit(1)

# Empty the cell views that the DEF reader made from the LEF
# Vias and the top keep their shapes; the kit's layouts replace the rest.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the kit's cell layouts into the same cells
for suffix in ("L", "R", "SL"):
    gds = "%s/gds/asap7sc7p5t_28_%s_220121a.gds" % (platform_dir, suffix)
    print("gds_merge: reading", gds)
    layout.read(gds)

# Keep only the top's tree
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Name the cells that stayed empty
empty_memories = []
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        if cell.name in memory_masters:
            empty_memories.append(cell.name)
        else:
            missing.append(cell.name)
for name in sorted(empty_memories):
    print("gds_merge: memory without a layout in the kit:", name)
if missing:
    for name in sorted(missing):
        print("gds_merge: no layout for cell", name, file=sys.stderr)
    sys.exit(1)

# Write the GDS
merged.write(gds_file)
print("gds_merge: wrote %s with %d cells" % (gds_file, merged.cells()))
