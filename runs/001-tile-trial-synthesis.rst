Tile trial synthesis
====================

The tile was synthesized by Yosys through the flow at the slow corner (WC
libraries), with LVT as the primary flavour and SLVT allowed, an empty adder
map, ``-noabc`` for the coarse pass and the hierarchy kept. The netlist has
30,013 cells in 3,669.7 um2, with 2,612 flops.

::

    cells 30013 area 3669.7 slvt 8186 (27.3%) flops 2612
    AND2x2 2908
    INVx1 2615
    DFFHQNx1 2612
    XNOR2x2 2429

Every flop mapped to DFFHQNx1, since DFFHQx4 is kept out of the mapper. The
clock gates instantiated by the RTL (``ICGx1_ASAP7_75t_L``, 70 of them) are in
the netlist with their enable OR gates.

Register to register, the worst slack with ideal clocks and no wires is
+250 ps. The worst path overall starts at the ``rst`` port and runs through the
test-mode reset bypass to every register (-122 ps); run 002 deals with it.

Outline
-------

The scan swap adds 0.073 um2 to each flop, 190.4 um2 in all, so the placed
tile needs about 3,860 um2. At 58% this gives a core of 6,655 um2.

=====================  ================  ================
item                   first derivation  as built (run 005)
=====================  ================  ================
aspect target          2.2               2.1
core                   126.58 x 57.78    118.37 x 56.16
rows                   214               208
die                    128.30 x 58.86    120.10 x 57.24
=====================  ================  ================

The aspect was lowered to 2.1 so that a row of four tiles with narrow
channels fits a die within 10% of 1.3 (run 008). Not checked here: timing
with wires, which runs 004 and 005 cover.
