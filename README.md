# Shebelle-CVA

Shebelle-CVA applies one 3x3x3 convolution layer to a strip of a 16-channel
INT8 cost volume with the Winograd F(2x2x2, 3x3x3) algorithm. It is an ASAP7
hard macro for 1.125 GHz, built from a top level (`cva_top`) and eight
identical hardened tiles (`cva_tile`). The top keeps six rolling input planes,
builds 4x4x4 windows into a ping-pong window buffer and broadcasts one window
channel a cycle to the tiles. Each tile forms 8 of the 64 Winograd positions,
multiplies them by INT8 Winograd-domain weights from its own bank and returns
its share of the inverse transform. The top adds the shares, applies bias, a
round-half-up shift, optional ReLU and saturation, and streams the results
out. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`.

![routed top](runs/top-routed.png)

The routed top after its five-pass ECO (run 033), drawn from its GDS on M3 to M9 by
`make pictures`: eight tiles in two rows facing the spine, the weight banks
beside each tile's pin edge, the line buffers at the west end, the window
buffers on both sides of the keep-out, under the M8 and M9 straps of the
supply grid. The routed tile (run 030) is in `runs/tile-routed.png`, the
placed top of run 017 in `runs/top-placement.png` and the global-route usage
around the keep-out in `runs/top-congestion.png` (`make route-usage`).

## Targets and results

The design is not signed off. Both levels read SIGNOFF PASS in their whole
sign-off runs (the tile in run 030, the top in run 033), and flat timing of
both levels' final netlists meets setup and hold at SS and FF in both
modes, but the top misses two of the project's own checks: its size (41,931
standard cells, 37.5% over its planned 30,500, against 10%) and with it its
utilization (47.4% against 46% plus one point). Both stay open in
`signoff/pending`. No release was made.

Figures name the run that made them: `runs/runs.csv` and `runs/*.rst` for
the flow, `runs/signoff.csv` for the recorded sign-off figures. They come
from the tile of run 030 and the top of run 033: run 031's routed layout and
its ECO as pass 1, passes 2 and 3 from run 032 (scripts of commit 537ed4f),
and passes 4 and 5 of `make top-eco` from the scripts of commits 2cedf0f
and cebf063, each level with a whole sign-off run with `--record`
(`build/signoff/tile-030-record` and `build/signoff/top-full`), and the
project's checks run on those layouts. These runs were made in one build
folder stage by stage, not as one `make signoff` from a clean checkout.
SRAM timing rests on a typical-only model, and the top's sign-off times the
tiles through their Liberty views, so both are estimates where they enter.

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready, on RTL and on the synthesized and final netlists of both levels | `make throughput-power`, runs 030 and 033 |
| power | (no limit) | macro 303.3 mW at TT on the workload: top cells 38.1 mW, SRAMs 117.1 mW, eight tiles at 18.53 mW | `make throughput-power`, runs 030 and 033 |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim); the tile's own testbench, 2 runs | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 29/30 and 17/20 | `doc/verification.rst` |
| coverage | 90% lines and branches | passes at both levels | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +23.9 ps at SS, hold +8.9 ps at FF, extracted | tile sign-off, run 030 |
| compute clock, top | the same | setup +10.1 ps at SS; hold +14.3 ps at SS, +14.7 ps at TT, +3.3 ps at FF (`wgt_data[6]` into the weight input registers); run 032 read -22.5 ps at FF on 34 endpoints | top sign-off, run 033 |
| flat timing across the hierarchy | the same | func and shift: setup +10.4 ps at SS, hold +0.6 ps at FF (`wgt_data[6]`); at the tile ports setup +57.4 ps at SS, hold +19.0 ps at FF; run 032 read -22.9 ps and -1.7 ps | `make flat-timing`, runs 030 and 033 |
| tile outline | 58%, about 2.2:1, pins on one long edge | 58.7% final (60.1% in run 027, 64.7% in run 023); 120.10 x 57.24 um (2.10:1), die area 6,874.3 um2 within its 6,875; all pins north | run 030, `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | 47.4% final, over 46% plus one point (47.4% in run 032); 497.66 x 377.46 um (1.32:1), die area 187,848 um2 within its 187,850; channels 4.32 um | run 033, `make floorplan-check-final` |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside the final top | `make keepout-check`, run 033 |
| SLVT share | at most 32% | final: tile 21.6%, top 8.1%, all levels 19.6% | `make vt-share-final`, runs 030 and 033 |
| size | about 215,000 cells, 18 SRAMs; planned 264,900 (specification, Planned size) | 281,387 final standard cells, 6.2% over the plan: tile 29,932 (+2.2%), top 41,931 (+37.5%, over its 10%: broadcast repeaters for the tile pins' 200 ps and hold buffers, runs 031 to 033); 18 SRAMs | `make cell-count-final`, runs 030 and 033 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile, each walking one clock-gate branch after another; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final`, runs 030 and 033 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.15% VDD, 0.15% VSS; top 1.125% VDD, 1.104% VSS in sign-off (4.05% and 3.74% in run 026); `make ir-spread` 1.09% VDD and 1.07% VSS with each tile at one node, 0.78% and 0.74% with each tile's power spread over its pins | sign-off `ir`, runs 030 and 033; `make ir-spread`, run 033 |
| full sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks, run 030); top: SIGNOFF PASS (29 checks, run 033); the project's own checks fail on the top's cell count and utilization, open in `signoff/pending` | runs 030, 033 |

## Status

Closed: the specification (with its constraints, power-grid derivation and
planned size), interface, integration notes and review table (`doc/`), the
bit-exact reference model and its vectors, the RTL of both levels at full
size (eight tiles, 18 SRAMs), frozen at cffc2bb with one later change for
the top's port registers (review row R18), the self-checking testbenches
with mutants and coverage, constraints for both levels and modes, and both
levels routed to GDS. The tile (run 030, `runs/030-tile-clock-buffers.rst`)
reads SIGNOFF PASS and passes the floorplan check at 58.7%, after its clock
tree went from BUFx16f to BUFx8 and BUFx12 and its data inputs count on
45 ps for hold (90 hold buffers, 702 in run 027). Its timing views are now
written at boundary slews with the tile's derated checks, and read at most
21.7 ps better than flat timing at any port group (125 ps on run 029). The hand-off
views build with `make handoff` and are written the same way.

The top (run 033, `runs/033-top-eco-pass4.rst`) reads SIGNOFF PASS (29
checks): setup +10.1 ps at SS, hold +3.3 ps at FF, port skew 41.6 ps at FF
against 44 ps, clock slew 37.4 ps, no signal pin over its slew limit, IR
1.125%. Run 033 keeps run 032's three ECO passes and adds two. Passes 1 to 3
had timed the nets they changed with pin loads only, because reading the
extraction leaves every net that it does not annotate without wires; from
pass 4 each changed net is timed on its placement estimate merged into the
extraction (`flow/spef_merge.py`). Pass 4 gives the weight input registers'
four leaves a branch buffer of their own, since the tree had fed them over
110 um of wire to a level-2 buffer and up to 203 um back (port skew 61.7 ps
to 41.6 ps), sizes the cells of the paths still short of hold for hold and
setup together, and holds paths launched from a tile to 25 ps of hold, the
views' measured optimism. Pass 5 moves the buffer of `cfg_hwdata[18]`,
which legalization had put below the north tile row 240 um of wire from its
port, to the channel beside the tile. Flat timing now meets setup (+10.4 ps
at SS) and hold (+0.6 ps at FF) in both modes.

Open, on the top: the project's cell count (41,931 standard cells, 37.5%
over the planned 30,500, against 10%) and utilization (47.4% against 46%
plus one point), from the broadcast repeaters that the tile pins' slew
limit needs and from hold buffers into one SRAM after global routing; both
are made before the ECO and need the tree and placement stages run again.
The thinnest sign-off margins are hold at FF on `wgt_data[6]` and the
output registers' port skew at FF.

Not shown: one uninterrupted `make signoff` from a clean checkout of the
final commit, and with it the release; every stage ran in this build
folder: run 031's base and ECO pass 1 and run 032's passes 2 and 3 in
earlier sessions, run 033's passes 4 and 5 in this one, with the input
stamps of the earlier passes written by hand (recorded in the run's file).
CI passed on a clean clone of commit 635f225 (16 steps, 22.6 minutes, empty
HOME), the last change to anything but this README and the run 033
record's table of tile port slack.

Known weaknesses are listed in `doc/verification.rst` (mutant survivors that
no port shows, checks that rest on one workload).

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's sign-off command `signoff`, which is
the project's sign-off and is required.

| target | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the cases of the route-usage, keep-out, throughput and SPEF-merge scripts, four-state check, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with its early sign-off check, floorplan check and scan shift, the tile views, the top's synthesis and its early check |
| `make signoff` | every level from its sources to GDS, the top's ECO, the whole sign-off run of each level, flat timing and the project's own checks on the final layouts |
| `make model-test`, `make cases` | reference model self-test, regenerate `tests/cases/` |
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | tile flow stages, its timing views from the routed tile, one corner a session, and its sign-off run |
| `make top-synth` ... `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-signoff` | top flow stages and its sign-off run |
| `make top-eco1` ... `top-eco4`, `top-eco` | the post-route ECO of the top in five passes (`flow/cva_top/eco.tcl`), each on the routed and extracted top of the one before, in the flow variants `eco1` to `eco4` and `eco`: pass 1 moves port-register leaves (`flow/port_clocks.tcl`); passes 2 to 5 buffer register clock pins and tile inputs whose slew is high; passes 3 to 5 bypass single-load clock buffers and step clock-buffer Vt above port registers on the extracted wires (`flow/port_clock_sizing.tcl`); from pass 4, the nets a pass changes are timed on their estimates merged into the extraction (`flow/spef_merge.py`), late port-register leaves get a branch buffer of their own (`flow/port_branches.tcl`), input ports over their slew get a buffer, and the cells of paths short of hold are sized for hold and setup together; every pass swaps Vt for setup, repairs slew and hold and routes again from the guides. The final database and GDS of `eco` are what the top's sign-off run and the checks read |
| `make flat-timing` | both levels' final netlists and parasitics in sta, setup and hold at SS and FF in both modes |
| `make floorplan-check`, `floorplan-check-top`, `floorplan-check-final` | floorplan, pin, keep-out and scan targets on the placed or final levels |
| `make four-state`, `scan-shift-final`, `vt-share-final`, `cell-count-final`, `keepout-check`, `route-usage` | the project's own checks of what sign-off does not measure |
| `make pictures` | the layout pictures `runs/top-routed.png` and `runs/tile-routed.png` from the final GDS (`scripts/layout_picture.py`) |
| `make ir-spread` | the top's static IR drop with each tile's power at one node, as sign-off puts it, and spread over the tile's M6 pins (`scripts/ir_spread.tcl`), the spread drop held to 1.5% |
| `make throughput-power` | cycles per block of the workload on RTL, on each gate-level netlist and in the power run, and the power of each level and of the macro, from the sign-off runs of both levels (`scripts/throughput_power.py`) |
| `make clock-branches` | each clock-gate branch's mean latency at SS and FF and the spread between branches, on both final levels (`scripts/clock_branches.tcl`) |
| `make tile-port-slack` | the slack through each tile copy's port groups, read with the tile's views and flat, at SS and FF in both modes (`scripts/tile_port_slack.tcl`) |
| `make handoff` | the hand-off views of the top from the final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, integration SDCs, their read-back checks, a comparison with flat timing and a manifest (`flow/handoff.mk`); `make handoff-check-cases` shows each read-back failing on a damaged copy |

A flow stage is run again when the content of its inputs changes, not their
dates: each tracked result keeps a stamp of its inputs' sums
(`flow/stamps.sh`).

`.ci/run` installs whatever is missing of Debian's `make` and `time` with
apt-get, and of NumPy and PyYAML for `python3` and PyYAML for the flow's
Python (`$PYTHON_EXE`, or `/usr/bin/python3` when it is unset) with pip. It
then checks that the other tools and the ASAP7 platform are present and runs
`make ci`. Build output goes to `build/`, which is not committed.
