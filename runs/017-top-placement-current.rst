Top placement with the current RTL
==================================

Both levels were run again from synthesis with the scripts as committed and
the RTL of the time, whose output stage had changed since run 013. The tile
came out as in run 011. The top after placement and its repair::

    place_repair_timing__timing__setup__ws  -13.4003
    place_repair_timing__timing__setup__tns -18.2223
    place_repair_timing__timing__hold__ws    0.256919

    Startpoint: vout_ready (input port clocked by clk)
    Endpoint: u_output/row_word[8]$_SDFFE_PP0P_
                   355.0  355.0 ^ input external delay
        ...  NAND2x1p5, three port buffers, OR3x1, OR3x1, OR2x2, OR3x1, OR2x2, XOR2x2, AND2x2
                          -13.4   slack (VIOLATED)

=================================  ==========  ==========
top after placement (slow corner)  run 013     run 017
=================================  ==========  ==========
worst setup slack                  -62.0 ps    -13.4 ps
total negative slack               -431 ps     -18.2 ps
failing endpoints                  19          3
worst hold slack (fast)            0.0 ps      +0.3 ps
standard cells                     30,890      30,916
=================================  ==========  ==========

The three failing endpoints are counters of the output stage (``row_word``,
``strip``, ``window_row``) behind ``vout_ready``, now seven levels of logic
after the port. The goal of -44 ps after placement is met at both levels.
The floorplan check passes (15 items), the tile views are those of this run,
and the clock tree of the top is run 018.
