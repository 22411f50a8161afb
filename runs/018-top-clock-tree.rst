Top clock tree, first attempt
=============================

The top was taken through the clock tree step with the SRAM hooks
(``pre_cts.tcl``, ``post_cts.tcl``) and the tile views of run 017, written from
the placed tile. The tree builder balanced the register tree against the
tiles' clock pins and padded it with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 34 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 625 delay buffers
    cts__clock__skew__setup 1667.52

The hooks then joined the 18 SRAM clock pins to the nearest ungated leaf of
the register tree (10.8 to 105.1 um away), read the SDC again with the tree
built and repaired::

    final |  1 | 234 |  7 | 43 | 0 | +0.0% | -2081.271 | ... | 8378 | u_regs/data_valid$_SDFFE_PN0P_/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5676 hold buffers.

Cause
-----

The tile view gives its clock pin a ``max_clock_tree_path`` of 1,206 ps. The
placed tile has no tree, so its clock is one net driving 2,700 pins, and the
view reports that net's delay as the tile's insertion delay. The top's tree
was then delayed by about 1.2 ns to match, by a chain of 395 BUFx24 on the
way to the broadcast registers alone.

Fix
---

Not applied yet. The top's clock tree needs tile views written from a tile
with its own tree, clock propagated, as the routed tile's views are
(``tile-views``). Views from the placed tile serve the top only through
placement and the early checks. A first trial of the SRAM part of
``post_cts.tcl`` also stopped on a clock buffer with no output net; the tree
walk now skips such cells.

=====================================  ==============================
top after the tree and the hook        run 018
=====================================  ==============================
worst setup (slow)                     -2,081 ps (flow figure)
worst hold                             -1,323 ps (flow figure)
setup skew                             1,668 ps
hold buffers                           5,676
standard cells                         50,204
=====================================  ==============================

Not run: the top's tree with views from a tile that has its tree, hold at FF
into the SRAMs from such a tree (its hold-cell count is still open), routing.
During this run the tile's clock tree step was rebuilt by the refresh rule,
over the tile's own later stages; the tile's ``4_1_cts.odb`` and ``4_cts.odb``
were rebuilt from the same placed tile and hooks and then dated back before
its global route, so that its routed stages stand.
