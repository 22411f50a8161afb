ECO pass 6 again: the wgt_valid wires routed on M4 and M5, hold to margin
=========================================================================

Pass 6 of run 039 (``flow/cva_top/eco_routed.tcl``) marked the two long
wires of the ``wgt_valid`` path for M4 to M7 by moving each wire's load one
site, but the global router routed neither net again. They kept their
guides, and the top's setup margin of +4.95 ps at SS came from the full
re-route moving other wires. This run changes two steps of the pass and runs
it again (``make top-eco`` from the working tree of this record's commit,
8 threads, flow variant ``eco6``, 05:41 to 06:43 UTC, passes 1 to 5 from
their stamps), then the top's whole sign-off (``make top-signoff``, 06:45 to
07:21 UTC). Run 039's results were copied out of the build folder first.

Changes
-------

- Each marked wire's net is made again under a new name with the same pins
  (``eco_routed_wire_net_N``). That is a connection change, which the global
  router sees at the end of the ECO's incremental session. Trial g47, on
  pass 5's database with the same incremental session, routed both nets
  again (the 91 um wire's guides went from M1 to M3 to M1 to M5, four of
  them on M4), where connecting a pin again (trials g43 and g45 of run 039)
  and moving the load (run 039) had not.
- Hold is repaired to ``ECO_HOLD_MARGIN`` (10 ps) at SS and FF on every
  path, not only when a path misses. It inserted 4 hold buffers (7
  endpoints under the margin on the pass's estimates). No input port's
  path was under the margin, so none went on an input's own path, and no
  port missed with the views afterwards, so no other change was needed at
  the pins.

The wgt_valid path
------------------

Read at SS on each final database and its extraction (OpenSTA, the SS
libraries, the tile's slow view and ``constraints/cva_top.sdc``):

========================================  ========================  ========================
                                          run 039                   this run
========================================  ========================  ========================
port buffer to ``place32309``             ``net9481``, 172.7 um:    ``eco_routed_wire_net_0``,
                                          M3 6.7, M4 89.2, M5 76.8  166.9 um: M4 74.8, M5
                                                                    83.4, M6 8.6
  wire delay, slew at the load            47.4 ps, 143.1 ps         27.7 ps, 84.5 ps
``place32309`` to ``_0766_``              ``net32308``, 90.8 um:    ``eco_routed_wire_net_1``,
                                          M2 39.9, M3 50.7          91.1 um: M4 40.5, M5 50.3
  wire delay, slew at the load            27.1 ps, 85.2 ps          14.3 ps, 47.9 ps
slack into ``u_loader/word_count[10]``    +5.0 ps                   +41.9 ps
========================================  ========================  ========================

Lengths by layer are from the final DEF (``scripts/net_layers.py``). The
pass's own timing on its estimates read setup -28.4 ps before the re-route,
since the two new nets are timed there on placement estimates with the
flow's default layer resistance, and +11.0 ps after it (run 039's pass: +0.7
ps after).

The pass
--------

=============================  =========================  =========================
                               run 039                    this run
=============================  =========================  =========================
routed-slew repeaters          8                          8, the same pins
buffers sized up               1 (``output381``)          1 (``output381``)
wires routed again             none                       2
hold buffers                   none                       4
detailed route                 48.7 min, no violation     48.1 min, no violation,
                                                          peak 30.1 GB
antennas                       none                       none
=============================  =========================  =========================

Sign-off
--------

``make top-signoff`` reads SIGNOFF PASS, 30 checks passing:

=================================  ==================  ==================
figure                             run 039             this run
=================================  ==================  ==================
setup at SS                        +4.95 ps            +13.63 ps
hold at SS, TT, FF                 +15.2, +11.3,       +16.3, +11.3,
                                   +4.58 ps            +4.58 ps
clock skew, port skew              167.5, 40.7 ps      167.8, 41.2 ps
standard cells, area               40,620, 5,669.1     40,624, 5,669.5
                                   um2                 um2
utilization                        47.31%              47.31%
power at TT                        303.4 mW            303.4 mW
static IR drop                     1.125%              1.125%
=================================  ==================  ==================

The worst setup path is now a crossing path from ``u_cdc/shadow_config``
into ``u_cdc/cfg_bias`` under its bound. The thinnest hold is still the scan
input of ``u_output/pack_word[126]`` at FF: the repair raised it to +10.0 ps
on the pass's estimates, but no buffer went on that path (the four went on
``u_share_adder``, ``u_cdc``, ``u_broadcast`` and ``u_builder`` paths), and
the routed top reads +4.58 ps as before. The reference registers that the
sign-off SDC picks are ``u_cdc/cfg_bias[40]`` and
``u_regs/g_bias[6].word[18]`` at SS, ``u_broadcast/east_data[3]`` and
``u_cdc/shadow_config[15]`` at TT, ``u_broadcast/east_data[487]`` and
``u_cdc/shadow_config[23]`` at FF (clk and hclk).

Hand-off views
--------------

``make handoff`` on this top, with the hand-off scripts of the same commit,
built the views in 11.6 min and every read-back passed. ``make
handoff-compare`` reads no port below zero at SS, TT or FF in either mode,
with the views or flat; the thinnest are hold from ``wgt_data`` at FF (+9.8
ps with the view, +10.9 ps flat) and hold to ``vout_data`` at FF (+9.1 ps
with the view, +25.8 ps flat). Release 1.1 (run 042) builds them again from
a clean checkout, and its record gives the tables.

The same scripts were tried on run 039's top first. With the reference
registers corrected, the input setup checks of one value timed at 170 ps
read setup from ``wgt_valid`` and ``wgt_data`` at SS at -16.6 and -20.2 ps
with the slow view, against +7.2 and +16.3 ps flat, so the setup checks
became tables of the slew at the pin. Hold tables over the same slews read
kinder than the one value at 10 ps on the AHB inputs (up to 9.8 ps against
flat at FF), so hold stays one value, timed at 1 ps (design review R22).

Not run
-------

The tile was not built again. ``make flat-timing`` and the project's own
checks on this top run in run 042.
