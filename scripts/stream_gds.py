# GDS of a routed DEF, with the cells' own layouts merged in
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=D -rd gds=OUT -rd top=NAME
#   -rd tech=LYT -rd lefs="TECH CELLS..." -rd cells="GDS..." -rd allow_empty=REGEXP
import re
import sys

import klayout.db as db


# under klayout -zz a message given to sys.exit leaves the exit status at 0
def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


names = ["def", "gds", "top", "tech", "lefs", "cells", "allow_empty"]
args = {name: globals().get(name, "") for name in names}
missing = [name for name in names[:6] if not args[name]]
if missing:
    fail(f"missing {', '.join(missing)}")

# layer map and LEF/DEF options of the platform
# The technology file names its LEFs relative to a DEF of the stock flow, so
# the LEFs are always given here by full path.
technology = db.Technology()
technology.load(args["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = args["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args["def"], options)
top = layout.cell(args["top"])
if top is None:
    fail(f"no cell {args['top']} in {args['def']}")

# cell abstracts from LEF give way to the cells' layouts
masters = set()
for path in args["lefs"].split():
    with open(path) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for path in args["cells"].split():
    layout.read(path)

# only the design's tree is kept
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# a placed cell with no layout is an error, unless it is allowed to be empty
allowed = re.compile(args["allow_empty"]) if args["allow_empty"] else None
placed = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in placed & masters if layout.cell(name).is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    fail(f"no layout for {', '.join(missing[:10])}")

layout.write(args["gds"])
print(f"stream_gds: wrote {args['gds']} with {len(placed)} cells under {args['top']}")
