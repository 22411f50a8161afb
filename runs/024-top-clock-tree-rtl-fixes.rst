Top clock tree with the loader and counter fixes
================================================

The top was run again from synthesis to global route with the RTL of commit
cffc2bb, in which ``wgt_valid`` no longer reaches a clock-gate enable and the
output counters follow the registered handshake. The run used its own work
folder (``build/cva_top_b``) on 7 threads, with the routed tile's views of
run 023.

Both paths of run 020 are gone. Repair after the tree ended with::

    final |  23 | 2878 | 111 | 0 | 252 | +0.0% | -88.154 | -15279.9 | -14407.0 | 464 | u_builder/g_slice\[2\].slice_register\[79\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 5428 endpoints with hold violations.
    final | 626 | 9 | 0 | +0.7% | -103.965 | -5695.694 | u_banks/g_bank[0].u_sram/u_macro/wd_in[5]

=====================================  ==============  ==============
after the tree and repair              run 020         run 024
=====================================  ==============  ==============
worst setup (SS, repair's figure)      -349.9 ps       -88.2 ps
worst path                             bank write      line-buffer read
                                       data            into the slice
                                                       register
worst hold (FF, repair's figure)       +0.0 ps         -104.0 ps
hold buffers inserted                  6,393           9
=====================================  ==============  ==============

Setup now ends on the path that the window builder's review flagged: the
line-buffer macro's read data through the six-way plane select and the
disparity select into the slice register. Hold repair inserted only nine
buffers this time and left the SRAM write inputs 104 ps short at FF, where
run 020 took 6,393 buffers on the same hooks. The cause was not found in
this session. The flow's own report of the tree stage gives a worst slack of
-662 ps, against the repair's -88 ps, so the two reports do not read the
same constraints; that also needs looking into before the next run.

Global routing was started and not judged. Detailed routing, GDS and the
top's whole sign-off run were not reached.
