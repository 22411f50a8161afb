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

The top of run 043 on M3, M4 and the cell outlines (`make pictures`): eight
tiles in two rows facing the spine, the weight banks beside each tile's pin
edge, the line buffers at the west end and the window buffers on both sides
of the keep-out. The routed top is in `runs/top-routed.png`, the routed tile
in `runs/tile-routed.png` and the route usage in `runs/top-congestion.png`.

## Targets and results

| target | required | measured (run 044, release 1.2, unless another run is named) | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready, on RTL and on the synthesized and final netlists of both levels | `make throughput-power` |
| power | (no limit) | macro 303.2 mW at TT on the workload: top cells 38.0 mW, SRAMs 59.1 mW by Liberty and 58.0 mW by the specification, eight tiles at 18.52 mW; no SS or FF figure | sign-off `power`, `make throughput-power` |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim); the tile's own testbench, 2 runs | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 29/30 and 17/20; at `--release`, where the tile's own testbench does not count, tile survivors 16, 102 and 103 return and the check still passes (28/30, 15/20) | sign-off `mutants`, `doc/verification.rst` |
| coverage | 90% lines and branches | top 99.3% and 97.8%, tile 100% and 100% | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +23.9 ps at SS, hold +8.85 ps at FF, extracted | tile sign-off |
| compute clock, top | the same | setup +12.3 ps at SS; hold +11.8 ps at SS, +8.35 ps at TT, **+1.24 ps at FF** (`u_share_adder/pair_sum[0][26]`'s scan input); port skew 39.7 ps at FF against 44.4 ps | top sign-off |
| flat timing across the hierarchy | the same | func and shift: setup +15.7 ps at SS, hold +1.2 ps at FF; at the tile ports setup +82.5 ps at SS, hold +7.6 ps at FF | `make flat-timing`, `make tile-port-slack` |
| hand-off views | an SoC run meets at every pin | no port misses setup or hold at SS, TT or FF in func or shift, with the views and integration SDCs or flat; views no kinder than flat but for hold on the AHB inputs at FF (up to 5.8 ps, margins 53.9 ps or more), `vin_data` setup (0.1 ps) and `rst_n` in shift | `make handoff`, `compare.txt` |
| tile outline | 58%, about 2.2:1, pins on one long edge | 58.7%; 120.10 x 57.24 um (2.10:1), all pins north | `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | **47.3%, over 46% plus one point (open)**; 497.66 x 377.46 um (1.32:1), channels 4.32 um | `make floorplan-check-final` |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside | `make keepout-check` |
| SLVT share | at most 32% | tile 21.6%, top 8.0%, all levels 19.6% | `make vt-share-final` |
| size | about 215,000 cells, 18 SRAMs; planned 264,100 (specification, Planned size) | 280,688 standard cells, 6.3% over the plan: tile 29,932 (+2.2%), **top 41,232 (+38.8% over its derived 29,700, over its 10%, open)**; 18 SRAMs | `make cell-count-final` |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.152%; top 1.125%; 0.759% and 0.720% (VDD, VSS) with each tile's power spread over its pins | sign-off `ir`, `make ir-spread` |
| full sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks), both again with `--release`; 13 of the 15 steps of `make signoff` pass | `make signoff`, `signoff run --release` |

## Status

Release 1.2 is commit b75193b (tag v1.2), and the figures above are those of
its release run, run 044 (`runs/044-release.rst`): one `make signoff` from a
clean clone of b75193b, `signoff run --release` at both levels, `make
handoff` and `make handoff-check-cases`.
Both levels read SIGNOFF PASS, with and without `--release`, flat timing
meets setup and hold in both modes, every hand-off read-back passes and fails
on its damaged copy, and no port misses setup or hold with the views or
flat. The figures equal run 043's, the first sign-off of this layout.

Its layouts are those of run 043 (`runs/043-status-registers-rebuild.rst`),
laid out from an empty build cache by the flow of commit 5d1bf57: the tile
to the same figures as before, and the top, whose AHB register block reads
BUSY and COMPUTE_RESET in STATUS from registers loaded on the hclk edge that
sets DONE or ABORTED (review row R23), through detailed routing and six
post-route ECO passes. Every ECO script in the tree runs in `make top-eco`
for this layout.

**The macro is not signed off as a whole.** Two of the project's own checks
fail on the top and stay open in `signoff/pending`: its cell count (41,232,
38.8% over the 29,700 derived in the specification against 10%) and its
utilization (47.3% against 46% plus one point).

Open weaknesses:

- The thinnest hold is +1.24 ps at FF on the scan input of `u_share_adder/pair_sum[0][26]` in sign-off and +1.2 ps in flat timing; port skew reads 39.7 ps at FF against 44.4 ps.
- The tile's views, which the top's flow and sign-off read, carry no OCV on their delay arcs, and read some tile-port paths kinder than flat timing (hold into the partial-sum outputs' registers at FF +16.8 ps against +7.6 ps flat; `make tile-port-slack`).
- The macro's views read hold on the AHB inputs up to 5.8 ps kinder than flat at FF (`doc/integration.rst`, Estimates).
- OpenROAD sessions that read the top's database with an extraction do not match the cloned clock gate `clone_1_u_output/u_gate_pack/u_icg` and its output net, so ECO pass 6 and the hand-off's view and reference-register sessions time those two nets without wires; sign-off, flat timing and the hand-off's flat comparison read them.
- SRAM timing rests on a typical-only model, so it is an estimate.
- Mutant survivors that no port shows are listed in `doc/verification.rst`.

Releases 1.1 (tag v1.1, `runs/042-release.rst`) and 1.0 (tag v1.0,
`runs/035-release.rst`) stay buildable at their tags, but both show the STATUS
read fault of review row R23. The check tables, the tile-port slack and the
open items in full are in the Sign-off chapter of `doc/specification.rst`,
the hand-off in `doc/integration.rst`.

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
empty HOME on a clean clone of commit 66db726, 19 steps in 19.1 minutes,
with the machine to itself. The commits after it change only the README. The checks on the sources, the tile's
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
