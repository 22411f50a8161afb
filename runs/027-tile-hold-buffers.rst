Tile hold buffers
=================

Run 023's hold repair put 4,859 buffers into the tile after the tree and 40
more after global routing, which took the tile from 57.4% as placed to 64.7%
at the end. The repair log named the scan paths first::

    [INFO RSZ-0046] Found 2262 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -55.098 | -11786.940 | first_transform1$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 4859 hold buffers.

Three causes were found. The chains were stitched in vertical strips by
location, so a scan path often joined two clock-gate branches, and the tree
left 54 ps at SS between the earliest and the latest branch
(``make clock-branches``, ``scripts/clock_branches.tcl``). Each input port
register needed about four buffers because the SDC gave the broadcast,
weight and index inputs no minimum delay after the tile's mean clock
arrival. And the margin of 20 ps on top of the SDC's 8 ps of uncertainty was
more than sign-off needs.

The fixes, all in this run:

- The chains walk one clock-gate branch after another, nearest neighbour
  first (``SCAN_ORDER = branch`` in ``flow/scan_stitch.tcl``), still four
  chains of 653 flops.
- ``flow/gate_balance.tcl`` runs after the tree is built. A gate whose
  registers are clocked more than 12 ps before the median branch gets a
  buffer at its clock pin, and a gate more than 12 ps late takes its clock
  from one buffer higher up, for up to four rounds (7 buffers, 17 moves).
- The broadcast, weight and index inputs count on 25 ps after the mean
  arrival for hold, in the SDC and in ``signoff/cva_tile.toml``
  (specification, Floorplan and clocking). rst and the test inputs keep no
  minimum.
- ``HOLD_SLACK_MARGIN`` is 10 ps: 4 ps for the step from placement
  estimates to extraction (20 to 15.8 ps in run 023) and 6 ps for the tile's
  paths reading worse in flat timing than alone.

The tile was built again from synthesis. Detailed routing ended with no
violations in 22.6 minutes. Of the 701 hold buffers left, 448 are on the
broadcast data inputs, 52 on the weight inputs and about 110 on scan and
scan-enable pins.

=============================================  ==============  ==============
routed tile                                    run 023         run 027
=============================================  ==============  ==============
hold buffers after the tree / global route     4,859 / 40      510 / 192
branch means at SS (spread)                    185 to 239 ps   215 to 235 ps
                                               (54.1 ps)       (19.4 ps)
branch means at FF (spread)                    112 to 144 ps   130 to 143 ps
                                               (31.7 ps)       (13.1 ps)
mean insertion delay SS / FF                   218.5 / 133.0   222.7 / 135.1
standard cells, placed / final                 29,299 /        29,299 /
                                               34,702          30,512
utilization of the core, final                 64.7%           60.1%
sign-off cell area                             4,276.2 um2     3,970.2 um2
setup WNS at SS (sign-off)                     +14.2 ps        +22.1 ps
hold WNS at FF (sign-off)                      +15.8 ps        +6.7 ps
power on the workload                          21.60 mW        20.01 mW
=============================================  ==============  ==============

Cells exclude taps and fill. The branch figures are extracted, from
``scripts/clock_branches.tcl`` on each final database.

The whole sign-off run with ``--record`` (``signoff run signoff/cva_tile.toml
--record``, ``build/signoff/tile-027-record``) reads SIGNOFF PASS with 26
checks, among them ``goals`` (``die_area_um2`` 6,874.3 um2 against at most
6,875), and wrote its figures to ``runs/signoff.csv``. The tile's views were
written again from this layout, one corner a session (``make tile-views``).

Still open: the utilization is 60.1% against 58% plus one point. The clock
tree is 343 buffers of BUFx12 and BUFx16f (110 um2, 1.7 points) for 2,612
registers, about 8 registers a leaf, and the 448 hold buffers on the
broadcast inputs take 0.5 points. Flat timing of run 026 (run 028) reads
200 ps or more of hold slack at those inputs, so the 25 ps that the tile
counts on is well inside what the top delivers. A trial of the tree stage
alone on this run's placement, with 45 ps counted on the data inputs, left
151 hold buffers after the tree against 510. The same trial with
``CTS_CLUSTER_SIZE = 30`` and ``CTS_CLUSTER_DIAMETER = 60`` changed nothing:
the tree builder still stopped at 15 sinks a leaf and gave every gate of 19
to 30 registers a root and two leaves (50 gates with 3 buffers, 17 with 5),
so the tree's area needs another lever, such as one buffer a small gate
placed by script. The top must then be built again on the new views.
