#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PLACED_STAGES = ["3_6_place_repair_timing.odb", "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb"]
CHAIN_LIMIT = 2000
PATTERN_BITS = 200
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")


class Failure(Exception):
    pass


def results_dir(level):
    return ROOT / "build" / level / "results/asap7" / level / "base"


# A placed database older than the floorplan is left from an earlier run.
def placed_database(level):
    floorplan = results_dir(level) / "2_floorplan.odb"
    for stage in PLACED_STAGES:
        database = results_dir(level) / stage
        if database.is_file() and (not floorplan.is_file() or database.stat().st_mtime >= floorplan.stat().st_mtime):
            return database
    raise Failure(f"no placed database for {level} in {results_dir(level)}")


def write_netlist(database, netlist):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.parent / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True)
    if run.returncode or not netlist.is_file():
        raise Failure(f"openroad could not write {netlist}: {run.stderr.strip()}")


# kit models, renamed for each threshold flavor at run time
def model_copies(flavors, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    outputs = {}
    for flavor in sorted(flavors):
        for name in MODEL_FILES:
            text = (MODELS / name).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            # The models have no delay, so behind a clock tree a flop could
            # take its neighbour's new value in the same step. Each flop's
            # output is given 10 ps to keep the shift order.
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_I?QN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
            copy = folder / f"{Path(name).stem}_{flavor}.v"
            copy.write_text(text)
            copies.append(copy)
            for module, body in re.findall(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
                declared = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M)
                outputs[module] = {name.strip() for names in declared for name in names.split(",")}
    return copies, outputs


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        match = re.search(r"^module\s+(\w+)", text, re.M)
        if not match:
            raise Failure(f"no module in {path}")
        self.name = match[1]
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if match := re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement):
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            elif match := re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement):
                self.aliases[match[2]] = match[1]
            elif match := re.match(r"(?:endmodule\s+)?(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S):
                if match[1] in ("module", "wire"):
                    continue
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip() for bit in net.strip("{}").split(",")]
                        pins.update({f"{pin}[{len(bits) - 1 - place}]": bit for place, bit in enumerate(bits)})
                    else:
                        pins[pin] = net
                self.instances[match[2]] = (match[1], pins)

    def connect(self, outputs):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for net, port in self.aliases.items():
            self.loads.setdefault(net, []).append(("port", port))
        for port, direction in self.ports.items():
            if direction == "output" and port not in self.aliases.values():
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                raise Failure(f"no model for {master} ({name})")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs[master] or re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    def clock_root(self, net):
        for _ in range(64):
            name, pin = self.driver.get(net, (None, None))
            if name == "port":
                return pin
            if name is None:
                return "?"
            master = self.master(name)
            if master.startswith("ICG"):
                net = self.net(name, "CLK")
            elif PASS_THROUGH.match(master):
                net = self.net(name, "A")
            else:
                return "?"
        return "?"

    # next chain element behind a net, through buffers and inverters
    def next_element(self, net):
        found = []
        stack = [(net, 0, 0)]
        while stack:
            net, buffers, inverters = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, buffers, inverters))
                    continue
                master = self.master(name)
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, buffers, inverters))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), buffers, inverters))
                elif PASS_THROUGH.match(master) and pin == "A" and buffers + inverters < 16:
                    inverting = bool(INVERTING.match(master))
                    stack.append((self.net(name, "Y"), buffers + (not inverting), inverters + inverting))
        return found


def trace(netlist, index, block_chains):
    net = netlist.aliases.get(f"scan_in[{index}]", f"scan_in[{index}]")
    length = buffers = inverters = 0
    clocks = set()
    members = []
    seen = set()
    while True:
        found = netlist.next_element(net)
        if len(found) != 1:
            where = f"{len(found)} chain elements" if found else "no chain element"
            raise Failure(f"chain {index}: {where} on net {net} after {length} flops")
        kind, element, through_buffers, through_inverters = found[0]
        buffers += through_buffers
        inverters += through_inverters
        if kind == "port":
            if element != f"scan_out[{index}]":
                raise Failure(f"chain {index} ends on {element}")
            return {"length": length, "buffers": buffers, "inverters": inverters, "clocks": clocks,
                    "invert": (length + inverters) % 2, "members": members}
        if element in seen:
            raise Failure(f"chain {index} loops at {element}")
        seen.add(element)
        if kind == "flop":
            length += 1
            members.append(element)
            clocks.add(netlist.clock_root(netlist.net(element, "CLK")))
            net = netlist.net(element, "QN")
        else:
            name, pin = element
            bit = int(re.search(r"\[(\d+)\]", pin)[1])
            chain = block_chains[bit]
            length += chain["length"]
            buffers += chain["buffers"]
            inverters += chain["inverters"]
            members.append(f"{name}/{bit}")
            clocks.add(netlist.clock_root(netlist.net(name, "clk")))
            net = netlist.net(name, f"scan_out[{bit}]")
            if not net:
                raise Failure(f"chain {index}: {name} scan_out[{bit}] is unconnected")


def configured_chains(level):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    match = re.search(r"^export SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not match:
        raise Failure(f"no SCAN_CHAINS in flow/{level}/config.mk")
    words = match[1].split()
    return {int(index): clock for clock, index in zip(words[0::2], words[1::2])}


def write_bench(netlist, folder, chains, cycles):
    width = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) if index in chains else 0 for index in range(width)] for _ in range(cycles + 1)]
    (folder / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    groups = {}
    for port, direction in netlist.ports.items():
        base, bit = re.match(r"([^\[]+)(?:\[(\d+)\])?", port).groups()
        groups.setdefault(base, [direction, 0])
        groups[base][1] = max(groups[base][1], int(bit or 0) + (bit is not None))
    declarations = []
    clocks = [name for name in ("clk", "hclk") if name in groups]
    for base, (direction, bits) in groups.items():
        vector = f"[{bits - 1}:0] " if bits else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{base};")
        else:
            value = 1 if base in ("scan_en", "test_mode", "rst_n", "hresetn") else 0
            declarations.append(f"  reg {vector}{base} = {value};")
    connections = ",\n".join(f"    .{base}({base})" for base in groups)
    bench = f"""`timescale 1ns/1ps
module shift_tb;
{chr(10).join(declarations)}
  reg [{width - 1}:0] pattern [0:{cycles}];
  integer cycle;

  {netlist.name} dut (
{connections}
  );

  always #5 begin
{chr(10).join(f"    {clock} = ~{clock};" for clock in clocks)}
  end

  initial begin
    $readmemb("pattern.mem", pattern);
    scan_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge {clocks[0]});
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""
    (folder / "shift_tb.v").write_text(bench)
    return pattern


def simulate(folder, sources, pattern, chains, cycles):
    image = folder / "shift.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-s", "shift_tb", "-o", str(image), str(folder / "shift_tb.v")]
                           + [str(source) for source in sources], capture_output=True, text=True)
    if build.returncode:
        raise Failure(f"iverilog failed: {build.stderr.strip()[-2000:]}")
    run = subprocess.run(["vvp", "-n", image.name], cwd=folder, capture_output=True, text=True, timeout=3600)
    (folder / "shift.log").write_text(run.stdout + run.stderr)
    observed = {}
    for line in run.stdout.splitlines():
        if match := re.fullmatch(r"shift (\d+) ([01xz]+)", line):
            observed[int(match[1])] = match[2][::-1]
    if len(observed) != cycles:
        raise Failure(f"simulation gave {len(observed)} of {cycles} cycles")

    mismatches = {}
    for index, chain in chains.items():
        known = [cycle for cycle in range(1, cycles + 1) if observed[cycle][index] in "01"]
        chain["first_known"] = known[0] if known else None
        bad = 0
        for cycle in range(chain["length"], cycles + 1):
            expected = str(pattern[cycle - chain["length"]][index] ^ chain["invert"])
            if observed[cycle][index] != expected:
                bad += 1
        mismatches[index] = (bad, cycles - chain["length"] + 1)
    return mismatches


def check(level, database, netlist_path, tile_database=None):
    folder = ROOT / "build" / "scan_shift" / level
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if netlist_path:
        netlist_path = Path(netlist_path).resolve()
        print(f"{level}: netlist {netlist_path}")
    else:
        database = Path(database) if database else placed_database(level)
        netlist_path = folder / "netlist.v"
        write_netlist(database, netlist_path)
        print(f"{level}: netlist from {database}")
    netlist = Netlist(netlist_path)
    sources = [netlist_path]

    # hardened tiles
    netlist.blocks = {}
    block_chains = {}
    masters = {master for master, _ in netlist.instances.values()}
    if "cva_tile" in masters:
        tile_folder = ROOT / "build" / "scan_shift" / "cva_tile"
        write_netlist(Path(tile_database) if tile_database else placed_database("cva_tile"), tile_folder / "netlist.v")
        tile = Netlist(tile_folder / "netlist.v")
        masters |= {master for master, _ in tile.instances.values()}
        sources.append(tile_folder / "netlist.v")
        netlist.blocks["cva_tile"] = tile
    flavors = {match[1] for master in masters if (match := re.search(r"_ASAP7_75t_(\w+)$", master))}
    copies, outputs = model_copies(flavors, ROOT / "build" / "scan_shift" / "models")
    sources += copies
    for memory in sorted((ROOT / "tb" / "sram").glob("*.sv")):
        if memory.stem in masters:
            sources.append(memory)
            outputs[memory.stem] = {"rd_out"}
    if "cva_tile" in netlist.blocks:
        tile = netlist.blocks["cva_tile"]
        tile.blocks = {}
        tile.connect(outputs)
        outputs["cva_tile"] = {re.sub(r"\[\d+\]$", "", port) for port, way in tile.ports.items() if way == "output"}
        block_chains = {bit: trace(tile, bit, {}) for bit in configured_chains("cva_tile")}
    netlist.connect(outputs)

    # chain trace
    expected = configured_chains(level)
    for name, (master, pins) in netlist.instances.items():
        if master in netlist.blocks:
            tile_index = int(re.search(r"(\d+)$", name)[1])
            for bit in configured_chains(master):
                expected[4 * tile_index + bit] = "clk"
    chains = {}
    failures = []
    for index in sorted(expected):
        try:
            chains[index] = trace(netlist, index, block_chains)
        except Failure as error:
            print(f"chain {index:2}: broken")
            failures.append(str(error))
    chained = set()
    for index, chain in chains.items():
        chained.update(chain["members"])
        clocks = ",".join(sorted(chain["clocks"]))
        print(f"chain {index:2}: {chain['length']} flops, {chain['buffers']} buffers, {chain['inverters']} inverters, "
              f"{'inverting' if chain['invert'] else 'non-inverting'}, clock {clocks}")
        if chain["length"] > CHAIN_LIMIT:
            failures.append(f"chain {index} has {chain['length']} flops, over {CHAIN_LIMIT}")
        if len(chain["clocks"]) != 1 or chain["clocks"] != {expected[index]}:
            failures.append(f"chain {index} clocked by {clocks}, expected {expected[index]}")
        if chain["length"] == 0:
            failures.append(f"chain {index} is empty")
    flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    print(f"scan flops {len(flops)}, on chains {len(flops & chained)}")
    if flops - chained:
        failures.append(f"{len(flops - chained)} scan flops on no chain, for example {sorted(flops - chained)[0]}")
    print(f"trace took {time.time() - started:.0f} s")

    # shift simulation
    if not chains:
        return failures
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS
    pattern = write_bench(netlist, folder, chains, cycles)
    started = time.time()
    mismatches = simulate(folder, sources, pattern, chains, cycles)
    for index, (bad, compared) in mismatches.items():
        first = chains[index]["first_known"]
        print(f"chain {index:2}: first known bit out after {first} cycles, {compared} bits compared, {bad} mismatches")
        if bad or compared <= 0:
            failures.append(f"chain {index} has {bad} mismatches in {compared} bits")
        if first != chains[index]["length"]:
            failures.append(f"chain {index} gives its first known bit after {first} cycles, not {chains[index]['length']}")
    print(f"simulation of {cycles} cycles took {time.time() - started:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cva_tile", "cva_top"])
    parser.add_argument("--odb", help="database to check instead of the latest placed one")
    parser.add_argument("--netlist", help="netlist to check instead of one written from the database")
    parser.add_argument("--tile-odb", help="tile database for the top's tiles instead of the latest placed one")
    args = parser.parse_args()
    try:
        failures = check(args.level, args.odb, args.netlist, args.tile_odb)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    if not failures:
        print(f"scan_shift: PASS {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
