import argparse
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"handoff_gds_check: FAIL {message}")
    sys.exit(1)


def direct_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter()
    for instance in cell.each_inst():
        children[(layout.cell(instance.cell_index).name, str(instance.trans), instance.size())] += 1
    return shapes, children


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} does not read: {error}")
    return layout


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="cva_top")
parser.add_argument("--tile", default="cva_tile")
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--tile-gds", help="the tile's own GDS, whose shapes the merged tile must hold")
parser.add_argument("--empty", nargs="*", default=[], help="cells that must be present and empty")
parser.add_argument("--layers", nargs="+", required=True, help="layer/datatype pairs that must hold shapes")
args = parser.parse_args()

layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops}, not {args.top} alone")
top = layout.cell(args.top)

instances = Counter()
for instance in top.each_inst():
    instances[layout.cell(instance.cell_index).name] += instance.size()
if instances[args.tile] != args.tiles:
    fail(f"{instances[args.tile]} instances of {args.tile}, not {args.tiles}")
tile = layout.cell(args.tile)
if tile.is_empty() or tile.bbox().empty():
    fail(f"{args.tile} is an empty cell")
print(f"handoff_gds_check: {args.top} with {args.tiles} instances of {args.tile}, "
      f"outline {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")

for name in args.empty:
    cell = layout.cell(name)
    if cell is None or instances[name] == 0:
        fail(f"no instance of {name}")
    if not cell.is_empty():
        fail(f"{name} holds shapes")
    print(f"handoff_gds_check: {instances[name]} instances of {name}, an empty cell")

missing = []
for pair in args.layers:
    layer, datatype = (int(part) for part in pair.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(pair)
if missing:
    fail(f"no shapes on {' '.join(missing)}")
print(f"handoff_gds_check: shapes on all {len(args.layers)} expected layers")

# The merged tile is compared with the tile's own GDS by its own shapes and
# placed cells. The leaf cells are left out, because the merge gives the
# standard cells each of their shapes twice, once from the kit and once from
# the tile's GDS.
if args.tile_gds:
    own = read(args.tile_gds)
    own_tile = own.cell(args.tile)
    if own_tile is None:
        fail(f"no {args.tile} in {args.tile_gds}")
    merged_shapes, merged_children = direct_content(layout, tile)
    own_shapes, own_children = direct_content(own, own_tile)
    if merged_shapes != own_shapes:
        fail(f"{args.tile} shapes differ from {args.tile_gds}: {merged_shapes} against {own_shapes}")
    if merged_children != own_children:
        fail(f"{args.tile} placed cells differ from {args.tile_gds}")
    if tile.bbox() != own_tile.bbox():
        fail(f"{args.tile} outline {tile.bbox()} against {own_tile.bbox()}")
    print(f"handoff_gds_check: {args.tile} holds the shapes and the {sum(own_children.values())} placed cells of {args.tile_gds}")

print("handoff_gds_check: PASS")
