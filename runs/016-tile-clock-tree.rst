Tile clock tree, trial of the hooks
===================================

The tile was taken through the flow's clock tree step once, to try the
clock-tree hooks before the top needs them. The flow's own repair after the
tree is skipped (``SKIP_CTS_REPAIR_TIMING``), and ``post_cts.tcl`` reads the
SDC again with the tree built, so that the port delays count from the mean
clock arrival, then repairs and legalizes.

Before the hook, with the port delays still on the ideal clock::

    cts__timing__setup__ws -79.8   cts__timing__hold__ws -297.0   cts__clock__skew__setup 197.9

In the hook::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1187 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1502 hold buffers.

The written SDC holds the reference pins (1,368 port delays with
``-reference_pin``). Timed again from the result, with propagated clocks and
placement parasitics:

======================  ================================
figure                  after the tree and the hook
======================  ================================
worst setup (slow)      +17.1 ps, at ``u_gate_bc/u_icg/ENA``
worst hold (fast)       +9.7 ps
setup skew              197.9 ps (ICG clock pins at 119 ps, flops up to 290 ps)
cells                   30,636 before hold repair, +1,502 hold buffers
utilization             60% (design area 3,987 um2)
======================  ================================

The skew is the tree builder's balance between the 70 clock gates and the
flops behind them. It passes here, but sign-off's limit on registers at port
paths (5% of the period or 30 ps from the mean) was not checked, and neither
was routing. The SRAM part of the hooks has nothing to do at the tile.
