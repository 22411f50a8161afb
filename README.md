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

![placed top](runs/top-placement.png)

The placed top (run 017): eight tiles in two rows facing the spine, the
weight banks beside each tile's pin edge, the line buffers at the west end,
the window buffers on both sides of the keep-out.

## Targets and results

Figures name the run that made them: `runs/runs.csv` and `runs/*.rst` for
the flow, and the sign-off output folders for the checks. The tile's figures
come from commit 4326deb, and the tile's RTL has not changed since. The top's
flow figures up to run 022 come from the RTL before commit e8b3082. That
commit and cffc2bb change the top's weight loader and output counters after
its clock-tree run (run 020). Run 024 and the bench figures are those of
cffc2bb. SRAM
timing rests on a typical-only model and is an estimate.

| target | required | measured | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready | bench `+test=workload`, `signoff --only bench` |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 28/30 and 15/20 | `doc/verification.rst` |
| coverage | 90% lines and branches | passes at both levels | `signoff --only coverage` |
| compute clock | 888.89 ps at SS with 5% OCV, hold at FF | tile signed off: setup +14.2 ps at SS, hold +15.8 ps at FF, extracted; top placed: -13.4 ps; after its tree -349.9 ps (run 020), and -88.2 ps setup with -104.0 ps hold at FF after the RTL fixes (run 024) | tile `signoff` run 023; top runs 017, 020, 024 |
| tile outline | 58%, about 2.2:1, pins on one long edge | 57.4%, 120.10 x 57.24 um (2.10:1), all pins north | run 011, `make floorplan-check` |
| top outline | 46%, about 1.3:1, channels at most 12 um | 46.6%, 497.66 x 376.92 um (1.32:1), channels 4.32 um | runs 008, 017, `make floorplan-check-top` |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | placement and M1-M4 routing blockage at (223.95, 207.31) um, no cell inside | run 017, `make floorplan-check-top` |
| SLVT share | at most 32% | tile 22.0%, top 5.3%, all levels 20.0% | `make vt-share`, run 017 |
| size | about 215,000 cells, 18 SRAMs | 264,771 placed cells (+23%), 18 SRAMs | `make cell-count`, run 017 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile; 32 tile chains and 8 top chains, longest 684 | `make scan-shift-tile`, `scan-shift-top` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.234% VDD, 0.224% VSS; top not measured | tile `signoff` run 023 |
| full sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 26 checks; top: not run, no routed layout | run 023 |
| tile utilization after the tree and routing | | 64.7% (4,900 hold buffers where scan chains cross gated clock branches) | run 023 |

## Status

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model and its vectors, the RTL of both levels at full
size (eight tiles, 18 SRAMs), the self-checking testbench with mutants and
coverage, constraints for both levels and modes, and both levels placed on the
designed floorplan at 888.89 ps with slow-corner setup slack no worse than
-44 ps. The tile is routed to GDS and its whole sign-off run passes
(`make tile-signoff`, run 023).

Open: the top's detailed routing, GDS and whole sign-off run
(`signoff/pending` lists each miss with its figure); flat timing across the
hierarchy on the routed levels (`make flat-timing`, tried on the top's tree
in run 022); the top's IR drop with each tile's own power; `make signoff`
from a clean checkout; RTL freeze. The tile's hold repair takes 4,900
buffers because scan chains cross gated clock branches, which lifts its
utilization from 57.4% as placed to 64.7%. The design is not signed off.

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
| `make ci` | the test command: model self-test, case check, four-state check, `signoff --only lock,design,bench,mutants` at both levels, the tile through global placement with its early sign-off check, floorplan check and scan shift, the tile views, the top's synthesis and its early check |
| `make model-test`, `make cases` | reference model self-test, regenerate `tests/cases/` |
| `make tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-abstract` | tile flow stages and its timing views |
| `make top-synth`, `top-floorplan`, `top-gpl`, `top-place` | top flow stages |
| `make floorplan-check`, `floorplan-check-top` | floorplan, pin, keep-out and scan targets on the placed level |
| `make four-state`, `scan-shift-tile`, `scan-shift-top`, `vt-share`, `cell-count` | the project's own checks of what sign-off does not measure |

`.ci/run` checks that the tools are present and runs `make ci`. Build output
goes to `build/`, which is not committed.
