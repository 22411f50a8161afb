Release 1.2: make signoff, release runs and hand-off of b75193b
===============================================================

Run 044 is release 1.2 (tag v1.2, commit b75193b): the tile and the top of
run 043, laid out from the RTL with the STATUS registers (review row R23).
A clean clone of b75193b was made with the specification's lock beside it
and ``build/`` linked to the build cache, and ``make signoff`` and both
``signoff run --release`` runs ran in it. ``make handoff`` and ``make
handoff-check-cases`` ran before them in the working checkout, which was at
b75193b with no change to any file.

==================================  ===============  ==========  ==================================
command                             started (UTC)    time        result
==================================  ===============  ==========  ==================================
``make handoff``,                   01:12            20.3 min    every read-back passes, no port
``make handoff-check-cases``                                     misses; each read-back fails on
                                                                 its damaged copy
``signoff run --release``, tile     01:12            34.6 min    SIGNOFF PASS, 28 checks
``make signoff``                    01:49            182.9 min   13 of 15 steps pass
``signoff run --release``, top      02:24            20.2 min    killed by the kernel (out of
                                                                 memory), see below
``signoff run --release``, top      03:27            100.4 min   SIGNOFF PASS, 30 checks
==================================  ===============  ==========  ==================================

The runs used 8 threads for ``make signoff`` and 6 for each release run. The
first release run of the top was started while ``make signoff`` ran the
top's own sign-off, and at 02:45 the kernel killed its Python process at 16.1
GB of resident memory while the other run's routing check was running (its
window sessions held about 10 GB each). It was started again at 03:27, when
only the other run's DRC and the checks after it were left.

Flow stages
-----------

No flow stage was built. Every stage was taken from the build cache by the
sums of its inputs, written there by run 043:

::

    refresh: cva_tile results match their inputs
    tile-final: the GDS matches its inputs
    refresh: cva_top results match their inputs
    top-final: the GDS matches its inputs
    top-eco pass 1: up to date
    ...
    top-eco pass 6: up to date

The ``tile-views`` step wrote the tile's views again, one corner a session,
and the top's stamps still matched them.

Sign-off
--------

Both levels read SIGNOFF PASS in ``make signoff`` (tile 28 checks, top 30,
the ``record`` check passing against ``runs/signoff.csv`` of run 043) and
again with ``--release``. The top's figures equal run 043's: setup +12.3 ps
at SS, hold +11.8, +8.35 and +1.24 ps at SS, TT and FF, port skew 39.7 ps
(FF), clock skew 116.9 ps, 41,232 cells, 47.3%, 303.2 mW, IR drop 1.125%.
The tile's equal run 043's. At ``--release`` the tile's own testbench does
not count for the mutants, and tile survivors 16, 102 and 103 survive there
(93.3% of all, 75% in control), as in runs 035 and 042.

::

    SIGNOFF PASS cva_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks
------------------------

=========================  ======  ============================================================
step                       result  figures
=========================  ======  ============================================================
``throughput-power``       pass    128.00 cycles a block on RTL, gate-level and power runs of
                                   both levels; macro 303.224 mW
``flat-timing``            pass    func and shift: setup +15.7 ps at SS, hold +1.2 ps at FF;
                                   at the tile ports setup +82.5 ps at SS, hold +7.6 ps at FF
``tile-port-slack``        ran     tables in the specification's Sign-off chapter
``clock-branches``         ran     top at SS: branch means 607.3 to 676.5 ps (spread 69.3)
``four-state``             pass    60 items known in every sample
``scan-shift-final``       pass    4 chains of 653 a tile; top 5,459 scan flops on 8 chains,
                                   no mismatch
``vt-share-final``         pass    SLVT tile 21.6%, top 8.0%, all levels 19.6%
``cell-count-final``       fail    top 41,232, +38.8% over the derived 29,700 (open)
``floorplan-check-final``  fail    top utilization 47.3% of 184,086 um2 (open)
``route-usage``            pass    M5 over the keep-out 37.0% mean
``keepout-check``          pass    no cell and no M1 to M4 shape in the keep-out
``ir-spread``              pass    1.091% VDD and 1.072% VSS with each tile at one node,
                                   0.759% and 0.720% spread over its pins
=========================  ======  ============================================================

Hand-off
--------

``compare.txt`` reads no port below zero in any of the six corner and mode
pairs, with the views or flat. The thinnest groups, view / flat in ps:

==============================  ===============  ===============
group                           func at SS       func at FF
==============================  ===============  ===============
max from ``wgt_valid``          16.3 / 16.5
max from ``wgt_data``           17.4 / 17.5
min from ``vin_valid``                           8.8 / 10.2
min from ``wgt_data``                            9.5 / 10.3
min to ``vout_data``                             10.1 / 26.6
==============================  ===============  ===============

The groups that read kinder with the view where it binds are setup from
``vin_data`` at SS by 0.1 ps (the setup table's interpolation), ``rst_n`` in
shift at SS by 1,223 ps (the views leave out the reset bypass, a path of the
shift period), and hold on the AHB inputs at FF by 1.2 to 5.8 ps in both
modes (``cfg_hready`` most), whose long input wires the views time from an
ideal ramp at the pin. Their hold margins are 53.9 ps or more flat.

For clk at SS and TT the hand-off picked another reference register than the
top's sign-off (``u_broadcast/east_data[129]`` against ``east_data[294]``,
``u_line_buffer/planes_complete[0]`` against ``u_loader/bank_wdata[4]``),
whose arrivals differ by less than 0.1 ps. The hand-off's OpenROAD sessions
read the database with the extraction, and each warned that the cloned
clock gate ``clone_1_u_output/u_gate_pack/u_icg`` and its output net
``clonenet_1_u_output/pack_clk`` were not found (STA-1648, STA-1650), so the
views and the reference search time those two nets without wires. The flat
comparison reads the netlist in sta, which matches them, and it found no
further group kinder with the views.

``make handoff-check-cases`` saw the GDS cut to half fail to read, the LEF
cut to half and the LEF without ``vin_valid`` fail their checks, and the
slow view cut to half stop on a syntax error.

Not run
-------

No flow stage ran, so the run shows that the cache matches the commit's
inputs, not that the flow rebuilds the same layouts. Run 043 built them from
an empty cache. No SoC run was made with the views.
