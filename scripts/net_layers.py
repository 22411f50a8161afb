import argparse
import re
import sys

parser = argparse.ArgumentParser(description="routed wire length of nets by layer, from a DEF")
parser.add_argument("def_file")
parser.add_argument("nets", nargs="+")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
if not units or not nets:
    sys.exit(f"net_layers: no units or NETS section in {args.def_file}")
scale = float(units.group(1))

failed = False
for name in args.nets:
    match = re.search(r"\n\s*- " + re.escape(name) + r" (.*?);", nets, re.S)
    if not match:
        print(f"net_layers: FAIL no net {name}")
        failed = True
        continue
    lengths = {}
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\n\s+NEW ", match.group(1))[1:]:
        layer = segment.split()[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / scale
            x, y = nx, ny
    total = sum(lengths.values())
    layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length >= 0.05)
    print(f"{name}: {total:.1f} um ({layers})")
sys.exit(1 if failed else 0)
