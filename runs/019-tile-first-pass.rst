Tile clock tree, routing and first sign-off
===========================================

The tile was taken from placement to GDS with its own hooks for the later
stages (``flow/cva_tile/cts.tcl``, ``post_cts.tcl`` and ``final.tcl``) and the
targets of ``flow/backend.mk``, in one pass of the flow on 8 threads.

Clock tree
----------

The tree is built from BUFx12 and BUFx16f with the clock wires estimated as
M5, and the flow's own repair after the tree is skipped. The hook reads the
SDC again with the tree built, so the port delays count from the mean clock
arrival, and then repairs setup and hold at both corners with a hold margin
of 20 ps::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2262 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4859 hold buffers.
    cts: slow mean clock arrival 230.5 ps
    cts: fast mean clock arrival 138.4 ps

Nearly all of the hold endpoints are SI pins. The chains are stitched by
location, so a chain crosses from one gated branch to another, and the tree
leaves about 95 ps between the earliest and the latest gated branch at SS
(55 ps at FF). ``-balance_levels`` changed nothing, and smaller sink clusters
(12 sinks, 30 um) made hold worse, so the tree is left as built. The margin
of 20 ps took 4,859 buffers where the trial of run 016 took 1,502 at 10 ps,
and the tile went from 59% to 65% utilization.

Routing
-------

Global routing converged after one extra iteration, with M2 the fullest
layer, so the platform's layer adjustment was kept::

    M2              171511         84209           49.10%             0 /  0 /  0
    M3              235275         80571           34.25%             0 /  0 /  0
    Total           873495        203689           23.32%             0 /  0 /  0

Repair on the global-route parasitics added 43 hold buffers and no setup
change. The kit has no antenna rules, so ``check_antennas`` and the repair
found nothing (``Found 0 net violations``). Detailed routing took 23 minutes
and reached 0 violations in its ninth iteration.

======================  ============  ============  ==============
figure                  clock tree    global route  routed (final)
======================  ============  ============  ==============
setup WNS at SS         +43.1 ps      +15.0 ps      +9.0 ps
setup TNS               0             0             0
hold WNS at FF          +19.6 ps      +20.0 ps      +16.4 ps
overflow                                0             0
router violations                                   0
cell area               4,298 um2     4,301 um2     4,301 um2
cells (with 836 taps)   35,498        35,541        35,541
======================  ============  ============  ==============

The first two columns use estimated parasitics, the last the extracted ones
with each corner reading the SPEF on its own.

Sign-off
--------

The whole sign-off run on this layout failed two checks::

    FAIL  ir           0 of 2 items passed, 606 s
            fail drop/VDD: 0.512 % (at most 0.5), 3.58 mV at clkbuf_1_0_0_bc_clk (36.234, 52.65)
            fail drop/VSS: 0.538 % (at most 0.5), 3.77 mV at hold6368 (118.989, 56.16)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cva_tile: run once with --record, and commit it
    SIGNOFF FAIL cva_tile (not signed off): 25 passed; failed: ir, record

Timing, clocks, routing, DRC, LVS, gate simulation and the rest passed, with
setup +9.0 ps at SS and hold +16.4 ps at FF in func mode. The drop is fixed
in run 023.
