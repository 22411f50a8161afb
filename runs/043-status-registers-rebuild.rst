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
detailed route     (see below)                       76.4 min (038), 56 (031)
=================  ===============  ===============  ========================

The global-route stage repaired 499 slew nets with 658 buffers, left setup at
-25.65 ps on ``u_loader/word_count[7]`` after ``repair_timing`` (run 038:
-58.4 ps on the routed top before its ECO) and inserted 705 hold buffers to
+10.0 ps (run 038: 861).

::

    [INFO RSZ-0038] Inserted 658 buffers in 499 nets.
        final |      96 |     120 |       35 |      0 |    17 |    -0.0% |  -25.650 |   -15897.5 |     -194.7 |     10 | u_loader/word_count\[7\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 705 hold buffers.

Detailed routing began at 22:36. Its first pass left 7,527 violations after
46 min (run 038: 11,515), and the next pass, at 0:09, was at 80% with 3,021.
Both passes ran about twice as long as in run 038, on the same 8 threads.

Not run
-------

The detailed route had not ended when this record was written, and ECO
passes 1 to 6, the top's sign-off run, flat timing, the hand-off and
``make signoff`` have not been run on the changed RTL. The top at f94c735
therefore has no layout or sign-off of its own, and the figures in the
README, the Sign-off chapter of the specification and the integration notes
remain release 1.1's (run 042, RTL before the change). The stages that ended
keep their stamps in the cache (``flow/stamps.sh`` stamps a result that an
interrupted run left from the sums that run started from), so the next
``make top-eco`` goes on from the first stage that did not end.
