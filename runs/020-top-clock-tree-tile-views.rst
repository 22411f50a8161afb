Top clock tree with the routed tile's views
===========================================

The top was taken through the clock tree step again, with the views of the
routed tile (clock pin insertion 160 to 228 ps at SS, 100 to 141 ps at FF).
Synthesis, floorplan and placement were run again from the committed RTL
first. Note that the flow's clock tree step reads ``3_place.odb``, the
detailed placement, and not ``3_6_place_repair_timing.odb``, so the repair
after placement (run 017's figures) is not in the tree's input and was not
run here. The tree is built with ``BUFx12`` and ``BUFx16f`` and with clock
wires at M5's resistance (``set_wire_rc -clock -layer M5`` in
``pre_cts.tcl``). The tree builder balanced the register tree against the
tiles with far less padding than in run 018::

    [INFO CTS-0011]  Clock net "clk" for macros has 34 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 508 sinks.
    [INFO CTS-0036]  inserted 95 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 105

Scan enable into the hclk registers
-----------------------------------

Repair after the tree first stopped on 1,184 SE pins of the hclk registers::

    0* | ... | -511.859 | ... | 1184 | u_regs/g_bias\[5\].word\[4\]$_DFF_P_/SE

In the flow mode the crossing bound from clk to hclk (888.89 ps) outranks
the eleven-cycle multicycle path of the scan controls. With the tree built,
the input delay of ``scan_en`` counts from the clk tree while the bound
ignores the hclk tree. The paths exist only at the shift period, so the flow
mode of ``constraints/cva_top.sdc`` now bounds the scan controls into hclk
at eleven clk periods. Func and shift modes are unchanged. The failing
endpoints fell from 1,184 to 585.

ORFS rebuilds from synthesis once the SDC is newer than its results, so the
tree (and the global route of run 021) were run on the placed top with the
flow's ``do-cts`` and ``do-grt`` steps. Placement stands, because the new
bound covers paths that met with ideal clocks. The next ``make top-cts``
starts again from synthesis.

SRAM clock pins
---------------

The first attempt joined each SRAM clock pin to the nearest leaf net of the
ungated register tree, as in run 018. Up to five SRAMs then shared one leaf
over 30 to 100 um of wire::

    14  170.89   75.93  105.38  695.60 ^ clkbuf_leaf_12_clk_regs/Y (BUFx16f_ASAP7_75t_L)
               538.37  238.58  934.18 ^ u_line_buffer/g_plane[2].u_sram/u_macro/clk (fakeram_256x128)

The SRAMs were clocked about 240 ps after their registers at SS and about
310 ps after them at FF, and hold repair needed 6,534 HB cells. Each SRAM now
gets a ``BUFx12`` of its own at its clock pin, fed from the net above the
nearest leaf (``post_cts.tcl``). That cut the setup TNS to a third but
saved only 600 hold cells, because the net above a leaf is as far from the
SRAM as the leaf was. At SS the SRAM clock pins are reached at 656 to
825 ps, against a mean of 598 ps over the 5,379 scan flops (243 to 786 ps),
so the SRAMs are still clocked 60 to 225 ps late. Most of it is wire
ahead of the new buffers. Nine of them hang on one net of the tree, driven by
``load_slew23341`` at (156, 217) um, with 59 fF of wire out to the line
buffers at x = 8 um::

    sram buffer 8 in 734.2 out 821.0 sram 824.5 (u_line_buffer/g_plane[0].u_sram/u_macro/clk)

The net's far end is reached about 140 ps after its driver, and the slow edge
costs the ``BUFx12`` 87 ps on a 26 fF load. Placing the buffers beside the
leaf buffers instead (tried in a scratch session, not kept) gave 629 to
812 ps, no better. The SRAMs need a branch of the tree of their own, with
its buffers near them, or have to be sinks of the register tree, before the
hold-cell count comes near the 3,000 carried in the plan.

==========================================  ===============  ===============
after the tree and repair                   SRAMs on leaves  own buffers
==========================================  ===============  ===============
worst setup (SS, flow)                      -225.6 ps        -225.5 ps
setup endpoints failing                     585              578
setup TNS (endpoints)                       -80.9 ns         -24.8 ns
worst hold (FF)                             -12.2 ps         +6.5 ps
hold at FF into the SRAM inputs             -6.2 ps          +6.5 ps
hold at FF into the tile inputs             +13.3 ps         +13.1 ps
hold at FF from the tile outputs            +22.3 ps         +24.7 ps
hold buffers inserted                       n/a              6,393
HB delay cells in the design                6,534            5,935
==========================================  ===============  ===============

Hold figures are from ``4_cts_hold.rpt`` (placement parasitics, no margin
included), except the first attempt's worst hold, which is the repair's own
figure. The three worst tile inputs are ``scan_in`` pins of tiles 2 and 3 in
the south row, so the mirrored north row is no worse.

Remaining setup misses
----------------------

Repair after the tree ended with 578 failing endpoints. Timed again from
``4_cts.odb`` at SS in func mode, the top misses setup by 350 ps, with a TNS
of -37.0 ns::

    u_banks/g_bank[5].u_sram/u_macro/wd_in[70] (fakeram_256x128) 1417.30 1767.22 -349.92 (VIOLATED)
    u_loader/u_gate_bank/u_icg/ENA (ICGx1_ASAP7_75t_L)           1259.12 1494.49 -235.37 (VIOLATED)
    u_loader/u_gate_low/u_icg/ENA (ICGx1_ASAP7_75t_L)            1278.05 1506.90 -228.84 (VIOLATED)

The weight-bank write data carries hold cells placed for FF, four
``HB4xp67`` and two ``BUFx2`` on the worst bit, which take 630 ps at SS,
where an ``HB4xp67`` is about three times as slow as at FF. The late SRAM
clock sets the hold need, and the repair at FF then costs setup at SS.

The second group is set by the RTL. ``wgt_valid`` reaches the enables of the
loader's clock gates through three buffers and four gates after its 480 ps
budget, and each gate is clocked about 170 ps before the registers behind
it. Clocked at the registers' mean arrival, the gates would still miss by
about 65 ps, so ``wgt_valid`` has to be registered ahead of the gate
enables, or the enables computed a cycle early.

The top has 37,982 standard cells after the tree and repair (taps left
out), and 5,773 um2 of standard cells with taps, 86,655 um2 (47%) with the
SRAMs and tiles. Global routing is run 021. Detailed routing was not started, because
timing was far off. Not checked here: hold with routed parasitics, the
sign-off clock limits (slew and skew of registers at port paths).
