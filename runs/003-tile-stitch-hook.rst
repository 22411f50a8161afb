Tile scan stitching hook
========================

The first three runs of the tile to global placement stopped in the stitching
hook, after placement itself had passed::

    Error: global_place.tcl, 78 scan_stitch.tcl: 2612 flops on clk and no chain for it
    Error: global_place.tcl, 78 invalid character "]"

The causes were in the hook: ``SCAN_CHAINS`` was given as a count instead of
pairs of clock and chain index, ``{*}`` was used inside an ``expr``, and one
command had a misplaced bracket. Each was fixed, and the hook was then tried
on a randomly placed copy of the floorplan before the flow ran it again. The
fourth run stitched four chains of 653 flops.

The floorplan check later read a break in every chain at the placed tile::

    FAIL scan_chains  1 chains, 1959 scan flops on none {chain 0 breaks after scan_in} ...

Hold repair had put an HB4xp67 between ``scan_in`` and the first flop. The
check now follows hold buffers as well as buffers, and passes.
