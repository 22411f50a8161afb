Top built again from its tree with the SRAM clock chains of run 037
===================================================================

``make top-eco`` ran from the working tree of commit a775f68 (the flow's
inputs are those of every later commit up to this record's), 8 threads, with
``build/`` linked to the build cache. The stamps found ``flow/sram_clocks.tcl``
changed and ran the top again from the tree (``4_1_cts``), on the base run's
placement (run 031), then global route, detailed route, the final stage and
the five ECO passes. The released top's results were copied out of the
build folder first, so release 1.0 can be judged again without a rebuild.

This record was written as each ECO pass ended. It gives the routed top
before its ECO, each of the five passes, the top's timing sign-off and the
project's checks that read the layout alone. The top's whole sign-off run,
flat timing and the checks that read that run have not been made.

Stages
------

=================  ===============  ===============  =================================
stage              ended (UTC)      time             base run of release 1.0
=================  ===============  ===============  =================================
tree               08:31            9.1 min          8.4 min
global route       09:12            41.1 min         49.3 min
detailed route     10:28            76.4 min         56.1 min
final report, GDS  10:39            10.1 min
ECO pass 1         12:15            95 min
ECO pass 2         14:48            83 min (again)
ECO pass 3         15:54            65 min
ECO pass 4         17:05            71 min
ECO pass 5         18:07            61 min
report, GDS        18:14            7 min
=================  ===============  ===============  =================================

The tree and the global route repeated the trial of run 037 (variant
``s38``) to the cell: 861 hold buffers at the global route, 39,593 cells.
Detailed routing took seven iterations from 11,515 violations to none (the
release's base run five, from 11,847), with a peak of 26.6 GB.

The routed top before its ECO
-----------------------------

``scripts/size/breakdown.tcl`` on ``base/6_final.odb``; timing from the flow's
final report (``6_finish.rpt``, its own extraction, both corners loaded):

=====================================  ===================  ===================
                                       release's base run   this run
=====================================  ===================  ===================
cells                                  41,027 / 5,668 um2   39,593 / 5,562.2
                                       (at global route)    um2
hold cells                             4,360 / 382 um2      2,950 / 275.9 um2
setup, worst and total                 -148.9 ps, -272.3    -58.4 ps, -127.0
                                       ps                   ps
hold, worst                            -27.5 ps             -48.6 ps
                                                            (``wgt_data[32]``)
max slew violations                    13                   28
=====================================  ===================  ===================

The worst hold is on a weight input port, whose register leaves the first
ECO pass moves (``flow/port_clocks.tcl``); the release's base run read its
worst hold there too (``wgt_data[1]``).

``scripts/size/sram_clock_wires.tcl`` (``DB`` and ``SPEF`` of
``base/6_final``) reads every chain's last net at 2.2 to 3.7 ps over 2.2 to
3.4 um (27.0 to 53.6 ps over 51.8 to 67.7 um in the released top), and the
SRAM clocks from 73.0 ps before to 43.3 ps after the registers' median of
397.9 ps at FF; 14 of the 18 SRAMs are clocked before it.
``scripts/size/hold_endpoints.tcl`` on the same database:

::

    hold_endpoints: 2950 hold buffers
    reached    864  SRAM wd_in, u_window_buffer
    reached    458  register, u_output
    reached    454  register, u_line_buffer
    reached    317  register, u_loader
    reached    180  register, u_share_adder
    reached    142  SRAM wd_in, u_line_buffer
    reached    113  register, u_broadcast
    reached    103  register, u_window_buffer

against 1,916, 435, 370, 436, 418, 221, 228 and 105 in the released top
(run 037), which had its ECO passes as well.

After ECO pass 1
----------------

The pass's own timing (``eco1/6_0_eco.log``, its estimate merged into the
extraction, both corners) and ``breakdown.tcl`` on ``eco1/6_1_fill.odb``,
against the same of the release's pass 1:

=====================================  ===================  ===================
                                       release, pass 1      this run, pass 1
=====================================  ===================  ===================
before: setup, hold                    -139.7 ps, -25.8 ps  -58.3 ps, -24.9 ps
after: setup (total)                   -36.5 ps (-596.7)    -7.8 ps (-58.7)
after: hold (total)                    -57.5 ps (-2,385.2)  -56.4 ps (-2,096.9)
after: max slew violations             4                    15
cells                                  41,547 / 5,723.0     40,233 / 5,629.6
                                       um2                  um2
hold cells                             4,738 / 420.7 um2    3,431 / 324.4 um2
=====================================  ===================  ===================

Utilization after pass 1 is 47.28% of the core (47.0% allowed). Read at FF
alone with the pass's extraction (``6_0_eco_after.spef``, the platform's FF
libraries and the tile's fast view), 85 endpoints miss hold, worst -52.9 ps,
64 of them the weight input registers ``u_loader/input_data[]``, as in the
release, where pass 4 gave those registers a clock branch of their own
(``flow/port_branches.tcl``).

After ECO pass 2
----------------

The first ``make top-eco`` stopped during pass 2 when its session ended;
pass 1's result was kept by its stamp, and ``make top-eco`` ran pass 2
again from it (13:25 to 14:48 UTC, 83 min, 43,208 nets routed again). The
pass's own timing (``eco2/6_0_eco.log``) and ``breakdown.tcl`` on
``eco2/6_1_fill.odb``, against the same of the release's pass 2 (its results
copied out of the build folder before this run):

=====================================  ===================  ===================
                                       release, pass 2      this run, pass 2
=====================================  ===================  ===================
before: setup, hold                    -36.5 ps, -50.9 ps   -7.8 ps, -53.7 ps
after: setup (total)                   +2.1 ps (0.0)        -5.9 ps (-7.7)
after: hold (total)                    -30.3 ps (-374.1)    -40.8 ps (-425.5)
after: max slew violations             2                    6
cells                                  41,810 / 5,751.1     40,429 / 5,652.8
                                       um2                  um2
hold cells                             4,985 / 445.8 um2    3,602 / 341.8 um2
=====================================  ===================  ===================

Utilization after pass 2 is 47.30% of the core. The pass buffered 19 tile
input pins over their 180 ps limit at SS; ten of them, ``u_tile_4/bc_data``
bits 424 to 498, read 696 to 1,027 ps, each a single load driven by a
``BUFx12f`` about 70 um east of the tile's east end, as three bits of the
same tile read 541 to 755 ps after the release's pass 1. Read at FF alone
with the pass's extraction, as after pass 1, 32 endpoints miss hold, worst
-42.6 ps, all of them ``u_loader/input_data[]``, which pass 4 gives their
own clock branch.

After ECO pass 3
----------------

Pass 3 ran from 14:49 to 15:54 UTC (65 min). It sizes the port registers'
clock cells (``flow/port_clock_sizing.tcl``), which cost setup that the Vt
swap and the delay cells then won back:

=====================================  ===================  ===================
                                       release, pass 3      this run, pass 3
=====================================  ===================  ===================
before: setup, hold                    +2.1 ps, -29.4 ps    -5.9 ps, -40.9 ps
after: setup (total)                   +10.2 ps (0.0)       +3.6 ps (0.0)
after: hold (total)                    -21.0 ps (-109.0)    -44.6 ps (-582.8)
after: max slew violations             1                    5
cells                                  41,849 / 5,754.6     40,456 / 5,654.9
                                       um2                  um2
hold cells                             5,036 / 450.6 um2    3,642 / 345.2 um2
=====================================  ===================  ===================

Utilization after pass 3 is 47.30%. Read at FF alone with the pass's
extraction, 40 endpoints miss hold, worst -44.0 ps, all of them again
``u_loader/input_data[]``: the rebuilt top's weight input registers miss by
more than the release's did before pass 4 gave them their clock branch.

After ECO pass 4
----------------

Pass 4 ran from 15:54 to 17:05 UTC (71 min). ``flow/port_branches.tcl``
gave the weight input registers' leaves a branch buffer of their own, which
took hold from -44.1 to -1.5 ps by the pass's estimate and cost setup
(-50.0 ps) that the delay cells one size smaller won back; 58 window fills
and 7 resized cells on ``u_share_adder/arrival_data[]`` then set each
path's hold between 25 and 50 ps:

=====================================  ===================  ===================
                                       release, pass 4      this run, pass 4
=====================================  ===================  ===================
before: setup, hold                    +10.2 ps, -20.8 ps   +2.8 ps, -44.1 ps
after: setup (total)                   +15.0 ps (0.0)       -3.4 ps (-8.4)
after: hold (total)                    +4.6 ps (0.0)        +4.6 ps (0.0)
after: max slew violations             1                    6
cells                                  41,927 / 5,760.3     40,602 / 5,665.9
                                       um2                  um2
hold cells                             5,081 / 453.2 um2    3,729 / 352.4 um2
=====================================  ===================  ===================

Utilization after pass 4 is 47.31%. Read at FF alone with the pass's
extraction, no endpoint misses hold (worst +4.6 ps).

After ECO pass 5
----------------

Pass 5 ran from 17:06 to 18:07 UTC (61 min), then the final report and the
GDS to 18:14. ``make top-eco`` thus ended with every pass's stamp written.
The last ``repair_design`` of the pass, on its placement estimates, found 11
slew violations and inserted 5 buffers; the pass's routed timing then read:

=====================================  ===================  ===================
                                       release, pass 5      this run, pass 5
=====================================  ===================  ===================
before: setup, hold                    +12.8 ps, +3.1 ps    -0.9 ps, +4.6 ps
after: setup (total)                   +11.6 ps (0.0)       +1.4 ps (0.0)
after: hold (total)                    +3.3 ps (0.0)        +4.6 ps (0.0)
after: max slew violations             0                    6
cells (final, ``6_final.odb``)         41,931 / 5,760.5     40,612 / 5,667.0
                                       um2                  um2
hold cells                             5,085 / 453 um2      3,732 / 352.4 um2
=====================================  ===================  ===================

Timing sign-off of the rebuilt top
----------------------------------

``signoff run signoff/cva_top.toml --only timing -j 8 --out
build/signoff/top-038-timing`` (18:30 to 18:34 UTC, signoff 1.6d) on
``eco/6_final.*``; the whole run was not made:

::

    PASS  parasitics   3 of 3 items passed, 127 s
    FAIL  electrical   7 of 13 items passed, 127 s
            fail slew/func/SS: 6 pins over; worst wire35185/A 0.5604 ns (at most 0.32), wire35377/A 0.5426 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 127 s
            fail setup/func/SS: -0.002482 ns (at least 0), wgt_valid to u_loader/word_count[10]$_SDFFE_PP0P_/D; 4 of 19124 endpoints miss, by 0.004546 ns in all
    PASS  corners      11 of 11 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 241 s
    PASS  constrained  19 of 19 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  sdc          21 of 21 items passed, 241 s
    figures: period_ns=0.88889 setup_slack_ns=-0.002482 hold_slack_ns=0.004582 ...

Hold at FF is +4.6 ps (the release's +3.3 ps). Two misses stand:

* Slew on six inputs of the broadcast's wire buffers, 321 to 560 ps at SS
  against 320 ps (five of them also at TT and FF). Each is a two-pin net
  from a ``BUFx12f`` or ``BUFx16f`` at x = 242 to 250 um to the next buffer
  at x = 132 to 150 um, along y = 62 um (south tile row) or y = 315 um
  (north tile row), 97 to 110 um apart, routed as 251 to 266 um of wire,
  five of them on M2 and M3 alone (for example ``net35185``: 145.3 um of M2, 119.2 um of M3;
  read from the routed wires of ``eco/6_1_fill.odb``; the sixth has 88.7 um
  of M4). The ECO's own slew
  repair reads placement estimates of such a net, which are short, so it
  does not see them; pass 2 met the same kind of detour at the tile pins
  (``u_tile_4/bc_data``) and buffered those, but its step looks at tile
  inputs only.
* Setup -2.5 ps at SS from ``wgt_valid`` into ``u_loader/word_count[10]``
  and three more bits (-4.5 ps in all), every cell on the path already
  SLVT; the pass's own timing read +1.4 ps, and the release's sign-off read
  +10.1 ps on the same path into ``word_count[5]``.

The project's checks on the same layout (18:30 to 18:38 UTC), each with
``make``: ``cell-count-final`` fails, cva_top 40,612 standard cells, +33.2%
over its planned 30,500 (the release +37.5%); ``floorplan-check-final``
fails on the top's utilization alone, 47.3% (47.30% from the areas above,
the release 47.36%), the other 14 items of the top and 11 of the tile pass;
``vt-share-final`` passes (tile 21.6%, top 8.0%, all 19.6%);
``keepout-check`` passes; ``scan-shift-final`` passes (every chain of both
levels, 0 mismatches). Flat timing, ``tile-port-slack``,
``clock-branches``, ``ir-spread`` and ``throughput-power`` read the top's
whole sign-off run and have not been run on this layout.

So the rebuilt top is not signed off, and release 1.0 stays the signed-off
state. Its next step is a routed-slew repair of the broadcast's detoured
nets and the 2.5 ps of setup, as a scripted ECO step after pass 5, then
the whole sign-off run.
