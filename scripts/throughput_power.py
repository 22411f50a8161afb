#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import traceback
from pathlib import Path

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
FIGURE_LINE = re.compile(r"^FIGURE cycles_per_block (\S+)\s*$", re.MULTILINE)
TOTAL_TEXT = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
TILE_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.MULTILINE)
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# sums of a few hundred thousand rows against figures printed from the same sums
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


class Run:
    def __init__(self, folder):
        self.folder = folder
        if not folder.is_dir():
            raise InputError(f"{folder} is not a folder")
        if not (folder / ".signoff").exists():
            raise InputError(f"{folder} is not a sign-off output folder (no .signoff)")
        path = folder / "report.json"
        try:
            self.report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
        for key in ("top", "verdict", "figures", "checks"):
            if key not in self.report:
                raise InputError(f"{path} has no '{key}'")
        self.top = self.report["top"]
        self.name = folder.name

    def figure(self, name):
        figures = self.report["figures"]
        if name not in figures:
            raise InputError(f"{self.folder}/report.json has no figure {name}")
        return number(figures[name], f"{self.folder}/report.json figure {name}")

    def check(self, name):
        checks = self.report["checks"]
        if name not in checks or not isinstance(checks[name], dict):
            raise InputError(f"{self.folder}/report.json has no {name} check, so {name} was not run")
        return checks[name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        raise InputError(f"{self.folder}/report.json: the {check} check has no item {name}")


def workload_cycles(path):
    text = read_text(path)
    lines = text.splitlines()
    failed = "BENCH FAIL" in text or "BENCH PASS" not in lines
    figures = FIGURE_LINE.findall(text)
    if failed:
        return None
    if len(figures) != 1:
        raise InputError(f"{path} passes but prints {len(figures)} 'FIGURE cycles_per_block' lines, not one")
    return number(figures[0], str(path))


# the power check
def power_run(run):
    check = run.check("power")
    if check.get("status") not in ("pass", "open"):
        raise InputError(f"{run.folder}: the power check did not pass (status {check.get('status')})")
    match = TOTAL_TEXT.match(run.item("power", "total").get("text", ""))
    if not match:
        raise InputError(f"{run.folder}/report.json: cannot read the run, mode and corner of power:total")
    figures = {name: run.figure(name) for name in POWER_FIGURES + ["workload_ns"]}
    return {"workload": match.group(2), "mode": match.group(3), "corner": match.group(4), "figures": figures}


# throughput rows of one level
def throughput_rows(run, workload):
    rows = []

    # bench, on the RTL
    run.check("bench")
    path = run.folder / "bench" / f"run.{workload}.log"
    cycles = workload_cycles(path)
    rows.append((run.top, "bench", "RTL", "-", cycles))
    recorded = run.figure("bench_cycles_per_block")
    if cycles is not None and abs(recorded - cycles) > 0.005:
        raise InputError(f"{path} prints {cycles:.2f} cycles a block, report.json records {recorded:.2f}")

    # gatesim, each netlist from every start
    netlists = []
    for item in run.check("gatesim").get("items", []):
        netlist, _, name = item.get("name", "").partition("/")
        if name == workload:
            netlists.append((netlist, item))
    if "final" not in [netlist for netlist, _ in netlists]:
        raise InputError(f"{run.folder}/report.json: gatesim has no final/{workload} item")
    for netlist, item in netlists:
        logs = sorted((run.folder / "gatesim" / netlist).glob(f"run.{workload}.*.log"))
        starts = [path.name[len(f"run.{workload}."):-len(".log")] for path in logs]
        stated = item.get("text", "")
        if stated.startswith("passes from "):
            for start in stated[len("passes from "):].split(", "):
                if start not in starts:
                    raise InputError(f"{run.folder}/gatesim/{netlist}: no log of the {workload} run from {start}")
        if not logs:
            raise InputError(f"{run.folder}/gatesim/{netlist}: no log of the {workload} run")
        values = [workload_cycles(path) for path in logs]
        cycles = None if None in values else max(values)
        if cycles is not None and max(values) - min(values) > 0.005:
            cycles = (min(values), max(values))
        rows.append((run.top, "gatesim", netlist, " ".join(starts), cycles))

    # the power check's own run of the workload
    cycles = workload_cycles(run.folder / "activity" / "run.log")
    rows.append((run.top, "activity", "final", "-", cycles))
    return rows


def liberty_cells(folder):
    names = set()
    for path in sorted(folder.glob("macro*.lib")):
        names.update(LIBERTY_CELL.findall(read_text(path)))
    return names


def instance_sums(run, tile_cell):
    folder = run.folder / "power"
    macros = liberty_cells(folder)
    path = folder / "instances.tsv"
    cells = {"standard": [0, 0.0], "macro": [0, 0.0], "tile": [0, 0.0]}
    split = [0.0, 0.0, 0.0]
    macro_names = set()
    try:
        table = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {line_number}: {len(fields)} fields, expected 6")
            values = [number(field, f"{path} line {line_number}") * 1e3 for field in fields[2:]]
            if fields[1] == tile_cell:
                kind = "tile"
            elif fields[1] in macros:
                kind = "macro"
                macro_names.add(fields[1])
            else:
                kind = "standard"
            cells[kind][0] += 1
            cells[kind][1] += values[3]
            if kind != "tile":
                for index in range(3):
                    split[index] += values[index]
    if cells["standard"][0] == 0:
        raise InputError(f"{path} has no standard cell")
    return cells, split, sorted(macro_names)


def same_layout(top, tile):
    tile_inputs = tile.report.get("inputs", {})
    top_inputs = top.report.get("inputs", {})
    for key, digest in tile_inputs.items():
        if key.endswith(".gds") and key in top_inputs:
            return top_inputs[key] == digest
    return None


# The note gives the tile's power to two decimals only. The tile run that
# the levels check read gives it in full, if that folder still holds the run.
def counted_run(top, tile_top, counted):
    try:
        text = top.item("levels", tile_top).get("text", "")
    except InputError:
        return None, None
    match = re.match(r"^(\S+/report\.json) says ", text)
    if not match:
        return None, None
    path = Path(match.group(1))
    if not path.is_absolute():
        path = Path(__file__).resolve().parent.parent / path
    try:
        run = Run(path.parent)
        power = run.figure("power_mw")
    except InputError:
        return match.group(1), None
    if same_layout(top, run) is False or abs(round(power, 2) - counted) >= 0.005:
        return match.group(1), None
    return match.group(1), power


def cycles_text(cycles):
    if cycles is None:
        return "failed"
    if isinstance(cycles, tuple):
        return f"{cycles[0]:.2f}-{cycles[1]:.2f}"
    return f"{cycles:.2f}"


def meets(cycles, target):
    if cycles is None:
        return False
    worst = cycles[1] if isinstance(cycles, tuple) else cycles
    return worst <= target + 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, metavar="TOP_FOLDER")
    parser.add_argument("tile", type=Path, metavar="TILE_FOLDER")
    parser.add_argument("--target", type=float, default=128.0, help="clk cycles a block")
    args = parser.parse_args()

    try:
        top = Run(args.top)
        tile = Run(args.tile)
        top_power = power_run(top)
        tile_power = power_run(tile)
        rows = throughput_rows(top, top_power["workload"]) + throughput_rows(tile, tile_power["workload"])
        cells, split, macro_names = instance_sums(top, tile.top)

        # how the top counts its tiles
        # Sign-off leaves each hardened tile out of the top's STA (its rows in
        # instances.tsv are 0) and adds the power_mw of the tile's own run to
        # macro_power_mw for every copy, so the top's power_mw already is the
        # whole macro. Adding the tile folder's power_mw again would count
        # the tiles twice. That power_mw is the activity of dut.u_tile_0 in
        # the same workload, taken for all eight copies.
        tiles, tile_rows_mw = cells["tile"]
        if tiles == 0:
            raise InputError(f"{top.folder}/power/instances.tsv has no {tile.top} instance")
        if abs(tile_rows_mw) > TOLERANCE_MW:
            raise InputError(f"{top.folder}/power/instances.tsv gives the {tile.top} instances {tile_rows_mw:.3f} mW, "
                             "so the tiles would not be counted from their own run alone")
        counted = None
        for note in top.check("power").get("notes", []):
            match = TILE_NOTE.match(note)
            if match and match.group(1) == tile.top:
                counted = number(match.group(2), f"{top.folder}/report.json power note")
        if counted is None:
            raise InputError(f"{top.folder}/report.json: no power note says what each {tile.top} counts with")
        same = same_layout(top, tile)
        given = tile_power["figures"]["power_mw"]
        matched = same is not False and abs(round(given, 2) - counted) < 0.005
        counted_report, counted_full = counted_run(top, tile.top, counted)
        if matched:
            tile_mw = given
        elif counted_full is not None:
            tile_mw = counted_full
        else:
            tile_mw = counted
        figures = top_power["figures"]

        # checks of the split against the top's own figures
        own = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        if abs(own - cells["standard"][1]) > TOLERANCE_MW:
            raise InputError(f"{top.folder}: clock, sequential and combinational power {own:.3f} mW differ from "
                             f"the standard cells of instances.tsv, {cells['standard'][1]:.3f} mW")
        if abs(sum(split) - (figures["internal_power_mw"] + figures["switching_power_mw"]
                             + figures["leakage_power_mw"])) > TOLERANCE_MW:
            raise InputError(f"{top.folder}: internal, switching and leakage power differ from instances.tsv")
        if abs(own + figures["macro_power_mw"] + figures["pad_power_mw"] - figures["power_mw"]) > TOLERANCE_MW:
            raise InputError(f"{top.folder}: power_mw is not its cells, macros and pads")
        memories_mw = figures["macro_power_mw"] - tiles * tile_mw
        added_mw = memories_mw - cells["macro"][1]
        if added_mw < -0.05:
            raise InputError(f"{top.folder}: macro_power_mw is {-added_mw:.3f} mW short of its memories and tiles")
    except InputError as error:
        print(f"throughput_power: ERROR {error}", file=sys.stderr)
        return 2

    print(f"throughput against one block per {args.target:g} clk cycles, "
          f"from {top.name} ({top.report['verdict']}) and {tile.name} ({tile.report['verdict']})")
    print(f"{'level':10} {'source':9} {'netlist':8} {'starts':24} {'cycles':>8}  result")
    passed = True
    for level, source, netlist, starts, cycles in rows:
        result = "meets" if meets(cycles, args.target) else ("run fails" if cycles is None else "misses")
        passed = passed and result == "meets"
        print(f"{level:10} {source:9} {netlist:8} {starts:24} {cycles_text(cycles):>8}  {result}")
    print(f"gatesim replaces only its own level: the {top.top} netlist with each {tile.top} as RTL, and the "
          f"{tile.top} netlist in every copy with the rest as RTL. activity is the power check's run.")
    print()

    print("power at the sign-off corner, on each level's own run of the workload")
    print(f"{'level':14} {'run':18} {'mode':5} {'corner':6} {'power_mw':>9} {'internal':>9} {'switching':>9} "
          f"{'leakage':>8} {'clock':>8} {'sequential':>10} {'combinational':>13} {'macro':>8}")
    for label, run, power in ((tile.top, tile, tile_power), (top.top, top, top_power)):
        values = power["figures"]
        print(f"{label:14} {run.name:18} {power['mode']:5} {power['corner']:6} {values['power_mw']:9.3f} "
              f"{values['internal_power_mw']:9.3f} {values['switching_power_mw']:9.3f} "
              f"{values['leakage_power_mw']:8.3f} {values['clock_power_mw']:8.3f} "
              f"{values['sequential_power_mw']:10.3f} {values['combinational_power_mw']:13.3f} "
              f"{values['macro_power_mw']:8.3f}")
    for key in ("workload", "mode", "corner"):
        if top_power[key] != tile_power[key]:
            print(f"note: the levels differ in {key}: {top_power[key]} and {tile_power[key]}")
    if abs(top_power["figures"]["workload_ns"] - tile_power["figures"]["workload_ns"]) > 0.01:
        print(f"note: the workload lasts {top_power['figures']['workload_ns']:.2f} ns at the top and "
              f"{tile_power['figures']['workload_ns']:.2f} ns at the tile")
    print(f"The internal, switching and leakage split of {top.top} covers its standard cells and the Liberty "
          f"power of its memories, not power.macro_mw nor the tiles.")
    print()

    print(f"whole macro, from {top.name}")
    parts = [(f"{top.top} standard cells (clock + sequential + combinational)", own),
             (f"memories ({cells['macro'][0]} of {', '.join(macro_names)}), Liberty", cells["macro"][1]),
             ("memories, power.macro_mw", added_mw),
             ("pads", figures["pad_power_mw"]),
             (f"{top.top} without its tiles", figures["power_mw"] - tiles * tile_mw),
             (f"{tiles} {tile.top} at {tile_mw:.3f} mW each", tiles * tile_mw),
             ("macro total, the top's power_mw", figures["power_mw"])]
    if not matched:
        recomposed = figures["power_mw"] + tiles * (given - tile_mw)
        parts.append((f"macro total with {tile.name}'s {given:.3f} mW a tile", recomposed))
    width = max(len(label) for label, _ in parts)
    for label, value in parts:
        print(f"  {label:{width}} {value:9.3f} mW")
    source = f" ({counted_report}, read by its levels check)" if counted_report else ""
    if matched:
        print(f"The top counted each {tile.top} with {tile.name}'s power_mw ({given:.3f} mW, same GDS).")
    else:
        reason = "a different GDS" if same is False else f"{given:.2f} mW against {counted:.2f} mW"
        print(f"note: {tile.name} is not the tile run that {top.name} counted{source}, {reason}.")
        if counted_full is None:
            print(f"note: that run is gone, so each tile is taken at the {counted:.2f} mW of the top's power note.")
        print(f"The last total keeps the top's cells and memories of {top.name} and only swaps the tiles' "
              f"power, so it is an estimate and not a sign-off figure.")
    if same is None:
        print("note: the top's inputs name no GDS of the tile run, so the layouts were not compared")

    print(f"throughput_power: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    # a crash must not read as a missed target, so it exits 2 like unreadable input
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("throughput_power: ERROR the script crashed", file=sys.stderr)
        sys.exit(2)
