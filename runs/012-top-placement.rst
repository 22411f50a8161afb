Top placement
=============

With the tile views of run 005 the top placed legally, but repair after
placement ended at -220.6 ps on the ``rst`` pins of all eight tiles::

    Startpoint: u_reset/tile_stretched$_DFF_P_
    Endpoint: u_tile_7 (rising edge-triggered flip-flop clocked by clk)
                  231.9   76.9  495.1 v u_tile_7/rst (cva_tile)
                         -698.5  163.4   library setup time
                                -331.7   slack (VIOLATED)

Cause
-----

The tile views were written from the flow SDC, where ``test_mode`` is free.
``rst`` then reaches every register of the tile through the test-mode bypass,
and the view gives it a setup arc of 500 to 700 ps, depending on slew. In func
mode ``test_mode`` is 0 and ``rst`` feeds only the tile's port register. In
shift mode the bypass is used, at 10 ns, and the tile's own sign-off in shift
mode covers the path inside the tile.

Fix
---

The views are written with ``test_mode`` held at 0 and ``scan_en`` free, so
the scan arcs stay. The setup arc of ``rst`` fell from 505 ps (at a small
slew) to 51 ps.

=========================================  ============  ============
top after placement (slow corner)          run 012       run 013
=========================================  ============  ============
worst setup slack                          -220.6 ps     -62.0 ps
total negative slack                       -1,335 ps     -431 ps
failing endpoints                          18            19
worst hold slack (fast, 10 ps margin)      +0.2 ps       0.0 ps
=========================================  ============  ============

Remaining paths
---------------

Of the 19 endpoints, 14 are counters of the output stage reached from
``vout_ready``, and 5 are registers of the window builder and line buffer on
the compute reset (-2.0 ps and -1.7 ps), which the tree and its repair will
move. The worst is set by the RTL::

    Startpoint: vout_ready (input port clocked by clk)
    Endpoint: u_output/strip[6]$_SDFFE_PP0P_
                   355.0  355.0 ^ input external delay
        1   14.2   20.5  387.7 ^ input283/Y (BUFx12f_ASAP7_75t_SL)
        2   22.4   88.8  518.0 ^ u_output/place23129/Y (BUFx12f_ASAP7_75t_SL)
        1    0.7   42.5  560.5 v u_output/_9275_/Y (INVx2_ASAP7_75t_SL)
        ...  OR3x2, OR3x1, OR4x2, OR5x1, OR2x2, OR5x1, OR2x2, XOR2x2
        1    0.6   16.5  895.0 ^ u_output/_9352_/Y (AND2x4_ASAP7_75t_SL)
                          -62.0   slack (VIOLATED)

After the 355 ps input budget and the port buffers, ten levels of logic (all
SLVT already) carry ``vout_ready`` through the cascaded end-of-count terms of
the word, window and strip counters into ``strip``. No placement or sizing
recovers 62 ps there. A registered handshake, or end-of-count terms computed a
cycle ahead, would take ``vout_ready`` off the counters' carry path.

The top has 30,890 standard cells as placed (25,277 from synthesis), 5.6% of
them SLVT, and 46.6% utilization. Global placement's routability estimate
reports 17.9% of its bins overflowed; the global route of run 014 measures
it. The tree, routing and sign-off were not run.
