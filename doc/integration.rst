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
These notes describe release 1.2 (tag v1.2, commit b75193b), whose RTL
holds the STATUS registers of commit f94c735. Both levels of its layout were
built in run 043 from an empty build cache: the tile from the inputs of run
030, to the same sign-off figures, and the top through detailed routing and
six post-route ECO passes to GDS. Run 044 is the release run. It ran ``make
signoff`` and ``signoff run --release`` at both levels from a clean clone of
b75193b, taking every flow stage from the build cache by its inputs' sums,
and built the hand-off with ``make handoff`` and ``make
handoff-check-cases`` on the same commit. Releases 1.0 and 1.1 could show
the STATUS read fault of review row R23, which release 1.2 removes, so a
driver written for them can drop its second read of STATUS.

Both levels read SIGNOFF PASS in run 044, the tile with 28 checks passing
and the top with 30, and again with ``--release``. Of the 15 steps of ``make
signoff``, 13 passed. Two of the project's own checks fail on the top
(``cell-count-final`` and ``floorplan-check-final``), and both are listed in
``signoff/pending``. The top has 41,232 standard cells, 38.8% over the
29,700 that the specification derives for it (Planned size) against the 10%
allowed, and its cells fill 47.3% of its core against 46% plus one point.
The macro is handed off with both checks open.


Instances and orientation
=========================

Both instances use the same views. Each may be placed in R0, MX, MY or R180,
and in no orientation rotated by 90 degrees. This was checked in run 035 on
the abstract that ``make handoff`` wrote, on ``flow/cva_top/pins.tcl`` and
``flow/cva_top/pdn.tcl``, on the cell orientations in the final DEF of each
level (tile run 030, top run 033) and on the kit's technology LEF. The top of
run 043 was built with the same pin and grid scripts, its ECO passes move no
pin or strap, and the abstract of run 044 passes the same read-back:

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
  height symmetrically (y from 2.151 to 375.309 um). There are 31 straps of
  each net, 1.6 um wide at a pitch of 16 um, VSS from x = 5.36 um and VDD
  from x = 13.36 um (left edges in R0). MY and R180 mirror them about the
  vertical centre line, where they do not fall on the R0 positions, so the
  SoC's feed must follow the straps of each instance as placed.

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
south-west corner in R0, in the abstract of run 044. Pins on M4 and M6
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

The budgets count from the clock arrival at the macro's registers, not from
its clock pins (specification, Port budgets). At each corner the sign-off
SDC counts every budget of a clock from the register nearest the mean
arrival of that clock, at its late arrival for max delays and its early
arrival for min delays. The integration SDCs count from a register picked in
the same way, so an SoC run with the hand-off reads the margin that the
macro's sign-off reads at each pin, within the views' own error (Estimates).
For clk at SS and TT the hand-off picks another register than the sign-off of
run 044 (``u_broadcast/east_data[294]`` and ``u_loader/bank_wdata[4]``), but
the two registers' arrivals in sign-off differ by less than 0.1 ps. A view
has only its clock pin, so each port delay in the integration SDC holds the
register's arrival from the clock pin at 40 ps of clock slew. The hand-off
of run 044 gives:

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 52

   * - Corner
     - Clock
     - Late / early
     - Reference register
   * - SS
     - clk
     - 674.6 / 582.2 ps
     - ``u_broadcast/east_data[129]``
   * - SS
     - hclk
     - 274.2 / 233.7 ps
     - ``u_regs/g_bias[4].word[3]``
   * - TT
     - clk
     - 528.8 / 462.1 ps
     - ``u_line_buffer/planes_complete[0]``
   * - TT
     - hclk
     - 217.1 / 185.9 ps
     - ``u_regs/g_bias[4].word[30]``
   * - FF
     - clk
     - 451.5 / 390.6 ps
     - ``u_loader/bank_wdata[14]``
   * - FF
     - hclk
     - 186.0 / 158.2 ps
     - ``u_cdc/shadow_config[269]``

For these margins to hold at the SoC, its registers that exchange data with
the macro must be clocked at the arrival of the clock at the macro's clock
pin plus the reference arrival of the corner, that is, the SoC's tree must
treat each clock pin as a sink with that insertion delay. A register clocked
earlier or later moves the margin of its ports by the difference. The
views' max_clock_tree_path and min_clock_tree_path give the latest and
earliest register of the whole tree (489.9 to 797.9 ps for clk at SS), not
the reference, and must not be used for balancing.

Sign-off holds every port register of clk within 44.4 ps of the mean
arrival (port skew). In run 044 the port skew of clk is 32.4, 33.4 and 39.7
ps at SS, TT and FF, and none of the 514 port registers is over. At SS the
farthest port register is ``u_window_buffer/read_data[376]``, early, and at
TT and FF it is ``u_share_adder/arrival_data[28]``, late. With the integration
SDCs, flat and with the views, no port misses setup or hold at SS, TT or FF
in either mode. The thinnest port margins in ``compare.txt`` of run 044, in
func mode, are these (the slow view for setup, the fast view for hold):

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 21 21

   * - Port group
     - Check
     - Corner
     - Flat
     - With the view
   * - ``vin_valid``
     - hold
     - FF
     - +10.2 ps
     - +8.8 ps
   * - ``wgt_data``
     - hold
     - FF
     - +10.3 ps
     - +9.5 ps
   * - ``vout_data``
     - hold
     - FF
     - +26.6 ps
     - +10.1 ps
   * - ``wgt_valid``
     - setup
     - SS
     - +16.5 ps
     - +16.3 ps
   * - ``wgt_data``
     - setup
     - SS
     - +17.5 ps
     - +17.4 ps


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
its scheme (run 044). The macro bounds the crossing paths inside itself. In
func mode clk must run at least twice as fast as hclk (Shebelle-CVA
specification, Clocks), and hclk must not stop while a request is pending or
an operation runs. The reset stretch
below covers the handshake round trip with 20 clk cycles to spare at the
specification's periods. Three hclk periods are part of that round trip, so
the stretch (Shebelle-CVA specification, Resets) must be worked again before
hclk runs slower than 2.5 ns in func mode.

Both resets are active low and reset every register synchronously. They are
independent and may be asserted and released in any order, except that at
power-up hresetn must end no earlier than 5 clk cycles after rst_n falls.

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
       shows it after the release (from which cycle is given in the
       interface document, Outcomes), and DONE is set at its end. The
       streams keep running. A transfer in the first hclk cycle after the
       release completes normally.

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
netlists of both levels by ``make scan-shift-final`` in run 044, which
shifted a pattern through each of them without a mismatch.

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
     - 590
     - no

A full load takes 696 shift cycles, or 6.96 us at 10 ns. The chains exist
only in the netlist. The RTL ties scan_out to 0.


Power
=====

The macro has one supply, VDD and VSS, for its cells, SRAMs and tiles. The
supply pins are the M9 straps, which are the only connection to the SoC. M9
holds nothing else, and M8 carries no signals. The top's grid is built by
``flow/cva_top/pdn.tcl``, and its straps above M6 are derived in the
specification (Power):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Layer
     - Straps of each net
   * - M5
     - 0.12 um every 5.4 um, joined to the SRAMs' M4 pins
   * - M6
     - 0.288 um every 5.4 um
   * - M7
     - 0.544 um every 5.4 um, joined to the tiles' M6 pins
   * - M8
     - 1.6 um every 10.8 um
   * - M9
     - 1.6 um every 16 um, 31 VSS straps from x = 5.36 um and 31 VDD straps
       from x = 13.36 um (left edges)

Sign-off's IR analysis holds every M9 strap of a net at the ideal supply over
its whole length (VDD and VSS over their 31 straps each in run 044). No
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
     - 044
     - 0.152%
     - 0.150%
     - 0.5%
     - the tile's own power
   * - top
     - 044
     - 1.125%
     - 1.104%
     - 1.5%
     - each tile at one node of its M6 pins
   * - top
     - 044, ``make ir-spread``
     - 0.759%
     - 0.720%
     - 1.5%
     - each tile spread over its M6 pins

The first grid, which the hand-off of run 026 carried (M7 every 10.8 um, M8
and M9 every 32 um), dropped 4.05% on VDD at the top. The present grid
replaced it in run 029.

Power is computed by sign-off at TT only, on the sustained workload in func
mode with clk at 888.89 ps and hclk at 2.5 ns, without glitch power. SS and
FF have no figure.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Macro
     - Tile
   * - TT
     - 303.2 mW (run 044)
     - 18.52 mW (run 044)
   * - SS
     - no figure
     - no figure
   * - FF
     - no figure
     - no figure

The 303.2 mW count each tile at the 18.52 mW of the tile's own sign-off run,
whose layout is the one in the macro, and are split into 148.2 mW in the
tiles, 117.1 mW in the SRAMs and 38.0 mW in the top's cells (``make
throughput-power``, run 044). The SRAM share is the 59.1 mW of their Liberty
plus the specification's 58 mW for the IR analysis (3 mW a 256x128 macro,
4 mW a 64x256 macro), which sign-off adds on top. It is an estimate.


Keep-out
========

Each instance has a keep-out of 20 x 20 um reserved for the SoC's thermal
sensor and process monitor, one set for each instance. In the macro's frame
it spans (213.95, 197.60) to (233.95, 217.60) um, centred at (223.95, 207.60)
um, 45% of the width from the west edge and 55% of the height from the south
edge. Its position in each orientation is in the orientation table. It holds
no cells and no shapes on M1 to M4 (``make keepout-check``, run 044), and the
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
through their Liberty views, which ``make tile-views`` wrote in run 043 from
the tile of that run as follows (``flow/abstract.tcl`` and
``flow/merge_view.py``).

- Every input check is timed again with the SDC's 5% derates, setup at the
  200 ps that the view allows on the data inputs as max_transition and hold
  at 10 ps. ``write_timing_model`` itself leaves the derates out, and a
  model written with derates of 0.5 and 2.0 matched one without.
- The slow and typical views carry each output's latest clock-to-output
  path, the fast view its earliest, without the derates. Setup to an output
  is read with the slow view and hold with the fast one.
- The clock pin is timed at 40 ps of slew.

The top of run 043 was built and signed off with the tile's views in this
form. The macro's hand-off views (``scripts/handoff_liberty.tcl``
and ``scripts/handoff_delays.py``) differ in two ways. Each data input's
setup check is a table of the slew at the pin, from 5 ps to the 170 ps that
the view allows, and hold is one value, timed at 1 ps. Each output's
clock-to-output table is scaled by the cell derate and moved to the derated
path at no load, late on the slow and typical views and early on the fast
view, so the views carry the SDC's OCV on their delay arcs as on their
checks.

``make tile-port-slack`` in run 044 reads the worst slack through each port
group of the eight tile copies in func mode, once with the tile's views and
once with both netlists flat (views / flat, in ps, R0 the south row and MX
the mirrored north row):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup at SS, R0
     - Setup at SS, MX
     - Hold at FF, R0
     - Hold at FF, MX
   * - bc
     - 77.7 / 97.2
     - 42.7 / 82.5
     - 77.9 / 75.0
     - 67.6 / 60.5
   * - wt_data
     - 383.1 / 413.2
     - 460.4 / 484.0
     - 121.0 / 110.9
     - 123.0 / 113.7
   * - rst
     - 248.5 / 267.4
     - 85.2 / 121.6
     - 112.9 / 122.4
     - 205.2 / 200.3
   * - ps
     - 354.1 / 344.0
     - 173.3 / 182.8
     - 16.8 / 7.6
     - 22.4 / 13.6
   * - scan_in
     - 235.6 / 260.4
     - 100.7 / 122.3
     - 51.7 / 41.0
     - 104.6 / 97.2
   * - scan_out
     - 379.2 / 366.2
     - 186.2 / 138.3
     - 109.9 / 119.5
     - 219.0 / 229.1

The views read better than flat in 12 of the 24 entries, by at most 47.9 ps
(the scan outputs' setup at SS on the mirrored row), and every group passes
flat. ``make flat-timing`` in run 044 passes in both modes. In func mode it
reads setup +15.7 ps at SS and hold +1.2 ps at FF, and at the tile ports
setup +82.5 ps at SS, on the mirrored row, and hold +7.6 ps at FF (+13.6 ps
on the mirrored row). Shift mode reads the same hold.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Figure
     - Run
     - Rests on
   * - Sign-off setup +12.3 ps at SS, hold +1.24 ps at FF
     - 043, 044
     - tile views and SRAM model
   * - Flat setup +15.7 ps at SS and hold +1.2 ps at FF in func mode
       (``make flat-timing``), the same hold in shift mode
     - 043, 044
     - SRAM model
   * - Power 303.2 mW and the IR drop
     - 043, 044
     - SRAM power from Liberty plus the specification's figure, tile power
       of the tile's own sign-off run
   * - Hand-off timing views of the macro
     - 044, layouts of run 043
     - ``write_timing_model`` with the derates put back, the tile's views
       and the SRAM model

``make handoff-compare`` reads the worst setup and hold slack of every port
group with the macro's views and flat on both netlists, each with the
integration SDC of its corner and mode (``compare.txt``, run 044). Setup at
SS read with the slow view is no kinder than flat in any group but
``vin_data``, 0.1 ps kinder, which is the linear interpolation of the setup
table between its slews. Hold at FF read with the fast view is no kinder than
flat at any output (the views 11.2 to 25.4 ps pessimistic, the least margin
+10.1 ps with the view on ``vout_data``) or at the stream, scan and reset
inputs, but up to 5.8 ps kinder on the AHB inputs (``cfg_hready`` most,
``cfg_hwrite`` 4.2 ps, the others 1.2 to 4.0 ps). Those pins are followed by
long wires to the slave, whose delay the view times from an ideal ramp at the
pin, where flat timing puts more of it in the port's driver. Their hold
margins are 53.9 ps or more flat. In shift mode ``rst_n`` reads 1,223 ps
kinder with the slow view, because the views leave out the reset bypass, a
path of the shift period only. Read with the other views, the outputs come
out kinder by the spread between their latest and earliest paths, most on
``cfg_hrdata`` (up to 278 ps for hold at SS and 286 ps for setup at FF), so
hold at the SoC must be read with the fast view. The views also hold checks
that shift mode does not make (362 port bits, the stream inputs among them),
because they carry one set of arcs for both modes. No port misses setup or
hold at any corner in either mode, with the views or flat.

Release 1.0's hand-off (run 035) counted the ports from registers picked in
the view session, so hold from ``wgt_data[6]`` at FF read -4.1 ps flat and
-8.1 ps with the fast view where sign-off read +3.3 ps, its outputs' hold
read 8.5 to 12.1 ps kinder with the fast view, and its setup checks at 170
ps read up to 40.5 ps pessimistic (design review R19 to R22).

The clock arc of the kit's clock gate carries a when condition under which,
in shift mode, only the falling clock reaches the registers behind a gate.
Sign-off reads copies of the libraries without it. An SoC run that times the
netlist flat in shift mode must do the same, or those registers go untimed
(run 028).


Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels and the tile's views. It then reads each view back
(``handoff-check``), compares every port group of the timing views with
flat timing in func and shift at SS, TT and FF, failing on any port below
zero (``handoff-compare``), and writes ``MANIFEST.txt`` with the size and
sha256 of every file, stopping at the first step that fails. The targets
are in ``flow/handoff.mk``.

The views of run 044 were built from the tile and the top of run 043 on the
tree of b75193b, in 20.3 minutes, and pass every read-back
(``build/handoff_work/check_*.log``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Read-back
     - Result
   * - GDS
     - PASS. 8 instances of ``cva_tile`` holding the tile's final layout, 14
       fakeram_256x128 and 4 fakeram7_64x256 as empty cells, shapes on all 33
       expected layers
   * - LEF
     - PASS. 506 signal pins, the netlist's ports, on M7 north and south and
       on M4 and M6 west and east, 31 shapes each of VDD and VSS on M9,
       keep-out open on M1 to M4
   * - Timing views, func and shift at SS, TT and FF
     - PASS in all six. 506 pins and 19 port paths each

``make handoff-check-cases`` on the same tree then saw each read-back fail on
its damaged copy: the GDS cut to half its length did not read, the LEF cut to
half was discarded by the LEF reader, the LEF without ``vin_valid`` had 505
signal pins against 506 ports, and the slow view cut to half stopped on a
syntax error.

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
     - Notes on the views, every port group against flat timing, sizes and sums

``make handoff`` copies no sign-off summary. The recorded sign-off figures are
in ``runs/signoff.csv`` and the open items in ``signoff/pending``. Simulation
of the macro's RTL needs the project's SRAM models (``tb/sram``), because the
kit's fakeram_256x128 model ORs each write into the old word and its
fakeram7_64x256 model is an empty stub.
