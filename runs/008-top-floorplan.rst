Top floorplan
=============

The die is derived from the tile row and the placed area. The core is as wide
as four tile outlines and three channels of 4.32 um, and as tall as 46%
utilization needs, rounded up to a pair of rows::

    outline: tiles 54994.4 um2, memories 25887.1 um2, cells 3264.4 um2, scan swap +392.1 um2, growth 1.00
    outline: core 493.344 x 372.600 um, utilization 46.0%, die aspect 1.32
    outline: die 0 0 497.664 376.920, core 2.160 2.160 495.504 374.760
    keep-out: centre (223.95, 207.31) um, corridors 193.95 to 253.95 um

=================================  ====================
item                               value
=================================  ====================
tile outline                       120.10 x 57.24 um
tile row (4 tiles, 3 channels)     493.34 um
18 SRAMs                           25,887 um2
top cells with scan swap           3,657 um2
die                                497.66 x 376.92 um
die aspect                         1.32 (target 1.3)
spine between the tile rows        258.1 um
=================================  ====================

With the tile at 2.2:1 the row alone would be 490.8 um, and a die within 10%
of 1.3 at 46% leaves under 20 um for channels and margins, so the tile is
drawn at 2.1:1 (run 004).

The south row holds tiles 0 to 3 (R0, pins north) and the north row tiles 4
to 7 (MX, pins south). Each weight bank stands 4.32 um off its tile's pin edge,
east of the tile's ``wt_data`` pins and facing west, except for tiles 1 and 5,
whose banks would fall in the west corridor and stand west of the pins
(MY and R180). The line buffers sit three a half at the west end with 5.4 um
between them. The window-buffer pairs stand in the centre band, back to back,
outside the 20 um corridors on each side of the keep-out column.

Macros and tiles are moved by less than a track pitch after placement so that
SRAM pins lie on the M4 and M5 tracks and tile pins on the top's M3 and M5
tracks. The power grid places M5 to M9 straps, joins the tiles' M6 pins from
M7 and the SRAMs' M4 pins from M5, and reported one missing M5 to M6 via
(PDN-0110) at the edge of a tile's keep-out halo. Grid, IR drop and routing
were not checked at this stage.
