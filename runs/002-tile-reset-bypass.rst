Tile reset bypass and port budgets
==================================

The first floorplan of the tile ended its timing repair with 2,021 failing
endpoints::

    final |  0 | 1519 | 0 | 0 | 525 | +1.2% | -105.150 | -816.3 | -101150.0 | 2021 | u_transform/g_y_position\[2\].stage2\[10\]$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Cause
-----

In the flow, ``test_mode`` is left free so that shift paths get hold repair.
The internal reset is then ``test_mode ? rst : rst_port``, and ``rst`` reaches
all 2,612 registers through one mux and a buffer tree, after its 500 ps input
budget. That path exists only with ``test_mode`` at 1, when both clocks run at
the 10 ns shift period. In func mode ``test_mode`` is 0 by case analysis and
``rst`` only feeds its port register.

Fix
---

In the flow mode only, the SDC gives paths from ``rst`` two cycles for setup
(and keeps hold at the launching edge). Func and shift modes are unchanged.

======================  ========  =========
floorplan repair        before    after
======================  ========  =========
worst setup slack       -105 ps   met
failing endpoints       2,021     0
======================  ========  =========

Port budgets
------------

The tile budgets are 500 ps at every data port against the 888.89 ps clock,
derived from the top floorplan of run 008.

* ``bc_*``: the broadcast register's clock-to-output (about 60 ps at SS) plus
  about 250 um of buffered wire across the spine, about 22 ps for every 50 um
  of M5 with a BUFx4, so 170 to 200 ps with 5% derates.
* ``wt_data``: the weight bank's clock-to-output, 218 ps derated by 10%
  (240 ps), plus about 60 um of wire between the bank's pins and the tile's,
  about 30 ps, so about 270 ps.
* ``ps_*``: launched from the tile's port register, and the top registers the
  shares on arrival (``cva_share_adder``) across at most about 250 um, so the
  outside part is about 200 ps plus the capture register's setup.
* ``rst`` and ``tile_index``: from a top register and from ties, well inside.

500 ps covers each with room for the top's repair and clock skew, and leaves
the tile 360 ps from its pins to its port registers, which need under 100 ps.
The scan ports take 20% of the period in both modes. The early check of
signoff was not run on these budgets yet.
