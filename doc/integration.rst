================================
Shebelle-CVA integration notes
================================

Shebelle-CVA is delivered as one hard macro, ``cva_top``, of 497.664 x 377.46
um, with the eight ``cva_tile`` tiles and the 18 SRAMs placed and routed
inside it. The SoC carries two instances. Each instance has its own streams,
register slave, resets, scan chains and supply pins, and the two share no
state. Port timing, the register map and the stream formats are specified in
the Shebelle-CVA interface document.

Figures name the run that made them (``runs/runs.csv`` and the run records).
The hand-off views described here were last built from the top after its
post-route ECO of run 026, which contains the tile of run 023. Both levels
have since been built again: the tile last in run 030 and the top on it in
run 031, with the new supply grid, and the top's ECO again in runs 032 and
033. Both levels read SIGNOFF PASS (tile run 030, top run 033), but the
macro is not signed off as a whole: the top's cell count and utilization
miss the project's own checks as ``signoff/pending`` lists them, and no
release was made. Where this document gives run 026's or run 029's figures,
``make handoff`` builds from run 033's databases (not run on them yet); this document
was not brought up to those figures.


Instances and orientation
=========================

Both instances use the same views. Each may be placed in R0, MX, MY or R180,
and in no orientation rotated by 90 degrees. This was checked on the abstract
of run 026 written by ``make handoff``, on ``flow/cva_top/pins.tcl`` and
``flow/cva_top/pdn.tcl``, on the cell orientations in the final DEF and on the
kit's technology LEF:

- The signal pins on the west and east edges are on M4 and M6, which are
  horizontal in the kit, and those on the north and south edges are on M7,
  which is vertical. The M9 supply straps are vertical, as M9 is. Only the
  four orientations above keep every pin and strap along its layer's
  direction.
- The macro already holds cells in N, FS, FN and S, the orientations that the
  kit's site allows, and a mirrored macro holds only these. A 90-degree
  rotation would leave every cell in an orientation that the site does not
  allow.
- The abstract has no SYMMETRY statement, so the orientation of each instance
  must be set explicitly in the SoC floorplan.
- MX leaves every M9 strap where it is in R0, because the straps run the full
  height symmetrically (y from 2.151 to 375.309 um). MY and R180 mirror them
  about the vertical centre line, so the SoC's feed must follow the straps of
  each instance as placed.

The 355 ps stream budgets assume the cost-volume builder next to the west
edge and the disparity regression next to the east edge. In MY and R180 the
vin pins face east and the vout pins west, so those neighbours must move with
them to stay within the budgets. The keep-out is given below from the
lower-left corner of the placed instance.

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 15 15 32

   * - Orientation
     - West edge
     - East edge
     - North edge
     - South edge
     - Keep-out (um)
   * - R0 (N)
     - vin, wgt
     - vout
     - hclk, AHB
     - clk, reset, scan
     - (213.95, 197.60) to (233.95, 217.60)
   * - MX (FS)
     - vin, wgt
     - vout
     - clk, reset, scan
     - hclk, AHB
     - (213.95, 159.86) to (233.95, 179.86)
   * - MY (FN)
     - vout
     - vin, wgt
     - hclk, AHB
     - clk, reset, scan
     - (263.71, 197.60) to (283.71, 217.60)
   * - R180 (S)
     - vout
     - vin, wgt
     - clk, reset, scan
     - hclk, AHB
     - (263.71, 159.86) to (283.71, 179.86)


Pins
====

Every input is assumed to be driven by BUFx4_ASAP7_75t_L and every output to
drive 4 fF. A budget is the delay allowed outside the macro, relative to the
clock of the port, with a minimum of 0, so the macro meets hold at its pins
with no delay outside. In shift mode every port has 20% of the 10 ns period
(2 ns). The positions are the pin centres along the edge, measured from the
south-west corner in R0, in the abstract of run 026. Pins on M4 and M6
alternate along the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 20 10 24

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Clock
     - Budget in func
   * - west
     - wgt_ready, wgt_valid, wgt_data[63:0]
     - M4, M6
     - y 78.7 to 143.8
     - clk
     - 480 ps in and out
   * - west
     - vin_ready, vin_valid, vin_data[127:0]
     - M4, M6
     - y 148.7 to 228.8
     - clk
     - 355 ps in and out
   * - east
     - vout_ready, vout_valid, vout_data[127:0]
     - M4, M6
     - y 148.7 to 228.8
     - clk
     - 355 ps in and out
   * - north
     - hclk, hresetn, cfg_* (94 pins)
     - M7
     - x 149.3 to 209.3
     - hclk
     - 1.25 ns in and out
   * - south
     - scan_in[31:0], scan_out[31:0], in groups under the four tile
       columns
     - M7
     - x 47.6 to 454.0
     - clk
     - 177.8 ps (20%)
   * - south
     - clk, rst_n, scan_en, test_mode
     - M7
     - x 242.8 to 244.8
     - none
     - rst_n asynchronous, scan_en and test_mode static
   * - south
     - scan_in[39:32], scan_out[39:32]
     - M7
     - x 245.3 to 254.9
     - clk, hclk for chain 39
     - 177.8 ps, 500 ps on chain 39

The budgets count from the mean clock arrival at the macro's registers, not
from its clock pins. Sign-off of run 026 measured these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 620.9 ps
     - 487.2 ps
     - 413.7 ps
   * - hclk
     - 265.1 ps
     - 202.6 ps
     - 168.7 ps

The integration SDC of each corner counts instead from one reference register
near the mean, whose arrival it holds. In run 026 the weight input registers,
behind the loader's clock gate, are clocked up to 81 ps at SS after the port
registers' mean, and their paths from wgt_data are 30 of the 50 hold misses
at FF (worst -7.3 ps). The RTL now clocks them ungated (review row R18). In run
029 they hang on the free tree's latest leaves instead, 97 ps at SS after
the mean, and their paths from wgt_data are the worst of 46 hold misses at FF
(-26.1 ps).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 12 48

   * - Clock
     - Edge
     - Period in func
     - In shift
     - Domain
   * - clk
     - south
     - 888.89 ps (1.125 GHz)
     - 10 ns
     - tiles, SRAMs, vin, wgt, vout and the datapath of the top
   * - hclk
     - north
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave and the hclk side of the crossing

clk and hclk are asynchronous and may come from unrelated sources. Only
configuration, status and reset state cross between them, through two-flop
synchronizers and the request and acknowledge handshake of ``cva_cdc``. The
sign-off check ``crossings`` finds 287 crossings, rst_n included, each with
its scheme (run 026). The macro bounds the crossing paths inside itself, and
the SoC needs no timing relation between the two clocks. The reset stretch
below covers the handshake round trip with 20 clk cycles to spare at the
specification's periods. Three hclk periods are part of that round trip, so
the stretch (Shebelle-CVA specification, Resets) must be worked again before
hclk runs slower than 2.5 ns in func mode.

Both resets are active low and reset every register synchronously. They are
independent and may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - Reset
     - Kind
     - Minimum length
     - Alone, it does
   * - rst_n
     - Asynchronous, from any source. Synchronized into clk by two flops and
       stretched into the compute reset rst_c.
     - 3 clk cycles low. rst_c then lasts 32 clk edges after rst_n is seen
       high.
     - Drops a pending or running operation and sets ABORTED. While hclk sees
       the reset, COMPUTE_RESET reads 1 and START and LOAD get ERROR.
       vin_ready, wgt_ready and vout_valid are 0 and the output FIFO is
       emptied. The engine stays idle until the next START or LOAD, and a
       transfer offered in the first clk cycle after rst_c is not taken.
   * - hresetn
     - Synchronous to hclk, timed as an AHB input.
     - 1 hclk cycle
     - Returns the registers to their reset values, clears DONE and ABORTED,
       drops cfg_irq and the request. An operation that the clk side has
       accepted runs to its end with the configuration it captured, BUSY
       shows it from the third hclk cycle after the release, and DONE is set
       at its end. The streams keep running. A transfer in the first hclk
       cycle after the release completes normally.

With both asserted, both domains return to their reset state and any
operation is dropped. The outcome at each step of a transfer between the
clocks is tabled in the interface document, Outcomes. With test_mode at 1 the
synchronizer and stretcher are bypassed and rst_c follows rst_n directly.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - Normal operation at the func periods
   * - shift
     - 1
     - 1
     - Scan shift with clk and hclk at 10 ns (100 MHz), resets from the pins

Sign-off times these two modes only. Capture, with scan_en at 0 and test_mode
at 1, has no timing of its own. Both pins are held by case analysis in each
mode, so a change of either is not timed at the macro. The tester must change
them at most once in 11 clk cycles, change scan_en clear of the rising edges
of hclk, and in shift change rst_n only in the first half of a low clk phase.
The testbench asserts the first and the last of these rules, and nothing
checks the second.

Every flop is a scan flop. The chains below were traced on the final
netlists of run 026 by ``make scan-shift-final``, which shifted a pattern
through each of them without a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 18 22

   * - Chains
     - Ports
     - Clock
     - Flops a chain
     - Inverting
   * - 0 to 31
     - scan_in[4t + k], scan_out[4t + k] for chain k of tile t
     - clk
     - 653
     - yes
   * - 32 to 37
     - scan_in[37:32], scan_out[37:32]
     - clk
     - 696
     - no
   * - 38
     - scan_in[38], scan_out[38]
     - clk
     - 693
     - yes
   * - 39
     - scan_in[39], scan_out[39]
     - hclk
     - 588
     - no

A full load takes 696 shift cycles, or 6.96 us at 10 ns. The chains exist
only in the netlist. The RTL ties scan_out to 0.


Power
=====

The macro has one supply, VDD and VSS, for its cells, SRAMs and tiles. The
supply pins are the M9 straps, which are the only connection to the SoC. M9
holds nothing else, and M8 carries no signals.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Layer
     - Run 026, as handed off
     - Run 029 and the flow as now built
   * - M7
     - 0.544 um every 10.8 um a net
     - 0.544 um every 5.4 um a net
   * - M8
     - 1.6 um every 32 um a net
     - 1.6 um every 10.8 um a net
   * - M9
     - 1.6 um every 32 um a net, 16 VSS straps from x = 9.36 um and 15 VDD
       straps from x = 25.36 um (left edges)
     - 1.6 um every 16 um a net

Sign-off's IR analysis holds every M9 strap of a net at the ideal supply over
its whole length (VDD over its 15 straps and VSS over its 16 in run 026). No
other feed points and no bump pitch were assumed. The macro's budget
therefore starts at the straps, and any drop along them or above them, in the
SoC grid, its vias and bumps, falls in the SoC's budget. Each instance is
analysed alone. The static drop limit is 2% per rail for the macro, shared as
1.5% at the top and 0.5% inside the tile because the drops of the two levels
add.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 10 38

   * - Level
     - Run
     - VDD
     - VSS
     - Limit
     - Load
   * - tile
     - 023
     - 0.234%
     - 0.224%
     - 0.5%
     - the tile's own power
   * - tile
     - 027
     - 0.184%
     - 0.188%
     - 0.5%
     - the tile's own power
   * - top
     - 026
     - 4.05%
     - 3.74%
     - 1.5%
     - each tile at one node of its M6 pins
   * - top
     - 026, ``make ir-spread``
     - 3.17%
     - 2.37%
     - 1.5%
     - each tile spread over its M6 pins
   * - top
     - 029
     - 1.21%
     - 1.19%
     - 1.5%
     - each tile at one node of its M6 pins
   * - top
     - 029, ``make ir-spread``
     - 0.67%
     - 0.71%
     - 1.5%
     - each tile spread over its M6 pins

The macro as handed off from run 026 misses its drop budget; the grid of run
029 meets it. Sign-off fed run 029's top over its 31 M9 straps of each net.

Power is computed by sign-off at TT only, on the sustained workload in func
mode with clk at 888.89 ps and hclk at 2.5 ns, without glitch power.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Macro
     - Tile
   * - TT
     - 310.3 mW (run 029), 323.4 mW (run 026)
     - 20.0 mW (run 027), 21.6 mW (run 023)
   * - SS
     - no figure
     - no figure
   * - FF
     - no figure
     - no figure

The 323.4 mW count each tile at the 21.59 mW of run 023, the tile in the
layout, and are split into 172.8 mW in the tiles, 117.0 mW in the SRAMs and
33.7 mW in the top's cells. The SRAM share is the 59.0 mW of their Liberty
plus the specification's 58 mW for the IR analysis (3 mW a 256x128 macro,
4 mW a 64x256 macro), which sign-off adds on top. It is an estimate.


Keep-out
========

Each instance has a keep-out of 20 x 20 um reserved for the SoC's thermal
sensor and process monitor, one set for each instance. In the macro's frame
it spans (213.95, 197.60) to (233.95, 217.60) um, centred at (223.95, 207.60)
um, 45% of the width from the west edge and 55% of the height from the south
edge. Its position in each orientation is in the orientation table. It holds
no cells and no shapes on M1 to M4 (``make keepout-check``, run 026), and the
macro's M1 and M2 rails stop at its edge. M5 to M9 above it may carry the
macro's signals and power mesh.

The abstract opens M1 to M4 and the Vt layers over the keep-out. It
obstructs M1 to M4 everywhere around it and M5 to M8 over the whole macro,
and M9 holds only the supply pins. The abstract therefore gives no route into
the keep-out and no supply inside it. How the sensor and monitor are
connected and supplied is not defined yet, and must be agreed before the top
is routed again, because the routing of the macro covers the rest of the die.


Estimates
=========

Timing that involves an SRAM rests on the SRAMs' typical-only Liberty (218 ps
from clock to output, 50 ps of setup and hold at every corner, derated by
10%) and is an estimate at every corner. The top's sign-off times the tiles
through their Liberty views. Up to run 029 these read optimistic at the tile
ports by up to 67 ps against flat timing of both netlists (run 028), because
they were written at zero input slew without max_transition, without the
tile's OCV, and with the slowest clock-to-output arc used for hold too.

From tile run 030 the views are written as follows (``flow/abstract.tcl``
and ``flow/merge_view.py``), and the macro's hand-off views the same way
(``scripts/handoff_liberty.tcl``):

- Every input check is timed again with the SDC's 5% derates, setup at the
  slew that the view allows on the data inputs as max_transition (200 ps
  for the tile, 170 ps for the macro) and hold at 10 ps, close to the
  fastest edge a pin sees. ``write_timing_model`` itself leaves the derates
  out, and a model written with derates of 0.5 and 2.0 matched one without.
- The slow and typical views carry each output's latest clock-to-output
  path, the fast view its earliest. Setup to an output is read with the slow
  view and hold with the fast one.
- The clock pin is timed at 40 ps of slew.

On the routed top of run 029, the tile views written this way read the
mirrored tiles' broadcast inputs at +15.3 ps of setup at SS against +46.5 ps
before and -78.4 ps flat. The rest of that gap is the slew of up to 1,247 ps
that this top delivered at those pins, which the new max_transition of
200 ps makes the top repair. The tile's outputs read -7.5 ps of hold at FF
against -3.4 ps before and -16.8 ps flat. The macro's hand-off views read
the paths from its inputs 2.9 to 5.5 ps pessimistic for hold at FF against
flat timing (6 to 29 ps optimistic before) and the hold to cfg_hrdata 11 ps
optimistic (146 ps before).

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Figure
     - Run
     - Rests on
   * - Sign-off setup -11.6 ps at SS, hold -7.3 ps at FF
     - 026
     - tile views and SRAM model
   * - Flat setup -37.8 ps at SS (``scan_out[28]`` from u_tile_7), hold -1.3
       ps at FF (u_tile_2 ``ps_data[15]``)
     - 026, 028
     - SRAM model. Flat timing also budgets the top's ports from a tile
       register, clocked 24.7 ps earlier at SS than sign-off's reference.
   * - Power 323.4 mW and the IR drop
     - 026
     - SRAM power from Liberty plus the specification's figure, tile power
       of run 023
   * - Hand-off timing views of the macro
     - 026
     - ``write_timing_model`` as for the tile, and the SRAM model

The macro's own views in the hand-off are written the same way and share
these limits. ``make handoff-compare`` reads their port paths against flat
timing of both netlists. On the views built from run 026 at SS they read from
15.6 ps pessimistic to 54.5 ps optimistic for setup and 17.0 to 250.6 ps
optimistic for hold, the largest on ``cfg_hrdata``, whose paths differ much
in length. Hold at SoC registers that capture ``cfg_hrdata`` must be checked
with the netlist.

The clock arc of the kit's clock gate carries a when condition under which,
in shift mode, only the falling clock reaches the registers behind a gate.
Sign-off reads copies of the libraries without it. An SoC run that times the
netlist flat in shift mode must do the same, or those registers go untimed
(run 028).


Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels and the tile's views. It then reads each view back
(``handoff-check``), compares the port paths of the timing views with flat
timing (``handoff-compare``) and writes ``MANIFEST.txt`` with the size and
sha256 of every file, stopping at the first step that fails. ``make
handoff-check-cases`` shows that each read-back fails on a damaged copy. The
targets are in ``flow/handoff.mk``. The views built from run 026's top and
run 023's tile pass every read-back (GDS, LEF and both modes at each
corner).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - cva_top.gds
     - Layout with the tiles merged. The 18 SRAMs (14 fakeram_256x128 and 4
       fakeram7_64x256) are empty cells, because the kit has no layout for
       them, so DRC and LVS at the SoC must treat them as black boxes.
   * - cva_top.lef
     - Abstract with the pins and an obstruction of every occupied layer
       over the whole macro, open over the keep-out on M1 to M4 and the Vt
       layers. M9 holds only VDD and VSS. No antenna data.
   * - cva_top_slow.lib, cva_top_typical.lib, cva_top_fast.lib
     - Timing views at SS, TT and FF, with test_mode held at 0 and scan_en
       free. The arcs hold the clock tree, whose insertion is given as
       max_clock_tree_path and min_clock_tree_path. VDD and VSS are pins
       without timing.
   * - cva_top.v, cva_tile.v
     - Final netlists, the tiles as instances of ``cva_tile``
   * - cva_top_<corner>.spef, cva_tile_<corner>.spef
     - Parasitics. The kit's extraction rules hold one corner, so one
       extraction of each level serves every corner and the three files of a
       level are the same. The tile's file is read once for each tile.
   * - cva_top_<mode>_<corner>.sdc
     - Integration constraints for func and shift at each corner: clocks,
       case analysis, port budgets with the reference register's arrival,
       the bound on rst_n, the crossing bounds, derates, driver and load
   * - NOTES.txt, compare.txt, MANIFEST.txt
     - Notes on the views, port paths against flat timing, sizes and sums

``make handoff`` copies no sign-off summary. The recorded sign-off figures are
in ``runs/signoff.csv`` and the open items in ``signoff/pending``. Simulation
of the macro's RTL needs the project's SRAM models (``tb/sram``), because the
kit's fakeram_256x128 model ORs each write into the old word and its
fakeram7_64x256 model is an empty stub.
