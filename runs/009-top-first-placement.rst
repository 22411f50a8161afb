Top placement, first attempts
=============================

Three runs of the top to detailed placement failed, each at a different step.

Scan controls at functional speed
---------------------------------

After global placement the worst slack was -589 ps, with about 11,000 failing
endpoints, nearly all of them SE pins of scan flops::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_output/g_entry[4].word[53]$_DFF_P_
      2683 2767.2 8138.4 3724.6 3902.4 ^ scan_en (in)          (tile, before buffering)
                     -442.6   slack (VIOLATED)

``scan_en`` and ``test_mode`` had input delays on both clocks, so the hclk
delay (500 ps) met the 888 ps crossing bound, and from clk the tree of 5,400
SE pins across the die did not fit in one clk period either. In the flow both
ports are free only so that shift paths get hold repair. They now have one
input delay, on clk, and in the flow mode only their setup gets eleven cycles
(the shift period), at both levels. The worst slack after global placement
went from -589 ps to -327 ps, and TNS from -2,258 ns to -3.5 ns.

Wire buffers over the tiles
---------------------------

::

    [INFO DPL-0035]  wire7566
    [ERROR DPL-0036] Detailed placement failed.
    wire7566 BUFx16f_ASAP7_75t_L at 39.657 71.2 {A=scan_in[11](1)} Y=net7565(2)

The scan ports were grouped at the south-west and south-east corners, about
300 um from the scan pins of tiles 2 and 3, and repair put BUFx16f repeaters
among the line buffers where no row segment was long enough. The scan ports of
tile t now sit on the south edge under column t % 4, below the tile's own scan
pins, and the top's own chains and controls sit mid-die. Detailed placement
may also move a cell up to 60 um, twice the default, because repair can still
drop a buffer over a macro.

Taps in the keep-out
--------------------

::

    [WARNING DPL-0004] Placed in rows check failed (39).
     TAP_TAPCELL_ROW_722_3_15766
    [ERROR DPL-0033] detailed placement checks failed.

Tap insertion cuts rows at macros but not at placement blockages, so 39 taps
stood inside the keep-out. The macro script now splits every row that crosses
the keep-out before taps are inserted.

After these fixes the top placed legally, with all 40 chains stitched (32
through the tiles, 7 clk chains of 684 flops and one hclk chain of 590).
