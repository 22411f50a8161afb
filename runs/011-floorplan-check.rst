Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` reads a placed database and its level's flow
configuration, prints one line an item and exits non-zero on any miss or on
anything it cannot read. CI runs it on the tile after global placement
(``make floorplan-check``), and ``make floorplan-check-top`` runs it on the
top after placement.

On the tile of run 017::

    ok   utilization                  57.4% of 6648 um2 (target 58 +- 1)
    ok   utilization_setting          OUTLINE_UTILIZATION 58
    ok   aspect                       2.10 (120.10 x 57.24 um, target 2.2 within 10%)
    ok   routing_layers               MAX_ROUTING_LAYER M6 (target M6)
    ok   chain_limit_setting          SCAN_CHAIN_LIMIT 2000 (at most 2000)
    ok   pin_edge                     0 pins off the north edge, layers M3 343 M5 342
    ok   power_pins                   supply pins on M6
    ok   aspect_setting               OUTLINE_ASPECT 2.1
    ok   scan_chains                  4 chains, 0 scan flops on none
    ok   scan_chain_length            longest chain 653 flops (at most 2000)
    cva_tile: 11 passed, 0 failed

On the top of run 017::

    ok   utilization                  46.6% of 183820 um2 (target 46 +- 1)
    ok   aspect                       1.32 (497.66 x 376.92 um, target 1.3 within 10%)
    ok   routing_layers               MAX_ROUTING_LAYER M7 (target M7)
    ok   channel_setting              TILE_CHANNEL 4.32 um (at most 12)
    ok   keepout_blockage             20 x 20 um hard blockage centred at (223.9, 207.3) um
    ok   keepout_cells                0 instances inside
    ok   keepout_routing              routing blockages on M1 M2 M3 M4, missing
    ok   tile_orientation             north row MX, south row R0, wrong:
    ok   tile_channels                widest channel 4.32 um (at most 12)
    ok   scan_chains                  40 chains, 0 scan flops on none
    ok   scan_chain_length            longest chain 684 flops (at most 2000)
    cva_top: 15 passed, 0 failed

After global placement alone the top fails ``keepout_cells`` (71 cells over
the blockage, which the global placer only discourages), so the top is held
after detailed placement.

Bad inputs
----------

A copy of the tile configuration with ``OUTLINE_UTILIZATION = 60``::

    FAIL utilization_setting          OUTLINE_UTILIZATION 60
    cva_tile: 8 passed, 1 failed        (exit 1)

A copy of the placed top with the blockage moved 5 um east::

    FAIL keepout_blockage             20 x 20 um hard blockage centred at (223.9, 207.3) um
    cva_top: 12 passed, 1 failed        (exit 1)

A database that does not exist::

    FAIL readable                     ORD-0007
    cva_tile: 0 passed, 1 failed        (exit 1)

The first version of the chain trace stopped at hold buffers and reported
every chain broken on the placed tile (run 003). It now follows buffers and
hold buffers. The check traces chains but does not simulate them, so a shift
simulation through every chain is still needed.
