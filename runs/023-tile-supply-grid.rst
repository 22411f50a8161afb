Tile supply grid and sign-off
=============================

The routed tile of run 019 missed the static drop limit of 0.5% on both
supplies. The worst points were at the large clock buffers of the ``bc_clk``
tree and among the hold buffers at the east edge, where the M1 and M2 rails
reach the M5 straps only every 5.4 um and the last strap stands 4.7 um from
the core edge.

The M5 straps now run at half the M6 pitch (2.7 um), with the same width and
spacing. M6, its offsets and the supply pins are unchanged, so a mirrored
copy still meets the top's straps as before. The tile was then built again
from the floorplan. The tree, the repairs and the routing came out nearly as
in run 019 (4,859 and 40 hold buffers), and detailed routing reached 0
violations in six iterations (25 minutes).

The whole sign-off run on the new layout, with ``--record``, passes::

    PASS  ir           2 of 2 items passed, 774 s
            drop/VDD: 0.23357 % (at most 0.5), 1.63 mV at clkbuf_leaf_1_bc_clk (35.046, 52.65)
            drop/VSS: 0.224 % (at most 0.5), 1.57 mV at clkbuf_leaf_5_bc_clk (34.506, 55.08)
    SIGNOFF PASS cva_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==============  ==============
routed tile                run 019         run 023
=========================  ==============  ==============
M5 strap pitch             5.4 um          2.7 um
static drop, VDD           0.512%          0.234%
static drop, VSS           0.538%          0.224%
setup WNS at SS            +9.0 ps         +14.2 ps
hold WNS at FF             +16.4 ps        +15.8 ps
global-route overflow      0               0
router violations          0               0
cell area                  4,301 um2       4,301 um2
cells (with 836 taps)      35,541          35,538
power (func workload)      21.58 mW        21.60 mW
sign-off verdict           FAIL (ir)       PASS
=========================  ==============  ==============

Slack is sign-off's, on extracted parasitics in func mode. The drc check
also counts markers in the rules that stock blocks break, and these rose
from 10,585 to 17,362 with the denser straps; they are not judged.

Figures for the top
-------------------

The tile's clock, from the ``clk`` pin to the register clock pins, with the
extracted parasitics of this run:

=====================================  ==========  ==========
figure                                 SS          FF
=====================================  ==========  ==========
mean insertion delay                   218.5 ps    133.0 ps
earliest to latest register (rise)     168 to 261  102 to 156
skew between registers (rise)          93.1 ps     54.1 ps
hold slack into the input ports        +48.8 ps    +19.6 ps
=====================================  ==========  ==========

The input hold slack is taken with the SDC's minimum input delay of 0 at the
mean clock arrival. The views in ``build/cva_tile/views`` come from this
database and its SPEF, read at each corner in a session of its own
(``make tile-views``). Their clock-tree arcs give 159 to 228 ps at SS and
99 to 140 ps at FF.

Sign-off's own clock figures are a latency of 218.5 ps, a register skew of
55 ps, a port-register skew of 34 ps and a clock-pin slew of 44.9 ps.

The earliest and the latest gated branches still lie about 95 ps apart at
SS, which costs the hold buffers on the scan paths. Neither the flow's
level balancing nor smaller clusters narrowed it, and a tree built by hand
for the gated branches was not tried.
