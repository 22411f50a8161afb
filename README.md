# Shebelle-CVA

Shebelle-CVA applies one 3x3x3 convolution layer to a strip of a 16-channel
INT8 cost volume with the Winograd F(2x2x2, 3x3x3) algorithm. It is an ASAP7
hard macro for 1.125 GHz, built from a top level (`cva_top`) and eight
identical hardened tiles (`cva_tile`). The top keeps six rolling input planes,
builds 4x4x4 windows and broadcasts one window channel a cycle to the tiles.
Each tile forms 8 of the 64 Winograd positions, multiplies them by INT8
Winograd-domain weights from its own bank and returns its share of the
inverse transform. The top adds the shares, applies bias, a round-half-up
shift, optional ReLU and saturation, and streams the results out. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`.

![top floorplan](runs/top-small.png)

The top of run 041 on M3, M4 and the cell outlines (`make pictures`): eight
tiles in two rows facing the spine, the weight banks beside each tile's pin
edge, the line buffers at the west end and the window buffers on both sides
of the keep-out. The routed top is in `runs/top-routed.png`, the routed tile
in `runs/tile-routed.png` and the route usage in `runs/top-congestion.png`.

## Targets and results

| target | required | measured (run 042, release 1.1, unless run 043 is named) | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready, on RTL and on the synthesized and final netlists of both levels | `make throughput-power` |
| power | (no limit) | macro 303.2 mW at TT on the workload (top sign-off, run 043); split of release 1.1: top cells 38.1 mW, SRAMs 59.1 mW by Liberty and 58.0 mW by the specification, eight tiles at 18.53 mW; no SS or FF figure | sign-off `power`, `make throughput-power` |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim); the tile's own testbench, 2 runs | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 29/30 and 17/20; at `--release`, where the tile's own testbench does not count, tile survivors 16, 102 and 103 return and the check still passes | sign-off `mutants`, `doc/verification.rst` |
| coverage | 90% lines and branches | top 99.3% and 97.8%, tile 100% and 100% | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +23.9 ps at SS, hold +8.9 ps at FF, extracted | tile sign-off |
| compute clock, top | the same | setup +12.3 ps at SS; hold +11.8 ps at SS, +8.35 ps at TT, **+1.24 ps at FF** (`u_share_adder/pair_sum[0][26]`'s scan input); port skew 32.4 ps against 44.4 ps | top sign-off, run 043 |
| flat timing across the hierarchy | the same | func and shift: setup +15.7 ps at SS, hold +1.2 ps at FF; at the tile ports setup +82.5 ps at SS, hold +7.6 ps at FF | `make flat-timing`, run 043 |
| hand-off views | an SoC run meets at every pin | no port misses setup or hold at SS, TT or FF in func or shift, with the views and integration SDCs or flat; views no kinder than flat but for hold on the AHB inputs at FF (up to 8.7 ps, margins 42 ps or more) and two other listed cases | `make handoff`, `compare.txt` |
| tile outline | 58%, about 2.2:1, pins on one long edge | 58.7%; 120.10 x 57.24 um (2.10:1), all pins north | `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | **47.3%, over 46% plus one point (open)**; 497.66 x 377.46 um (1.32:1), channels 4.32 um | `make floorplan-check-final`, run 043 |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside | `make keepout-check`, run 043 |
| SLVT share | at most 32% | tile 21.6%, top 8.0%, all levels 19.6% | `make vt-share-final`, run 043 |
| size | about 215,000 cells, 18 SRAMs; planned 264,100 (specification, Planned size) | 280,688 standard cells, 6.3% over the plan: tile 29,932 (+2.2%), **top 41,232 (+38.8% over its derived 29,700, over its 10%, open)**; 18 SRAMs | `make cell-count-final`, run 043 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final`, run 043 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.152%; top 1.125% (sign-off, run 043); 0.773% and 0.730% with each tile's power spread over its pins (run 042) | sign-off `ir`, `make ir-spread` |
| full sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, record written with `--record`); `signoff run --release` not run on this layout (release 1.1 passed it) | run 043 |

## Status

Release 1.1 is commit 201db82 (tag v1.1); the figures above that name no
run come from it. Run 042 (`runs/042-release.rst`) is one `make signoff` from a clean
checkout of it, `signoff run --release` at both levels, `make handoff` and
`make handoff-check-cases`. Both levels read SIGNOFF PASS, with and without
`--release`, flat timing meets setup and hold in both modes, 13 of the 15
steps of `make signoff` pass, and every hand-off read-back passes and fails
on its damaged copy. The top is run 041's, whose routed ECO pass routes the
`wgt_valid` path's wires on M4 to M6 (setup +13.6 ps at SS, was +4.95).

Commit f94c735 changed the RTL of the AHB register block: STATUS now reads
BUSY and COMPUTE_RESET from registers loaded on the hclk edge that sets DONE or
ABORTED, so that no read shows an operation that neither runs nor has ended
(review row R23). The changed RTL passes the function checks of sign-off at
both levels (design, bench, coverage and mutants, figures as in the table).
Run 043 (`runs/043-status-registers-rebuild.rst`) laid out both levels again
from an empty build cache: the tile to the same sign-off figures, and the top
from the changed RTL through detailed routing and all six ECO passes to GDS.
The figures named run 043 above are from that layout, at commit 5d1bf57's
flow. The top's whole sign-off run on it reads **SIGNOFF PASS** (29 checks;
setup +12.3 ps at SS, hold +1.24 ps at FF), and flat timing of both final
netlists passes in func and shift (setup +15.7 ps at SS, hold +1.2 ps at FF).
The rows still naming run 042 (hand-off views, tile-port slack, the spread
IR drop and the power split) are release 1.1's and have not been made again
on this layout at this commit. Every ECO script in the tree runs in
`make top-eco` for this layout.

**The macro is not signed off as a whole.** Two of the project's own checks
fail on the top and stay open in `signoff/pending`: its cell count (41,232
in run 043, 38.8% over the 29,700 derived in the specification against 10%)
and its utilization (47.3% against 46% plus one point).

Open weaknesses:

- The thinnest hold is +1.24 ps at FF on the scan input of `u_share_adder/pair_sum[0][26]` in sign-off and +1.2 ps in flat timing (run 043); port skew reads 32.4 ps against 44.4 ps.
- The tile's views, which the top's flow reads, carry no OCV on their delay arcs.
- The macro's views read hold on the AHB inputs up to 8.7 ps kinder than flat at FF (`doc/integration.rst`, Estimates).
- SRAM timing rests on a typical-only model, so it is an estimate.
- Mutant survivors that no port shows are listed in `doc/verification.rst`.

Release 1.0 (tag v1.0, `runs/035-release.rst`) stays buildable at its tag.
The check tables, the tile-port slack and the open items in full are in the
Sign-off chapter of `doc/specification.rst`, the hand-off in
`doc/integration.rst`.

## Building and checking

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's sign-off command `signoff`, which is
the project's sign-off and is required. Only SIGNOFF PASS counts as signed off.

The test command is `make ci`. `.ci/run` installs whatever is missing of
`make` and `time` with apt-get and of NumPy and PyYAML with pip (PyYAML also
for the flow's `$PYTHON_EXE`), checks that the other tools and the ASAP7
platform are present and runs `make ci`.

CI (`.ci/run`, which installs what it uses and runs `make ci`) passed with an
empty HOME on a clean clone of commit 5d1bf57, 19 steps in 32.4 minutes,
while a 14-thread ECO pass of the top shared the machine (17.5 minutes for
b6cca03 beside an 8-thread run). The commits after it change only the README,
the documents and run records. The checks on the sources, the tile's
flow and the top's synthesis run side by side, and the top is then built
through its floorplan and grid and held to its floorplan targets and pin
edges (`floorplan-check-top`).

The main targets are listed below, and every target is in the
specification's Sign-off chapter:

- `make ci`, the test command
- `make signoff`, every level from its sources to GDS, the top's ECO, both sign-off runs, flat timing and the project's own checks
- `make handoff`, the top's hand-off views in `build/handoff/` with their read-back checks
- `make tile-signoff`, `make top-signoff` and `make flat-timing` on the final levels
- `make model-test` and `make cases` for the reference model and `tests/cases/`
- `make pictures`, `make throughput-power` and the project's own checks such as `make cell-count-final`

A flow stage is run again when the content of its inputs changes, not their
dates (`flow/stamps.sh`). Build output goes to `build/` (not committed).
