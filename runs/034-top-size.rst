Top size: where the cells come from, and three attempts at them
===============================================================

Run 033 left the top with 41,931 standard cells against its plan of 30,500
(at most 33,550 with the 10% that the specification allows for trees and
repair) and 47.36% utilization against 46% plus one point. This run counts
the cells of the top by origin at each stage of run 031's base run and
run 033's final layout, traces the placement's repair buffers to the nets
they repair, and makes three attempts at the placement's and the hold
repair's share. No layout was changed: every attempt was judged at
placement or on the routed top's timing, and none brings either figure
within its bar. The two checks stay open.

How it was run: ``scripts/size/breakdown.tcl`` on the databases of run
031's base (``3_6_place_repair_timing``, ``4_1_cts``, ``5_1_grt``) and run
033's final top; ``scripts/size/repair_roots.tcl`` on the placed top;
``scripts/size/repair_trial.tcl``, ``scripts/size/hold_surplus.tcl``,
``scripts/size/sram_leads.tcl`` and ``scripts/size/grt_steps.tcl``
inside the flow (``make ... FLOW_VARIANT=<variant> RUN_SCRIPT=<script>
run``) in scratch variants of the build folder (``p34``, ``feas``, ``g36``), which
``make top-*`` does not read.

Where the cells come from
-------------------------

Cells by the name the flow gave them (``breakdown.tcl``; taps, fill and the
macros left out):

=================  ===============  ===============  ===============  ===============
origin             placed           tree             global route     final (run 033)
=================  ===============  ===============  ===============  ===============
synthesis          23,827 / 3,595   23,827 / 3,595   23,827 / 3,596   23,827 / 3,596
port buffers       546 / 64         546 / 64         546 / 64         546 / 64
placement repair   9,871 / 1,077    9,867 / 1,077    9,854 / 1,078    9,854 / 1,078
later repair       289 / 52         319 / 59         1,082 / 215      1,126 / 220
clock tree         0                1,358 / 334      1,358 / 334      1,354 / 333
hold buffers       678 / 69         2,240 / 228      4,360 / 382      5,085 / 453
ECO                0                0                0                139 / 17
total              35,211 / 4,857   38,157 / 5,358   41,027 / 5,668   41,931 / 5,761
=================  ===============  ===============  ===============  ===============

(cells / um2.) The planned 30,500 rests on the trial placements of runs
012 and 017 (30,890 and 30,916 cells, 25,277 of them from synthesis). Run 031's placement adds
11,384 to the synthesized netlist, and 9,871 of them are the buffers that
timing-driven global placement keeps from its repair, so the top is 4,711
cells over its plan before it has a clock tree. Utilization at 47.0%
allows the top's standard cells 5,106.5 um2 (core 493.344 x 373.14 um,
eight tiles and 18 SRAMs 80,881.5 um2, taps 532.6 um2); the final top has
5,760.5 um2.

The placement's repair buffers
------------------------------

The repair buffers of the placed top (10,838 with the 678 hold buffers of
placement), traced up to the net that a synthesized cell or a port drives
(``repair_roots.tcl``):

=======  ======  ==========================================================
buffers  nets    net
=======  ======  ==========================================================
3,023    512     ``west_data[]`` (broadcast to tiles 0, 1, 4, 5)
2,967    512     ``east_data[]`` (broadcast to tiles 2, 3, 6, 7)
1,420    128     ``bank_wdata[]`` (loader to the eight weight banks)
512      512     ``window_write_data[]`` (builder to the window buffers)
505      505     the builder's slice registers
331      128     ``u_line_buffer/head_data[]``
278      267     other nets of the broadcast
203      203     ``ps_data[]`` (tile outputs)
=======  ======  ==========================================================

The broadcast takes 5,990 buffers, about six for each of its 1,024 bits.
One bit, ``west_data[0]`` in the global placement: its register's inverter
at (200.7, 162.6) um, its loads the ``bc_data[0]`` pins of tiles 0 and 1
(south row, origins at y = 2.2 um) and 4 and 5 (north row, y = 318.1 um),
126 um apart in x, so each bit spans about 250 um in y and 200 um in x.
The flow's log (run 031, ``3_3_place_gp``):

::

    [INFO GPL-0101]    Iter: 213, overflow: 0.633, keep resizer changes at: 1, HPWL: 1044992013
    [INFO RSZ-0034] Found 1937 slew violations.
    [INFO RSZ-0037] Found 1292 long wires.
    [INFO RSZ-0038] Inserted 9000 buffers in 2018 nets.
    [INFO GPL-0101]    Iter: 4346, overflow: 0.195, keep resizer changes at: 1, HPWL: 1173000627
    [INFO RSZ-0034] Found 1709 slew violations.
    [INFO RSZ-0038] Inserted 3066 buffers in 1906 nets.

and ``3_4_place_resized`` inserts 271 more in 161 nets.

Attempt 1: keep only the final placement's repair
-------------------------------------------------

Timing-driven placement kept the 9,000 buffers that repair inserted at
63% overflow, where cells are still far from their final places and wires
are longer. With ``GPL_KEEP_OVERFLOW = 0`` (variant ``p34``, from run 031's
``3_2_place_iop``) both timing-driven rounds are virtual and only
``3_4_place_resized`` buffers, on the final global placement:

::

    [INFO GPL-0101]    Iter: 1947, overflow: 0.195, keep resizer changes at: 0, HPWL: 960249169
    [INFO RSZ-0038] Inserted 8945 buffers in 2095 nets.        (virtual)
    [INFO RSZ-0038] Inserted 10578 buffers in 2111 nets.       (3_4_place_resized)

The placement converged in 1,947 iterations instead of 4,346, but repair
on it inserted 10,578 buffers (34,969 cells, 6,012.6 um2, trial a below),
against run 031's 10,142 kept and inserted (34,533 cells, 4,788 um2 before
placement's hold repair): the flow's timing-driven rounds end with a
rebuffering step that leaves less area than one ``repair_design``. No
gain; the flow keeps its setting.

Attempt 2: repair at the limits themselves
------------------------------------------

``repair_trial.tcl`` runs ``repair_design`` on variant ``p34``'s
unbuffered global placement with other settings. The flow repairs with
a 20% slew margin (routed slews came out up to 15% over their estimates,
run 026) and against the tile views' 200 ps input limit (the slew at which
the views' setup arcs are characterized, run 031). The 320 ps trials read
a run-time copy of the views with every ``max_transition : 200.0`` raised
to 320.0, the library's limit.

=====  ===========  ==========  =========  =======  =========  ========
trial  slew margin  tile pins   wires      buffers  cells      um2
=====  ===========  ==========  =========  =======  =========  ========
a      20%          200 ps      platform   10,578   34,969     6,012.6
b      0            200 ps      platform   8,898    33,289     5,868.6
c      20%, at      200 ps      platform   10,581   34,972     6,013.6
       most 400 um
d      20%          320 ps      platform   9,528    33,919     5,915.7
e      0            320 ps      platform   7,789    32,180     5,812.2
f      20%          200 ps      M5         9,374    33,765     5,841.9
g      20%          200 ps      M4         10,533   34,924     6,218.3
=====  ===========  ==========  =========  =======  =========  ========

A wire length limit changes nothing (c): the buffers are there for slew.
With no margin and the library's limit at the tile pins (e), repair
inserts 2,789 fewer buffers and 200 um2 less than with the flow's settings
(a). Applied to run 031's placement, that is about 32,400 cells, its 678
hold buffers included (the SRAMs' 50 ps hold with ideal clocks); with run
033's clock tree (1,354 cells) the top would have about 33,800, over the
33,550 that the plan allows, before any hold repair on the tree or the
global route. The trial settings also give up the 20%
that routed slews needed and the slew at which the views are timed.

Trials f and g estimate the signal wires with M5's or M4's resistance
instead of the platform's average (32.3 ohm/um). The placement buffers'
nets of run 033's routed top lie 116.3 mm on M2, 203.5 on M3, 83.5 on
M4, 86.5 on M5, 175.9 on M6 and 4.7 on M7 (``report_wire_length``), 27.3
ohm/um weighted by length, so an M5 estimate (19.3 ohm/um) would be
optimistic; it saves 1,204 buffers (f), M4 45 (g, whose capacitance is
higher).

Attempt 3: hold buffers the routed top does not need
----------------------------------------------------

``hold_surplus.tcl`` reads run 033's final top with the final report's
extraction at both corners and, for each chain of hold buffers in series,
removes its slowest buffers while the chain's end keeps 15 ps of hold
after their delays at SS:

::

    surplus: setup -9.9 ps, hold 9.2 ps
    surplus: 5085 hold buffers in 3373 chains, 582 removable at 15 ps, 46.3 um2

The hold repair of the tree (1,562) and of the global route (2,120) made
the rest: the global route's are mostly into the write data of the window
buffer ``g_pair[0].u_low``, whose paths the global route's own slew repair
had made faster (below). The final report's extraction reads setup -9.9 ps
and hold +9.2 ps where sign-off's reads +10.1 and +3.3 ps, so the count is
an estimate. Removing all 582 would leave the top at 41,349 cells and
47.33%; no ECO pass was run for them.

Where the global route's hold comes from
----------------------------------------

``scripts/size/sram_leads.tcl`` reads run 031's tree (``4_cts``) with the
tree stage's estimate (clock wires at M5) and after a global route, and
gives each SRAM's clock arrival against the median of all 5,457 register
clock pins at SS (gated branches included, unlike the tree stage, which
aims at the ungated tree's median):

=====================================  ================  ================
                                       tree estimate     global route
=====================================  ================  ================
register median                        738.6 ps          766.4 ps
SRAM leads, range                      46.7 to 121.8 ps  21.6 to 108.0 ps
``g_pair[0].u_high``                   96.5 ps           62.8 ps
``g_pair[1].u_high``                   62.7 ps           28.4 ps
``g_plane[5]`` (line buffer)           46.7 ps           21.6 ps
hold endpoints below 0 (before         20, worst -11.7   188, worst -22.4
repair)                                ps, TNS -62.4 ps  ps, TNS -713.9 ps
=====================================  ================  ================

The global route adds 27.8 ps to the median and 16 to 62 ps to the SRAMs'
chains, so six SRAMs lose 25 to 34 ps of their lead. ``g_pair[0].u_low``,
into whose write data most of the global route's hold buffers went, still
leads the median by 87.8 ps, so its misses do not come from its own clock
alone. (``find_timing_paths`` to its ``wd_in`` pins stopped with a
segmentation fault; ``report_checks`` runs.)

On the same global route, the worst hold path into ``wd_in[162]`` reads
+18.7 ps at FF, from ``u_builder/g_slice[1].slice_register[34]`` through
one inverter, and into ``wd_in[72]`` +12.0 ps (the end of
``sram_leads.tcl``); the tree stage's written SDC (``4_cts.sdc``,
``LEADS_STAGE_SDC=1``) gives the same slacks. The flow's global-route stage
reported the first at -64.6 ps before its hold repair, which put eight
BUFx2 on the path (seven on ``wd_in[213]``, four on ``wd_in[72]`` beside an
HB4 of the tree stage). Between the route and that repair the stage runs
``repair_design`` (744 buffers), detailed placement, an incremental route
and setup repair (151 cells resized, 92 of them to SLVT).
``scripts/size/grt_steps.tcl`` repeats these steps on the tree's database
without the hold repair (lines trimmed):

::

    steps global route            ...wd_in[162]  slack    18.7 ps, worst hold -22.4 ps, violations 176
    steps after repair_design     ...wd_in[162]  slack   -25.2 ps, worst hold -25.6 ps, violations 183
    steps after incremental route ...wd_in[162]  slack   -25.2 ps, worst hold -25.6 ps, violations 178
    steps after setup repair      ...wd_in[162]  slack   -25.2 ps, worst hold -32.6 ps, violations 195

Repeated this way, the stage's slew repair with its 20% margin takes
43.9 ps of hold off this bit (the slice register's output read 148.9 ps of
slew at FF on the global route); ``wd_in[72]`` stays at +12.0 ps. That is
not the whole cause. The global-route stage run again on the same tree with
``SLEW_MARGIN = 0`` (variant ``g37``, ``make ... FLOW_VARIANT=g37
SLEW_MARGIN=0 grt``) repaired 142 slew violations with 197 buffers instead
of 536 with 744, and still read hold before its repair as:

::

    [INFO RSZ-0046] Found 883 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -53.892 | -8867.503 | u_window_buffer/g_pair[0].u_low/u_macro/wd_in[162]

against 888 endpoints, -64.6 ps and -8,899 ps with the 20% margin. So the
stage's own route or estimate reads this bit some 70 ps worse than the
independent route above, for a reason not found in this run. The trial's
hold repair had inserted 923 buffers after 310 iterations when this record
was written, and its total is not given.
The report of ``sram_leads.tcl`` also shows the last net of the SRAM's
clock chain, 7.4 um between its buffer and the SRAM's pin, at 34.1 fF and
49.8 ps of wire delay at FF on the global route.

What the bars need
------------------

Cells: with the loosest repair of attempt 2, the clock tree and only the
placement's hold buffers, the top already exceeds 33,550; the broadcast's
1,024 bits to eight tiles 250 um apart need about 5 to 6 repeaters each at
the kit's wire resistance whatever the slew settings, and run 012's trial
placement, on which the plan rests, was made with tile views that set no
slew limit at the tile pins (run 031). The plan does not hold for this
netlist and floorplan; the check stays open in ``signoff/pending``.

Utilization: 5,106.5 um2 allows 1,114 um2 beyond synthesis, port buffers
and the clock tree, against 1,768 um2 in run 033 (placement repair 1,078,
later repair 220, hold 453, ECO 17). Closing it would need the placement
repair at trial e's settings (about 200 um2 less) and the later repair,
hold buffers and ECO cut from 690 um2 to about 240, in a new run from
placement and five ECO passes (about nine hours of flow). That was not
run; the check stays open.

Next
----

- A new run from placement whose tree chooses the SRAM clock taps on the
  global route's latency (the route delays the chains by up to 62 ps more
  than the registers), the global-route stage's hold reading of
  ``g_pair[0].u_low``'s write data traced first (-53.9 ps with no slew
  margin, where an independent route of the same tree reads +18.7 ps), and
  the hold buffers counted at each stage against this run's table.
- A plan for the top's size that counts the broadcast's repeaters, from a
  trial placement with the final tile views.
