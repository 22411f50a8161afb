Top trial synthesis
===================

The top was synthesized with the same settings as the tile, with ``cva_tile``
as a black box and the two SRAM macros read from their Liberty. The netlist
has 25,277 cells of the top's own in 3,264.4 um2, 5,354 of them flops, plus
14 ``fakeram_256x128``, 4 ``fakeram7_64x256`` and the 8 tiles.

::

    25303 2.86E+04 cva_top
     6159  605.857 cva_line_buffer$cva_top.u_line_buffer
     5540  766.821 cva_output_stage$cva_top.u_output
     3028  370.711 cva_window_builder$cva_top.u_builder
     2824  329.814 cva_window_buffer$cva_top.u_window_buffer
     2636   394.71 cva_broadcast$cva_top.u_broadcast

The top is 10,000 cells over the plan's estimate of 15,000 and inside the
synthesis ceiling of 30,000. SLVT is 12.9% of the top's cells.

The first floorplan run stopped when the netlist was read::

    [ERROR STA-0171] .../1_2_yosys.v line 126592, syntax error

The black-boxed tile instances kept their parameters, ``COLUMNS`` and two
loop variables of the tile's generate blocks, and the netlist reader accepts
no parameters on an instance of a cell. A canonicalize hook now drops every
parameter of the tile instances before synthesis. That is safe because the
tile is built with its default ``COLUMNS`` only.

Sizing
------

With the tile of run 001 the trial counts come to 8 x 30,013 + 25,277 =
265,381 cells after synthesis, 23% over the planned 215,000. ``COLUMNS`` may
be 1 to 3. One column halves the tile's MAC array but doubles the block time
to 256 cycles, which misses the sustained throughput of one block per 128
cycles. Three columns need a 192-bit weight word each cycle, which one
256x128 bank cannot supply. ``COLUMNS`` therefore stays at 2, the only value
that meets both the throughput and the memory plan, and the size above is
carried as the design's.
