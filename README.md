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

The routed top after its three-pass ECO (run 032), drawn from its GDS on M3 to M9 by
`make pictures`: eight tiles in two rows facing the spine, the weight banks
beside each tile's pin edge, the line buffers at the west end, the window
buffers on both sides of the keep-out, under the M8 and M9 straps of the
supply grid. The routed tile (run 030) is in `runs/tile-routed.png`, the
placed top of run 017 in `runs/top-placement.png` and the global-route usage
around the keep-out in `runs/top-congestion.png` (`make route-usage`).

## Targets and results

The design is not signed off. The tile passes its whole sign-off and the
project's floorplan check. The top passes setup, clock slew, IR, drc, lvs,
equivalence, crossings and the tests but misses hold at FF on 34 weight
input paths (-22.5 ps), the port skew (61.7 ps against 44 ps) and the slew
limit on one pin, and flat timing fails on the same hold paths.

Figures name the run that made them: `runs/runs.csv` and `runs/*.rst` for
the flow, `runs/signoff.csv` for the recorded sign-off figures. They come
from the scripts of commit 537ed4f: the tile of run 030 and the top of run
032 (run 031's routed layout and its ECO as pass 1, then ECO passes 2 and 3
of `make top-eco`), each with a whole sign-off run with `--record`
(`build/signoff/tile-030-record` and `build/signoff/top-full`), and the
project's checks run on those layouts. These runs were made in one
build folder stage by stage, not as one `make signoff` from a clean
checkout. SRAM timing rests on a typical-only model, and the top's sign-off
times the tiles through their Liberty views, so both are estimates where
they enter.

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready, on RTL and on the synthesized and final netlists of both levels | `make throughput-power`, runs 030 and 032 |
| power | (no limit) | macro 303.4 mW at TT on the workload: top cells 38.1 mW, SRAMs 117.1 mW, eight tiles at 18.53 mW | `make throughput-power`, runs 030 and 032 |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim); the tile's own testbench, 2 runs | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 29/30 and 17/20 | `doc/verification.rst` |
| coverage | 90% lines and branches | passes at both levels | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +23.9 ps at SS, hold +8.9 ps at FF, extracted | tile sign-off, run 030 |
| compute clock, top | the same | setup +10.2 ps at SS; hold +17.7 ps at SS, +1.9 ps at TT, -22.5 ps at FF on 34 endpoints, all `wgt_data` into the weight input registers; run 031 read -36.5 ps and -43.1 ps | top sign-off, run 032 |
| flat timing across the hierarchy | the same | func and shift: setup +10.2 ps at SS, hold -22.9 ps at FF, the top's own `wgt_data` paths as in its sign-off; at the tile ports setup +43.9 ps at SS, hold -1.7 ps at FF (mirrored tiles' `ps` outputs) | `make flat-timing`, runs 030 and 032 |
| tile outline | 58%, about 2.2:1, pins on one long edge | 58.7% final (60.1% in run 027, 64.7% in run 023); 120.10 x 57.24 um (2.10:1), die area 6,874.3 um2 within its 6,875; all pins north | run 030, `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | 47.4% final, over 46% plus one point (47.3% in run 031); 497.66 x 377.46 um (1.32:1), die area 187,848 um2 within its 187,850; channels 4.32 um | run 032, `make floorplan-check-final` |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside the final top | `make keepout-check`, run 032 |
| SLVT share | at most 32% | final: tile 21.6%, top 8.0%, all levels 19.6% | `make vt-share-final`, runs 030 and 032 |
| size | about 215,000 cells, 18 SRAMs; planned 264,900 (specification, Planned size) | 281,305 final standard cells, 6.2% over the plan: tile 29,932 (+2.2%), top 41,849 (+37.2%, over its 10%: broadcast repeaters for the tile pins' 200 ps and hold buffers, runs 031 and 032); 18 SRAMs | `make cell-count-final`, runs 030 and 032 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile, each walking one clock-gate branch after another; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final`, runs 030 and 032 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.15% VDD, 0.15% VSS; top 1.13% VDD, 1.10% VSS with each tile at one node (4.05% and 3.74% in run 026), 0.78% VDD and 0.98% VSS with each tile's power spread over its pins (0.74% VSS in run 031; the worst node is now at the clock leaf buffer `clkbuf_leaf_0_clk_regs` on the west edge, whose BUFx4 ECO pass 3 removed; the rise was not traced further) | sign-off `ir`, runs 030 and 032; `make ir-spread` |
| full sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks, run 030); top: SIGNOFF FAIL, 26 checks pass, slack (hold at FF) and clocks (port skew) fail, electrical (one pin) open in `signoff/pending` | runs 030, 032 |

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

Open, on the top (run 032, `runs/032-top-eco-passes.rst`): hold at FF
(-22.5 ps on 34 `wgt_data` paths into the weight input registers), the
port skew (61.7 ps at FF, 56.7 ps at SS against 44 ps, 38 of 514 port
registers over at SS) and one pin over its slew limit (a hold buffer on
`cfg_hwdata[18]`, 329.9 ps against 320 ps). Run 032 keeps run 031's routed
top and ECO as pass 1 and adds two ECO passes, each on the routed and
extracted result of the one before: pass 2 repairs the data paths against
pass 1's routed clocks and buffers the slow register clock pins and tile
inputs; pass 3 moves the port registers' clocks with edits whose parasitics
are known (single-load clock buffers removed with their nets' extractions
joined, clock buffers stepped between LVT and SLVT), which took the worst
port register from +92.6 ps to +48 ps on the extraction. Setup (+10.2 ps)
and clock slew (36.6 ps) now pass. The weight input registers are still the
latest port registers, at the end of 200 um branches from one buffer of the
tree, and their hold paths are what the hold repair left. The top's cells
are 41,849 (+37.2% over the plan) and its utilization 47.4%, from the
broadcast repeaters that the tile pins' slew limit needs and from hold
buffers into one SRAM after global routing.

Open across the levels: flat timing, which reads the same paths as the
top's sign-off (setup +10.2 ps, hold -22.9 ps at FF) and at the tile ports
setup +43.9 ps at SS and hold -1.7 ps at FF on the mirrored tiles' `ps`
outputs (-14.3 ps on run 031); the views read at most 21.0 ps better than
flat at any port group.

Not shown: one uninterrupted `make signoff` from a clean checkout of the
final commit; every stage of it ran in this build folder, run 031's base
and ECO pass in the session before run 032's passes 2 and 3, and CI passed
on a clean clone of commit dc3f7b4 (15 steps, 22.5 minutes, empty HOME),
the last change to anything but this sentence.

Known weaknesses are listed in `doc/verification.rst` (mutant survivors that
no port shows, checks that rest on one workload).

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's sign-off command `signoff`, which is
the project's sign-off and is required.

| target | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the cases of the route-usage, keep-out and throughput scripts, four-state check, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with its early sign-off check, floorplan check and scan shift, the tile views, the top's synthesis and its early check |
| `make signoff` | every level from its sources to GDS, the top's ECO, the whole sign-off run of each level, flat timing and the project's own checks on the final layouts |
| `make model-test`, `make cases` | reference model self-test, regenerate `tests/cases/` |
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | tile flow stages, its timing views from the routed tile, one corner a session, and its sign-off run |
| `make top-synth` ... `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-signoff` | top flow stages and its sign-off run |
| `make top-eco1`, `top-eco2`, `top-eco` | the post-route ECO of the top in three passes (`flow/cva_top/eco.tcl`), each on the routed and extracted top of the one before, in the flow variants `eco1`, `eco2` and `eco`: pass 1 moves port-register leaves (`flow/port_clocks.tcl`); passes 2 and 3 buffer register clock pins and tile inputs whose slew is high; pass 3 bypasses single-load clock buffers and steps clock-buffer Vt above port registers on the extracted wires (`flow/port_clock_sizing.tcl`); every pass swaps Vt for setup, repairs slew and hold and routes again from the guides. The final database and GDS of `eco` are what the top's sign-off run and the checks read |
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
