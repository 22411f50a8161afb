#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_arcs(path):
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[0] not in ("setup", "hold", "max_transition", "early_shift"):
                sys.exit(f"merge_view: {path} line {number} is not understood: {line.strip()}")
            kind, pin, edge, value = words
            arcs[(kind, pin, edge)] = float(value)
    return arcs


def shift_values(line, shift):
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    values = [float(value) - shift for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def merge(model, arcs, generator):
    early = any(kind == "early_shift" for kind, _, _ in arcs)
    used = set()
    missing = []
    merged = []
    pin = timing_type = table = None
    for line in model.split("\n"):
        text = line.strip()
        start = re.match(r'(pin|bus)\("([^"]+)"\) \{', text)
        if start:
            pin = start.group(2) if start.group(1) == "pin" else None
            timing_type = table = None
        elif text == "timing() {":
            timing_type = table = None
        elif text.startswith("timing_type :"):
            timing_type = text.split(":")[1].strip(" ;")
        elif re.match(r"\w+\([^)]*\) \{", text):
            table = text.split("(")[0] if text.split("(")[0] in TABLES else None
        elif text.startswith("comment ") and pin is None:
            line = re.sub(r'"[^"]*"', f'"{generator}"', line)

        if pin and text == "direction : input;" and ("max_transition", pin, "-") in arcs:
            used.add(("max_transition", pin, "-"))
            indent = line[: len(line) - len(line.lstrip())]
            line += f"\n{indent}max_transition : {arcs[('max_transition', pin, '-')]:.1f};"

        if pin and text.startswith("values(") and table:
            edge = TABLES[table]
            if timing_type in CHECKS and table.endswith("constraint"):
                key = (CHECKS[timing_type], pin, edge)
                if key in arcs:
                    line = re.sub(r'values\("[^"]*"\)', f'values("{arcs[key]:.5f}")', line)
                    used.add(key)
                else:
                    missing.append(key)
            elif timing_type == "rising_edge" and table.startswith("cell_") and early:
                key = ("early_shift", pin, edge)
                if key in arcs:
                    line = shift_values(line, arcs[key])
                    used.add(key)
                else:
                    missing.append(key)
        merged.append(line)

    unused = sorted(set(arcs) - used)
    if missing or unused:
        for key in missing:
            print(f"merge_view: no timing for {' '.join(key)} of the model", file=sys.stderr)
        for key in unused:
            print(f"merge_view: {' '.join(key)} matches no arc of the model", file=sys.stderr)
        sys.exit(1)
    return "\n".join(merged)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("arcs")
    parser.add_argument("view")
    args = parser.parse_args()

    with open(args.model) as stream:
        model = stream.read()
    view = merge(model, read_arcs(args.arcs), "written by flow/abstract.tcl and flow/merge_view.py")
    with open(args.view, "w") as stream:
        stream.write(view)


if __name__ == "__main__":
    main()
