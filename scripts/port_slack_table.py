#!/usr/bin/env python3
"""Tables of the slack through the tile ports, with the views and flat.

    python3 scripts/port_slack_table.py [FOLDER]

Reads the files of make tile-port-slack (FOLDER, build/tile_port_slack by
default: TILES-MODE-CORNER.tsv for views and netlist, func and shift, slow
and fast) and prints, for each mode and corner, the worst slack of each
port group over the tiles of each orientation, as 'views / flat' in ps
(groups with no timed path left out), and the largest amount by which the
views read better than flat. A missing
file or an unparsed row stops it with status 1.
"""
import csv
import os
import sys

GROUPS = ["bc", "wt_data", "tile_index", "rst", "scan_control", "ps", "scan_in", "scan_out"]
ORIENTS = ["R0", "MX"]
CHECKS = ["setup", "hold"]
CORNERS = [("slow", "SS"), ("fast", "FF")]


def load(path):
    worst = {}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:8] != ["tiles", "mode", "corner", "tile", "orient", "group", "check", "slack_ps"]:
        raise ValueError(f"{path}: unexpected header")
    for row in rows[1:]:
        if len(row) < 8:
            raise ValueError(f"{path}: short row {row}")
        orient, group, check, slack = row[4], row[5], row[6], row[7]
        if slack in ("none", "-"):
            continue
        key = (group, orient, check)
        worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def main(folder):
    widths = [12] + [17] * 4
    rule = "  ".join("=" * width for width in widths)
    optimism = []
    for mode in ("func", "shift"):
        for corner, process in CORNERS:
            try:
                views = load(os.path.join(folder, f"views-{mode}-{corner}.tsv"))
                flat = load(os.path.join(folder, f"netlist-{mode}-{corner}.tsv"))
            except (OSError, ValueError) as error:
                print(f"port_slack_table: {error}", file=sys.stderr)
                return 1
            print(f"{mode}, {process}: slack in ps, views / flat")
            print()
            print(rule)
            head = ["group"] + [f"{check} {orient}" for check in CHECKS for orient in ORIENTS]
            print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
            print(rule)
            for group in GROUPS:
                cells = [group]
                for check in CHECKS:
                    for orient in ORIENTS:
                        view = views.get((group, orient, check))
                        net = flat.get((group, orient, check))
                        text = " / ".join("-" if value is None else f"{value:.1f}" for value in (view, net))
                        cells.append(text)
                        if view is not None and net is not None:
                            optimism.append((view - net, mode, process, group, orient, check))
                if all(text == "- / -" for text in cells[1:]):
                    continue
                print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
            print(rule)
            print()
    for mode in ("func", "shift"):
        gaps = [entry for entry in optimism if entry[1] == mode]
        if gaps:
            gap, _, process, group, orient, check = max(gaps)
            print(f"{mode}: views better than flat by at most {gap:.1f} ps ({group} {check}, {orient}, at {process})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/tile_port_slack"))
