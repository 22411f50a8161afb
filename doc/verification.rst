=========================
Shebelle-CVA verification
=========================

Shebelle-CVA is verified at the ports of ``cva_top`` by one self-checking
SystemVerilog testbench, ``tb/cva_top_tb.sv``. The same testbench serves both
sign-off levels. For ``cva_tile`` it runs with the tile as
``dut.u_tile_0``, so every tile result comes from the top ports. The
testbench never reaches inside the design, calls no DPI and writes no file.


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


Runs
====

The twelve runs are listed in ``designs/cva_top.json`` and
``designs/cva_tile.json``. Sign-off measured 23.8 s of simulation for the
twelve together, against a budget of 40 s.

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
   * - test=weights
     - weights
     - Set 1 loaded into LSET 0 and overwritten by set 0, set 1 into LSET 1,
       then layers with WSET 1 and WSET 0 at R = 8, so all six line buffers
       are rewritten
   * - test=registers
     - backpressure, shift_zero_relu
     - Reset values, every field, address decoding, transfer sizes, idle
       cycles, wait states of another slave, bursts, the CTRL wait state,
       refused requests, invalid layer shapes, W1C and cfg_irq, writes right
       after START and transfers in the first cycle after hresetn
   * - test=extremes
     - sat_high, sat_low, shift_max, shift_zero_relu
     - Saturation at both ends, SHIFT = 31, SHIFT = 0 with ReLU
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
   * - test=back_to_back
     - backpressure, shift_zero_relu
     - Configuration writes during a layer, LOAD and START right after DONE,
       the second layer with the new configuration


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
       of at most 12 um, and scan chains of at most 2000 flops.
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
in both. Coverage was taken only in the first run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - cva_top, first
     - cva_top, second
     - cva_tile, both
     - Bar
   * - Lines covered
     - 780 of 786
     -
     - 146 of 146
     - 90%
   * - Branches covered
     - 309 of 316
     -
     - 58 of 58
     - 90%
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 28 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 14 of 20, then 15 of 20
     - 14 of 20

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
can show, for the reason given. The numbers are those of ``mutants.csv``, and
the verdict is that of the second run.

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
     - survived
     - The top takes a share only when all eight ps_valid are 1, and the
       other seven tiles are in reset at the same time. The ps_valid of one
       tile is not visible at the top ports, so only a testbench of the tile
       alone could catch it.
   * - tile 101
     - ``cva_clock_gate.sv:12``, accumulate gate of column 1 position 2 held
       open
     - survived
     - total also adds the held product between groups, and bc_first
       restarts it at the next group. The snapshot takes the sum of channel 15
       only.
   * - tile 102
     - ``cva_clock_gate.sv:12``, ps_data gate held open
     - survived
     - ps_data reloads the held quad value between sequences, which equals its
       last share, as long as tile_index is constant (it is tied to t in the
       top).
   * - tile 103
     - ``cva_tile.sv:31``, internal reset of the tile stuck at 0
     - survived, caught by four_state.py
     - Every register of the tile is rewritten by the next group before it is
       read, and its shares are ignored while the other tiles are in reset.
       The four-state check reports u_tile_0.ps_valid unknown in all 34 reset
       samples and in every later phase.
   * - tile 107
     - ``cva_clock_gate.sv:12``, reset inverted in the accumulate gate of
       column 1 position 4
     - survived
     - As tile 101 outside reset. total is then not reset, which bc_first makes
       harmless as for tile 8.
   * - tile 110
     - ``cva_tile.sv:85``, valid_transform2 stuck at 1
     - survived
     - The multiply, product and accumulate registers load on every cycle.
       The snapshot is still taken on bc_last and total restarts on bc_first,
       so the shares are unchanged.
   * - tile 112
     - ``cva_clock_gate.sv:12``, reset inverted in the product gate of column 0
       position 1
     - set aside
     - The product register loads on every cycle outside reset and is not
       reset. Accumulation reads it one cycle after a load that the original
       also makes.

No survivor of the second run is new. The tile survivors other than 103 show
only with inputs that the top never applies (a group without bc_first, a
changing tile_index) or at the tile ports during reset, which the testbench
cannot observe through ``cva_top``.
