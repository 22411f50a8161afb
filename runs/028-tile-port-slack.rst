Tile port slack, views against flat
===================================

Run 028 times the routed top of run 026 through the ports of every tile copy
in two readings: with the tile's Liberty views, as the top's sign-off does,
and flat, with both netlists and their parasitics, as ``make flat-timing``
does. ``scripts/tile_port_slack.tcl`` reads the top in ``sta`` with
``TILES=views`` or ``TILES=netlist``, prints the worst setup and hold slack
through each port group of each copy, writes them to a TSV and then reports
the worst path of every group in full, with slews and capacitances. Copies 0
to 3 form the south row and are placed R0, copies 4 to 7 form the north row
and are placed MX (FS in the DEF).

``make tile-port-slack`` runs the script for views and flat, func and shift
mode, SS and FF, and writes
``build/tile_port_slack/{views,netlist}-{func,shift}-{slow,fast}.tsv`` with a
``.log`` beside each. The target stops on the first run that cannot complete
and does not judge the slacks. Its top folder is ``TOP_SIGNOFF``
(``build/signoff/top-full`` by default), which must be a sign-off output with
``layout/final.def`` and ``liberty/``, so run 026 is read with::

    make tile-port-slack TOP_SIGNOFF=build/signoff/top-eco-record TILE_SIGNOFF=build/signoff/tile-full-record

The eight runs of this record were made by calling the script with the same
settings as the target, on 4 threads. A views run takes 20 s and 0.65 GB, a
flat run 2 min 40 s and 3.5 GB.

===========================================  ==========================================
input                                        folder
===========================================  ==========================================
top netlist, DEF, SPEF, sign-off libraries   ``build/signoff/top-eco-record``
tile netlist and SPEF                        ``build/signoff/tile-full-record``
tile views                                   ``build/cva_tile/views`` (sums match
                                             ``views.inputs``)
===========================================  ==========================================

The views runs agree with the sign-off record (``timing/func/SS/sta.tsv``):
u_tile_4 ``bc_data[99]`` +30.2 ps and u_tile_7 ``rst`` +37.1 ps as there, and
``scan_out[28]`` +14.6 ps against +15.2 ps. The flat runs give run 026's flat
figures (``scan_out[28]`` -37.8 ps, u_tile_7 ``rst`` -13.8 ps at SS). The
small differences at the top's ports come from the register that the port
budgets are measured against, because the mean clock arrival counts the SRAM
and tile clock pins under ``sta`` and leaves them out under ``openroad``. At
FF this moves the hold of the top's ``wgt_data[35]`` from -7.3 ps (sign-off)
to -3.9 ps (views).

Not run: ``signoff run --only timing`` (the views runs give its port
figures), the TT corner, and any change to the flow or the constraints.

Port slack by copy and group
----------------------------

Each cell gives views / flat in ps. ``tile_index`` has no path in either
reading (its pins are tied by TIELO cells), and ``scan_en`` and ``test_mode``
have none because both modes hold them constant.

Func mode, setup at SS:

========  =============  =============  =============  =============  =============  =============  =============  =============
group     0 R0           1 R0           2 R0           3 R0           4 MX           5 MX           6 MX           7 MX
========  =============  =============  =============  =============  =============  =============  =============  =============
bc        89.0 / 47.3    39.2 / -2.0    106.8 / 63.0   47.6 / 11.8    30.2 / -4.1    125.7 / 84.0   130.1 / 86.4   58.9 / -7.8
wt_data   538.3 / 527.6  417.0 / 405.7  420.0 / 404.4  345.9 / 348.3  422.1 / 419.2  472.7 / 459.0  487.1 / 488.1  415.2 / 411.3
rst       401.1 / 367.3  432.4 / 400.2  344.7 / 297.6  263.5 / 228.6  142.4 / 109.7  291.4 / 253.8  138.2 / 101.7  37.1 / -13.8
ps        401.1 / 401.1  522.6 / 525.4  519.7 / 526.3  376.5 / 361.0  244.6 / 235.4  310.6 / 314.7  330.8 / 315.1  291.9 / 282.8
scan_in   298.9 / 307.3  227.7 / 233.5  259.9 / 263.1  253.8 / 275.8  118.3 / 82.8   191.9 / 155.9  198.4 / 190.1  147.4 / 134.5
scan_out  404.6 / 366.0  457.2 / 416.7  442.3 / 402.7  456.9 / 396.3  64.7 / 19.0    27.3 / -18.3   39.2 / -7.2    14.6 / -37.8
========  =============  =============  =============  =============  =============  =============  =============  =============

Func mode, hold at SS:

========  =============  =============  =============  =============  =============  =============  =============  =============
group     0 R0           1 R0           2 R0           3 R0           4 MX           5 MX           6 MX           7 MX
========  =============  =============  =============  =============  =============  =============  =============  =============
bc        285.0 / 286.6  312.7 / 314.1  238.3 / 248.7  298.7 / 286.3  315.2 / 308.7  239.3 / 243.7  202.7 / 179.5  285.2 / 272.8
wt_data   135.3 / 114.7  261.6 / 240.9  228.8 / 214.1  270.4 / 234.1  198.0 / 167.3  187.1 / 169.6  204.6 / 169.1  222.7 / 193.1
rst       262.0 / 255.8  253.7 / 245.0  312.7 / 322.0  391.1 / 388.8  509.9 / 496.7  361.4 / 354.5  510.9 / 498.8  610.9 / 609.1
ps        157.8 / 137.9  68.1 / 45.4    58.2 / 31.9    126.8 / 118.4  174.2 / 162.6  128.0 / 103.9  54.3 / 44.9    71.7 / 57.7
scan_in   130.9 / 80.8   220.7 / 172.3  197.4 / 153.3  212.7 / 147.2  266.7 / 233.2  222.5 / 197.8  239.9 / 188.4  283.9 / 239.0
scan_out  227.5 / 242.7  145.3 / 160.8  164.9 / 174.0  163.7 / 193.0  378.8 / 409.8  430.0 / 451.0  330.6 / 361.6  364.1 / 388.8
========  =============  =============  =============  =============  =============  =============  =============  =============

Func mode, setup at FF:

========  =============  =============  =============  =============  =============  =============  =============  =============
group     0 R0           1 R0           2 R0           3 R0           4 MX           5 MX           6 MX           7 MX
========  =============  =============  =============  =============  =============  =============  =============  =============
bc        398.6 / 378.5  371.7 / 353.4  371.2 / 341.9  338.0 / 308.7  365.4 / 318.4  431.8 / 399.5  380.8 / 350.3  309.8 / 264.2
wt_data   594.5 / 586.2  494.4 / 486.5  490.9 / 479.9  484.9 / 482.8  518.3 / 513.8  529.7 / 519.9  556.5 / 553.6  498.4 / 493.6
rst       614.0 / 590.5  621.3 / 604.6  581.8 / 555.0  526.7 / 496.5  422.1 / 401.7  505.5 / 481.4  418.6 / 396.0  329.9 / 295.0
ps        586.4 / 584.6  676.2 / 676.0  667.6 / 668.9  558.0 / 548.7  487.1 / 480.5  530.8 / 531.0  533.3 / 522.2  520.6 / 513.8
scan_in   460.8 / 460.9  397.5 / 397.0  422.3 / 419.4  430.6 / 437.0  293.1 / 256.4  345.4 / 310.7  377.4 / 360.3  336.2 / 317.3
scan_out  500.7 / 474.7  543.1 / 511.6  534.8 / 505.6  520.1 / 482.1  169.3 / 140.9  163.6 / 121.8  128.2 / 104.0  110.1 / 71.6
========  =============  =============  =============  =============  =============  =============  =============  =============

Func mode, hold at FF:

========  =============  =============  =============  =============  =============  =============  =============  =============
group     0 R0           1 R0           2 R0           3 R0           4 MX           5 MX           6 MX           7 MX
========  =============  =============  =============  =============  =============  =============  =============  =============
bc        134.0 / 136.2  149.7 / 146.9  113.4 / 116.6  137.0 / 130.6  150.7 / 148.5  105.2 / 105.3  78.6 / 66.3    145.2 / 140.8
wt_data   129.9 / 118.9  236.7 / 225.3  220.6 / 213.5  204.9 / 186.0  171.1 / 155.2  185.6 / 176.4  183.6 / 165.3  204.3 / 188.4
rst       118.3 / 116.1  120.6 / 115.1  154.4 / 159.5  203.2 / 201.1  288.4 / 275.3  213.4 / 207.4  285.9 / 271.9  373.6 / 364.0
ps        78.4 / 69.0    12.2 / 0.8     12.4 / -1.3    68.0 / 63.1    109.1 / 102.9  70.4 / 58.4    17.1 / 11.3    22.5 / 15.8
scan_in   52.2 / 30.2    120.6 / 99.3   107.8 / 89.6   101.8 / 72.1   153.7 / 135.2  148.9 / 138.5  131.3 / 106.7  168.2 / 148.2
scan_out  149.0 / 153.5  89.3 / 96.8    94.5 / 96.8    118.8 / 129.0  303.6 / 316.8  323.1 / 331.0  247.0 / 259.1  298.8 / 308.6
========  =============  =============  =============  =============  =============  =============  =============  =============

Shift mode, setup at SS:

========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
group     0 R0             1 R0             2 R0             3 R0             4 MX             5 MX             6 MX             7 MX
========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
bc        9200.2 / 9158.4  9150.3 / 9109.1  9217.9 / 9174.1  9158.7 / 9122.9  9141.3 / 9107.0  9236.8 / 9195.2  9241.2 / 9197.5  9170.0 / 9103.3
wt_data   9649.4 / 9638.8  9528.1 / 9516.8  9531.1 / 9515.5  9457.0 / 9459.4  9533.2 / 9530.3  9583.8 / 9570.1  9598.2 / 9599.2  9526.3 / 9522.5
rst       9792.9 / 8778.1  9892.6 / 8878.4  9780.6 / 8768.6  9716.1 / 8691.0  9571.1 / 8540.1  9686.0 / 8656.5  9555.8 / 8519.6  9500.5 / 8453.5
ps        9512.2 / 9512.2  9633.7 / 9636.5  9630.8 / 9637.4  9487.6 / 9472.1  9355.7 / 9346.5  9421.7 / 9425.8  9441.9 / 9426.2  9403.0 / 9393.9
scan_in   7587.8 / 7596.2  7516.6 / 7522.4  7548.8 / 7552.0  7542.7 / 7564.7  7407.2 / 7371.7  7480.8 / 7444.8  7487.3 / 7479.0  7436.3 / 7423.4
scan_out  7693.5 / 7654.9  7746.1 / 7705.6  7731.2 / 7691.6  7745.7 / 7685.2  7353.6 / 7307.9  7316.2 / 7270.6  7328.1 / 7281.7  7303.5 / 7251.0
========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Shift mode, setup at FF:

========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
group     0 R0             1 R0             2 R0             3 R0             4 MX             5 MX             6 MX             7 MX
========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
bc        9509.7 / 9489.7  9482.8 / 9464.5  9482.3 / 9453.0  9449.1 / 9419.8  9476.5 / 9429.5  9542.9 / 9510.6  9491.9 / 9461.4  9420.9 / 9375.3
wt_data   9705.6 / 9697.3  9605.6 / 9597.6  9602.0 / 9591.0  9596.0 / 9593.9  9629.4 / 9624.9  9640.8 / 9631.0  9667.6 / 9664.7  9609.5 / 9604.7
rst       9894.1 / 9247.7  9952.9 / 9308.6  9902.3 / 9254.5  9840.9 / 9190.2  9729.7 / 9083.6  9800.4 / 9156.4  9716.4 / 9066.8  9663.1 / 9003.2
ps        9697.5 / 9695.7  9787.3 / 9787.1  9778.7 / 9780.0  9669.1 / 9659.8  9598.2 / 9591.7  9641.9 / 9642.1  9644.5 / 9633.3  9631.7 / 9624.9
scan_in   7749.6 / 7749.8  7686.4 / 7685.8  7711.2 / 7708.3  7719.4 / 7725.9  7582.0 / 7545.3  7634.3 / 7599.6  7666.3 / 7649.2  7625.1 / 7606.2
scan_out  7789.6 / 7763.6  7832.0 / 7800.4  7823.7 / 7794.5  7809.0 / 7771.0  7458.2 / 7429.7  7452.4 / 7410.7  7417.0 / 7392.9  7399.0 / 7360.5
========  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Shift-mode hold equals func-mode hold in every cell of both readings, except
``rst``, which has no hold check in shift because it then comes from
``rst_n``, whose hold is false. Flat shift at FF therefore misses by 1.3 ps on
u_tile_2 ``ps_data[15]`` as func does. Flat shift setup on ``rst`` is about
1,000 ps lower because flat timing follows ``rst_n`` through the reset bypass
into every register, which is no risk at the 10 ns shift period.

Flat minus views over the eight copies, func mode, in ps:

========  ===============  ===============  ===============  ===============
group     setup SS         hold SS          setup FF         hold FF
========  ===============  ===============  ===============  ===============
bc        -66.7 to -34.3   -23.2 to +10.4   -47.0 to -18.3   -12.3 to +3.2
wt_data   -15.6 to +2.4    -36.3 to -14.7   -11.0 to -2.1    -18.9 to -7.1
rst       -50.9 to -32.2   -13.2 to +9.3    -34.9 to -16.7   -14.0 to +5.1
ps        -15.7 to +6.6    -26.3 to -8.4    -11.1 to +1.3    -13.7 to -4.9
scan_in   -36.0 to +22.0   -65.5 to -24.7   -36.7 to +6.4    -29.7 to -10.4
scan_out  -60.6 to -38.6   +9.1 to +31.0    -41.8 to -24.2   +2.3 to +13.2
========  ===============  ===============  ===============  ===============

The views read better than flat for setup into and out of the tile and for
hold on ``wt_data``, ``ps`` and ``scan_in``. The R0 and MX copies show gaps of
the same size (``bc`` setup at SS: 35.8 to 43.8 ps on R0, 34.3 to 66.7 ps on
MX), so the mirroring is not a cause. The MX copies are worse on
``scan_out`` because the top's ``scan_out`` ports are on the south edge. At
u_tile_7, ``scan_out_buffer_28`` drives 79 fF to ``scan_out[28]`` through a
wire of 505 ps, with a slew of 1.52 ns at the port.

Causes
------

Five causes account for the gaps. Each was measured on one path from each
side, and the share of on-chip variation by running both readings again with
every derate at 1.0. Figures in ps:

==================================  ======  ======  =====  =========  =============  ======  ==============
path (SS unless noted)              views   flat    gap    budget     slew at tile   OCV in  other
                                                           reference  pins           tile
==================================  ======  ======  =====  =========  =============  ======  ==============
u_tile_7 ``rst``, setup             +37.1   -13.8   50.9              26.0           21.6    3.3 left
u_tile_7 ``bc_data[302]``, setup    +58.9   -7.8    66.7              29.1 rise,     21.2
                                                                      51.9 fall
u_tile_7 ``scan_out[28]``, setup    +14.6   -37.8   52.4   24.7       19.6 (clock)   in the  7.9 receiver
                                                                                     19.6    slew
u_tile_2 ``ps_data[15]``, hold      +58.2   +31.9   26.3                             -1.4    25.1 max arc
u_tile_2 ``ps_data[15]``, hold FF   +12.4   -1.3    13.7                                     max arc
u_tile_0 ``scan_in[1]``, hold       +130.9  +80.8   50.1   28.8       about 6        15.4
                                                                      (clock)
top ``wgt_data[35]``, hold FF       -7.3    -13.5   6.2    6.2
==================================  ======  ======  =====  =========  =============  ======  ==============

The ``wgt_data[35]`` path has no tile port, and its views figure is
sign-off's.

**1. The views are written at zero input slew.** ``flow/abstract.tcl`` writes
the views without port drivers, so every input, ``clk`` included, has zero
transition when ``write_timing_model`` measures the check and clock-to-output
arcs, and the scalar arcs never see the top's slews. Flat timing shows them
as delay in the first cell behind the pin, here the first hold buffer behind
u_tile_7 ``bc_data[302]`` and the tile's first clock buffer::

           539.78  179.48 1160.97 v u_tile_7/hold6583/A (BUFx2_ASAP7_75t_L)
     0.70   29.20   85.20 1246.17 v u_tile_7/hold6583/Y (BUFx2_ASAP7_75t_L)
           107.05   34.00  367.64 ^ u_tile_7/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)
     8.97   18.71   39.49  407.13 ^ u_tile_7/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)

The next hold buffers take 25 to 31 ps, and ``clkbuf_0_clk`` takes 24.1 ps in
the abstract. A copy of the slow view rewritten with the top's slews (kept
with the run's logs) gives:

==============================  ========  ===============  =================
arc of the slow view, ps        as built  clock at 100 ps  data at the top's
                                                            slew as well
==============================  ========  ===============  =================
``rst`` setup, fall             -34.67    -54.49           -8.68 (308 ps)
``bc_data[302]`` setup, fall    -14.81    -33.64           +37.08 (555 ps)
``bc_data[302]`` setup, rise    -9.48     -28.31           +19.67 (555 ps)
``scan_in[1]`` hold             93.13     111.74           111.74 (163 ps)
``clk`` to ``scan_out[0]``      363.16    381.78           381.78
==============================  ========  ===============  =================

Nothing limits those slews, because the views carry no ``max_transition``
and the kit's 320 ps limit belongs to the cell libraries. Sign-off's max-slew
report at SS lists two pins. With ``max_transition : 320`` on the view's
input pins, the same top has 1,564 violators at SS, 1,562 of them tile pins:
1,543 of the 4,096 ``bc_data`` pins, 8 on ``bc_first``, ``bc_last`` and
``bc_valid``, 2 on ``rst`` (362 ps), 1 on ``scan_in`` and all 8 ``test_mode``
pins. At FF 969 ``bc_data`` pins are over::

    u_tile_7/test_mode                    320.00 1971.03 -1651.03 (VIOLATED)
    u_tile_4/bc_data[504]                 320.00  757.30 -437.30 (VIOLATED)

**2. The views carry no on-chip variation inside the tile.**
``write_timing_model`` sets the SDC's derates aside while it builds the model
(OpenSTA ``MakeTimingModel::saveSdc``), so every arc is nominal. The top then
applies its 1.05 to the clock-to-output arcs, which matches flat, but the data
and clock parts inside the setup and hold arcs go underated. With every
derate at 1.0 the gap shrinks by 21.6 ps on ``rst``, 21.2 ps on
``bc_data[302]`` and 15.4 ps on the ``scan_in[1]`` hold. The
clock-to-output arc of ``scan_out[0]``, with the derates and at 1.0::

    28.73   97.82  383.94  748.80 ^ u_tile_7/scan_out[0] (cva_tile)
    28.73   97.82  365.65  713.14 ^ u_tile_7/scan_out[0] (cva_tile)

**3. The slowest clock-to-output arc is used for hold too.**
``write_timing_model`` writes one table per output from the maximum arrival,
and the top's hold analysis takes it times 0.95. For ``ps_data[15]`` the
tile's own minimum arrival is 338.0 ps nominal and its maximum 364.8 ps, and
the view's fall arc is 364.42 ps. The hold arrival in the views is 26.6 ps
later than flat at SS and 13.7 ps at FF, which turns +12.4 ps into -1.3 ps on
copy 2 at FF in both modes::

    2.54   18.23  345.68  687.45 v u_tile_2/ps_data[15] (cva_tile)
    2.50   18.59   33.60  660.83 v u_tile_2/output660/Y (BUFx2_ASAP7_75t_L)

**4. Flat timing budgets the top's ports against a tile register.** The top
SDC sets its port budgets from the mean clock arrival. Under sign-off the
mean leaves out the macros, and in flat timing it takes every tile register
as well (about 20,900 of 26,400), which are clocked earlier than the top's::

    tile_port_slack port budgets of clk from u_sequencer/spine_group[2]$_SDFF_PP0_/CLK
    tile_port_slack port budgets of clk from u_tile_4/bc_data_port[146]$_SDFF_PP0_/CLK

At SS the flat reference is clocked 24.7 ps earlier on the late edge and 28.8
ps earlier on the early one, and at FF ``u_broadcast/west_data[241]`` becomes
the reference, 9.7 ps earlier. Outputs lose setup and inputs lose hold by that
amount. This is 24.7 ps of the ``scan_out[28]`` gap, 28.8 ps of the
``scan_in[1]`` gap, and the whole difference on the top-only hold path
``wgt_data[35]`` into ``u_loader/input_data[35]`` (-13.5 ps flat, -7.3 ps at
sign-off). The rest of
the ``scan_out[28]`` gap is the clock slew at the tile's ``clk`` pin (19.6 ps,
cause 1) and 7.9 ps at the boundary. The tile net from
``scan_out_buffer_0`` to the pin has 1.39 kOhm and 10.7 fF, which the view
replaces by an ideal pin, so ``scan_out_buffer_28`` sees 108 ps and takes
61.0 ps in the views, against 163 ps and 69.0 ps flat.

**5. The kit's sequential libraries lose the gated registers in shift.** The
clock arcs of the kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"``,
and sign-off times with copies without it (``liberty/`` of its output). With
the kit's files only the falling clock reaches the registers behind a gate in
shift mode, so no path reaches ``scan_out[28]`` and every ``bc`` path in shift
drops out of both readings::

    pin u_tile_7/bc_data_port[95]$_SDFF_PP0_/CLK is_clock 1 clocks clk
    (clk v) r ---:--- f 5551.12:5642.53

``scripts/flat_timing.tcl`` read the kit's files, so run 026's flat shift
result (passing at SS and FF, hold +2.4 ps at FF) left these registers
untimed. Both scripts now read a run-time copy of each sequential library
without those conditions (``scripts/liberty_gates.tcl``, which stops on a
library that has none). With it, ``make flat-timing`` on run 026 reads shift
hold at FF as -13.5 ps overall and -1.3 ps at the tile ports, as in func, so
flat shift fails where it had passed.

Neither the reset bypass nor the tile's own port budgets enter the func
figures. Both readings hold ``test_mode`` at 0 and the flat ``rst`` path ends
at ``rst_port``, and ``write_timing_model`` sets the port delays aside. The
func ``scan_out`` path starts at an ordinary functional register
(``bc_data_port[95]``) at the end of chain 0 and is held to the 20% port
budget in both modes.

Proposed fixes
--------------

1. ``flow/abstract.tcl``: before ``write_timing_model``, set the data inputs'
   input transition to a limit S for max and 0 for min, and ``clk`` to the
   range the top presents (15 to 155 ps at SS). After it, write
   ``max_transition : S`` on the view's input pins. With S = 150 ps the slow
   view's ``bc_data[302]`` fall margin becomes -4.2 ps and ``rst`` -25.1 ps,
   and sign-off and the top's repair see the 1,562 pins. Once the top holds
   its slews there, flat gains about 41 ps on u_tile_7 ``bc`` and 16 ps on
   u_tile_7 ``rst``, less the repeaters' delay.
2. ``flow/abstract.tcl``: add the tile's derates to the check arcs, for
   example by timing each input again after ``write_timing_model`` has
   restored them and writing the larger margin. This removes 15 to 22 ps of
   optimism from the views, with no gain in the design.
3. Views for hold: write an early view per corner from minimum arrivals and
   read it with ``read_liberty -min``. OpenSTA writes maxima only, so this
   needs a scripted pass as in fix 2. It removes 10 to 26 ps of hold
   optimism on ``ps_*`` at SS and 5 to 14 ps at FF. Until then flat timing is
   the only hold check on ``ps_*``.
4. ``scripts/flat_timing.tcl``: budget the top's ports against the register
   that sign-off uses (the sequential libraries are already read without the
   clock-gate conditions). ``scan_out[28]`` then reads about -13.2 ps and the FF hold -7.3
   ps as at sign-off, while input setup and output hold at the top's ports
   lose the same amounts. Shift mode then times the gated registers and fails
   at FF by 1.3 ps as func does.
5. ``constraints/cva_tile.sdc`` and ``signoff/cva_tile.toml``: raise the
   minimum input budget of ``rst`` from 0 to about 60 ps and of ``bc_*`` to
   about 40 ps. The tile's hold repair answered a budget of 0 with 6 hold
   buffers on ``rst`` (190 ps at SS) and 5 on ``bc_data[302]`` (about 190 ps),
   while flat hold at FF keeps at least 115.1 ps on ``rst`` and 66.3 ps on
   ``bc`` over all copies (33 ps and 21 ps at the tile's sign-off). Removing
   3 to 5 buffers per path should give +70 to +120 ps of setup at SS and close
   u_tile_7 ``rst`` and the ``bc`` misses. A minimum of 25 ps on ``bc_*``,
   ``wt_data`` and ``tile_index`` with ``rst`` at 0 stays below these
   margins. The budgets do not change the views, since
   ``write_timing_model`` sets the port delays aside, and a slow view rebuilt
   with that minimum matched the built one exactly.
6. Top paths: buffer the north row's ``scan_out`` nets toward the south edge
   and the ``rst`` net into u_tile_7 (``place17874``, a BUFx2 into 46 fF, 308
   ps at the pin). Whether ``scan_out`` needs a func-mode budget at all,
   since it is captured only in shift, is open, as ``signoff/cva_top.toml``
   gives ``scan_*`` the 20% budget in every mode.

Fixes 4 and 5 together remove both flat setup misses, and fixes 1 to 3 should
bring the top's sign-off with views within about 10 ps of flat on the tile
ports, leaving the 7.9 ps boundary term on ``scan_out``.

Failed and unchecked
--------------------

The script was seen to stop with exit 1 on a missing view, on a top folder
without a DEF (``build/signoff/top-eco-partial``) and on ``TILES=flat``. It
does not check the count of unannotated drivers (344 with views, 1,480 flat,
the tie cells and dummy clock loads). ``make tile-port-slack`` itself has not
been run. Each cause was measured on one path per side, and the rewritten
views of cause 1 exist only with the run's logs (not committed). The gains of
fixes 1 and 5 are estimates, since fix 5 needs the tile's flow from the clock
tree and its sign-off to run again, and fix 6 was not prototyped.
