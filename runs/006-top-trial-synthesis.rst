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
