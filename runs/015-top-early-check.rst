Top constraints in the early check
==================================

The top SDC was read by ``signoff run --early`` in func and shift modes,
first on the synthesized netlist, as CI does, and then on the placed top of
run 013 with the tile's views.

On the netlist, without a ``[[macro]]`` entry for the tile, every timing group
stopped::

    error run: openroad exited with 1: [ERROR ORD-2013] instance u_tile_0 LEF master cva_tile not found.

With ``[[macro]] name = "cva_tile"`` and no views the run passes, leaving out
the paths into the tiles::

    PASS  constrained  12 of 12 items passed, 70 s
            note: there is no Liberty yet for cva_tile (no lib given), so its paths, unconstrained endpoints and unclocked registers were not judged
    PASS  exceptions   3 of 3 items passed, 70 s
    PASS  sdc          21 of 21 items passed, 70 s

With the views the run asked for a typical one as well::

    error run: a macro's lib has no entry for TT, typical or typical

``tile-abstract`` now writes the typical view too, each corner in a session of
its own. With lef and the three libs named, on the placed top::

    PASS  constrained  19 of 19 items passed, 78 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed, 78 s
    PASS  sdc          21 of 21 items passed, 78 s
    figures: timed_endpoints=38335 exceptions=10 excepted_endpoints=10776 max_delays_ns=10.889

``rst_n`` is asynchronous and has only its bound, as intended. The ten
exceptions are the four case analyses and the six bounds on ``rst_n`` and the
crossings, each with its reason. The configurations used here were scratch
copies; ``signoff/cva_top.toml`` still needs the two modes and the tile's
``[[macro]]`` entry with its views, which do not exist in CI.
