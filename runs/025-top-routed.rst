Top routed with the SRAM clock chains
=====================================

The top was run from its clock tree to GDS with the RTL of commit cffc2bb and
the routed tile's views of run 023, on 8 threads in ``build/cva_top``. Its
synthesis, floorplan and placement are those of run 024, whose inputs have not
changed. The same commit's flow, started from an empty checkout by
``make signoff``, rebuilt the tile and the top's stages up to the tree with
identical databases (the same sums for the tile's ``6_final.odb`` and the
top's ``1_2_yosys.v`` and ``3_place.odb``).

SRAM clocks
-----------

In run 024 each SRAM was joined to the net above its nearest register leaf
through one buffer at its clock pin. Ten of them ended on one repair buffer
with up to 120 um of wire each and were clocked up to 200 ps after the
registers, so hold repair stopped at -104 ps and the line-buffer read paths
lost the same time. ``flow/sram_clocks.tcl`` now gives each SRAM a chain of
BUFx12 from the register tree, one stage for every 70 um, so that the chain
delay is mostly cell delay and scales with the registers from SS to FF. Up to
four taps are tried for each SRAM and the one measured closest to 50 ps ahead
of the registers' median at SS is kept::

    sram clocks: 522 registers on the ungated tree, median 678.8 ps at SS, target 628.8 ps
    sram clocks: register median 386.7 ps at FF
    sram clocks: u_banks/g_bank\[4\].u_sram/u_macro at 568.5 ps SS, 331.1 ps FF
    sram clocks: u_line_buffer/g_plane\[3\].u_sram/u_macro at 645.8 ps SS, 392.1 ps FF

The 18 SRAMs came out at 569 to 653 ps at SS and 331 to 392 ps at FF, against
650 to 870 ps and 366 to 525 ps in run 024.

Results by stage
----------------

=====================================  =========  =========  ==========
after                                  run 020    run 024    run 025
=====================================  =========  =========  ==========
tree and repair, setup at SS           -349.9 ps  -88.2 ps   -34.3 ps
tree and repair, hold at FF            +6.5 ps    -104.0 ps  -7.0 ps
hold buffers after the tree            6,393      5,831 HB   493
global route and repair, setup         -432.4 ps             -31.6 ps
global route and repair, hold                                +6.9 ps
detailed route, extracted, setup                             -16.4 ps
detailed route, extracted, hold                              -12.6 ps
final report (flow), setup                                   -13.3 ps
=====================================  =========  =========  ==========

Global routing converged after ten extra iterations with no overflow (M2
14.0%, M6 24.3% of the derated tracks). Repair after it added 245 hold
buffers. Detailed routing took 65 minutes and 25 GB, and ended with no
violation after the seventh pass, with 1,349,216 um of wire and 378,217 vias.

The setup misses that remain are on the weight input: ``wgt_valid`` enters
with its 480 ps budget and reaches the loader's word counter through five
gates, and that register's clock arrives 100 ps before the mean arrival that
the budget counts from (613.7 against 714.4 ps at SS after global routing). After the detailed route 52 endpoints missed, the worst
``u_loader/input_data[61]`` at -16.4 ps. Hold misses after the route are on
the broadcast registers' scan and data inputs (worst -12.6 ps,
``u_broadcast/west_data[231]/SI``), 20 ps worse than the margin that repair
left after global routing.

ECO attempt
-----------

A repair on the routed and extracted top was tried: extraction read again
for each corner, fillers removed, setup repair without buffer removal (which
crashed in ``stitchTrees`` on the extracted nets), hold repair, legalization,
the wires of the 2,057 touched nets destroyed, incremental global route and
detailed route. Its repair reached -3.7 ps setup and +10.0 ps hold on
estimates, but the detailed router took up every net again: 280,653
violations at 10% of its first pass and 775,528 at 30%, so it was stopped.
The next attempt is to destroy every signal wire, keep the guides and route
the whole top again (about an hour here), or to limit the setup repair to Vt
swaps, which need no new wires. No ECO is in the flow.

Around the keep-out
-------------------

``make route-usage`` counts the nets of ``route.guide`` on each gcell and
layer against the derated tracks (``runs/top-congestion.png``, the 120 um
around the keep-out, M2 to M7)::

    layer dir tracks capacity   keep-out mean     max   window mean     max >=100%   die mean     max
    M2      h  14.62    10.96            0.3%   27.4%         18.2%  136.8%     73       7.9%  173.3%
    M3      v  15.83    11.88            0.5%   33.7%         27.8%  134.7%    148       9.8%  143.2%
    M4      h  11.88     8.91            0.2%   33.7%         27.5%  179.6%    218       6.8%  179.6%
    M5      v  11.88     8.91           44.8%   89.8%         27.5%  112.3%     93       8.6%  168.4%
    M6      h   8.91     6.68           22.1%   89.8%         32.3%  149.7%     15      14.0%  149.7%
    M7      v   8.91     6.68            0.1%   44.9%          0.7%   59.9%      0       0.9%  104.8%

Nothing is routed on M2 to M4 inside the keep-out. The few percent there come
from gcells on its edge, which is off the 0.57 um grid. The buses cross it on
M5 and M6. The count allows nothing for the power straps, the macros or the
blockages, so a gcell over 100% is a spot to look at and not an overflow, and
the router itself reported none. The densest area is the band of M2 to M4
south of the keep-out, where the broadcast registers stand.

Sign-off
--------

``signoff run signoff/cva_top.toml -j 8 --out build/signoff/top-full`` on the
final layout (GDS 6_final.gds) ran every check in both modes and at SS, TT
and FF, and ended with SIGNOFF FAIL: 22 passed, and structure, crossings, ir,
slack, clocks, electrical and record failed. Layout, LVS, routing, DRC,
equivalence, the bench on the final netlist (gatesim), power, coverage and
mutants passed.

============================  ==============================================
check, item                   figure
============================  ==============================================
structure, unread_input       cfg_haddr[1:0] and cfg_htrans[0] are never
                              decoded; now stated under [[allow]]
crossings, u_cdc.request      both synchronizer stages are cleared by the
                              stretched compute reset; now stated as gated_by
slack, setup/func/SS          -13.3 ps, 3 of 19,125 endpoints
slack, hold/func/FF           -10.5 ps, 82 endpoints, -220 ps in all;
                              48 broadcast, 31 line-buffer registers,
                              worst SRAM input +7.6 ps
slack, hold/func/SS, TT       -12.6 ps and -9.5 ps, one broadcast scan input
clocks, slew/func/TT          108 ps against 60 ps on 263 of 5,457 clock pins
clocks, port_skew/func/SS     80 ps against 44 ps on 64 of 513 port registers
electrical, slew              15 pins at SS, 1 at TT, 29 at FF over 320 ps
ir, drop/VDD and VSS          4.05% and 3.74% against 1.5%
levels                        the tile's recorded run predated a change of
                              cva_output_stage.sv, a file of its bench
record                        no row for cva_top in runs/signoff.csv
============================  ==============================================

The two configuration misses were stated in ``signoff/cva_top.toml``
(commit 29bc029), the tile's run was recorded again (SIGNOFF PASS, figures
unchanged in ``runs/signoff.csv``), and the top's run was repeated with
``--record`` (``build/signoff/top-full-record``). A first attempt at that
repeat was started while the tile's run was still writing its report, and
its IR check then gave each tile 0 W without a note and read 2.38% on VSS.
That attempt was stopped and started again once the tile's report was
complete. The recorded run ended with::

    SIGNOFF OPEN cva_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures as the first run for every open item, and its figures
are in ``runs/signoff.csv``. Every other
miss stands in ``signoff/pending`` with its figure.

The IR drop is the one that review row R13 foresaw: with each tile drawing
its own 21.6 mW at its pins, the mesh feeds the run's 323 mW from 15 (VDD) and
16 (VSS) pin shapes on M9, and the worst drop lies inside the tile rows
(u_tile_5 and u_tile_0). The flow's own analysis, which gives the tiles no
current, read 1.44% and 1.56%.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and sign-off
parasitics in sta, the tile's SPEF once for each of the eight copies::

    flat_timing func slow setup -52.1 ps hold -12.6 ps, at the tile ports setup -52.1 ps hold 16.8 ps
    flat_timing func fast setup 74.7 ps hold -10.9 ps, at the tile ports setup 74.7 ps hold -3.8 ps
    flat_timing shift slow setup 7235.9 ps hold 16.8 ps, at the tile ports setup 7358.8 ps hold 16.8 ps
    flat_timing shift fast setup 7533.8 ps hold -2.3 ps, at the tile ports setup 7543.3 ps hold -2.3 ps

A second run with the mirrored north row (tiles 4 to 7) reported on its own
gave the same figures for the whole design and, at those tiles' ports::

    flat_timing func slow at the mirrored tile ports setup -52.1 ps hold 45.0 ps
    flat_timing func fast at the mirrored tile ports setup 74.7 ps hold 6.8 ps
    flat_timing shift slow at the mirrored tile ports setup 7358.8 ps hold 207.4 ps
    flat_timing shift fast at the mirrored tile ports setup 7543.3 ps hold 111.0 ps

Three of the four runs fail. The worst setup path crosses into a tile: the
stretched tile reset reaches ``u_tile_7/rst_port`` through a BUFx2 that
drives the long wire to the north-east tile (149 ps on the first cell inside
the tile) and then seven of the tile's own hold buffers, 52 ps late. The
broadcast into ``u_tile_4/bc_data_port`` misses by 26.7 ps and a tile scan
output by 35.9 ps. The top's sign-off, which reads the tile's Liberty view,
showed none of these (its worst setup was -13.3 ps), so at SS the view is
optimistic at the ports by at least 39 ps. Hold at FF across the tile ports is -3.8 ps
(``u_tile_2/u_share/ps_data[12]`` into the share adder, a tile of the south
row, not mirrored), and +6.8 ps across the mirrored tiles' ports. sta also reported 1,480 drivers without parasitics. Listed with
``report_parasitic_annotation -report_unannotated``, they are the outputs of
the clock tree's dummy loads (334 in the top, 1,136 in the tiles) and the ten
unread AHB inputs, none of which drives a load.

Own checks on the final layouts
-------------------------------

=====================================  =====================================
check                                  result
=====================================  =====================================
``make scan-shift-final``              pass, 40 chains at the top (longest
                                       696 flops) and 4 in the tile
``make keepout-check``                 pass, no cell and no M1-M4 shape in
                                       the keep-out; the followpin rails stop
                                       18 nm short of its west edge
``make floorplan-check-final``         tile fails utilization (64.7% against
                                       58 +- 1), top fails by 0.03 point
                                       (47.0%), everything else passes
``make vt-share-final``                pass, tile 18.7%, top 6.0%, all 17.2%
``make cell-count-final``              314,646 standard cells (+46.3% over
                                       215,000), 18 SRAMs
=====================================  =====================================

The scan check at first failed chains 34 to 36 on the routed top by two
cycles, because the kit's zero-delay flop models let a flop behind a deeper
branch of the tree take its neighbour's new value in the same step. With
10 ps on each flop output in the model copies both levels pass, and a tile
netlist with two SI nets swapped still fails.

Not run
-------

No ECO is in the flow, so the setup, hold and slew misses remain. The top's
grid was not changed for the IR drop. Clock slew at the tree pins is judged
by sign-off only, because the SDC sets no clock transition.
