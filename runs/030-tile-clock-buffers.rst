Tile clock buffers and input hold budget
========================================

Run 027 left the tile at 60.1% of its core against 58% plus one point. Two
items took the excess, both named in that record: the clock tree, in which
every one of the 343 buffers was a BUFx16f (0.32 um2 each, 110 um2 in all)
because the tree builder had only BUFx12 and BUFx16f to choose from, and
the 448 hold buffers on the broadcast data inputs, which counted on 25 ps
after the mean clock arrival. A count on the run 027 database showed 232 of
the BUFx16f driving 6 to 39 registers each and 109 driving only other
buffers.

Three tree-stage trials on one placement of this run compared the buffer
choice (each through the tree stage and its repair, 4 threads):

=============================================  ============  ============  ============
tree buffers (CTS_BUF_LIST or sink buffer)     BUFx12, 16f,  BUFx4f, 6f,   BUFx8, 12,
                                               sinks BUFx6f  8, 12         sinks BUFx4f
=============================================  ============  ============  ============
clock buffers / area                           355 / 106.0   367 / 65.8    364 / 62.3
mean insertion at SS                           231.9 ps      266.1 ps      286.0 ps
hold buffers after the tree                    93            84            146
worst setup after the tree                     +54.8 ps      +51.4 ps      +44.0 ps
utilization after the tree                     59.36%        58.71%        58.77%
=============================================  ============  ============  ============

The second list was taken (``CTS_BUF_LIST`` in ``flow/cva_tile/config.mk``).
The tree builder used BUFx8 for 339 buffers and BUFx12 for 28. With the
broadcast, weight and index inputs counting on 45 ps for hold instead of
25 ps (``constraints/cva_tile.sdc``, ``signoff/cva_tile.toml``,
specification, Floorplan and clocking), the tree stage inserted 84 hold
buffers and global routing 6 more, against 510 and 192 in run 027. The top
of run 029 had at least 82 ps of hold slack beyond the 25 ps at every
broadcast pin at FF, with the views and in flat timing.

The tile was built again from synthesis. The placement and tree stages ran
in a scratch folder of the trials (global placement on 8 threads, the tree
stage on 4) and were copied into the build with their stamps; detailed
routing took 20.4 minutes on 8 threads with no violations left.

=============================================  ==============  ==============
routed tile                                    run 027         run 030
=============================================  ==============  ==============
clock buffers / area                           343 / 110.0     367 / 65.8
                                               um2             um2
hold buffers after the tree / global route     510 / 192       84 / 6
branch means at SS (spread)                    215 to 235 ps   242 to 263 ps
                                               (19.4 ps)       (21.2 ps)
branch means at FF (spread)                    130 to 143 ps   140 to 154 ps
                                               (13.1 ps)       (13.3 ps)
mean insertion delay SS / FF                   222.7 / 135.1   251.3 / 145.7
standard cells, final (sign-off placed cells)  30,512          29,932
sign-off cell area                             3,970.2 um2     3,878.8 um2
utilization of the core, final                 60.1%           58.7%
setup WNS at SS (sign-off)                     +22.1 ps        +23.9 ps
hold WNS at FF (sign-off)                      +6.7 ps         +8.9 ps
clock slew, worst register pin at TT           49.5 ps         24.7 ps
power on the workload (clock)                  20.01 (4.00)    18.53 (2.74)
                                               mW              mW
static drop                                    0.188%          0.152%
=============================================  ==============  ==============

The branch figures come from ``scripts/clock_branches.tcl`` on each final
database, the rest from the sign-off runs. The insertion delay rose by 29 ps
at SS, which adds about 1.5 ps of OCV to each path across the tile's edge.

The whole sign-off run reads every check as passing except ``record``,
because the cell area and the power fell beyond the recorded figures' bands.
It was run again with ``--record`` (``build/signoff/tile-030-record``),
which wrote the new figures to ``runs/signoff.csv``. The tile's views were
written from this layout with the boundary slews and the derated checks of
``flow/abstract.tcl`` (run 031), one corner a session.

Not run: the tile's own flat comparison against the top, which waits for the
top built on these views.
