Release 1.0: make signoff from a clean checkout of f1d6559
==========================================================

``make signoff`` ran once, uninterrupted, on a clean clone of commit
f1d6559 with its ``build`` folder linked to the project's build cache, from
2026-12-27 02:08:51 to 04:02:54 UTC (114 minutes), with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and an empty ``HOME`` in its environment. Every
flow stage was taken from the cache by the sums of its inputs, so no stage
of either level was built again:

::

    refresh: cva_tile results match their inputs
    tile-final: the GDS matches its inputs
    refresh: cva_top results match their inputs
    top-final: the GDS matches its inputs
    top-eco pass 1: up to date
    ...
    top-eco pass 5: up to date

The layouts are therefore the tile of run 030 and the top of run 033. The
tile's views were written again by ``tile-views`` from the routed tile, and
the top's stages accepted them, whose stamps hold the views' sums. What ran
is each level's whole sign-off run and the project's checks:

::

    signoff: 13 passed, 2 failed
    signoff: cell-count-final failed
    signoff: floorplan-check-final failed

Both failures are the open items of ``signoff/pending`` (run 034): the
top's 41,931 standard cells, 37.5% over its plan against 10%, and its
utilization of 47.4% against 46% plus one point. The macro is therefore not
signed off as a whole, although both levels read SIGNOFF PASS.

Sign-off
--------

Both whole runs (``build/signoff/tile-full``, ``build/signoff/top-full``),
with signoff 1.6d; the table is printed by ``scripts/signoff_summary.py``
from their reports (status, items passed, figures):

=============  ===========================================  ===========================================
check          cva_tile                                     cva_top
=============  ===========================================  ===========================================
lock           PASS, 2 of 2                                 PASS, 2 of 2
design         PASS, 14 of 14                               PASS, 14 of 14
bench          PASS, 15 of 15: 128 cycles a block           PASS, 16 of 16: 128 cycles a block
coverage       PASS: lines 100%, branches 100%              PASS: lines 99.3%, branches 97.8%
mutants        PASS: 96.7%, control 85%                     PASS: 96.7%, control 95%
gatesim        PASS, 24 of 24                               PASS, 24 of 24
size           PASS: 30,014 cells after synthesis           PASS: 25,465 cells after synthesis
equiv          PASS, 5 of 5                                 PASS, 6 of 6
rtl            PASS, 5 of 5                                 PASS, 6 of 6
structure      PASS, 6 of 6                                 PASS, 7 of 7
crossings      PASS: 0 crossings                            PASS: 287 crossings
placement      PASS: 29,932 cells, 58.7%                    PASS: 41,931 cells, 47.4%
macros         N/A                                          PASS, 15 of 15
grid           PASS, 7 of 7                                 PASS, 7 of 7
routing        PASS: 0 router violations                    PASS: 0 router violations
power          PASS: 18.5 mW                                PASS: 303.3 mW
ir             PASS: 0.152%                                 PASS: 1.125% VDD, 1.104% VSS
drc            PASS: 0 violations                           PASS: 0 violations
lvs            PASS, 7 of 7                                 PASS, 7 of 7
corners        PASS, 11 of 11                               PASS, 11 of 11
parasitics     PASS, 3 of 3                                 PASS, 3 of 3
slack          PASS: setup SS +23.9 ps; hold SS +17.3,      PASS: setup SS +10.1 ps; hold SS +14.3,
               TT +16.3, FF +8.9 ps                         TT +14.7, FF +3.3 ps
clocks         PASS: port skew 13.6 ps, slew 24.7 ps        PASS: port skew 34.0 / 37.5 / 41.6 ps at
                                                            SS / TT / FF, slew 37.4 ps
electrical     PASS, 13 of 13                               PASS, 13 of 13: worst slew 307.3 ps
sdc            PASS, 20 of 20                               PASS, 21 of 21
constrained    PASS: 10,652 endpoints                       PASS: 38,659 endpoints
exceptions     PASS: 4, covering 0 endpoints                PASS: 10, covering 10,938 endpoints
levels         N/A                                          PASS, 1 of 1
goals          PASS, 1 of 1                                 PASS, 2 of 2
record         PASS, 15 of 15                               PASS, 16 of 16
frozen,        N/A                                          N/A
antenna,
rebuilt,
faults
verdict        SIGNOFF PASS, 28 passed                      SIGNOFF PASS, 30 passed
=============  ===========================================  ===========================================

The top's worst paths: setup at SS from ``wgt_valid`` into
``u_loader/word_count[5]`` (+10.1 ps), hold at FF from ``wgt_data[6]``
into ``u_loader/input_data[6]`` (+3.3 ps), port skew at FF on
``u_output/read_pointer[3]`` (41.6 ps against 44.4). The figures equal run
033's sign-off, on the same layouts.

Release runs
------------

``signoff run --release`` from the same checkout, each into its own folder
(``build/signoff/release-tile``, ``build/signoff/release-top``):

=========  ==================================================  =========
level      verdict                                             time
=========  ==================================================  =========
cva_tile   SIGNOFF PASS, 28 passed                             27.5 min
cva_top    SIGNOFF PASS, 30 passed                             48.7 min
=========  ==================================================  =========

At a release the tile's own testbench (``tb/cva_tile_tb.sv``, an extra
bench) does not count for the mutants, so tile survivors 16, 102 and 103,
which it catches in the whole run, survive there as well; the check still
passes.

Project checks
--------------

=====================  ======  ================================================================
check                  result  figures
=====================  ======  ================================================================
throughput-power       pass    128.00 cycles a block on RTL, on the synthesized and final
                               netlists (gatesim, four starts) and in the power run, both levels
flat-timing            pass    func and shift: setup +10.4 ps at SS, hold +0.6 ps at FF; at the
                               tile ports setup +57.4 ps at SS, hold +19.0 ps at FF
tile-port-slack        ran     tables below
clock-branches         ran     tile: branch means 241.7 to 262.9 ps at SS (spread 21.2 ps);
                               top: 615.9 to 701.4 ps (spread 85.5 ps)
four-state             pass    60 items known in every sample
scan-shift-final       pass    4 chains of 653 a tile; top chains 32 to 37 of 696, 38 of 693,
                               39 of 588; no mismatch
vt-share-final         pass    SLVT tile 21.6%, top 8.1%, all levels 19.6% (limit 32%)
cell-count-final       fail    tile +2.2% over 29,300; top +37.5% over 30,500 (at most 10%)
floorplan-check-final  fail    tile 11 of 11 items; top 14 of 15, utilization 47.4% of
                               184,086 um2 (46 +- 1)
route-usage            pass    global-route guides, M5 over the keep-out 41.9% mean
keepout-check          pass    no cell and no M1 to M4 shape inside the keep-out
ir-spread              pass    VDD 1.091% / 0.777%, VSS 1.072% / 0.739% (point / spread)
=====================  ======  ================================================================

The macro's power at TT on the workload is 303.3 mW: the top's own cells
38.1 mW, the SRAMs 59.1 mW by their Liberty and 58.0 mW by the
specification's figure, and eight tiles at 18.53 mW each. SS and FF have no
power figure.

One tile abstract for every copy
--------------------------------

The same LEF and the same Liberty views serve all eight tiles, the mirrored
north row (MX) included. Slack through the tile ports with the views (as
the top's sign-off times them) and flat (both final netlists), the worst
over the tiles of each orientation, from ``make tile-port-slack`` of this
run (``scripts/port_slack_table.py``; groups without a timed path left
out):

func, SS: slack in ps, views / flat

============  =================  =================  =================  =================
group         setup R0           setup MX           hold R0            hold MX
============  =================  =================  =================  =================
bc            32.1 / 57.4        66.4 / 82.7        143.4 / 151.1      119.0 / 130.8
wt_data       372.2 / 414.0      385.0 / 410.7      160.3 / 137.9      83.2 / 87.6
rst           216.7 / 242.8      61.0 / 80.6        150.8 / 165.6      376.0 / 385.1
ps            369.3 / 356.9      217.1 / 221.9      96.4 / 69.9        97.4 / 77.7
scan_in       179.4 / 216.6      59.8 / 67.8        92.3 / 94.5        211.5 / 220.8
scan_out      406.3 / 388.7      136.9 / 116.7      131.4 / 133.7      362.8 / 362.0
============  =================  =================  =================  =================

func, FF: slack in ps, views / flat

============  =================  =================  =================  =================
group         setup R0           setup MX           hold R0            hold MX
============  =================  =================  =================  =================
bc            311.3 / 325.0      338.6 / 351.0      71.0 / 75.1        82.6 / 90.8
wt_data       453.0 / 473.6      461.6 / 474.1      171.2 / 160.4      137.9 / 141.6
rst           499.1 / 516.6      365.8 / 379.9      42.2 / 49.7        204.3 / 209.2
ps            578.0 / 567.4      483.5 / 479.5      29.4 / 33.7        25.6 / 19.0
scan_in       383.3 / 409.2      234.1 / 239.8      35.8 / 35.0        146.9 / 149.6
scan_out      515.7 / 482.0      332.4 / 299.0      68.6 / 80.6        205.8 / 225.5
============  =================  =================  =================  =================

shift, SS: slack in ps, views / flat

============  =================  =================  =================  =================
group         setup R0           setup MX           hold R0            hold MX
============  =================  =================  =================  =================
bc            9143.2 / 9168.5    9177.5 / 9193.8    143.4 / 151.1      119.0 / 130.8
wt_data       9483.3 / 9525.1    9496.1 / 9521.8    160.3 / 137.9      83.2 / 87.6
rst           9707.4 / 8753.4    9554.1 / 8597.8    - / -              - / -
ps            9480.4 / 9468.0    9328.2 / 9333.0    96.4 / 69.9        97.4 / 77.7
scan_in       7468.3 / 7505.5    7348.7 / 7356.7    92.3 / 94.5        211.5 / 220.8
scan_out      7695.2 / 7677.6    7425.8 / 7405.6    131.4 / 133.7      362.8 / 362.0
============  =================  =================  =================  =================

shift, FF: slack in ps, views / flat

============  =================  =================  =================  =================
group         setup R0           setup MX           hold R0            hold MX
============  =================  =================  =================  =================
bc            9422.4 / 9436.1    9449.7 / 9462.1    71.0 / 75.1        82.6 / 90.8
wt_data       9564.1 / 9584.7    9572.7 / 9585.2    171.2 / 160.4      137.9 / 141.6
rst           9832.9 / 9237.0    9709.6 / 9122.7    - / -              - / -
ps            9689.1 / 9678.5    9594.6 / 9590.6    29.4 / 33.7        25.6 / 19.0
scan_in       7672.2 / 7698.1    7523.0 / 7528.7    35.8 / 35.0        146.9 / 149.6
scan_out      7804.6 / 7770.9    7621.3 / 7587.9    68.6 / 80.6        205.8 / 225.5
============  =================  =================  =================  =================

- func: views better than flat by at most 33.7 ps (scan_out setup, R0, at FF)
- shift: views better than flat by at most 956.3 ps (rst setup, MX, at SS)

Where the two differ by more than a few picoseconds:

- Setup into the tiles' inputs reads 6 to 42 ps pessimistic with the
  views, since each view times its input checks at the 200 ps slew that it
  allows there, more than the routed top delivers.
- The tiles' outputs read better with the views: setup at SS by up to
  20.2 ps (``scan_out``), setup at FF by up to 33.7 ps (``scan_out``) and
  hold at SS by up to 26.5 ps (``ps``). A view's clock-to-output arcs carry
  no OCV derate (``write_timing_model`` leaves the derates out and
  ``flow/abstract.tcl`` times only the input checks again with them), and
  5% of the 383 to 400 ps of those arcs at SS is about 20 ps. A view also
  holds one arc for each output, the latest path at SS and the earliest at
  FF, so setup at FF and hold at SS read better by the spread between the
  output's paths as well. This was not traced path by path.
- In shift mode setup on ``rst`` reads 954 to 956 ps better with the views.
  The views are written with ``test_mode`` at 0, and flat timing in shift
  holds it at 1, which adds the tile's test-mode reset bypass, a path timed
  at the shift period with more than 8.5 ns to spare.
- Hold from ``wt_data`` on the R0 tiles reads better with the views, by
  22.4 ps at SS (160.3 against 137.9 ps) and 10.8 ps at FF (171.2 against
  160.4 ps). This was not traced; both have over 130 ps to spare. Every
  other hold at FF, the corner that binds hold, reads within -19.7 to
  +6.6 ps of flat.

Hand-off views
--------------

``make handoff`` and ``make handoff-check-cases`` ran from the same clean
checkout of f1d6559 into their own folder (``HANDOFF``, ``HANDOFF_WORK`` and
``HANDOFF_CASES`` given on the command line), in 669 s, from the final
databases of both levels. Every read-back passed (GDS in KLayout, LEF in
OpenROAD, each Liberty view with its integration SDC and the netlist in sta,
func and shift at each corner), and each read-back failed on its damaged
copy:

::

    handoff_gds_check: FAIL .../cva_top.gds does not read: Unexpected end-of-file (position=71371748, ...)
    handoff_lef_check: FAIL ODB-0292
    handoff_lef_check: FAIL 505 signal pins and 506 netlist ports, missing vin_valid
    handoff_sta_check: FAIL Error: 164 .../cva_top_slow.lib line 6742, syntax error
    handoff-check-cases: each read-back failed on its damaged copy

The manifest (``MANIFEST.txt``, written by ``scripts/handoff_manifest.py``):

===========================  ===========  ================================================================
file                         bytes        sha256
===========================  ===========  ================================================================
NOTES.txt                          5,567  bd3acb70d3dd7f9cdcaeea47f317812ed434efc6f5fbecf7c9ae7855e5212b5d
compare.txt                        5,190  e340e7557a5a94a094947fd89129f31e4b772d8d0600ce974212bfe3dec7f26c
cva_tile.v                     7,017,836  c0ce35adac0c65b75764867ca6d38c7d1e49058eadce97e9474bdf5ca8e94621
cva_tile_fast.spef            42,066,406  e155f4c81ecdab3d4bfcc3f3bc7bac14c06afff5498b3d27a89ab1835671de28
cva_tile_slow.spef            42,066,406  e155f4c81ecdab3d4bfcc3f3bc7bac14c06afff5498b3d27a89ab1835671de28
cva_tile_typical.spef         42,066,406  e155f4c81ecdab3d4bfcc3f3bc7bac14c06afff5498b3d27a89ab1835671de28
cva_top.gds                  142,743,500  32cbe6c8628e1dd9a865624d79e67b80ba0941c7e5fd42ae5ca8735365f78535
cva_top.lef                       82,952  24d93237e7f3cbd90f895362949e6f31198e9f16d068bd4cec5b68e3d526568d
cva_top.v                      6,766,438  719580ed5732aaec3128fbbb0aeab5f3915f89296b43ee7610eac7e831b661d4
cva_top_fast.lib                 401,378  8ce99f610e38d19c3ec62aafeddc642da51d0808c17622d6dd696e5b5ae10bd7
cva_top_fast.spef             78,467,635  610f8ad8a4df515d714faa60a705554f2b593b6a8928ef16975ab91fca31b5a0
cva_top_func_fast.sdc            147,255  5f7cc01b3fc04032f5871bdf260728cf6c2ec5ac8a6246f47536011d7b74ac56
cva_top_func_slow.sdc            147,417  205b7e7c2f38de3a234c3188c59f14fe60dd978860e4c922ee02c23badc0a659
cva_top_func_typical.sdc         147,324  e9bddc3465b67dcfffc471ff0c2bee514ef1261c9d4ce13a8626a0b0b99c788f
cva_top_shift_fast.sdc           147,505  f43212ab2fa1dbe302ff188847e122b605da7b5b7fdc50e156ea9410a20624ab
cva_top_shift_slow.sdc           147,505  f6b437b9903f24c88f48972dcab54db4478c468db6813c4837ca20a09c021dcd
cva_top_shift_typical.sdc        147,508  df4500f11380181dd8b9bdd0282f08ee855dd7ab3cb730adfd4a62f78a91d91f
cva_top_slow.lib                 402,576  8d21041d202fd222ce45b4e794a4ea2c22dbf26d186cd715ac78eb2667ff5e94
cva_top_slow.spef             78,467,635  610f8ad8a4df515d714faa60a705554f2b593b6a8928ef16975ab91fca31b5a0
cva_top_typical.lib              401,644  b347c5b03b9dfc4bf1f84b15190b90f278cfc393355b5e772f8557430ec91864
cva_top_typical.spef          78,467,635  610f8ad8a4df515d714faa60a705554f2b593b6a8928ef16975ab91fca31b5a0
===========================  ===========  ================================================================

Together 21 files and 520,313,718 bytes.

A run of the same targets from a clean checkout of 9652b29, an hour
earlier, gave the same bytes for every file but the SPEF, whose header
carries the time of its extraction. The three SPEF files of a level are the
same extraction, since the kit's rules hold one corner.

The views' port paths against flat timing of both netlists
(``compare.txt``): setup from the inputs reads 1.8 to 40.5 ps pessimistic
at every corner; hold reads within -4.0 to +12.1 ps of flat at FF; setup to
the outputs at FF and hold to them at SS and TT read up to 279 ps
optimistic (``cfg_hrdata``), as the views' notes say, since setup to an
output is read with the slow view and hold with the fast one. With the fast
corner's integration SDC the worst hold from ``wgt_data`` reads -4.1 ps
flat and -8.1 ps with the view, where sign-off, which counts the port
budgets from the mean clock arrival at the port registers, reads +3.3 ps:
the integration SDC counts from one reference register
(``u_loader/bank_wdata[23]``, 401.7 ps early at FF), not from the mean.
The SoC must keep at least 8.1 ps of delay on ``wgt_data`` at FF, or
time the macro with its netlist; this is listed as a weakness and not
fixed.

What is open
------------

- The top's cell count and utilization (``signoff/pending``, run 034).
- The thinnest margins: hold at FF on ``wgt_data[6]`` (+3.3 ps, +0.6 ps
  flat), port skew at FF (41.6 against 44.4 ps).
- The integration SDC's hold from ``wgt_data`` at FF, above.
- SRAM timing rests on a typical-only model and the top's sign-off on the
  tile views, so both are estimates where they enter.
