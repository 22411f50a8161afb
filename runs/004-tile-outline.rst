Tile outline and placement
==========================

The first placed tile (outline sized with 10% growth over the synthesized and
scan area) came out well below the target::

    FAIL utilization   52.3% of 7314 um2 (target 58 +- 1)
    Design area 3825 um^2 52% utilization.

Cause
-----

Timing-driven global placement removes the buffers that synthesis inserted
(about 1,300 cells) before it buffers again. That area roughly cancels the
taps (836 to 968 cells) and the port buffers, so the placed tile is within 1%
of the synthesized area plus the scan swap. The 10% growth was an allowance
for nothing.

Fix
---

``OUTLINE_GROWTH`` is 1.00, so the core is the synthesized area plus the scan
swap over 0.58. The aspect target went from 2.2 to 2.1 at the same time, for
the row of tiles at the top (run 008).

==========================  ===============  ===============
placed tile                 run 004          run 005
==========================  ===============  ===============
die                         128.30 x 58.86   120.10 x 57.24
aspect                      2.18             2.10
utilization                 52.3%            57.5%
worst setup slack (slow)    +113.5 ps        +79.9 ps
worst hold slack (fast)     +0.6 ps          +0.8 ps
cells (no taps)             29,353           29,334
SLVT share                  21.9%            21.9%
==========================  ===============  ===============

Figures are after ``repair_timing`` at placement (``3_6``), with ideal clocks
and placement parasitics. The hold figure includes the flow's 10 ps margin.
Clock tree, routing and sign-off were not run. The run from floorplan to the
end of placement took about 9 minutes on 8 cores, of which 6 to global
placement.
