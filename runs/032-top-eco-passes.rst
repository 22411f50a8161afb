Top ECO in three passes, port-register clocks on kept wires
===========================================================

Run 031's ECO moved port-register leaves on the extracted tree, judged the
changed clock nets on estimates, and repaired hold and setup against those
estimates in the same pass. Routed, the estimates did not hold (weight input
registers estimated at +19.3 ps from the mean, routed at +92.6 ps). This
run keeps run 031's routed top and its ECO as pass 1 and adds two passes,
each on the routed and extracted result of the pass before
(``flow/cva_top/eco.tcl``, ``make top-eco``: variants eco1, eco2 and eco).
The base run (synthesis to fill) is run 031's and was not run again.

How it was run: pass 1 is run 031's ECO (``eco.tcl`` of commit ad57686,
whose pass-1 path the three-pass script keeps; its one procedure moved to
``flow/port_registers.tcl``), its folder renamed to ``eco1`` with its
input stamp written by hand. Pass 2 ran as the variant ``eco`` while the
flow had two passes, and was renamed to ``eco2`` with its stamp written by
hand; the steps that commit 537ed4f adds for pass 3 do not run in pass 2.
Pass 3 ran from ``make top-eco`` of commit 537ed4f, whose stamp matches its
inputs. A clean rebuild runs all three passes from the base run.

Why the weight input registers came out late
--------------------------------------------

The routed clock path of ``u_loader/input_data[51]`` (pass 1's result, read
with its extraction at FF):

- ``clkbuf_2_0_1_clk_regs`` (BUFx16f at 108.3, 222.5 um) drives 19 loads
  over 250 um of bounding box;
- its wire reaches ``port_clock_2938093``, the BUFx4 that pass 1 had put at
  the input of leaf ``clkbuf_leaf_2_clk_regs`` near the west edge, with
  178.5 ps of slew and 59.3 ps of wire delay; the BUFx4 takes 33.9 ps;
- the register's clock arrives at 535.8 ps against 409.5 ps at the
  register that the port budgets count from.

Pass 1 had raised this leaf to the long net in its first round, found it
early on the estimate of that net and given it the BUFx4 in its second. The
same pattern held for ``u_output/credit_return`` (a BUFx4 at the end of a
wire with 144 ps of slew, 54.7 ps of cell delay at SS). With the capture
clock that late, the wgt_data paths cannot meet both checks: 97 ps of setup
at SS against 29.5 ps of hold missed at FF, and every delay cell of the
kit costs about 2.5 times at SS what it gives at FF, so hold repair stopped
there (RSZ-0064).

Per-register clock latencies on run 031, estimated after the tree, estimated
on a global route of the tree-stage database, and extracted after detailed
routing (``clk``, 4,869 registers; offsets from each reading's own mean),
show that neither estimate tracks the routed tree closely enough for a 44 ps
window:

=====================================  ==================  ==================
offset error against extracted         placement estimate  global route
=====================================  ==================  ==================
all registers, sigma / largest         21.7 / 61.3 ps      15.4 / 53.0 ps
port registers (515), mean / sigma     -6.8 / 16.7 ps      -8.1 / 17.9 ps
port registers over 44 ps              40                  44
                                       (extracted: 46)
=====================================  ==================  ==================

The errors run by group, not at random: the weight input registers came out
about 30 ps later than estimated, the output registers about 22 ps earlier.
The SRAM clock chains differ most: g_pair[0].u_low, which the tree stage
placed 57 ps ahead of the register mean on its estimate, was 13 ps ahead
on the global route and 18 ps behind routed. That is the SRAM whose write
data took most of run 031's 2,142 hold buffers after global routing.

Pass 2: repair against routed clocks
------------------------------------

Pass 2 leaves the tree's wires as routed and adds two edits for misses that
repair does not see:

- a register clock pin over 50 ps of slew at SS gets a BUFx4 beside it
  (run 031's ``u_output/rounded_valid`` hung on an upper branch net 133 um
  from its driver: 154.9 ps at SS, 152.8 ps at TT);
- a tile input over 180 ps at SS gets a BUFx12f in the channel beside its
  pin (u_tile_4 ``bc_data[492]``: a 80 um connection routed round the tile
  row, 130 x 63 um of bounding box on M2 and M3, 755 ps).

=============================================  ====================
pass 2 step (``build/.../eco2/6_0_eco.log``)   result
=============================================  ====================
extracted, before                              setup -36.5 ps, hold
                                               -50.9 ps, 4 slew pins
register clock pins buffered                   4
tile inputs buffered                           8 (3 of u_tile_4 at
                                               541 to 755 ps)
SLVT swaps                                     551 cells
slew and hold repair                           4 buffers, 98 hold
                                               buffers; hold stopped at
                                               -29.5 ps (RSZ-0064)
delay cells one size smaller                   12
routed again, extracted                        setup +2.1 ps, hold
                                               -30.3 ps, 2 slew pins
                                               (hold34540/A 328.5 ps,
                                               u_tile_4/scan_in[2]
                                               201.1 ps)
=============================================  ====================

Pass 3: port-register clocks without new wires
----------------------------------------------

``flow/port_clock_sizing.tcl`` changes the port registers' clocks only in
ways whose parasitics are known:

- bypass: a clock buffer whose single load is another clock buffer within
  60 um, above late port registers only, is removed and its load takes the
  buffer's input net. The extracted networks of the two nets are joined
  where the buffer stood (``bypass_spef`` writes them into a copy of the
  extraction), so the wire from the driver to the buffer and on to the load
  keeps its resistance and capacitance; only the coupling that other nets
  name on the removed net is left out;
- Vt: buffers whose registers are all late step from LVT to SLVT, those
  whose registers are all early from SLVT to LVT.

Neither edit touches a buffer that also clocks a clock gate, an SRAM or a
tile. A first trial on pass 1's routed top, with the removed net's wire
left out of the joined network, read the worst port register at +39.4 ps;
with the wire kept, +47.9 ps, which is the figure to trust.

=============================================  ====================
pass 3 step (``build/.../eco/6_0_eco.log``)    result
=============================================  ====================
extracted, before                              setup +2.1 ps, hold
                                               -29.4 ps, 2 slew pins
port registers over 44 ps at SS                83 of 822, worst +92.1
tile inputs buffered                           2 (u_tile_4 scan_in[0],
                                               scan_in[2])
bypass, first round                            12 buffers, worst
                                               +80.0 ps, 45 over
bypass, second round                           3 buffers (one is
                                               clkbuf_2_0_0_clk_regs,
                                               46 um from its load),
                                               worst +60.7 ps, 44 over
Vt steps, 5 rounds                             10 buffers, worst
                                               +48.2 ps, 18 over
SLVT swaps for setup                           99 cells
hold repair                                    51 hold buffers at 10 ps
                                               of margin, none at 0 ps;
                                               -13.4 ps left on 4
                                               endpoints
                                               (``u_loader/input_data``)
delay cells one size smaller                   25
repaired, estimated                            setup +12.4 ps, hold
                                               -13.4 ps, 1 slew pin
routed again (56.5 min of detailed routing,    setup +10.2 ps, hold
0 violations left), extracted                  -21.0 ps on 5 weight
                                               input registers (three
                                               at -18.5 to -21.0 ps),
                                               1 slew pin (hold34540/A
                                               329.9 ps against 320)
=============================================  ====================

Each pass took about 66 minutes on 8 threads, most of it in detailed
routing from the guides (0 violations left in both).

The weight input paths are left at -13.4 ps on the estimates because the
hold repair inserted nothing at 0 ps of margin, although the worst of them,
``u_loader/input_data[51]``, had 60.5 ps of setup at SS against 13.4 ps of
hold at FF. A trial on pass 2's routed top with the same port clock step
and repair, followed by a delay cell inserted at the register's D pin and
stepped through the kit's sizes, found for that endpoint:

==========================  ==============  ==============
cell at the D pin           hold at FF      setup at SS
==========================  ==============  ==============
BUFx2 SLVT                  -6.4 ps         +43.5 ps
BUFx2 LVT                   -5.1 ps         +38.8 ps
HB1xp67                     -4.1 ps         +36.3 ps
HB2xp67                     +1.9 ps         +20.2 ps
HB3xp67                     +8.0 ps         +2.8 ps
HB4xp67                     +14.7 ps        -15.9 ps
==========================  ==============  ==============

so an HB2 or HB3 there closes that path on the estimates. The trial ran on
estimates for the new nets and was stopped after the first endpoint (each
further endpoint took over five minutes of estimation and reading the
extraction); the step is not part of the flow yet.

Sign-off
--------

The whole sign-off run with ``--record`` (``build/signoff/top-full``, 41
minutes on 8 cores) against run 031's:

=======================================  ===========================  =========================================
top sign-off                             run 031                      run 032
=======================================  ===========================  =========================================
verdict                                  FAIL                         FAIL (slack, clocks; open: electrical)
setup WNS at SS                          -36.5 ps (48 endpoints)      +10.2 ps
hold WNS at SS / TT / FF                 -51.8 / -44.3 / -43.1 ps     +17.7 / +1.9 / -22.5 ps
hold endpoints over at FF                92                           34, all wgt_data into u_loader/input_data
port skew at SS / TT / FF                92.6 / 77.5 / 67.5 ps        56.7 / 59.1 / 61.7 ps
port registers over 44 ps at SS          83 of 514                    38 of 514
clock slew, worst register pin at TT     152.8 ps (3 over 60 ps)      36.6 ps
signal slew pins over their limit at SS  4 (tile pins, up to 755 ps)  1 (hold34540/A, 329.9 ps against 320)
IR drop (worst net)                      1.125%                       1.125%
power at TT, workload                    303.1 mW                     303.4 mW
standard cells                           41,547                       41,849
utilization                              47.3%                        47.4%
drc, lvs, equiv, gatesim, mutants, ir    pass                         pass
=======================================  ===========================  =========================================

The remaining hold misses are the weight input paths that pass 3 left at
-13.4 ps on its estimates; routed, they read -22.5 ps. Their registers are
still the latest port registers (``u_loader/input_data[24]`` at +56.7 ps
from the mean at SS): pass 3's estimate of +48 ps moved by about 9 ps when
the joined nets were routed again. The one slew miss is a hold buffer
(HB4) that repair put on the input net of ``cfg_hwdata[18]``, 62 um from its
port on the north edge; the ECO's step that moves input cells next to their
ports takes only buffers.

Flat timing
-----------

``make flat-timing`` on both levels' recorded sign-off runs (tile 030, top
032) reads setup +10.2 ps at SS and hold -22.9 ps at FF in func and shift,
the same wgt_data paths as the top's sign-off; at the tile ports setup
+43.9 ps at SS and hold -1.7 ps at FF, on the mirrored tiles' ``ps``
outputs (run 031: +46.9 ps and -14.3 ps). ``make tile-port-slack``, worst
slack through each port group, views / flat in ps, func mode:

=========  ================  ================  ================  ================
group      SS setup R0       SS setup MX       FF hold R0        FF hold MX
=========  ================  ================  ================  ================
bc         18.2 / 43.9       63.7 / 80.0       71.0 / 75.1       83.2 / 91.4
wt_data    372.2 / 414.0     384.4 / 410.0     170.9 / 160.2     138.2 / 141.7
rst        216.3 / 242.4     78.1 / 97.8       42.3 / 49.8       191.9 / 197.0
ps         395.6 / 383.3     241.4 / 246.4     15.2 / 19.5       6.6 / -1.7
scan_in    182.4 / 221.3     59.0 / 67.9       36.7 / 37.5       147.5 / 151.8
scan_out   407.6 / 389.3     137.9 / 116.9     69.2 / 80.2       203.5 / 221.6
=========  ================  ================  ================  ================

The views read worse than flat in 19 of the 24 cells and at most 21.0 ps
better (the scan outputs' setup at SS on the mirrored row), in the same five
cells as on run 031; those were not traced further. The tiles' ``ps``
outputs on the mirrored row miss hold at FF by 1.7 ps in flat timing only.

The project's checks on these layouts: scan shift (every chain of both
levels), SLVT share (tile 21.6%, top 8.0%, all 19.6%), keep-out, route
usage and clock branches pass; ``make ir-spread`` reads 1.09% on VDD and
1.07% on VSS with each tile at one node and 0.78% and 0.98% with each
tile's power spread over its pins (0.74% on VSS in run 031; the worst node
is now at ``clkbuf_leaf_0_clk_regs`` on the west edge, whose BUFx4 pass 3
removed; not traced further); ``make throughput-power`` reads 128.00 cycles
a block on every run and 303.4 mW for the macro at TT. The floorplan check
fails on the top's utilization (47.4%) and the cell count on the top's size
(41,849, +37.2%). The tile passes both.

Next
----

- Hold: after the hold repair, insert a delay cell at the D pin of each
  endpoint still under 0 ps and step it through the kit's sizes while
  setup keeps its margin (the trial above), then route and extract again.
- Port skew: the weight input registers' leaves are fed over 200 um from one
  level-2 buffer (``clkbuf_2_0_1_clk_regs``), which the tree stage's leaf
  moves left with a 250 um bounding box. Build that branch with a buffer
  near the west edge in the tree stage. Running ``flow/port_clocks.tcl`` in
  the tree stage as it stands does not serve: a trial on run 031's placed
  top (tree stage only, 6 threads) raised 37 leaves: on the estimates the
  port registers over 44 ps went from 43 to 6, but the worst from +96.7 ps
  to +128.3 ps, because each raised leaf lengthens the net above it, and
  those estimates are the ones that routing missed by up to 61 ps.
- The input-port move in the ECO should take any cell on an input net, hold
  buffers included.
- Cell count and utilization: choose SRAM clock taps with the difference
  between the tree's estimate and the global route in hand, so that hold
  repair after global routing does not pad one SRAM's write data.
