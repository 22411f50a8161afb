Top on the new grid, clocks and tile views
==========================================

The top was built again from synthesis on the views of tile run 027, with
every change that the reports of runs 025, 026 and 028 justified:

- RTL: the loader's weight input registers load every cycle on the ungated
  clock (review row R18), so that they sit on the free tree's leaves with
  the other port registers.
- Grid: M7 straps every 5.4 um, M8 every 10.8 um and M9 every 16 um per net
  (``flow/cva_top/pdn.tcl``, derived in the specification's Power section).
  The rows just above and below the keep-out are split too, because the
  grid cut the rail on the keep-out's north edge and a cell there had no
  VSS rail (15 mV of drop through the fill cells' pins on run 026).
- Tree: every leaf buffer more than 5 um from the median of its loads moves
  there before timing repair (``flow/clock_leaves.tcl``), and the gated
  branches are balanced as in the tile (``flow/gate_balance.tcl``).
- Scan chains by clock-gate branch, as in the tile.
- ``SLEW_MARGIN = 20``, so that repair ahead of routing keeps the output
  stage's 84-load leaf under the limit on routed wires.
- The ECO reads the constraints again on its extraction, as sign-off does.

Placement
---------

The own IR script on the placed top (``scripts/ir_spread.tcl`` on
``3_place.odb``, with the powers of run 026's sign-off and 21.59 mW a tile)
reads the drop before any routing:

=============================  ==============  ==============
drop on the placed top         run 026 grid    new grid
=============================  ==============  ==============
VDD, each tile at one node     3.93%           1.31%
VSS, each tile at one node     3.60%           1.29%
VDD, spread over the M6 pins   3.17%           0.47%
VSS, spread over the M6 pins   2.37%           0.49%
=============================  ==============  ==============

The run 026 column is of the routed top with the old grid; the same script
on that layout with only the grid rebuilt (pdngen on a copy) read 1.20% and
0.75% on VDD and 2.15% on VSS, the last at the cell without a rail, which
the row split removes. With each tile at one node, as sign-off loads it, the
drop is set by the node's own neighbourhood; spread over the pins it is a
third of that.

Global routing: M7 lost 11.3% of its resource (2,190,011 to 1,942,469) and
carries 1.74% of it (1.53% before); no layer overflows.

Clock tree
----------

The tree stage moved 137 leaf buffers, the largest by 135.8 um. Balancing
took the gated branches at SS from 622 to 779 ps to 667 to 706 ps on
placement estimates, with 10 buffers and 22 moves up the tree. Hold repair
after the tree needed 372 buffers and 2,421 HB delay cells against 493 and
4,139 in run 025. On the routed and extracted layout the picture is
different (``scripts/clock_branches.tcl``):

=====================================  ==============  ==============
routed top, extracted, SS              run 025         run 029
=====================================  ==============  ==============
mean insertion delay                   620.8 ps        657.7 ps
branch means                           590.9 to 689.3  594.4 to 730.5
spread between branch means            98.4 ps         136.1 ps
registers, earliest to latest          563.2 to 700.4  587.2 to 778.6
=====================================  ==============  ==============

The window builder's four slice branches, whose leaves moved farthest, came
out 25 to 50 ps later than the placement estimate put them, and the output
stage's branches earlier. The balance was struck on estimated clock wires
that the routed leaves did not keep, so on the top it widened the spread it
was meant to narrow; it also put two buffers (55 ps at SS) ahead of the
loader's bank-word gate, whose registers write the far banks.

Routing
-------

Global routing read -50.1 ps of setup (TNS -652 ps) against -31.9 ps in run
025, worst from ``wgt_valid`` into the loader's word count, and its repair
added 694 hold buffers. Detailed routing ended with no violations in 54
minutes (25.5 GB). The routed top:

=============================================  ==============  ==============
routed top, before the ECO                     run 025         run 029
=============================================  ==============  ==============
setup WNS / TNS at SS (flow)                   -13.3 / -28.7   -31.7 / -467.4
standard cells                                 37,030          35,014
HB delay cells / hold buffers                  4,105 / 1,029   2,385 / 718
utilization of the core                        47.0%           46.9%
=============================================  ==============  ==============

The worst setup path runs from the loader's bank-word register, behind the
two balancing buffers, through an HB4 hold cell (111 ps) and 480 um of
buffered wire to bank 7's write data.

ECO
---

``make top-eco`` read the constraints again on its extraction. Its first
reading matched sign-off's kind of figures::

    eco: before setup -31.7 ps (tns -135.3 ps), hold -30.7 ps (tns -1165.5 ps)
    eco: Vt swap round 1, 216 cells setup 11.0 ps (tns 0.0 ps), hold -30.7 ps (tns -1170.8 ps)
    eco: repaired, estimated setup 7.1 ps (tns 0.0 ps), hold -25.2 ps (tns -439.3 ps)
    eco: after setup 2.6 ps (tns 0.0 ps), hold -25.0 ps (tns -405.6 ps)

A plan-only trial of the same script on run 025's layout, before this run,
showed the point of the change: read after the extraction, the constraints
gave -13.3 ps of setup (sign-off's figure for that layout) where the ECO had
read -16.4 ps, and hold misses from ``wgt_data`` into the weight input
registers that its earlier reading had above margin. Here the hold repair
inserted 87 buffers and then stopped (RSZ-0064) with the worst endpoint
still ``u_loader/input_data[2]``. The port budget counts from a register
near the mean clock arrival, and the weight input registers, now ungated,
hang on the free tree's latest leaves::

    -26.09 ps  wgt_data[2] -> u_loader/input_data[2]$_SDFF_PP0_/D   (FF)
    u_loader/input_data[0]$_SDFF_PP0_/CLK at 0.7552 ns, mean 0.6581 ns   (SS)

Every net was routed again from the guides without violations.

Sign-off
--------

The whole sign-off run with ``--record`` (``build/signoff/top-full``, 41
minutes of it in drc) passes 24 checks, among them drc, lvs, equiv, gatesim,
routing, levels (the tile of run 027) and both goals (``die_area_um2``
187,848 um2 against 187,850, 128 cycles a block). Its verdict was FAIL only
because ``signoff/pending`` still held the rows of run 026 for setup and IR,
which now pass; those rows are removed. What stays open:

=============================================  ==============  ==============
top sign-off                                   run 026         run 029
=============================================  ==============  ==============
setup WNS at SS                                -11.6 ps        +2.6 ps
hold WNS at FF (endpoints)                     -7.3 ps (50)    -26.1 ps (46)
hold WNS at TT / SS                            pass / pass     -3.2 ps / pass
static drop VDD / VSS                          4.05% / 3.74%   1.21% / 1.19%
clock slew at TT, pins over 60 ps              270             1 (97.7 ps)
port skew at SS                                80.9 ps         97.2 ps
port skew at TT / FF                           67 / 58 ps      82.6 / 76.3 ps
signal slew pins over 320 ps, SS / FF          2 / 26          14 / 0
mean clock latency                             620.9 ps        658.1 ps
register clock skew                            138.7 ps        191.5 ps
standard cells                                 37,508          35,529
power of the macro on the workload (TT)        323.4 mW        310.3 mW
=============================================  ==============  ==============

The grid closes the IR drop at 1.21% with each tile at one node, as the own
script predicted on the placed top (1.31%). ``make ir-spread`` on the final
top reads 1.18% on VDD and 1.16% on VSS with each tile at one node, and
0.67% and 0.71% with each tile's power spread over its pins. The leaf moves close the clock
slew of the window builder. The setup path of run 026 (the line buffer's
read base into slice 3) no longer binds; setup passes at every corner. The
weight input registers, taken off their gate, did not come onto the mean
leaf level as intended, because the free tree itself now spreads over 190
ps: they are the worst port registers for skew, and their paths from
``wgt_data`` are the worst of the 46 hold misses at FF.

Flat timing of both levels (``make flat-timing`` on these sign-off runs)
reads func setup -78.4 ps at SS and hold -48.5 ps at FF (-16.8 ps at the
tile ports), worse than run 026 (-37.8 and -13.5 ps). The tile's views read
these paths better than the netlists for the reasons of run 028 (zero-slew
arcs, no OCV inside the tile, the slowest clock-to-output arc used for
hold), and this run's tile counts on 25 ps of hold at its data inputs, which
removes the internal delay that hid part of it; none of the view fixes of
run 028 is in this run.

Next run of the top: balance the gated branches on the routed clock wires
(or with leaf wires fixed before the balance), keep the free tree's leaves
within a spread that the port skew limit allows, and give the weight input
registers a leaf of their own at the mean; write the tile's views with
boundary slews, OCV and an early view, as run 028 proposes, before judging
flat timing again.

Tile ports, views against flat
------------------------------

``make tile-port-slack`` on these two sign-off runs gives the worst slack
through each port group, over the four unmirrored (R0, tiles 0 to 3) and the
four mirrored (MX, tiles 4 to 7) copies, as views / flat in ps:

=========  ================  ================  ================  ================
group      func SS setup R0  func SS setup MX  func FF hold R0   func FF hold MX
=========  ================  ================  ================  ================
bc         138.7 / 102.8     46.5 / -78.4      98.3 / 97.1       82.6 / 85.4
wt_data    378.2 / 377.1     380.6 / 383.7     174.2 / 162.7     161.5 / 150.9
rst        274.6 / 239.4     75.7 / 29.1       70.0 / 67.7       203.6 / 187.1
ps         375.6 / 360.5     209.1 / 201.4     11.4 / 3.9        -3.4 / -16.8
scan_in    142.6 / 183.2     135.4 / 101.9     70.4 / 30.4       134.4 / 107.3
scan_out   413.3 / 358.0     8.9 / -54.2       76.4 / 97.8       195.2 / 212.1
=========  ================  ================  ================  ================

Shift mode gives the same hold figures (``rst`` is not timed there) and
setup margins of 7.2 ns or more. The broadcast into the mirrored row reads
125 ps worse flat than with the views, the largest gap: those tiles sit
farthest from the broadcast registers, and the views take the pins' slew as
zero (run 028, cause 1). The tiles' outputs (``ps``) miss hold at FF in both
readings on the mirrored row. The eight TSV files are in
``build/tile_port_slack``.
