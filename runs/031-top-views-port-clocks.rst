Top on the new tile views, with port-register clocks
====================================================

The top was built again from synthesis on the views of tile run 030, which
are now written at boundary slews with the tile's derated checks (run 028's
causes 1 to 3). Three changes came from the reports of run 029.

The tile views
--------------

``flow/abstract.tcl`` writes the model with ``write_timing_model`` and then
times every input check again with the SDC's derates, setup at 200 ps of
input slew and hold at 10 ps, with CRPR off; ``flow/merge_view.py`` puts
those values into the model and adds ``max_transition : 200`` to every data
input. ``write_timing_model`` leaves the derates out (a model written with
derates of 0.5 and 2.0 matched one without), and on all 2,608 check arcs the
re-timing with derates off matched its values within 0.0002 ps. The fast
view carries each output's earliest clock-to-output path (6.0 to 12.7 ps
earlier than the latest), the slow and typical views the latest.

Read on the routed top of run 029 (``scripts/tile_port_slack.tcl``), the new
views move towards flat timing in every group, in ps:

=========  =====================  =====================  ==================  ==================
group      SS setup R0            SS setup MX            FF hold R0          FF hold MX
           old / new / flat       old / new / flat       old / new / flat    old / new / flat
=========  =====================  =====================  ==================  ==================
bc         138.7 / 107.4 / 102.8  46.5 / 15.3 / -78.4    98.3 / 88.1 / 97.1  82.6 / 71.6 / 85.4
rst        274.6 / 240.9 / 239.4  75.7 / 33.4 / 29.1     70.0 / 55.9 / 67.7  203.6 / 189.2 / 187.1
ps         375.6 / 364.2 / 360.5  209.1 / 197.7 / 201.4  11.4 / 7.1 / 3.9    -3.4 / -7.5 / -16.8
scan_out   413.3 / 402.8 / 358.0  8.9 / -1.5 / -54.2     76.4 / 71.1 / 97.8  195.2 / 189.7 / 212.1
=========  =====================  =====================  ==================  ==================

The broadcast into the mirrored row still reads 94 ps better than flat on
run 029 because that top drove those pins with slews of up to 1,247 ps,
3,877 broadcast pins over 200 ps at SS, which the old views did not limit.
With the new views the top's repair keeps them within the limit.

Flat timing and ``make tile-port-slack`` now take the mean clock arrival for
the top's port budgets over the top's own registers, as sign-off does with
the tiles as views (``scripts/top_registers.tcl``). Read flat, the tiles'
23,000 registers had joined the mean and moved every budget. On run 029 flat
hold at FF went from -48.5 ps to -24.6 ps, against sign-off's -26.1 ps on
the same path (``wgt_data`` into the weight input registers).

Clock tree
----------

Run 029's leaves were moved to their loads' median after the tree was built,
up to 136 um, which left the wire above them that long; the tree builder's
clock-net repair put BUFx16f and BUFx12f on those wires, and the registers
below came out 100 to 190 ps after the mean at SS on estimates. In
``flow/clock_leaves.tcl`` the drivers of moved leaves now follow them to the
median of their own loads. ``flow/leaf_balance.tcl`` then gives every leaf
whose registers are more than 15 ps early a BUFx4 at its input, for up to
four rounds. Late leaves are left alone: a trial that took their clock from
one buffer higher up made the estimated spread grow to +287 ps, because the
net above gained the long wire. A trial without the tree builder's
clock-net repair made the tree slower and wider (mean 786 ps, -112 to
+118 ps).

The port registers' clocks are fixed on the extracted tree in the ECO
(``flow/port_clocks.tcl``). The estimated and extracted latencies of run 029
differ by 32 ps (one sigma) per register, too much for the 44 ps window at
the port registers. Each leaf of port registers more than 20 ps from the
register mean at SS either gets a BUFx4 at its input (early) or takes its
clock from the net above its driver (late), for up to three rounds; after
each round the changed clock nets lose their wires and the top is extracted
again, so that only those nets are estimated. On run 029's routed top a trial
of the ECO in plan mode took the port registers from 183 over 44 ps (worst
+97.0 ps) to none (worst -20.8 ps) with 11 leaves raised and 42 buffers. The
weight input registers then capture 75 ps earlier, and the wgt_data paths
that hold repair had padded with HB4 cells for the old clock miss setup. The
ECO therefore steps delay cells on paths under its setup margin down one size
at a time while every hold path through them keeps its margin (40 cells in
that trial). The plan read setup +15.2 ps and hold +10.0 ps estimated,
against +7.1 ps and -25.2 ps for run 029's own ECO.

The run
-------

Synthesis, floorplan and placement ran again because the views changed. The
tile pins' max_transition of 200 ps made repair buffer the broadcast: 271
buffers in placement (105 in run 029) and 744 after global routing (192).

=============================================  ==============  ==============
top flow                                       run 029         run 031
=============================================  ==============  ==============
leaves moved / largest offset                  137 / 135.8 um  141 / 72.4 um
drivers moved after their leaves               (none)          64 of 67
gated branches at SS after balancing           (not kept)      672 to 704 ps
leaves vs register mean at SS, estimated       (not kept)      -17.7 to
                                                               +96.6 ps, 95
                                                               buffers
slew repair, placement / global route          105 / 192       271 / 744
hold buffers, tree / global route              372 / 694       563 / 2,142
detailed routing                               54 min          56 min, 0 left
routed setup WNS (flow's report)               -31.7 ps        -148.9 ps
standard cells before the ECO                  (not kept)      41,027
=============================================  ==============  ==============

The hold repair after global routing named the write data of one SRAM
(u_window_buffer/g_pair[0].u_low) as its worst endpoint in 115 of its 118
report lines, starting at -64.6 ps. On the tree's estimates that path had
19 ps of hold slack at FF (``u_builder`` slice register 40 into
``wd_in[136]``), so the SRAM's clock chain from the register tree came out
later on the global routes than estimated. How many of the 2,142 buffers
that SRAM took was not counted. The routed worst setup path was
``scan_out[30]``: the chain's last buffer stands by tile 7 in the north row
and drives the port on the south edge, 390 um of wire (85 fF, 681 ps, 2,057
ps of slew at the port), which repair leaves alone because a port has no
slew limit. In run 029 the same wire was 56 fF and the path passed.

The ECO (``make top-eco``) on this layout:

=============================================  ====================
step                                           result
=============================================  ====================
extracted, before                              setup -139.7 ps, hold
                                               -25.8 ps, 13 slew pins
port clocks, 3 rounds                          46 port registers over
                                               44 ps (worst +82.1 ps)
                                               to none (worst +19.3
                                               ps), 10 leaves raised,
                                               37 buffers
SLVT swaps                                     439 cells
output repeaters (BUFx4f, one per 100 um)      66 on 23 scan outputs
slew and hold repair                           41 buffers, 18 hold
                                               buffers
delay cells one size smaller                   7
repaired, estimated                            setup +12.8 ps, hold
                                               +10.0 ps, 5 slew pins
routed again (all nets), extracted             setup -36.5 ps, hold
                                               -57.5 ps, 4 slew pins
=============================================  ====================

Routed, the estimates did not hold. The raised leaves' nets, estimated
during the ECO, came out slower than estimated: the weight input registers,
whose padding the delay-cell step had trimmed for the estimated clock, miss
hold by up to 48 ps at FF, and ``u_output/credit_return`` by 57.5 ps. Setup
misses by 36.5 ps on the window builder's slice registers 102 and 103. Three
broadcast pins of u_tile_4 see 541 to 755 ps of slew against the view's
200 ps, from BUFx12f drivers about 90 um away whose routes the ECO left
unrepaired.

Sign-off and flat timing
------------------------

The whole sign-off run with ``--record`` (``build/signoff/top-full``)
against run 029's:

=============================================  ==============  ==============
top sign-off                                   run 029         run 031
=============================================  ==============  ==============
setup WNS at SS (endpoints)                    +2.6 ps         -36.5 ps (48)
hold WNS at SS / TT / FF                       pass / -3.2 /   -51.8 / -44.3 /
                                               -26.1 ps        -43.1 ps
hold endpoints over at FF                      46              92
port skew at SS / TT / FF                      97.2 / 82.6 /   92.6 / 77.5 /
                                               76.3 ps         67.5 ps
port registers over 44 ps at SS                183 of 514      83 of 514
clock slew at TT, pins over 60 ps              1 (97.7 ps)     3 (152.8 ps)
signal slew pins over their limit at SS        14 (320 ps)     4 (tile pins,
                                                               200 ps)
gated branch means at SS (spread, routed)      136 ps          88.6 ps
standard cells                                 35,529          41,547
utilization                                    47.0%           47.3%
=============================================  ==============  ==============

Flat timing of both levels (``make flat-timing``) now agrees with the top's
sign-off at the top's own paths (setup -36.5 ps at SS, hold -51.3 ps at SS
and -43.9 ps at FF in func mode), and at the tile ports it reads setup
+46.9 ps at SS and hold -14.3 ps at FF, against -78.4 ps and -16.8 ps on
run 029. ``make tile-port-slack`` gives the worst slack through each port
group, views / flat in ps, func mode:

=========  ================  ================  ================  ================
group      SS setup R0       SS setup MX       FF hold R0        FF hold MX
=========  ================  ================  ================  ================
bc         30.7 / 55.7       64.0 / 46.9       78.8 / 83.0       85.8 / 92.4
wt_data    373.0 / 414.8     384.7 / 410.5     171.0 / 160.3     138.2 / 141.9
rst        209.4 / 235.5     38.1 / 57.7       43.3 / 50.7       203.4 / 208.3
ps         387.2 / 374.9     239.5 / 244.6     8.9 / 5.3         -11.1 / -14.3
scan_in    179.5 / 217.2     54.6 / 63.5       37.4 / 38.6       148.7 / 153.2
scan_out   410.6 / 388.9     155.7 / 134.5     67.8 / 78.5       203.2 / 220.5
=========  ================  ================  ================  ================

The views now read at most 21.7 ps better than flat timing in any cell of
the table, against 125 ps on run 029, and worse than flat in 17 of the 24.
They read more than 4 ps better in five: the scan outputs' setup at SS
(21.7 ps R0, 21.2 ps MX), where the tile's clock pin sees more than the 40
ps of slew the view assumes; the broadcast into the mirrored row (17.1 ps),
the view's 200 ps slew against the pins' own; the tiles' outputs' setup at
SS on the R0 row (12.3 ps) and the weight data's hold at FF on the R0 row
(10.7 ps). These were not traced further. The tiles' outputs (``ps``) miss
hold at FF on the mirrored row in both readings.

Cause of the regression, and next
---------------------------------

The ECO's port clocks worked on estimates of the clock nets it changed, and
those nets routed otherwise: the weight input registers, estimated at
+19.3 ps from the mean at worst, came out at +92.6 ps, and the hold repair
and the delay-cell step had trimmed their paths for the estimated clock.
Clock edits made after routing need a second extraction and repair before
they can be judged, so the next run moves the port registers' leaves in the
tree stage (``flow/port_clocks.tcl`` runs there on estimates as well) and
leaves the ECO to data paths, or extracts and repairs again after the
clock edits. The SRAM g_pair[0].u_low needs its clock tap chosen with margin
for the difference between the tree's estimates and the global routes, and
the broadcast drivers of u_tile_4 need their routes repaired against the
view's 200 ps. The top's cells grew to 41,547 against the planned 30,500.

The project's checks on these layouts: four-state, scan shift (every chain of
both levels), SLVT share (tile 21.6%, top 6.5%, all 19.4%), keep-out and
route usage pass; ``make ir-spread`` reads 1.09% on VDD and 1.07% on VSS
with each tile at one node and 0.78% and 0.74% with each tile's power
spread over its pins; ``make throughput-power`` reads 128.00 cycles a block
on every run and 303.1 mW for the macro at TT. The floorplan check fails on
the top's utilization (47.3%) and the cell count on the top's size
(41,547, +36.2%). The tile passes both.
