Top global route
================

The top of run 020 (tree, SRAM clock buffers and hold repair) was routed
globally with the platform's layer adjustment of 0.25, signals on M2 to M7
and clocks on M4 to M7. The flow's repair after global routing was skipped
(``SKIP_INCREMENTAL_REPAIR=1`` on the command line), since repair after the
tree had already stopped on the paths below. The router converged without
overflow after ten extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2966515        426812           14.39%             0 /  0 /  0
    M3             3700790        634375           17.14%             0 /  0 /  0
    M4             2837702        334951           11.80%             0 /  0 /  0
    M5             3013559        442602           14.69%             0 /  0 /  0
    M6             2181366        524922           24.06%             0 /  0 /  0
    M7             2186255         40640            1.86%             0 /  0 /  0
    Total         16886187       2404302           14.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1448536 um

Against run 014 (the placed top without a tree) the demand rose by 4.4%
and the wire by 4.7%, spread over M2 to M5, where the tree and the hold
buffers add their wire.

Around the keep-out
-------------------

The usage near the keep-out was counted from ``route.guide``, as the nets
whose guides cover each 0.57 um gcell on a layer, against the layer's tracks
in a gcell less the 25% adjustment. The count has no allowance for the
power straps, so it reads high where the straps run, and each gcell over its
capacity is a spot to look at rather than an overflow.

===========  ==========  ====================  ====================
layer        tracks a    keep-out 20 x 20 um   keep-out and
             gcell       mean (max) usage      corridors 60 x 60 um
===========  ==========  ====================  ====================
M2           11.9        0.1% (51%)            19.1% (135%)
M3           11.9        0.4% (84%)            28.3% (135%)
M4           8.9         0.4% (56%)            27.5% (168%)
M5           8.9         41.8% (135%)          27.9% (135%)
M6           6.7         21.5% (90%)           31.9% (135%)
M7           6.7         0.5% (30%)            0.6% (60%)
===========  ==========  ====================  ====================

No signal is routed on M2 to M4 inside the keep-out, where the routing
blockages stand. The buses cross it on M5 (north to south) and M6 (east to
west), at 42% and 22% of their tracks. Across the corridors M6 carries 32% of its
tracks, against 24% over the whole die. The congestion heatmap of the
router could not be written in a session without the GUI
(``GUI-0072 "Routing Congestion" is not populated with data``), so no
picture was made.

Antennas
--------

ASAP7 has no antenna rules. Antenna repair after global routing found
nothing, and the kit has no diode cell::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Timing
------

With global-route parasitics, setup is -432.4 ps (TNS -105.6 ns) and hold
-23.2 ps, both worse than after the tree. Detailed routing was not started,
because the worst paths (run 020) need an RTL change at the weight loader and
a rebalanced hold repair at the weight banks. Not run: detailed routing,
fill, GDS, the sign-off run of the layout and the layout picture.
