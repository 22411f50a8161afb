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

The routed top after its ECO (run 026), drawn from its GDS on M3 to M9 by
`make pictures`: eight tiles in two rows facing the spine, the weight banks
beside each tile's pin edge, the line buffers at the west end, the window
buffers on both sides of the keep-out. The routed tile is in
`runs/tile-routed.png` (the same script), the placed top of run 017 in
`runs/top-placement.png` (ORFS's placement picture) and the global-route
usage around the keep-out in `runs/top-congestion.png` (`make route-usage`).

## Targets and results

Figures name the run that made them: `runs/runs.csv` and `runs/*.rst` for
the flow, and the sign-off output folders for the checks. The RTL is frozen
at commit cffc2bb (see the specification, Floorplan and clocking). The tile's
layout is that of run 023. The top's routed layout before its ECO is that of
run 025; a clean checkout of commit ebca4ae rebuilt both levels with the same
databases (the sums of the tile's and the top's `6_final.odb` equal run 023's
and 025's). The top's final layout is run 026, the ECO of commit 401c032
(`make top-eco`) on run 025's layout. The top's sign-off figures come from
`signoff run signoff/cva_top.toml --record` on run 026's layout
(`build/signoff/top-eco-record`, recorded in this commit's
`runs/signoff.csv`), the tile's from `signoff run signoff/cva_tile.toml`
(`build/signoff/tile-full`, run again in this session). SRAM timing rests on a typical-only model and is
an estimate.

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready | bench `+test=workload`, `signoff --only bench` |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim) | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 28/30 and 15/20 | `doc/verification.rst` |
| coverage | 90% lines and branches | passes at both levels | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +14.2 ps at SS, hold +15.8 ps at FF, extracted | tile sign-off, run 023 |
| compute clock, top | the same | setup -11.6 ps at SS (4 endpoints), hold -7.3 ps at FF (50 endpoints), hold passes at SS and TT; before the ECO (run 025) setup -13.3 ps, hold -10.5 ps at FF on 82 endpoints and -12.6 ps at SS | top sign-off, run 026 |
| flat timing across the hierarchy | the same | func: setup -37.8 ps at SS (a tile scan output into the top's `scan_out`, then -13.8 ps on the tile reset), hold -5.3 ps at SS and -13.5 ps at FF (-1.3 ps across the tile ports, +11.3 ps across the mirrored ones); shift: passes at SS and FF. Run 025 from the clean checkout: setup -56.1 ps, hold -12.8 ps at FF | `make flat-timing`, run 026 |
| tile outline | 58%, about 2.2:1, pins on one long edge | 57.4% placed, 64.7% final; 120.10 x 57.24 um (2.10:1); all pins north | runs 011, 023, `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | 46.6% placed, 47.0% final before the ECO, 47.1% after it; 497.66 x 377.46 um (1.32:1); channels 4.32 um | runs 017, 026, `make floorplan-check-final` |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside the final top | `make keepout-check`, run 026 |
| SLVT share | at most 32% | final: tile 18.7%, top 7.0% (6.0% before the ECO), all levels 17.3% | `make vt-share-final`, run 026 |
| size | about 215,000 cells, 18 SRAMs | 264,771 placed cells (+23%); 315,124 final (+46.6%), of them about 39,000 hold buffers in the tiles; 18 SRAMs | `make cell-count`, `make cell-count-final`, run 026 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final`, run 026 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.234% VDD, 0.224% VSS; top 4.05% VDD, 3.74% VSS with each tile's own power in sign-off (runs 025 and 026); with each tile's power spread over its M6 pins (`make ir-spread`, run 026) 3.17% VDD and 2.37% VSS, at one node as sign-off puts it 3.93% and 3.60% | sign-off `ir`, runs 023 and 026; `make ir-spread`, run 026 |
| full sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks); top: SIGNOFF OPEN on run 026, 25 checks pass (drc, lvs, routing, equivalence, gatesim, levels among them), ir, slack, clocks and electrical open in `signoff/pending` | runs 023, 026 |

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model and its vectors, the RTL of both levels at full
size (eight tiles, 18 SRAMs), frozen at cffc2bb, the self-checking testbench
with mutants and coverage, constraints for both levels and modes, and both
levels routed to GDS. The tile is signed off (`make tile-signoff`, run 023).
The top has a routed database, a post-route ECO (run 026), a GDS and a whole
sign-off run in both modes and at every corner, whose misses are each listed
in `signoff/pending`.

`make signoff` from a clean checkout of commit ebca4ae (an empty home, 8
threads, 3 h 28 min) rebuilt the tile and the top to GDS with the same
databases as runs 023 and 025, passed the tile's sign-off (SIGNOFF PASS) and
ran the top's sign-off and the project's checks: four-state, scan shift, Vt
share, cell count, route usage and keep-out pass; flat timing fails on its
slack (-56.1 ps setup at SS) and the final floorplan check on the tile's
utilization (64.7%), as listed below. The top's sign-off also failed `levels`
and `record`, a fault of the flow: `tile-views` ran ORFS's `finish` again
after the tile's sign-off, which always merges the GDS anew with a new date,
so the top found no tile run for that GDS and counted the tiles with no
power. Commit 6961d7f leaves a kept GDS alone. With it cherry-picked onto
ebca4ae, the same checkout ran the tile's sign-off again (SIGNOFF PASS, 27
checks), then the top's (SIGNOFF OPEN: 26 checks pass; ir, slack, clocks and
electrical open as run 025 recorded them) and the same project checks with the
same results. The ECO stage came later (commit 401c032): the same checkout, updated to
commit 3a42971, ran `make top-eco` (56 min) and wrote the same
`6_final.odb`, netlist and DEF as run 026 (equal sums), the layout of the
recorded sign-off run. So every stage of `make signoff` has been run from a
clean checkout, though not as one run of the final commit.

Open, on the top (run 026): setup -11.6 ps at SS on 4 endpoints and hold -7.3
ps at FF on 50 endpoints (mostly the weight input registers' data from
`wgt_data`); the window builder's clock leaves over the 60 ps clock slew limit
at TT (270 pins: the tree builder placed each leaf at one corner of its
registers, so the fix belongs in the tree stage of the next top run); port
skew of the weight input registers (81 ps against 44 ps); 2 signal pins at SS
and 26 at FF over the 320 ps slew limit; and the IR drop, 4.05% against 1.5%
in sign-off and still 3.17% with the tiles' power spread over their pins
(`make ir-spread`), so the top's grid needs M8 straps along the tile rows'
outer edges and a denser M8 pitch. Flat timing reads -37.8 ps of setup at SS
(a tile's scan output into the top's `scan_out` port, then the tile reset) and
-13.5 ps of hold at FF (-1.3 ps on the worst path across an unmirrored tile's
ports); the tile's Liberty view does not show the paths through its ports (flat timing ran
on the netlist and parasitics of a first sign-off run of run 026 that the
machine's memory stopped). The ECO (`runs/026-top-eco.rst`) swaps Vt on the
near-critical paths, moves three input buffers to their ports, repairs slew
and hold and routes every net again; that new route took back about 11 ps of
setup and brought back the slew misses that its estimates had cleared.

Open elsewhere: the tile's hold repair takes about 4,900 buffers because scan
chains cross gated clock branches, which lifts its utilization from 57.4% as
placed to 64.7% and the final cell count well over the estimate. The design
is not signed off.

Known weaknesses are listed in `doc/verification.rst` (mutant survivors that
no port shows, checks that rest on one workload). The trial cell count is 23%
over the 215,000 estimate with two output-channel columns a tile
(`COLUMNS = 2`). One column doubles the block time to 256 cycles and misses
the throughput target, and three need a 192-bit weight word that one bank
cannot supply, so two is kept (runs 001 and 006 give the counts).

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's sign-off command `signoff`, which is
the project's sign-off and is required.

| target | what it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the cases of the route-usage and keep-out scripts, four-state check, `signoff --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with its early sign-off check, floorplan check and scan shift, the tile views, the top's synthesis and its early check |
| `make signoff` | every level from its sources to GDS, the top's ECO, the whole sign-off run of each level, flat timing and the project's own checks on the final layouts |
| `make model-test`, `make cases` | reference model self-test, regenerate `tests/cases/` |
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views`, `tile-signoff` | tile flow stages, its timing views from the routed tile, one corner a session, and its sign-off run |
| `make top-synth` ... `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-signoff` | top flow stages and its sign-off run |
| `make top-eco` | the post-route ECO of the top (`flow/cva_top/eco.tcl`: Vt swaps for setup, input buffers next to their ports, slew and hold repair, detailed route again from the guides), in the flow variant `eco`, whose final database and GDS the top's sign-off run and the checks read |
| `make flat-timing` | both levels' final netlists and parasitics in sta, setup and hold at SS and FF in both modes |
| `make floorplan-check`, `floorplan-check-top`, `floorplan-check-final` | floorplan, pin, keep-out and scan targets on the placed or final levels |
| `make four-state`, `scan-shift-final`, `vt-share-final`, `cell-count-final`, `keepout-check`, `route-usage` | the project's own checks of what sign-off does not measure |
| `make pictures` | the layout pictures `runs/top-routed.png` and `runs/tile-routed.png` from the final GDS (`scripts/layout_picture.py`) |
| `make ir-spread` | the top's static IR drop with each tile's power at one node, as sign-off puts it, and spread over the tile's M6 pins (`scripts/ir_spread.tcl`), the spread drop held to 1.5% |

A flow stage is run again when the content of its inputs changes, not their
dates: each tracked result keeps a stamp of its inputs' sums
(`flow/stamps.sh`).

`.ci/run` installs whatever is missing of Debian's `make` and `time` with
apt-get, and of NumPy and PyYAML for `python3` and PyYAML for the flow's
Python (`$PYTHON_EXE`, or `/usr/bin/python3` when it is unset) with pip. It
then checks that the other tools and the ASAP7 platform are present and runs
`make ci`. Build output goes to `build/`, which is not committed.
