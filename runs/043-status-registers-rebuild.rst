Both levels built again for the STATUS registers, from an empty build cache
============================================================================

Commit f94c735 adds two hclk registers to ``cva_ahb_regs`` (STATUS reads
BUSY and COMPUTE_RESET from registers loaded with DONE and ABORTED, review
row R23), so the top has to be laid out again. The build cache held no
result on this machine, so every stage of both levels ran from the sources:
``make tile-views`` from 19:32 UTC and ``make top-eco`` from 20:57 UTC, both
on 8 threads in ``/work/main`` with ``build/`` linked to an empty cache. The
function sign-off runs of both levels and a clean-clone CI run shared the
machine with the tile's routing and the top's placement.

Tile
----

The tile's inputs are those of run 030, and the tile came out the same. Its
whole sign-off run (``signoff run signoff/cva_tile.toml -j 6``, output
``build/signoff/tile-full``) read SIGNOFF PASS with 28 checks, and the
``record`` check, which compares the run with ``runs/signoff.csv``, passed:

::

    figures: bench_cycles_per_block=128 synth_cells=30014 die_area_um2=6874.3 core_area_um2=6647.5
    cell_area_um2=3878.8 wire_length_um=1.0111e+05 power_mw=18.523 period_ns=0.88889
    setup_slack_ns=0.023928 hold_slack_ns=0.008851 timed_endpoints=10652 exceptions=4
    SIGNOFF PASS cva_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

So the tile's placement and tree, whose stamps run 030 wrote in a scratch
variant and copied, are made again by the committed flow. Detailed routing
took 54.1 min (20.4 min in run 030, with the machine to itself). The tile's
bench in this run is the new testbench of f94c735, with status_poll.

Top
---

=================  ===============  ===============  ========================
stage              ended (UTC)      time             run 038 or 031
=================  ===============  ===============  ========================
synthesis          20:32            1.7 min
floorplan, grid    20:59            2.0 min
global placement   21:26            27.1 min
placement          21:30            3.3 min
tree               21:47            16.8 min         9.1 min (038)
global route       22:30            43.1 min         41.1 min (038)
detailed route     00:51            134.9 min        76.4 min (038), 56 (031)
final report, GDS  00:59            8 min            10.1 min (038)
=================  ===============  ===============  ========================

The global-route stage repaired 499 slew nets with 658 buffers, left setup at
-25.65 ps on ``u_loader/word_count[7]`` after ``repair_timing`` (run 038:
-58.4 ps on the routed top before its ECO) and inserted 705 hold buffers to
+10.0 ps (run 038: 861).

::

    [INFO RSZ-0038] Inserted 658 buffers in 499 nets.
        final |      96 |     120 |       35 |      0 |    17 |    -0.0% |  -25.650 |   -15897.5 |     -194.7 |     10 | u_loader/word_count\[7\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 705 hold buffers.

Detailed routing ran from 22:36 to 00:51 and left no violation: 7,527 after
its first pass (run 038: 11,515), 1,108 after the second, then 534, 6, 1 and
0, with a peak of 26.4 GB. The first two passes took 46 and 57 min, about
twice as long as in run 038 on the same 8 threads. The flow's final report
on the routed top before its ECO (``6_finish.rpt``, both corners loaded):

=====================================  ===================  ===================
                                       run 038              this run
=====================================  ===================  ===================
setup, worst and total                 -58.4 ps, -127.0 ps  -52.3 ps, -311.5 ps
worst setup path                                            ``u_broadcast``
                                                            west_data[470] to
                                                            ``u_tile_4``
hold, worst                            -48.6 ps             -44.5 ps
                                       (``wgt_data[32]``)   (``vin_valid``)
max slew violations                    28                   26
=====================================  ===================  ===================

ECO pass 1 started at 00:59 from this database and stopped when its session
ended. ``make top-eco`` was started again at 01:23 UTC, after commit c984280
gave the ECO passes 14 threads (``TOP_ECO_CORES``): the tile was done, the
passes had the machine to themselves, and most of each is detailed routing.
The base stages were taken from their stamps.

After ECO pass 1
----------------

Pass 1 ran from 01:23 to 03:11 UTC (108 min, of which detailed routing 94
min: 11,597 violations after its first iteration, then 1,049, 566, 12 and 0,
the first two iterations 36 and 40 min, peak 33.0 GB). On 14 threads it
took longer than run 038's pass 1 did on 8 (95 min): this machine's
detailed routing is slower, as the base run's was. The pass's own timing
(``eco1/6_0_eco.log``, both corners) and ``scripts/size/breakdown.tcl`` on
``eco1/6_1_fill.odb``, against run 038's pass 1:

=====================================  ===================  ===================
                                       run 038, pass 1      this run, pass 1
=====================================  ===================  ===================
before: setup, hold                    -58.3 ps, -24.9 ps   -52.3 ps, -30.0 ps
estimated after repair: setup, hold                         -5.5 ps, +10.0 ps
after: setup (total)                   -7.8 ps (-58.7)      -64.3 ps (-358.3)
after: hold (total)                    -56.4 ps (-2,096.9)  -44.1 ps (-2,668.4)
after: max slew violations             15                   17
cells                                  40,233 / 5,629.6     40,922 / 5,697.3
                                       um2                  um2
hold cells                             3,431 / 324.4 um2    4,182 / 406.2 um2
=====================================  ===================  ===================

The worst setup after the pass is the output ``scan_out[21]`` (-64.3 ps),
whose driver the pass gave three repeaters over 391 um: the routed slew at
the repeater ``wire36085`` reads 744 ps and at ``scan_out_buffer_21`` 689 ps.
Then come ``u_share_adder/pair_sum[0][42]`` and its neighbours (-58.9 to
-29.7 ps). Five of the 17 slew violations are ``u_tile_4/bc_data`` bits 442
to 503 at 782 to 878 ps, the pins that run 038's pass 2 buffered. Hold is
worst on the weight input registers ``u_loader/input_data[]`` (-44.1 ps), to
which pass 4 gives a clock branch of their own.

After ECO pass 2
----------------

Pass 2 ran from 03:11 to 04:57 UTC (106 min, detailed routing 94 min: 11,758
violations after the first iteration, then 1,113, 573, 10, 1, 1 and 0, peak
32.0 GB). It buffered 14 tile input pins over 180 ps at SS, among them the
seven ``u_tile_4/bc_data`` pins of 519 to 878 ps, and ``u_tile_4/scan_en``;
151 cells went to SLVT.

=====================================  ===================  ===================
                                       run 038, pass 2      this run, pass 2
=====================================  ===================  ===================
before: setup, hold                    -7.8 ps, -53.7 ps    -58.9 ps, -39.9 ps
estimated after repair: setup, hold                         -15.8 ps, -36.3 ps
after: setup (total)                   -5.9 ps (-7.7)       -37.0 ps (-37.0)
after: hold (total)                    -40.8 ps (-425.5)    -36.8 ps (-162.5)
after: max slew violations             6                    10
cells                                  40,429 / 5,652.8     41,113 / 5,719.3
                                       um2                  um2
hold cells                             3,602 / 341.8 um2    4,350 / 423.4 um2
=====================================  ===================  ===================

The one setup miss left is ``scan_out[21]`` (-37.0 ps), whose repeaters from
pass 1 still read 505 to 705 ps of slew on their routed wires (eight of the
ten slew violations), a kind of miss that pass 6 repairs on routed wires.
Next come ``u_share_adder/pair_sum[0][51]`` at +2.5 ps and
``u_loader/word_count[7]`` at +11.9 ps. Hold misses only on the weight input
registers ``u_loader/input_data[]`` (worst -36.8 ps, bit 15).

ECO pass 3
----------

Pass 3 started at 04:57 UTC and stopped at 05:05 in its clock sizing step
(``flow/port_clock_sizing.tcl``): ``bypass_spef: clkbuf_4_15__f_u_builder\/g_slice\[2\].slice_clk
is not in 6_0_eco_ports.spef``. The SPEF names that net
``clkbuf_4_15__f_u_builder\/g_slice\[2\]\.slice_clk``, since write_spef
escapes '.' and '$' where the database leaves them bare; release 1.1's tree
offered no such buffer to the bypass. Commit b87206a compares the names
without their escapes, as ``flow/spef_merge.py`` already did, and fails if
two names then meet. The same commit sums passes 1 and 2 without the three
scripts they do not read (the clock sizing, the branches and the estimate
merge); the sums of both passes' results, which matched the old formula, were
written again by the new one, so that ``make top-eco`` kept them and started
pass 3 again at 05:15 UTC. In that run the bypass step removed 12 and then 2
buffers, the first of them above the net that had stopped it, and the sizing
rounds took the worst port register from +86.8 ps to +51.5 ps from the mean
at SS by its estimate. A clean-clone CI run shared the machine with its
detailed routing from 05:28 to 05:59.

Pass 3 ended at 07:16 UTC (121 min, detailed routing 102.9 min: 11,508
violations after the first iteration, then 1,090, 606, 27, 2, 2 and 0, the
first iteration 43.7 min beside the CI run, peak 32.5 GB). It buffered one
tile input (``u_tile_7/bc_data[304]``, 207.7 ps at SS) and stepped 175 cells
to SLVT.

=====================================  ===================  ===================
                                       run 038, pass 3      this run, pass 3
=====================================  ===================  ===================
before: setup, hold                                         -37.8 ps, -37.5 ps
estimated after repair: setup, hold                         -38.7 ps, -17.1 ps
after: setup (total)                                        -36.8 ps (-45.9)
after: hold (total)                                         -3.7 ps (-3.7)
after: max slew violations                                  9
cells                                                       41,125 / 5,720.2
                                                            um2
hold cells                                                  4,375 / 425.9 um2
=====================================  ===================  ===================

Run 038's record gives no per-pass table after pass 2. The setup misses are
``scan_out[21]`` (-36.8 ps) and ``u_share_adder/pair_sum[0][51]`` (-9.1 ps);
the one hold miss is ``u_loader/input_data[15]`` (-3.7 ps). Eight of the nine
slew violations are the repeaters of ``scan_out[21]`` (474 to 718 ps), the
ninth ``u_window_buffer/_3085_/B`` (352 ps).

ECO pass 4
----------

Pass 4 ran from 07:16 to 09:19 UTC (123 min, detailed routing 90.7 min:
11,723, 1,094, 525, 4 and 0, peak 32.9 GB). It gave the weight input
registers their clock branch (setup -52.5 ps, hold -26.6 ps by the estimate
after it), stepped 21 cells to SLVT and 89 delay cells one size down,
buffered the inputs ``cfg_hwdata[14]`` and ``cfg_hwdata[25]`` at their ports
(297 ps at a load) and sized hold and setup in one window (4 cells resized,
68 hold cells added on ``u_share_adder/arrival_data[]``).

=====================================  ===================
                                       this run, pass 4
=====================================  ===================
before: setup, hold                    -40.6 ps, -5.8 ps
estimated after repair: setup, hold    -41.0 ps, +1.1 ps
after: setup (total)                   -36.2 ps (-46.3)
after: hold                            +2.2 ps
after: max slew violations             9
cells                                  41,203 / 5,724.8 um2
hold cells                             4,382 / 425.3 um2
=====================================  ===================

After pass 4 the top misses setup only on ``scan_out[21]`` (-36.2 ps) and
four weight input registers ``u_loader/input_data[]`` (-3.5 to -1.4 ps), and
no hold path by the pass's own timing. The slew violations are those of pass
3 (``scan_out[21]``'s repeaters, 474 to 707 ps, and ``u_window_buffer/_3085_/B``
at 331 ps), the kind that pass 6 repairs on routed wires.

Pass 5 started at 09:19 UTC and stopped when its session ended at about
09:28, in its repair step. ``make top-eco`` was started again at 15:39 UTC:
passes 1 to 4 were taken from their stamps, and pass 5 ran again from its
input.

ECO pass 5
----------

Pass 5 ran from 15:39 to 17:57 UTC (138 min, detailed routing 119.1 min:
11,755, 1,165, 554, 11, 1, 1 and 0, peak 32.6 GB), then its final report and
GDS. A clean-clone CI run (17:07 to 17:40) and plan-only trials of pass 6 on
pass 4's top shared the machine with its routing. It stepped 62 cells to
SLVT and 15 delay cells one size down, and added 4 hold cells on
``u_share_adder/arrival_data[]``.

=====================================  ===================
                                       this run, pass 5
=====================================  ===================
before: setup, hold                    -36.0 ps, +2.4 ps
estimated after repair: setup, hold    -35.9 ps, +9.3 ps
after: setup (total)                   -37.0 ps (-37.0)
after: hold                            +9.1 ps
after: max slew violations             9
cells                                  41,213 / 5,725.4 um2
hold cells                             4,388 / 425.7 um2
=====================================  ===================

The one setup miss left is ``scan_out[21]`` (-37.0 ps); the next endpoint is
``u_loader/word_count[7]`` at +14.8 ps. The nine slew violations are those of
pass 4.

Trials of pass 6 on pass 4's routed top
---------------------------------------

``flow/cva_top/eco_routed.tcl`` was run with ``ECO_PLAN_ONLY`` set (its
edits and timing on the extraction, nothing placed or routed) on pass 4's
``6_1_fill.odb``, in a scratch variant, on one thread:

- As committed: 13 repeaters on routed slew, among them one on
  ``tile_scan_out[21]`` (707.5 ps at ``scan_out_buffer_21/A``, 76 um from
  ``u_tile_5``'s pin) and the seven ``wire36*`` nets (96 to 110 um, 474 to
  671 ps); two wires of ``scan_out[21]``'s repeaters to be routed again on M4
  to M7. Estimated setup -3.7 ps, on the weight input registers
  ``u_loader/input_data[12]``, ``[3]``, ``[11]``, ``[14]`` and ``[5]``, no
  slew violation.
- The path into ``u_loader/input_data[12]`` from ``wgt_data[12]`` holds two
  HB4 and two BUFx2 cells of hold repair (210 ps at SS) and has 34.3 ps of
  hold at FF. eco.tcl's step that steps such delay cells down one size
  while every hold path through them keeps 10 ps was added to pass 6
  (commit 5d1bf57); with it the plan stepped 23 HB4 cells to HB3 and
  estimated setup +11.4 ps, hold +2.4 ps (``u_line_buffer/accept_word[5]``),
  no slew violation.

Pass 5 left the weight input registers at +15.3 ps, so the step may find
nothing to do on pass 5's top.

ECO pass 6
----------

``make top-eco`` went on to pass 6 (``flow/cva_top/eco_routed.tcl`` of
commit 5d1bf57) at 18:11 UTC and ended at 20:42 (151 min, detailed routing
102.9 min: 11,878, 1,068, 545, 5 and 0, peak 32.8 GB, then its final
report and GDS). On the extraction of pass 5's top it put 14 repeaters on
routed slew (``tile_scan_out[21]`` at 709.8 ps and the seven ``wire36*``
nets of 96 to 110 um among them, and ``u_broadcast/east_data[321]``,
``u_window_buffer/_3085_/B`` and the four ``slice_register[91]`` loads of
``net22940``), sized ``output360`` from BUFx2 to BUFx6f (288.9 ps at its
output), made two wires of ``scan_out[21]``'s port repeaters again for M4 to
M7, and found no delay cell to step down (no path under 10 ps once the
repeaters were in).

=====================================  ===================
                                       this run, pass 6
=====================================  ===================
before: setup, hold                    -37.1 ps, +9.1 ps
estimated after repair: setup, hold    +14.9 ps, +9.8 ps
after: setup                           +14.7 ps
after: hold                            +1.2 ps
after: max slew violations             0
cells                                  41,232 / 5,729.7 um2
hold cells                             4,393 / 426.2 um2
=====================================  ===================

The pass's own timing after its re-route (both corners in one session)
reads setup worst on ``u_loader/word_count[7]`` (+14.7 ps) and hold worst on
the scan input of ``u_share_adder/pair_sum[0][26]`` (+1.2 ps), the next
hold endpoint at +9.1 ps.

The project's own checks that read the layout alone ran on it from 20:44
UTC, beside the top's sign-off run: ``cell-count-final`` fails (top 41,232
cells, +38.8% over the planned 29,700; all levels 280,688), and
``floorplan-check-final`` fails on the top's utilization (47.3%, 15 of 16
items pass); ``vt-share-final`` (tile 21.6%, top 8.0%, all 19.6%),
``keepout-check``, ``scan-shift-final`` (every chain, no mismatch),
``route-usage``, ``four-state`` (60 items) pass, and ``clock-branches``
reads top branch means 607.3 to 676.5 ps at SS (spread 69.3 ps).

Top sign-off
------------

``signoff run signoff/cva_top.toml --record -j 8`` (out
``build/signoff/top-full``, 20:44 to about 22:19 UTC, beside the own checks
and flat timing) read **SIGNOFF PASS cva_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record**, with 14 figures written to
``runs/signoff.csv``: setup +12.3 ps at SS, hold +11.8 ps at SS, +8.35 ps at
TT and +1.24 ps at FF (``u_share_adder/pair_sum[0][4]`` to the scan input of
``pair_sum[0][26]``, func and shift), port skew 32.4 ps at SS, 33.4 ps at TT and
39.7 ps at FF (0 of 514 port registers over 44.4 ps), clock skew 116.9 ps, clock slew 41.8 ps,
power 303.2 mW, IR 1.125%, 41,232 cells, 0 DRC and router violations.
``make flat-timing`` passed in both modes: func setup +15.7 ps at SS, hold
+1.2 ps at FF, at the tile ports setup +82.5 ps at SS and hold +7.6 ps at
FF.

Not run
-------

``make throughput-power``, ``ir-spread``, ``tile-port-slack``, ``make
handoff`` and ``signoff run --release`` had not ended on this layout when
this record was written.
