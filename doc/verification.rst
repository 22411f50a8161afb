=========================
Shebelle-CVA verification
=========================

Shebelle-CVA is verified at the ports of ``cva_top`` by a self-checking
SystemVerilog testbench, ``tb/cva_top_tb.sv``. The same testbench serves both
sign-off levels. For ``cva_tile`` it runs with the tile as
``dut.u_tile_0``. A second testbench, ``tb/cva_tile_tb.sv``, drives the ports
of one ``cva_tile`` directly and runs in the tile's sign-off as an extra
bench. Neither testbench refers to a signal inside the design, calls DPI or
writes a file. Only the clock-gate checks built with the tile testbench are
bound into modules of the tile.


Testbench
=========

The testbench drives clk at the period given by ``+period_ns`` (888.89 ps) and
hclk at 2.5 ns. The phase of hclk against clk is 0.37 + 0.137 (seed mod 7) ns,
so runs with different seeds meet the crossing at different phases. The vin,
wgt and vout streams are driven and sampled on the falling edge of clk, and an
AHB-Lite master runs on the falling edge of hclk from batches of entries
(transfer, hresetn pulse or pause). rst_n also changes on a falling edge of
clk. A run ends with ``BENCH PASS`` after a final STATUS read of 0, and a
watchdog fails it after 500 us.

The following checks are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Check
   * - vout_data
     - Every accepted word equals the word of the case file, in order, and no
       word is accepted beyond the expected count
   * - vout_valid, vout_data
     - Held unchanged while a word waits for vout_ready
   * - vin_ready
     - 0 outside a layer, no word accepted beyond STRIPS x R x 256, all words
       taken at the end of a layer
   * - wgt_ready
     - 0 outside a weight load, exactly 2048 words taken
   * - vin_ready, wgt_ready, vout_valid
     - 0 from the fifth clk cycle after rst_n falls until 33 cycles after it
       rises
   * - cfg_hreadyout, cfg_hresp
     - Response of every transfer as expected, including the wait state of
       CTRL writes and the two-cycle ERROR
   * - cfg_hreadyout, cfg_hresp
     - Unchanged while cfg_hwdata briefly carries its complement after each
       falling edge of hclk, so that a path from cfg_hwdata shows up
   * - cfg_hrdata
     - Read data under a mask, with BUSY and COMPUTE_RESET left out in the
       first two hclk cycles after hresetn
   * - cfg_irq
     - IRQ_EN and (DONE or ABORTED) where a test samples it

The workload run adds two checks that hold only with vin always valid and
vout always ready. Every output block after the first must complete exactly
128 clk cycles after the previous one, including across the strip boundary.
At R = 6, vin_ready may drop only before the first word of a plane (while no
line buffer is free), or while row 3 of a strip arrives and for the first two
words of row 4. Only row 3 shares a buffer with the window builder, and the
last words of row 3 can still wait in the two-word write queue.

``tb/exception_checks.sv``, instantiated in the testbench on clk, rst_n,
scan_en and test_mode, holds the stimulus to the assumptions of the timing
exceptions (specification, Constraints). Its assertions fail a run when
scan_en or test_mode changes within 11 clk cycles of its last change, when
rst_n is low on fewer than 3 rising clk edges, or when rst_n changes with
test_mode set other than in the first half of a low clk phase. Each was seen
to fail once on a copy of the testbench that adds a bad stimulus to the
reset_both run: scan_en high for 5 cycles, rst_n low for 2 cycles, and rst_n
falling 50 ps after a rising clk edge under test_mode. The twelve runs pass
with the checks in place at both levels (design and bench checks,
``build/signoff/bench-top-1`` and ``bench-tile-1``).


Runs
====

The twelve runs are listed in ``designs/cva_top.json`` and
``designs/cva_tile.json``. A run that names several tests, separated by commas,
runs them in turn.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Case
     - Coverage
   * - test=workload
     - workload
     - Two strips of R = 6, vin and wgt always valid, vout always ready.
       Prints ``FIGURE cycles_per_block`` (128.00), checks 128 cycles for every
       block and the vin_ready pattern.
   * - test=backpressure seed=1
     - backpressure
     - Random gaps on vin and wgt, random vout_ready, with ReLU
   * - test=phases
     - backpressure
     - vout stalls after each of the 16 word positions, and stalls of 137 to
       520 cycles that fill the output FIFO and stop group issue
   * - test=gaps seed=2
     - workload
     - Long gaps (200 to 1500 cycles) and short ones on vin and wgt
   * - test=weights,extremes
     - weights
     - Set 1 loaded into LSET 0 and overwritten by set 0, set 1 into LSET 1,
       then layers with WSET 1 and WSET 0 at R = 8, so all six line buffers
       are rewritten
   * -
     - sat_high, sat_low, shift_max, shift_zero_relu
     - Then saturation at both ends, SHIFT = 31, SHIFT = 0 with ReLU
   * - test=registers
     - backpressure, shift_zero_relu
     - Reset values, every field, address decoding, transfer sizes, idle
       cycles, wait states of another slave, bursts, the CTRL wait state,
       refused requests, invalid layer shapes, W1C and cfg_irq, writes right
       after START and transfers in the first cycle after hresetn
   * - test=reset_compute
     - backpressure, shift_zero_relu
     - rst_n of 3 cycles in mid-layer with words waiting in the output FIFO,
       START and LOAD refused during COMPUTE_RESET, the stretch, ABORTED and
       cfg_irq, no restart, then a fresh load and layer
   * - test=reset_ahb
     - backpressure
     - hresetn in mid-layer: register reset values, BUSY of the running
       layer, START refused, cfg_irq cleared, the layer completes
   * - test=reset_both
     - workload, sat_low
     - rst_n under test_mode (reset bypass, no restart of a START), random
       registers and traffic, both resets at their minimum lengths, then a
       full case
   * - test=reset_sweep seed=3
     - backpressure
     - rst_n at each of 33 clk offsets (-5 to 27) around the START
       handshake, with the first block of a following layer checked each
       time, and hresetn 0 to 8 hclk cycles after START
   * - test=back_to_back,status_poll
     - backpressure, shift_zero_relu
     - Configuration writes during a layer, LOAD and START right after DONE,
       the second layer with the new configuration, then status_poll
   * - test=status_poll period_ns=10 hclk_half_ns=5
     - shift_zero_relu
     - STATUS read in every hclk cycle across the end of a load, the end of a
       layer and a load dropped by rst_n for 3 clk cycles. Every read is BUSY,
       then DONE (or ABORTED with COMPUTE_RESET, then ABORTED), in that order,
       and the reads must cover the change. It runs at the func periods after
       back_to_back and alone with both clocks at 10 ns. On RTL that reads
       BUSY straight from the synchronizer both runs fail at the end of the
       load (reads 1 1 1 1 0 2).


Tile testbench
==============

``tb/cva_tile_tb.sv`` instantiates ``cva_tile`` alone. It drives clk at the
period given by ``+period_ns`` and every input on the falling edge of clk, and
samples ps_valid and ps_data on the falling edge as well. The testbench
generates each group of 16 channels and computes its 16 expected shares from
the arithmetic of the specification (BT, weight byte 8 col + l, AT) for the
tile_index that it drives. The wt_data word of a channel is driven two cycles
after its bc_valid. In every other cycle bc_data and wt_data carry random
words, and while rst is high bc_valid, bc_first and bc_last are random too.
scan_en is held at 0. A run ends with ``BENCH PASS`` when every expected share
has arrived, and a watchdog fails it after 100 us.

The tile samples rst into its rst port register, so its internal reset clears
the outputs at the rising edge of clk after the first one that samples rst
high. Under test_mode the internal reset is rst itself and clears them at
that first edge. In the table, cycle n is the clk cycle in which bc_last is driven.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Check
   * - ps_valid, ps_data
     - Share s of a group (s = 0 to 15) is on ps_data with ps_valid high in
       cycle n + 9 + s
   * - ps_valid
     - 0 in every other cycle
   * - ps_data
     - Unchanged from the previous cycle while ps_valid is 0, since the ps port
       register loads only shares
   * - ps_valid, ps_data
     - Both 0 after every edge at which the internal reset is high, so ps_data
       holds 0 until the next share. Shares due after that edge are dropped,
       and shares due before it must still arrive.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - test=groups seed=1
     - 16 rounds of four groups. tile_index is 0, 4, 1, 5, 2, 6, 3 and 7 in
       the first eight rounds, so bit 2 flips at every change, and random in
       the others. It changes only while the tile is idle. Groups follow back
       to back, after one idle cycle or after 2 to 21. The data are random
       bytes, bytes of -128 and 127 only, voxels of full magnitude with the
       signs of one position's BT product and equal weights (an accumulator
       near 2^21), or mostly zero bytes. 64 groups and 1,024 shares.
   * - test=resets seed=2
     - rst of 1 to 4 cycles at each offset from 0 to 59 cycles after the first
       channel of two back-to-back groups, so that it falls within either
       group, on bc_last and during the shares of both. Every third case runs
       under test_mode. A new group follows at the first cycle that the tile
       samples out of reset. Then a reset of 40 cycles and one while idle. 134
       groups, 1,669 shares and 63 resets.

The two runs simulate 6,296 clk cycles together, in 0.15 s and 0.47 s (the
coverage runs of ``build/signoff/bench-tile-1``).
``signoff/cva_tile.toml`` lists the testbench as an ``[[extra_bench]]``.
Sign-off counts an extra bench in coverage and mutants. The bench check runs
only the testbench of ``designs/cva_tile.json``, and at a release the top
testbench alone must meet the bars.

The testbench was seen to fail on a copy in which the expected value of share
5 is one too high. Both runs stop with ``BENCH FAIL`` at the first share 5
(cycle 38, ``ps_data is 0x000a135, expected 0x000a136`` in test=groups). The
copy was built with the Verilator command of sign-off and is not kept.

Both runs also pass on the tile's synthesized and final netlists of
``build/signoff/tile-full`` (run 023), from three random starts and from all
ones, with the cell models of that run's gatesim check. These simulations
were run by hand with the Verilator command of sign-off, and sign-off's own
gatesim check was not run with the tile testbench.

Clock-gate checks
-----------------

``tb/cva_gate_checks.sv`` binds a hold check to each clock-gated register
bank of ``cva_mac`` (partial products, product, total and snapshot),
``cva_input_transform`` (both stages) and ``cva_share_unit`` (the pair, quad
and ps_data registers). The check reads the enable, reset and test enable of
the bank's gate at the rising edge of clk, as the gate's latch holds them, and
fails the run with ``$error`` if the bank changes across an edge at which all
three were low. It is built with the tile testbench only. The tile's own bc
and wt port registers are not checked, because the mutant runs replace
``cva_tile`` by a flattened netlist that lacks their names, and a bind into
it would stop the build.

The checks act wherever the tile is simulated from its RTL, as in the
coverage runs and in copies of the RTL. They have no instance in the mutant
runs of sign-off, whose mutated tile is one flattened module with unnamed
registers and contains no ``cva_mac``, ``cva_input_transform`` or
``cva_share_unit``. They therefore do not change the mutant figures. In RTL
copies with the accumulate gate of all 16 MAC units held open (tile 101) or
with its reset term inverted (tile 107), both runs fail with ``$error`` from
``u_mac.u_accumulate_hold`` at 28 ns, while the port checks pass. Tile 110
raises every MAC enable at once, so the checks pass on it.


Vectors and reference model
===========================

The case files in ``tests/cases`` are written by ``tests/cases/gen_cases.py``
from the reference model ``model/cva_model.py``. Each case folder holds
``regs.hex`` (LAYER, POST and BIAS0 to BIAS7), ``vin.hex``, ``wgt0.hex`` and
``vout.hex``, and the weights case also ``wgt1.hex`` and ``vout1.hex``. The
generator uses its own splitmix64 sequence, so the files do not depend on the
Python or NumPy version.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 8 46

   * - Case
     - R
     - STRIPS
     - SHIFT
     - RELU
     - Contents
   * - workload
     - 6
     - 2
     - 13
     - 0
     - Random voxels, weights and biases
   * - backpressure
     - 6
     - 1
     - 13
     - 1
     - Random, with ReLU
   * - weights
     - 8
     - 1
     - 13
     - 0
     - Random, two weight sets with an output file for each
   * - sat_high
     - 6
     - 1
     - 0
     - 0
     - Signs along y, x and d that drive the sums of a window to about 2^24,
       bias 32767
   * - sat_low
     - 6
     - 1
     - 0
     - 0
     - The opposite signs, bias -32768
   * - shift_max
     - 6
     - 1
     - 31
     - 0
     - Every value rounds to 0, so truncation in place of rounding shows as -1
   * - shift_zero_relu
     - 6
     - 1
     - 0
     - 1
     - Voxels -2 to 2 and weights -1 to 1, outputs near zero

The model computes a layer through the Winograd path with bit-exact rounding,
ReLU and saturation, and keeps two weight sets as the banks do.
``cva_model.py --case FOLDER`` recomputes the outputs of a case folder and
compares them with its files. ``model/test_cva_model.py`` compares the model
against a direct reference built from the BT and AT matrices.


Project checks
==============

These checks are not part of sign-off. They are run through
``scripts/checks.mk`` or the flow and fail when their input is missing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - scripts/four_state.py
     - Four-state simulation of ``cva_top`` with Icarus Verilog
       (``tests/four_state_tb.sv``) through reset, idle, a weight load and a
       layer. vin_ready, wgt_ready, vout_valid, scan_out, cfg_hreadyout,
       cfg_hresp, cfg_irq and the ps_valid of every tile must be free of X and
       Z in every sample, both streams must finish and every AHB access must
       complete with OKAY within 16 wait states.
   * - scripts/scan_shift.py
     - Traces every scan chain of the placed or final tile or top from scan_in
       to scan_out, through buffers and inverters and through the tiles, and
       requires one clock a chain and at most 2000 flops. A 200-bit pattern is
       then shifted through the netlist with the kit cell models and compared
       at scan_out. The model copies give each flop output 10 ps, because the
       zero-delay models let a flop behind a deeper branch of the clock tree
       take its neighbour's new value in the same step. A tile netlist with
       two SI nets swapped fails.
   * - scripts/vt_share.tcl
     - SLVT share of the standard cells of each placed level, and over eight
       tiles and the top, at most 32%. Fill, tap and decap cells are left out.
   * - scripts/cell_count.tcl
     - Standard cells of each placed level and over eight tiles and the top,
       reported against 215,000. The top must hold 8 tiles and 18 SRAMs in
       all, and no cell may be unplaced.
   * - scripts/check_floorplan.tcl
     - On the placed or final layout of a level: utilization within one point
       of its target (fill and decap left out), aspect ratio within 10%,
       routing and supply layers, pin edges, the 20 x 20 um keep-out with its
       cell and routing blockages, 8 tiles with their orientations, channels
       of at most 12 um, and scan chains of at most 2000 flops. Each port of
       the top must be on the edge that the interface gives it, and a layout
       with no scan chain fails. The top is also checked on its floorplan
       with the grid (``2_floorplan.odb``), where every macro must be placed.
       Standard cells and scan chains are placed later, so those items are
       reported there as not checked. Four edits of the top's floorplan
       scripts each fail there: the keep-out centred at 40% of the width
       (keepout_blockage), its M1 to M4 obstructions removed
       (keepout_routing), tiles 4 to 7 placed in R0 (tile_orientation) and
       the vin pins on the east edge (pin_edges).
   * - scripts/keepout_shapes.py
     - Reads the final DEF of the top with the LEFs, finds the keep-out as the
       hard placement blockage of 20 x 20 um at 45% and 55% of the die, and
       counts cell footprints and M1 to M4 wires, special shapes and via
       enclosures that overlap it. Regular wires are taken as extended by half
       their width. Its cases in ``tests/cases/keepout_shapes`` hold a clean
       DEF with shapes that touch the edge, and a DEF with one cell, one
       special M1 rail and one M2 wire inside, which must fail.
   * - scripts/route_usage.py
     - Counts the nets of the top's ``route.guide`` on each gcell and layer
       against the derated tracks, in the keep-out, a 60 um window and the die,
       and draws the window. Its cases in ``tests/cases/route_usage`` give the
       counts worked out by hand (``good.expected``, written by the script and
       compared with them), and a malformed guide must fail.


Mutants and coverage
====================

Two sign-off runs are recorded, both on commit a6577b3. The first ran the
testbench before the checks of the workload run were added, with
``signoff run signoff/cva_top.toml --only mutants`` (output folder
``build/signoff/mut-top-2``) and ``signoff run signoff/cva_tile.toml``
(``build/signoff/mut-tile-1``). The second ran the testbench with those
checks, using ``--only lock,design,bench,mutants -j 4``
(``build/signoff/survivors-top``
and ``build/signoff/survivors-tile``). All twelve runs pass at both levels
in both. Coverage was taken only in the first run. A third run, of the tile
only, added the tile testbench as an extra bench and ran
``signoff run signoff/cva_tile.toml --only
lock,design,bench,coverage,mutants -j 4`` (``build/signoff/bench-tile-1``). Every
check passed, and both tile runs pass with no mutant. The top was not run
again, because the tile testbench and its checks are not part of the top's
testbench.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 16 14

   * - Figure
     - cva_top, first
     - cva_top, second
     - cva_tile, first and second
     - cva_tile, third
     - Bar
   * - Lines covered
     - 780 of 786
     -
     - 146 of 146
     - 146 of 146
     - 90%
   * - Branches covered
     - 309 of 316
     -
     - 58 of 58
     - 58 of 58
     - 90%
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 14 of 20, then 15 of 20
     - 17 of 20
     - 14 of 20

In the third run the tile testbench catches tile mutants 16, 102 and 103. The
top testbench alone, which is what binds at a release, still catches 28 of 30
and 15 of 20 there, and covers every line and branch of the tile by itself.

A mutant that sign-off proves equivalent, or sets aside because it changes
only unused reads, idle RAM pins or scan mode, is replaced by a new draw. The
draw depends on the text of the RTL only, so the second run draws the same
mutants, and sets aside some that the first left undecided. The lines not
covered at the top are the cases 1, 3 and 5 and the default of the read set in
``cva_line_buffer`` and the matching arms in ``cva_window_builder``. R is
even, so a window row always starts at an even plane and the read base is
always 0, 2 or 4.


Survivors
=========

Each survivor of the first run was rebuilt by hand in a copy of the RTL, with
the change confined to the instance that sign-off names, and run through all
twelve runs. A survivor that changes a behaviour of the specification has a
check that fails on it. The others change nothing that a port of ``cva_top``
can show, for the reason given. The numbers are those of ``mutants.csv``. The
verdict is that of the second run at the top and of the third run for the
tile. The tile survivors were also rebuilt, applied to every MAC unit where
sign-off names one, and run through both tile runs with and without the
clock-gate checks.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Verdict
     - Reason
   * - top 114
     - ``cva_line_buffer.sv:127``, ``read_buffers[head_buffer]`` stuck at 1 in
       drain, so any builder read holds the write queue
     - caught by test=workload
     - vin_ready drops while rows 4 and 5 arrive, which share no buffer with
       the builder reads (first failure at vin word 1231, row 4). Throughput
       is unchanged at 128.00 cycles a block.
   * - top 4
     - ``cva_clock_gate.sv:12``, reset term stuck at 0 in the multiply gate of
       ``u_tile_1`` column 0 position 0
     - set aside
     - The partial products of that MAC keep their value through reset. They
       are loaded on every valid_transform2 and read only by the product
       register one cycle later, so the reset value is never used.
   * - top 17
     - ``cva_share_adder.sv:16``, arrival_valid loses its reset
     - survived
     - The tiles enter reset two edges after rst_c (at the same edge under
       test_mode), so arrival_valid is 0 again from the fourth edge of rst_c
       (the second under test_mode). rst_c lasts at least 33 edges (3 under
       test_mode) and holds pair_valid at 0, so no share reaches the output
       stage. Only an rst_n of one cycle under test_mode, below the
       specified minimum of 3, would let a share through.
   * - top 23
     - ``cva_input_transform.sv:84``, one stage-1 register of ``u_tile_4``
       loses its reset
     - set aside
     - Stage 2 reads the register only one cycle after a valid channel has
       loaded it. During reset it loads the transform of the bc port
       register, which is itself 0 after the first reset edge.
   * - top 93
     - ``cva_clock_gate.sv:12``, quad gate of ``u_tile_6.u_share`` held open
     - set aside
     - The quad registers also load between sequences, from pair registers
       that hold. The share register reads them only on quad_valid, one cycle
       after a load that the original also makes, so only power changes.
   * - top 104
     - ``cva_output_stage.sv:29``, start no longer clears position_next
     - survived
     - A layer brings exactly 128 sums a window, so the 7-bit position wraps to
       0 at its end, and a compute reset clears it. START is refused while a
       layer runs, so position is already 0 at every start.
   * - tile 8
     - ``cva_mac.sv:85``, total of column 0 position 6 resets to 256
     - survived
     - Every group begins with bc_first, which loads total from the product
       alone. The reset value is never added.
   * - tile 16
     - ``cva_share_unit.sv:171``, ps_valid is 1 during rst
     - caught by cva_tile_tb test=groups
     - ps_valid is 1 at the first check in reset (cycle 2). Through
       ``cva_top`` it does not show, because the top takes a share only when
       all eight ps_valid are 1 and the other seven tiles are in reset at the
       same time.
   * - tile 101
     - ``cva_clock_gate.sv:12``, accumulate gate of column 1 position 2 held
       open
     - survived, caught by the clock-gate checks in RTL
     - total also adds the held product between groups, and bc_first
       restarts it at the next group. The snapshot takes the sum of channel 15
       only.
   * - tile 102
     - ``cva_clock_gate.sv:12``, ps_data gate held open
     - caught by cva_tile_tb test=groups
     - ps_data reloads the held quad value between sequences. That equals the
       last share until tile_index changes, and then ps_data changes while
       ps_valid is 0 (cycle 103 in the RTL copy).
   * - tile 103
     - ``cva_tile.sv:31``, internal reset of the tile stuck at 0
     - caught by cva_tile_tb test=groups
     - ps_valid and ps_data keep their start values through rst (all ones in
       the mutant runs, so the first check in reset fails). From a start of
       zeros, the random channels presented while rst is high still produce
       shares. Through ``cva_top`` every register is rewritten by the next
       group before it is read, and the shares are ignored while the other
       tiles are in reset. four_state.py also reports u_tile_0.ps_valid
       unknown in all 34 reset samples.
   * - tile 107
     - ``cva_clock_gate.sv:12``, reset inverted in the accumulate gate of
       column 1 position 4
     - survived, caught by the clock-gate checks in RTL
     - As tile 101 outside reset. total is then not reset, which bc_first makes
       harmless as for tile 8.
   * - tile 110
     - ``cva_tile.sv:85``, valid_transform2 stuck at 1
     - survived
     - The multiply, product and accumulate registers load on every cycle.
       The snapshot is still taken on bc_last and total restarts on bc_first,
       so the shares are unchanged. Every enable of the MAC gates is then 1,
       so the clock-gate checks pass as well.
   * - tile 112
     - ``cva_clock_gate.sv:12``, reset inverted in the product gate of column 0
       position 1
     - set aside
     - The product register loads on every cycle outside reset and is not
       reset. Accumulation reads it one cycle after a load that the original
       also makes.

No survivor of the second or third run is new. Tile survivors 8, 101, 107 and
110 are the ones that no test can show. They change no output of the tile for
any input that the interface allows, because every group is 16 channels back
to back that begin with bc_first, and they would show only with a group
without bc_first or with gaps inside a group. The clock-gate checks catch 101
and 107 in an RTL simulation, but they have no instance in the mutant runs of
sign-off.
