Tile constraints in the early check
===================================

The tile SDC was read by ``signoff run --early`` on the globally placed tile,
with a configuration that gives the two sign-off modes (func and shift, both
from ``constraints/cva_tile.sdc``). The first run failed only the ``sdc``
group::

    fail input_delay/func: bc_data[0], bc_data[100], bc_data[101] and 644 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail driver/func: bc_data[0], bc_data[100], bc_data[101] and 649 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    PASS  constrained  19 of 19 items passed, 77 s
    PASS  exceptions   3 of 3 items passed, 77 s

The tile's limits file holds its clocks but none of its port budgets, which
are the project's own for a hardened block. With the budgets of run 002 added
as ``[[timing.port]]`` entries (500 ps on ``bc_*``, ``wt_data``, ``rst``,
``tile_index`` and ``ps_*`` in func, 20% on the scan ports in both modes and
on every port in shift, BUFx4 drivers and 4 fF loads), the early run passes::

    PASS  constrained  19 of 19 items passed, 93 s
    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  sdc          20 of 20 items passed, 94 s
    SIGNOFF PARTIAL tile_modes (not signed off): 5 passed

The configuration used for this run was a scratch copy. The project's
``signoff/cva_tile.toml`` still needs the two ``[[mode]]`` tables and the port
entries, and ``signoff/cva_top.toml`` the two modes. The SDC stops with an
error for any other mode name, so a run without them cannot pass silently.
