Release 1.1: make signoff, release runs and hand-off from a clean checkout of 201db82
=====================================================================================

Run 042 is release 1.1 (tag v1.1, commit 201db82): the tile of run 030 and
the top of run 041, with the hand-off scripts of that commit. A clean clone
of 201db82 was made with the specification's lock beside it and ``build/``
linked to the build cache, and four things ran in it, 8 threads for the
flow and the whole sign-off runs, 6 for the release runs:

==================================  ===============  ==========  ==================================
command                             started (UTC)    time        result
==================================  ===============  ==========  ==================================
``make signoff``                    07:32            89.1 min    13 of 15 steps pass
``signoff run --release``, tile     07:32            15.7 min    SIGNOFF PASS, 28 checks
``signoff run --release``, top      07:54            47.2 min    SIGNOFF PASS, 30 checks
``make handoff``,                   09:02            9.9 min     every read-back passes, no port
``make handoff-check-cases``                                     misses; each read-back fails on
                                                                 its damaged copy
==================================  ===============  ==========  ==================================

Flow stages
-----------

No flow stage was built in this run. Every stage was taken from the build
cache by the sums of its inputs:

::

    refresh: cva_tile results match their inputs
    tile-final: the GDS matches its inputs
    refresh: cva_top results match their inputs
    top-final: the GDS matches its inputs
    top-eco pass 1: up to date
    ...
    top-eco pass 6: up to date

The stamps in the cache were written by the flow: the tile's stages by run
030 (its placement and tree stages ran in a scratch variant of the flow and
were copied into the build with the stamps the flow wrote there), the top's
stages up to the final GDS by runs 031 and 038, ECO passes 1 to 5 by run 038
and pass 6 by run 041. The stamps of passes 1 to 5 that runs 032 and 033
wrote by hand were replaced when run 038 ran those passes again. The
``tile-views`` step wrote the tile's views again, one corner a session, and
the top's stamps still matched them.

Sign-off
--------

Both levels read SIGNOFF PASS in ``make signoff`` (tile 28 checks, top 30)
and again with ``--release``. The top's figures equal run 041's in every
figure but the RTL simulation time: setup +13.6 ps at SS, hold +16.3, +11.3
and +4.58 ps at SS, TT and FF, port skew 41.2 ps, 40,624 cells, 47.31%,
303.4 mW, IR drop 1.125%. The tile's equal run 040's. At ``--release`` the
tile's own testbench does not count for the mutants, and tile survivors 16,
102 and 103 survive there (93.3% of all, 75% in control), as in run 035.

The project's own checks
------------------------

=========================  ======  ============================================================
step                       result  figures
=========================  ======  ============================================================
``throughput-power``       pass    128.00 cycles a block on RTL, gate-level and power runs of
                                   both levels; macro 303.367 mW
``flat-timing``            pass    func and shift: setup +12.8 ps at SS, hold +3.6 ps at FF;
                                   at the tile ports setup +65.3 ps at SS, hold +18.5 ps at FF
``tile-port-slack``        ran     tables in the specification's Sign-off chapter
``clock-branches``         ran     top at SS: branch means 593.8 to 684.4 ps (spread 90.6)
``four-state``             pass    60 items known in every sample
``scan-shift-final``       pass    4 chains of 653 a tile; top chains 32 to 37 of 696, 38 of
                                   693, 39 of 588; no mismatch
``vt-share-final``         pass    SLVT tile 21.6%, top 8.0%, all levels 19.6%
``cell-count-final``       fail    top 40,624, +36.8% over the derived 29,700 (open)
``floorplan-check-final``  fail    top utilization 47.3% of 184,086 um2 (open)
``route-usage``            pass    M5 over the keep-out 42.3% mean
``keepout-check``          pass    no cell and no M1 to M4 shape in the keep-out
``ir-spread``              pass    1.091% VDD and 1.072% VSS with each tile at one node,
                                   0.773% and 0.730% spread over its pins
=========================  ======  ============================================================

Hand-off
--------

The reference registers that the hand-off found with the sign-off SDC are
those that the top's sign-off names in its effective SDC at each corner
(``u_cdc/cfg_bias[40]``, ``u_broadcast/east_data[3]`` and
``u_broadcast/east_data[487]`` for clk at SS, TT and FF). ``compare.txt``
reads no port below zero in any of the six corner and mode pairs, with the
views or flat. The thinnest groups, view / flat in ps:

==============================  ===============  ===============
group                           func at SS       func at FF
==============================  ===============  ===============
max from ``wgt_data``           17.5 / 17.6
max from ``vin_valid``          29.2 / 31.1
max from ``wgt_valid``          44.0 / 44.2
min to ``vout_data``                             9.1 / 25.8
min from ``wgt_data``                            9.8 / 10.9
min from ``scan_in``            18.9 / 21.8      13.6 / 13.9
==============================  ===============  ===============

Seventeen groups read kinder with the view where it binds: setup from
``vin_data`` at SS by 0.2 ps (the setup table's interpolation), ``rst_n`` in
shift at SS by 1,230 ps (the views leave out the reset bypass, a path of the
shift period), and hold on the AHB inputs at FF by 0.5 to 8.7 ps in both
modes (``cfg_hready`` most), whose long input wires the views time from an
ideal ramp at the pin. Their hold margins are 42.3 ps or more flat.

``make handoff-check-cases`` saw the GDS cut to half fail to read, the LEF
cut to half and the LEF without ``vin_valid`` fail their checks, and the
slow view cut to half stop on a syntax error. The views, integration SDCs
and notes are described in ``doc/integration.rst``.

Not run
-------

No flow stage ran, so the run shows that the cache matches the commit's
inputs, not that the flow rebuilds the same layouts; the layouts were built
by the runs named above. No SoC run was made with the views.
