# GDS merge

import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"merge_gds: environment variable {name} is not set")
    return value


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


design = setting("DESIGN")
def_file = setting("DEF")
gds_file = setting("GDS")
technology_file = setting("LYT")
lef_files = setting("LEFS").split()
cell_gds_files = setting("CELL_GDS").split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

# Read the DEF with the kit's layer map
# The LEF files are given by absolute path, since the technology file names them relative
# to a folder that the DEF does not sit in, and vias would be lost without a word.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {design}")

# Clear the abstract views of the cells
# The LEF views of cells and macros give way to their drawn layouts; via cells stay.
masters = macro_names(lef_files)
used = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in used:
    cell.clear()
print(f"merge_gds: {len(used)} cell masters used by {design}")

# Read the drawn cells into the same layout
# Cells of the same name merge, so each master takes its drawn layout.
for path in cell_gds_files:
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Check that every master has a layout
empty = [cell.name for cell in used if cell.is_empty()]
allowed = [name for name in empty if allow_empty.search(name)]
missing = [name for name in empty if not allow_empty.search(name)]
for name in allowed:
    print(f"merge_gds: {name} has no drawn layout, allowed")
if missing:
    sys.exit("merge_gds: no drawn layout for " + " ".join(sorted(missing)))

# Write the design's own tree alone
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
merged.write(gds_file)
print(f"merge_gds: wrote {gds_file} ({merged.cells()} cells)")
