import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layers and units of the platform, with the LEFs given here rather than the technology's relative paths; the reader
# takes a relative LEF path from the DEF's folder and skips it silently where it is not found there
tech = db.Technology.technology_from_xml(open(args.tech).read())
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells that the LEFs define as macros, as opposed to the vias that the DEF brings
macros = set()
for lef in args.lef:
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macros.add(match.group(1))

drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())

# every placed macro comes from a drawn layout, except those allowed to stay empty
allow_empty = re.compile(args.allow_empty)
missing = []
emptied = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in macros or cell.name in drawn:
        continue
    if allow_empty.match(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + " ".join(sorted(missing)))

# the drawn cells replace the LEF abstracts; a partition's copies of library cells are the same cells
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)

saved = db.SaveLayoutOptions()
saved.format = "GDS2"
saved.select_cell(top.cell_index())
layout.write(args.out, saved)

print(f"{args.out}: top cell {top.name}, {len(list(top.each_child_cell()))} cells placed, empty: {' '.join(emptied) or 'none'}")
