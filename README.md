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

![top floorplan](runs/top-small.png)

The top as released, drawn from its GDS on M3, M4 and the cell outlines
(`make pictures`): eight tiles in two rows facing the spine, the weight
banks beside each tile's pin edge, the line buffers at the west end and the
window buffers on both sides of the keep-out. The routed top on M3 to M9 is
in `runs/top-routed.png`, the routed tile in `runs/tile-routed.png` and the
global-route usage around the keep-out in `runs/top-congestion.png`.

## Release 1.0

Release 1.0 is commit f1d6559, judged by run 035 (`runs/035-release.rst`):
one `make signoff` from a clean checkout of that commit, started at 02:08
UTC and finished in 114 minutes, which took every flow stage from the build
cache by its inputs' sums and ran both levels' whole sign-off runs and the
project's checks. Both levels read SIGNOFF PASS (the tile 28 checks, the
top 30) with the `signoff` command, which is the project's sign-off and is
required, and `signoff run --release` reads SIGNOFF PASS at both levels
(the tile in 27.5 minutes, the top in 48.7). Flat timing of both final
netlists meets setup and hold at SS and FF in both modes.

**The macro is not signed off as a whole.** Two of the project's own checks
fail on the top and stay open in `signoff/pending`: its size (41,931
standard cells, 37.5% over its planned 30,500 against 10%) and its
utilization (47.4% against 46% plus one point). Run 034
(`runs/034-top-size.rst`) counts where the cells come from (9,854
placement repair buffers, 5,990 of them on the broadcast's 1,024 bits to
eight tiles; 5,085 hold buffers; 1,354 clock cells) and made three
attempts, none of which brings either figure within its bar; the plan does
not hold for this netlist and floorplan. Commits after f1d6559 add the
records of runs 034, 035, 037 and 038, their documents and the scripts
that print their tables. Commit a775f68 also changes one input of the top's
flow, the SRAM clock chains of its tree (`flow/sram_clocks.tcl`, run 037),
so from that commit on the top's layout is built again from its tree. That
build has run through its five ECO passes (run 038) but is not signed off:
its timing sign-off misses setup by 2.5 ps and the slew limit on six pins.
Until it is signed off, every figure in this README is release 1.0's (run
035) unless it names run 037 or 038, and the layout that `make top-eco`
leaves in the build folder is run 038's, not the release's.

The layouts are the tile of run 030 and the top of run 033 (run 031's base
with five ECO passes from runs 031 to 033). SRAM timing rests on a
typical-only model and the top's sign-off times the tiles through their
Liberty views, so both are estimates where they enter.

## Targets and results

| target | required | measured (run 035 unless named) | source |
|---|---|---|---|
| throughput, sustained workload | one output block per 128 clk cycles | 128.00 cycles a block over two strips, vin always valid, vout always ready, on RTL and on the synthesized and final netlists of both levels | `make throughput-power` |
| power | (no limit) | macro 303.3 mW at TT on the workload: top cells 38.1 mW, SRAMs 59.1 mW by Liberty and 58.0 mW by the specification, eight tiles at 18.53 mW; no SS or FF figure | sign-off `power`, `make throughput-power` |
| bit-exact against the model | every output word | 12 runs pass at both levels, 7 cases, and on the final netlists (gatesim); the tile's own testbench, 2 runs | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, tile 29/30 and 17/20 (at a release, where the tile's own testbench does not count, tile survivors 16, 102 and 103 return and the check still passes) | sign-off `mutants`, `doc/verification.rst` |
| coverage | 90% lines and branches | top 99.3% and 97.8%, tile 100% and 100% | sign-off `coverage` |
| compute clock, tile | 888.89 ps at SS with 5% OCV, hold at FF | setup +23.9 ps at SS, hold +8.9 ps at FF, extracted | tile sign-off |
| compute clock, top | the same | setup +10.1 ps at SS (`wgt_valid` into `u_loader/word_count[5]`); hold +14.3 ps at SS, +14.7 ps at TT, +3.3 ps at FF (`wgt_data[6]` into `u_loader/input_data[6]`) | top sign-off |
| flat timing across the hierarchy | the same | func and shift: setup +10.4 ps at SS, hold +0.6 ps at FF (`wgt_data[6]`); at the tile ports setup +57.4 ps at SS, hold +19.0 ps at FF | `make flat-timing` |
| tile outline | 58%, about 2.2:1, pins on one long edge | 58.7%; 120.10 x 57.24 um (2.10:1), die area 6,874.3 um2 within its 6,875; all pins north | `make floorplan-check-final` |
| top outline | 46%, about 1.3:1, channels at most 12 um | **47.4%, over 46% plus one point (open)**; 497.66 x 377.46 um (1.32:1), die area 187,848 um2 within its 187,850; channels 4.32 um | `make floorplan-check-final`, run 034 |
| keep-out | 20 x 20 um at 45% / 55%, no cells, no M1-M4 | centred at (223.95, 207.60) um; no cell and no M1-M4 shape inside | `make keepout-check` |
| SLVT share | at most 32% | tile 21.6%, top 8.1%, all levels 19.6% | `make vt-share-final` |
| size | about 215,000 cells, 18 SRAMs; planned 264,900 (specification, Planned size) | 281,387 standard cells, 6.2% over the plan: tile 29,932 (+2.2%), **top 41,931 (+37.5%, over its 10%, open)**; 18 SRAMs | `make cell-count-final`, run 034 |
| scan | chains of at most 2,000 flops | 4 chains of 653 a tile; 32 tile chains and 8 top chains, longest 696; all shift on the final netlists | `make scan-shift-final` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.152%; top 1.125% VDD, 1.104% VSS; `make ir-spread` 1.091% VDD and 1.072% VSS with each tile at one node, 0.777% and 0.739% with each tile's power spread over its pins | sign-off `ir`, `make ir-spread` |
| full sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks); `--release` SIGNOFF PASS at both levels | run 035 |

## Sign-off summary

Every check of both levels in run 035's whole sign-off runs, printed by
`scripts/signoff_summary.py` from their reports (status, items passed,
figures):

| check | cva_tile | cva_top |
|---|---|---|
| lock | PASS, 2 of 2 | PASS, 2 of 2 |
| design | PASS, 14 of 14 | PASS, 14 of 14 |
| bench | PASS, 15 of 15: 128 cycles a block | PASS, 16 of 16: 128 cycles a block |
| coverage | PASS, 3 of 3: lines 100%, branches 100% | PASS, 3 of 3: lines 99.3%, branches 97.8% |
| mutants | PASS, 2 of 2: 96.7%, control 85% | PASS, 2 of 2: 96.7%, control 95% |
| gatesim | PASS, 24 of 24 | PASS, 24 of 24 |
| size | PASS, 2 of 2: 30,014 cells after synthesis | PASS, 2 of 2: 25,465 cells after synthesis |
| equiv | PASS, 5 of 5 | PASS, 6 of 6 |
| rtl | PASS, 5 of 5 | PASS, 6 of 6 |
| structure | PASS, 6 of 6 | PASS, 7 of 7 |
| crossings | PASS, 2 of 2: 0 crossings | PASS, 6 of 6: 287 crossings |
| frozen | N/A | N/A |
| placement | PASS, 4 of 4: 29,932 cells, 58.7% | PASS, 4 of 4: 41,931 cells, 47.4% |
| macros | N/A | PASS, 15 of 15 |
| grid | PASS, 7 of 7 | PASS, 7 of 7 |
| routing | PASS, 6 of 6: 0 router violations | PASS, 6 of 6: 0 router violations |
| antenna | N/A | N/A |
| power | PASS, 3 of 3: 18.5 mW | PASS, 4 of 4: 303.3 mW |
| ir | PASS, 2 of 2: 0.152% | PASS, 2 of 2: 1.125% |
| drc | PASS, 3 of 3: 0 violations | PASS, 3 of 3: 0 violations |
| lvs | PASS, 7 of 7 | PASS, 7 of 7 |
| corners | PASS, 11 of 11 | PASS, 11 of 11 |
| parasitics | PASS, 3 of 3 | PASS, 3 of 3 |
| slack | PASS, 30 of 30: setup SS 23.9 ps, hold SS 17.3 ps, TT 16.3 ps, FF 8.85 ps | PASS, 36 of 36: setup SS 10.1 ps, hold SS 14.3 ps, TT 14.7 ps, FF 3.32 ps |
| clocks | PASS, 10 of 10: skew 24.6 ps, port skew 13.6 ps, slew 24.7 ps | PASS, 16 of 16: skew 178.5 ps, port skew 41.6 ps, slew 37.4 ps |
| electrical | PASS, 13 of 13 | PASS, 13 of 13 |
| sdc | PASS, 20 of 20 | PASS, 21 of 21 |
| constrained | PASS, 19 of 19: 10,652 endpoints | PASS, 19 of 19: 38,659 endpoints |
| exceptions | PASS, 3 of 3: 4 exceptions, 0 endpoints covered | PASS, 3 of 3: 10 exceptions, 10,938 endpoints covered |
| rebuilt | N/A | N/A |
| levels | N/A | PASS, 1 of 1 |
| goals | PASS, 1 of 1 | PASS, 2 of 2 |
| faults | N/A | N/A |
| record | PASS, 15 of 15 | PASS, 16 of 16 |

The project's own checks on the same layouts (`make signoff`):

| check | result | figures |
|---|---|---|
| `throughput-power` | pass | 128.00 cycles a block everywhere; power as above |
| `flat-timing` | pass | setup +10.4 ps at SS, hold +0.6 ps at FF, both modes |
| `tile-port-slack` | ran | tables below |
| `clock-branches` | ran | tile branch means 241.7 to 262.9 ps at SS (spread 21.2 ps); top 615.9 to 701.4 ps (spread 85.5 ps) |
| `four-state` | pass | 60 items known in every sample |
| `scan-shift-final` | pass | every chain of both levels, no mismatch |
| `vt-share-final` | pass | 21.6%, 8.1%, 19.6% |
| `cell-count-final` | **fail** | top +37.5% over 30,500 (open, run 034); tile +2.2% |
| `floorplan-check-final` | **fail** | top utilization 47.4% (open, run 034); every other item of both levels passes |
| `route-usage` | pass | global-route usage around the keep-out (`runs/top-congestion.png`) |
| `keepout-check` | pass | no cell, no M1-M4 shape inside |
| `ir-spread` | pass | 1.091% / 0.777% VDD, 1.072% / 0.739% VSS (point / spread) |

## One tile abstract for every copy

The same LEF and Liberty views serve all eight tiles, the mirrored north
row (MX) included. The slack through each port group, worst over the tiles
of each orientation, as the top's sign-off reads it with the views and as
flat timing of both netlists reads it (`make tile-port-slack` of run 035,
tables by `scripts/port_slack_table.py`; groups with no timed path left
out):

func, SS (ps, views / flat):

| group | setup R0 | setup MX | hold R0 | hold MX |
|---|---|---|---|---|
| bc | 32.1 / 57.4 | 66.4 / 82.7 | 143.4 / 151.1 | 119.0 / 130.8 |
| wt_data | 372.2 / 414.0 | 385.0 / 410.7 | 160.3 / 137.9 | 83.2 / 87.6 |
| rst | 216.7 / 242.8 | 61.0 / 80.6 | 150.8 / 165.6 | 376.0 / 385.1 |
| ps | 369.3 / 356.9 | 217.1 / 221.9 | 96.4 / 69.9 | 97.4 / 77.7 |
| scan_in | 179.4 / 216.6 | 59.8 / 67.8 | 92.3 / 94.5 | 211.5 / 220.8 |
| scan_out | 406.3 / 388.7 | 136.9 / 116.7 | 131.4 / 133.7 | 362.8 / 362.0 |

func, FF (ps, views / flat):

| group | setup R0 | setup MX | hold R0 | hold MX |
|---|---|---|---|---|
| bc | 311.3 / 325.0 | 338.6 / 351.0 | 71.0 / 75.1 | 82.6 / 90.8 |
| wt_data | 453.0 / 473.6 | 461.6 / 474.1 | 171.2 / 160.4 | 137.9 / 141.6 |
| rst | 499.1 / 516.6 | 365.8 / 379.9 | 42.2 / 49.7 | 204.3 / 209.2 |
| ps | 578.0 / 567.4 | 483.5 / 479.5 | 29.4 / 33.7 | 25.6 / 19.0 |
| scan_in | 383.3 / 409.2 | 234.1 / 239.8 | 35.8 / 35.0 | 146.9 / 149.6 |
| scan_out | 515.7 / 482.0 | 332.4 / 299.0 | 68.6 / 80.6 | 205.8 / 225.5 |

shift, SS (ps, views / flat):

| group | setup R0 | setup MX | hold R0 | hold MX |
|---|---|---|---|---|
| bc | 9143.2 / 9168.5 | 9177.5 / 9193.8 | 143.4 / 151.1 | 119.0 / 130.8 |
| wt_data | 9483.3 / 9525.1 | 9496.1 / 9521.8 | 160.3 / 137.9 | 83.2 / 87.6 |
| rst | 9707.4 / 8753.4 | 9554.1 / 8597.8 | - / - | - / - |
| ps | 9480.4 / 9468.0 | 9328.2 / 9333.0 | 96.4 / 69.9 | 97.4 / 77.7 |
| scan_in | 7468.3 / 7505.5 | 7348.7 / 7356.7 | 92.3 / 94.5 | 211.5 / 220.8 |
| scan_out | 7695.2 / 7677.6 | 7425.8 / 7405.6 | 131.4 / 133.7 | 362.8 / 362.0 |

shift, FF (ps, views / flat):

| group | setup R0 | setup MX | hold R0 | hold MX |
|---|---|---|---|---|
| bc | 9422.4 / 9436.1 | 9449.7 / 9462.1 | 71.0 / 75.1 | 82.6 / 90.8 |
| wt_data | 9564.1 / 9584.7 | 9572.7 / 9585.2 | 171.2 / 160.4 | 137.9 / 141.6 |
| rst | 9832.9 / 9237.0 | 9709.6 / 9122.7 | - / - | - / - |
| ps | 9689.1 / 9678.5 | 9594.6 / 9590.6 | 29.4 / 33.7 | 25.6 / 19.0 |
| scan_in | 7672.2 / 7698.1 | 7523.0 / 7528.7 | 35.8 / 35.0 | 146.9 / 149.6 |
| scan_out | 7804.6 / 7770.9 | 7621.3 / 7587.9 | 68.6 / 80.6 | 205.8 / 225.5 |

The views read setup into the tiles 6 to 42 ps pessimistic (their input
checks are timed at the 200 ps slew they allow), the tiles' outputs up to
20.2 ps optimistic for setup at SS and 33.7 ps at FF (their clock-to-output
arcs carry no OCV derate, and a view holds only the latest arc at SS and the
earliest at FF), and in shift mode the tile reset up to 956 ps optimistic,
since the views are written with `test_mode` at 0 and leave out the
test-mode reset bypass, a shift-period path with more than 8.5 ns to spare.
`runs/035-release.rst` gives each case.

## Status

Closed: the specification (with its constraints, power-grid derivation and
planned size), interface, integration notes and review table (`doc/`), the
bit-exact reference model and its vectors, the RTL of both levels at full
size (eight tiles, 18 SRAMs), frozen at cffc2bb with one later change for
the top's port registers (review row R18), the self-checking testbenches
with mutants and coverage, constraints for both levels and modes, both
levels routed to GDS and signed off by `signoff` (SIGNOFF PASS), flat
timing, the hand-off views (`make handoff`, run 035: every read-back passes
and fails on a damaged copy) and CI.

Open: the top's cell count and utilization (`signoff/pending`, run 034).
The cause of most of the global route's 2,142 hold buffers is found (run
037): every SRAM's clock pin, 25 fF, hung 52 to 68 um of wire from the last
buffer of its clock chain, which made the SRAMs up to 80 ps late against
the registers that write them; 2,700 of the released top's 5,085 hold
buffers guard SRAM inputs. With the chain ending beside the pin, a trial
from the same placement inserts 861 hold buffers at the global route and
reaches it with 39,593 cells (41,027 before) and 47.25% utilization
(47.31%), so the change does not close either check by itself; the
broadcast's 5,990 repeaters are the larger share. The top was built
again from its tree with the change (`make top-eco`, run 038): routed, its
SRAM clock chains' last nets take 2.2 to 3.7 ps (27.0 to 53.6 ps in the
released top), and after its five ECO passes it has 40,612 cells (+33.2%
over its plan, the release +37.5%), 3,732 of them hold cells (5,085), and
47.30% utilization (47.36%), so both checks stay open. Its timing sign-off
(`signoff run --only timing`, run 038) passes clocks, constraints, corners
and hold (+4.6 ps at FF) but fails two checks: setup at SS by 2.5 ps from
`wgt_valid` into `u_loader/word_count[10]` (4 endpoints), and slew on six
inputs of the broadcast's wire buffers (up to 560 ps against 320 ps),
whose 97 to 110 um nets along the tile rows routed 251 to 266 um, mostly on
M2 and M3, where the ECO's slew repair reads short placement estimates. A
routed-slew repair of those nets and the setup step remain to be scripted
after pass 5; its whole sign-off run, flat timing and the checks that read
that run have not been made, so the released top of run 033 is still the
one signed off. Known weaknesses: the thinnest margins are hold at FF on
`wgt_data[6]` (+3.3 ps, +0.6 ps flat) and port skew at FF (41.6 against
44.4 ps); with the fast corner's integration SDC, which counts the port
budgets from one reference register rather than from the mean clock
arrival, hold from `wgt_data` reads -4.1 ps flat, so the SoC must keep at
least 8.1 ps of delay there or time the macro with its netlist; mutant
survivors that no port shows are listed in `doc/verification.rst`.

CI (`.ci/run`, which installs what it uses and runs `make ci`) passed with
an empty HOME on clean clones of commit b176419 (16 steps in 25.1 minutes),
9d25c9c (26.3 minutes), 0b9d46c (30.2 minutes), 43816ac (28.1 minutes),
the last change to the flow's inputs, db3b189 (28.5 minutes), e252e21
(20.3 minutes) and 83d4b48 (19.6 minutes), the last change to anything but
this sentence; the commits after e252e21 change only `runs/`,
`signoff/pending` and this README.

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
| `make pictures` | the layout pictures `runs/top-routed.png`, `runs/tile-routed.png` and `runs/top-small.png` from the final GDS (`scripts/layout_picture.py`) |
| `make ir-spread` | the top's static IR drop with each tile's power at one node, as sign-off puts it, and spread over the tile's M6 pins (`scripts/ir_spread.tcl`), the spread drop held to 1.5% |
| `make throughput-power` | cycles per block of the workload on RTL, on each gate-level netlist and in the power run, and the power of each level and of the macro, from the sign-off runs of both levels (`scripts/throughput_power.py`) |
| `make clock-branches` | each clock-gate branch's mean latency at SS and FF and the spread between branches, on both final levels (`scripts/clock_branches.tcl`) |
| `make tile-port-slack` | the slack through each tile copy's port groups, read with the tile's views and flat, at SS and FF in both modes (`scripts/tile_port_slack.tcl`) |
| `make handoff` | the hand-off views of the top from the final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, integration SDCs, their read-back checks, a comparison with flat timing and a manifest (`flow/handoff.mk`); `make handoff-check-cases` shows each read-back failing on a damaged copy |
| `scripts/signoff_summary.py TILE_REPORT TOP_REPORT` | the table of every sign-off check of both levels, from their `report.json` |
| `scripts/port_slack_table.py [FOLDER]` | the tables of slack through the tile ports with the views and flat, from `make tile-port-slack` |
| `scripts/size/*.tcl` | the top's cells by origin, its repair buffers by the net they repair, placement-repair trials, surplus hold buffers and SRAM clock leads (run 034), hold buffers by the endpoint they protect and the SRAM clock chains' last nets on a sign-off run's layout (run 037); each file says how it is run |

A flow stage is run again when the content of its inputs changes, not their
dates: each tracked result keeps a stamp of its inputs' sums
(`flow/stamps.sh`).

`.ci/run` installs whatever is missing of Debian's `make` and `time` with
apt-get, and of NumPy and PyYAML for `python3` and PyYAML for the flow's
Python (`$PYTHON_EXE`, or `/usr/bin/python3` when it is unset) with pip. It
then checks that the other tools and the ASAP7 platform are present and runs
`make ci`. Build output goes to `build/`, which is not committed.
