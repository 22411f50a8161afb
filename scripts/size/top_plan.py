# planned size of the top from its netlist, floorplan and routed layers
#
#   openroad -python -exit scripts/size/top_plan.py
#
# TOP_DATABASE names the routed top whose layers and clock tree are read
# (eco6/6_final.odb otherwise).
import collections
import gzip
import math
import os
import re
import shutil
import sys
import tempfile

import odb
import openroad

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
results = f"{root}/build/cva_top/results/asap7/cva_top"
views = f"{root}/build/cva_tile/views"
platform = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
inputs = {
    "synthesis": f"{results}/base/1_synth.odb",
    "floorplan": f"{results}/base/2_floorplan.odb",
    "placement": f"{results}/base/3_place.odb",
    "final": os.environ.get("TOP_DATABASE", f"{results}/eco6/6_final.odb"),
    "rc": f"{platform}/setRC.tcl",
    "tech_lef": f"{platform}/lef/asap7_tech_1x_201209.lef",
    "cell_lef": f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "sram_lef": f"{platform}/lef/fakeram_256x128.lef",
    "tile_lef": f"{views}/cva_tile.lef",
    "buffer_lib": f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "sram_lib": f"{platform}/lib/NLDM/fakeram_256x128.lib",
    "tile_lib": f"{views}/cva_tile_slow.lib",
}
missing = [path for path in inputs.values() if not os.path.isfile(path)]
if missing:
    sys.exit("top_plan: FAIL missing " + ", ".join(missing))

REPEATER = "BUFx12f_ASAP7_75t_L"
CLOCKS = {"clk", "hclk"}
# cells that the flow inserts on signal nets, hold buffers included
FLOW_NAMES = re.compile(r"^(place|wire|rebuffer|split|load_slew|max_length|eco|port_repeater|hold|input|output)")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"top_plan: FAIL cannot read {path}")
    return db, db.getChip().getBlock()


def leaf(name):
    return name.replace("\\/", "\x01").split("/")[-1]


def physical_only(master):
    return re.match(r"^(FILLER|TAPCELL|DECAP)", master.getName()) is not None or master.getType() in (
        "CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


def is_buffer(master):
    return re.match(r"^(BUF|INV|HB|CKINV)", master.getName()) is not None


def inserted(inst):
    return is_buffer(inst.getMaster()) and FLOW_NAMES.match(leaf(inst.getName())) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def point(iterm, micron):
    _, x, y = iterm.getAvgXY()
    return x / micron, y / micron


# rectilinear Steiner tree by iterated 1-Steiner on the Hanan grid
def spanning_length(points):
    rest = {p: abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in points[1:]}
    total = 0.0
    while rest:
        nearest = min(rest, key=rest.get)
        total += rest.pop(nearest)
        for p in rest:
            rest[p] = min(rest[p], abs(p[0] - nearest[0]) + abs(p[1] - nearest[1]))
    return total


def steiner_length(points):
    points = list(dict.fromkeys(points))
    best = spanning_length(points)
    while True:
        hanan = {(x, y) for x, _ in points for _, y in points} - set(points)
        trial = min(((spanning_length(points + [p]), p) for p in hanan), default=(best, None))
        if trial[0] >= best - 1e-6:
            return best
        best = trial[0]
        points.append(trial[1])


# a net's tree through the flow's inserted cells: its nets and the cells
def tree(net):
    nets, cells, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and not inst.getMaster().isBlock() and inserted(inst):
                cells.append(inst)
                stack.append(inst.findITerm("Y").getNet())
    return nets, cells


# the net that a synthesized cell or a macro drives, back from one of its loads
def root_net(iterm):
    net = iterm.getNet()
    while True:
        source = driver(net)
        if source is None or source.getInst().getMaster().isBlock() or not inserted(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()


def routed_layers(net, micron):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = (decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / micron
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()


def fmt(value):
    return f"{value:,.0f}"


tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString

# netlist at placement
db, block = read(inputs["synthesis"])
synthesized = len(standard_cells(block))
odb.dbDatabase.destroy(db)

floorplan_db, floorplan = read(inputs["floorplan"])
micron = floorplan.getDbUnitsPerMicron()
floorplan_cells = standard_cells(floorplan)
db, block = read(inputs["placement"])
placed = {inst.getName() for inst in standard_cells(block)}
odb.dbDatabase.destroy(db)
removed = collections.Counter(inst.getMaster().getName()[:3]
                              for inst in floorplan_cells if inst.getName() not in placed)
inputs_buffered = sum(1 for bterm in floorplan.getBTerms()
                      if bterm.getIoType() == "INPUT" and bterm.getSigType() == "SIGNAL"
                      and bterm.getName() not in CLOCKS and bterm.getNet() is not None
                      and len(bterm.getNet().getITerms()) > 0)
outputs = [bterm.getName() for bterm in floorplan.getBTerms()
           if bterm.getIoType() == "OUTPUT" and bterm.getSigType() == "SIGNAL"]
scan_outs = sum(1 for name in outputs if name.startswith("scan_out"))
outputs_buffered = len(outputs) - scan_outs
ties = len(floorplan_cells) - synthesized
netlist = len(floorplan_cells) - removed["BUF"] - removed["TIE"] + inputs_buffered + outputs_buffered + scan_outs
print(f"plan: synthesis {fmt(synthesized)} cells, floorplan ties {ties:+d}, "
      f"buffers removed at placement -{fmt(removed['BUF'])}, port buffers +{inputs_buffered + outputs_buffered} "
      f"({inputs_buffered} inputs, {outputs_buffered} outputs), scan-out buffers +{scan_outs} "
      f"for ties -{removed['TIE']}")
print(f"plan: netlist at placement {fmt(netlist)}")

# floorplan lengths
tiles = [floorplan.findInst(f"u_tile_{index}") for index in range(8)]
banks = [inst for inst in floorplan.getInsts() if "g_bank" in inst.getName() and inst.getMaster().isBlock()]
if None in tiles or len(banks) != 8:
    sys.exit("top_plan: FAIL the floorplan lacks the eight tiles or banks")
broadcast_pins = [f"bc_data[{bit}]" for bit in range(512)] + ["bc_valid", "bc_first", "bc_last"]
broadcast_lengths = []
for copy in ((0, 1, 4, 5), (2, 3, 6, 7)):
    for pin in broadcast_pins:
        broadcast_lengths.append(steiner_length([point(tiles[t].findITerm(pin), micron) for t in copy]))
bank_lengths = [steiner_length([point(bank.findITerm(f"wd_in[{bit}]"), micron) for bank in banks])
                for bit in range(128)]
rows = sorted({point(tile.findITerm("bc_data[0]"), micron)[1] for tile in tiles})
centre = ((tiles[0].getBBox().xMin() + tiles[3].getBBox().xMax()) / micron / 2, sum(rows) / 2)
share_pins = ["ps_valid"] + [f"ps_data[{bit}]" for bit in range(26)]
share_lengths = []
for tile in tiles:
    for pin in share_pins:
        x, y = point(tile.findITerm(pin), micron)
        share_lengths.append(abs(x - centre[0]) + abs(y - centre[1]))
pitch = (tiles[1].getLocation()[0] - tiles[0].getLocation()[0]) / micron
print(f"plan: pin rows at y = {rows[0]:.2f} and {rows[1]:.2f} um ({rows[1] - rows[0]:.1f} apart), "
      f"tile pitch {pitch:.2f} um, summing point ({centre[0]:.1f}, {centre[1]:.1f}) um")

# routed layers of each class in the final top
final_db, final = read(inputs["final"])
final_micron = final.getDbUnitsPerMicron()
roots = {"broadcast": [], "bank": [], "share": []}
for copy in ((0, 1, 4, 5), (2, 3, 6, 7)):
    inst = final.findInst(f"u_tile_{copy[0]}")
    roots["broadcast"] += [root_net(inst.findITerm(pin)) for pin in broadcast_pins]
final_banks = [inst for inst in final.getInsts() if "g_bank" in inst.getName() and inst.getMaster().isBlock()]
roots["bank"] = [root_net(final_banks[0].findITerm(f"wd_in[{bit}]")) for bit in range(128)]
for index in range(8):
    inst = final.findInst(f"u_tile_{index}")
    roots["share"] += [inst.findITerm(pin).getNet() for pin in share_pins]

rc = {}
with open(inputs["rc"]) as setrc:
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", setrc.read()):
        rc[layer] = (float(resistance), float(capacitance))
wires = {}
used = set()
final_repeaters = {}
for name, nets in roots.items():
    layers = collections.Counter()
    repeaters = 0
    for net in nets:
        tree_nets, cells = tree(net)
        repeaters += sum(1 for cell in cells if not leaf(cell.getName()).startswith("hold"))
        for tree_net in tree_nets:
            layers.update(routed_layers(tree_net, final_micron))
    used |= set(layers)
    total = sum(layers.values())
    if total == 0 or set(layers) - set(rc):
        sys.exit(f"top_plan: FAIL no routed wire for the {name} nets, or a layer without resistance")
    r = sum(rc[layer][0] * length for layer, length in layers.items()) / total
    c = sum(rc[layer][1] * length for layer, length in layers.items()) / total
    wires[name] = (r, c)
    final_repeaters[name] = repeaters
    print(f"plan: {name} routed {total / len(nets):.1f} um a net in the final top, "
          + ", ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in sorted(layers.items()))
          + f", {r * 1000:.1f} ohm/um {c:.3f} fF/um, {fmt(repeaters)} repeaters")

print("plan: wire " + ", ".join(f"{layer} {rc[layer][0] * 1000:.1f} ohm/um {rc[layer][1]:.3f} fF/um"
                                for layer in sorted(used)))

# clock tree and hold buffers of the final top
clock_cells = collections.Counter()
stack, seen = [final.findBTerm(name).getNet() for name in CLOCKS], set()
while stack:
    net = stack.pop()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.isOutputSignal() or master.isBlock():
            continue
        if is_buffer(master) and iterm.getMTerm().getName() == "A":
            name = leaf(inst.getName())
            group = ("sram chains" if name.startswith("clkbuf_sram") else
                     "tree" if re.match(r"^(clkbuf|clkload|delaybuf)", name) else
                     "balance" if re.match(r"^(leaf_balance|clock_balance)", name) else
                     "eco" if re.match(r"^(port_clock|port_branch|eco)", name) else "repair")
            clock_cells[group] += 1
            stack.append(inst.findITerm("Y").getNet())
        elif master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK":
            stack.append(inst.findITerm("GCLK").getNet())
hold = sum(1 for inst in standard_cells(final) if leaf(inst.getName()).startswith("hold"))
final_cells = len(standard_cells(final))
clock = sum(clock_cells.values())
print(f"plan: clock tree {fmt(clock)} cells in the final top ("
      + ", ".join(f"{group} {count}" for group, count in clock_cells.most_common()) + ")")
print(f"plan: final top {fmt(final_cells)} cells, {fmt(hold)} of them hold buffers")
odb.dbDatabase.destroy(final_db)


# reach of a driver into a wire at a slew limit, read by OpenSTA on a
# distributed RC line
def slew_limit(path, pattern, scale=1.0):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        found = re.search(pattern, library.read())
    if found is None:
        sys.exit(f"top_plan: FAIL no slew limit in {path}")
    return float(found.group(1)) * scale


limits = {
    "repeater": slew_limit(inputs["buffer_lib"], r"default_max_transition\s*:\s*([\d.]+)"),
    "tile": slew_limit(inputs["tile_lib"], r'pin\("bc_data\[0\]"\)\s*\{[^}]*?max_transition\s*:\s*([\d.]+)'),
    "sram": slew_limit(inputs["sram_lib"], r"default_max_transition\s*:\s*([\d.]+)", 1000.0),
}
work = tempfile.mkdtemp(prefix="top_plan.")
for lef in ("tech_lef", "cell_lef", "sram_lef", "tile_lef"):
    tcl(f"read_lef {inputs[lef]}")
for library in ("buffer_lib", "sram_lib", "tile_lib"):
    tcl(f"read_liberty {inputs[library]}")
with open(f"{work}/reach.v", "w") as netlist_file:
    netlist_file.write(f"""module reach (a, clk, y, z);
  input a, clk;
  output y, z;
  wire to_repeater, to_tile, to_sram, from_tile;
  wire [24:0] shares;
  {REPEATER} drive_repeater (.A(a), .Y(to_repeater));
  {REPEATER} repeater (.A(to_repeater), .Y(y));
  {REPEATER} drive_tile (.A(a), .Y(to_tile));
  {REPEATER} drive_sram (.A(a), .Y(to_sram));
  cva_tile tile (.clk(clk), .bc_data({{511'b0, to_tile}}), .ps_data({{shares, from_tile}}));
  fakeram_256x128 sram (.clk(clk), .wd_in({{127'b0, to_sram}}));
  {REPEATER} summing (.A(from_tile), .Y(z));
endmodule
""")
tcl(f"read_verilog {work}/reach.v")
tcl("link_design reach")
tcl("create_clock -name clk -period 888.89 [get_ports clk]")
tcl(f"set_input_transition {limits['repeater']} [get_ports a]")
cases = {
    "repeater": ("to_repeater", "drive_repeater:Y", "repeater:A"),
    "tile": ("to_tile", "drive_tile:Y", "tile:bc_data[0]"),
    "sram": ("to_sram", "drive_sram:Y", "sram:wd_in[0]"),
    "from_tile": ("from_tile", "tile:ps_data[0]", "summing:A"),
}


def load_slew(case, length, r, c, segments=50):
    net, source, sink = cases[case]
    piece = length / segments
    lines = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"reach\"", "*DATE \"-\"", "*VENDOR \"-\"", "*PROGRAM \"-\"",
             "*VERSION \"-\"", "*DESIGN_FLOW \"-\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "",
             f"*D_NET {net} {c * length}", "*CONN", f"*I {source} O", f"*I {sink} I", "*CAP"]
    lines += [f"{node} {net}:{node} {c * piece}" for node in range(1, segments + 1)]
    lines += ["*RES", f"1 {source} {net}:1 {r * piece / 2}"]
    lines += [f"{node + 1} {net}:{node} {net}:{node + 1} {r * piece}" for node in range(1, segments)]
    lines += [f"{segments + 1} {net}:{segments} {sink} {r * piece / 2}", "*END", ""]
    with open(f"{work}/reach.spef", "w") as spef:
        spef.write("\n".join(lines))
    tcl(f"read_spef {work}/reach.spef")
    return float(tcl(f"get_property [get_pins {{{sink.replace(':', '/')}}}] slew_max"))


def reach(case, limit, wire):
    low, high = 1.0, 2000.0
    while high - low > 0.1:
        middle = (low + high) / 2
        if load_slew(case, middle, *wire) <= limit:
            low = middle
        else:
            high = middle
    return low


# repeaters: one for every reach of a tree's wire, the shorter reach counted;
# the tile's own output drives the first stretch of a ps net
reaches = {
    "broadcast": (reach("repeater", limits["repeater"], wires["broadcast"]),
                  reach("tile", limits["tile"], wires["broadcast"])),
    "bank": (reach("repeater", limits["repeater"], wires["bank"]),
             reach("sram", limits["sram"], wires["bank"])),
    "share": (reach("repeater", limits["repeater"], wires["share"]),
              reach("from_tile", limits["repeater"], wires["share"])),
}
counts = {
    "broadcast": sum(math.ceil(length / min(reaches["broadcast"])) for length in broadcast_lengths),
    "bank": sum(math.ceil(length / min(reaches["bank"])) for length in bank_lengths),
    "share": sum(max(0, math.ceil((length - reaches["share"][1]) / reaches["share"][0])) for length in share_lengths),
}
lengths = {"broadcast": broadcast_lengths, "bank": bank_lengths, "share": share_lengths}
second = {"broadcast": f"{limits['tile']:.0f} ps at a tile pin", "bank": f"{limits['sram']:.0f} ps at an SRAM pin",
          "share": f"{limits['repeater']:.0f} ps from the tile's output"}
for name in ("broadcast", "bank", "share"):
    values = lengths[name]
    print(f"plan: {name} {len(values)} nets, {min(values):.1f} to {max(values):.1f} um (mean "
          f"{sum(values) / len(values):.1f}) on the floorplan, {REPEATER} reaches {reaches[name][0]:.1f} um at "
          f"{limits['repeater']:.0f} ps, {reaches[name][1]:.1f} um at {second[name]}, "
          f"{fmt(counts[name])} repeaters (final top {fmt(final_repeaters[name])})")

total = netlist + sum(counts.values()) + clock
print(f"plan: cva_top {fmt(netlist)} + {fmt(sum(counts.values()))} + {fmt(clock)} = {fmt(total)}, "
      f"planned {fmt(round(total, -2))}")
shutil.rmtree(work)
