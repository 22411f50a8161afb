Flat timing across the hierarchy, trial
=======================================

``scripts/flat_timing.tcl`` times both levels in one ``sta`` session. It
reads the SS or FF libraries and the SRAM views, the final netlists of the
tile and the top from their sign-off output folders, links ``cva_top``, reads
the top's SPEF and the tile's SPEF once for each of the eight tile
instances (``read_spef -path``), and then the top SDC in the chosen mode with
the tree built. It prints the worst setup and hold slack over the whole
design and through the tile ports, and fails on a negative or an empty
result. ``make flat-timing`` runs it in func and shift mode at both corners
and fails if any run does. The tile's SPEF names hold slashes and use ``|``
as the divider, and it annotates every tile driver except the 142 dummy
clock loads.

The top has no sign-off output yet, because it was not routed (run 021).
The script was therefore tried on a stand-in for the top's folder, with the
netlist of ``4_cts.odb`` and its placement parasitics as the top's SPEF (the
same file at both corners), against the tile's sign-off output in
``build/signoff/tile-full``. ``make flat-timing`` itself stops, as it must::

    Error: flat_timing.tcl, 30 flat_timing: missing /work/main/build/signoff/top-full/layout/final.v

Results
-------

::

    flat_timing func slow setup -349.5 ps hold 13.0 ps, at the tile ports setup 8.9 ps hold 67.8 ps
    flat_timing func fast setup -103.7 ps hold 1.9 ps, at the tile ports setup 147.6 ps hold 7.7 ps
    flat_timing shift slow setup 7310.8 ps hold 33.8 ps, at the tile ports setup 7415.7 ps hold 88.0 ps
    flat_timing shift fast setup 7491.7 ps hold 9.3 ps, at the tile ports setup 7580.6 ps hold 9.8 ps

Both func runs fail on the top's own paths of run 020, the weight-bank write
data at SS (-349.5 ps, as in the top's own timing within 0.5 ps) and
``wgt_valid`` into the loader's clock gates at FF (-103.7 ps). Across the tile
ports the margins are positive: setup +8.9 ps at SS and hold +7.7 ps at FF.
Shift mode passes at both corners.

Bad inputs
----------

=====================================  ===============  ===============
input                                  tile ports,      tile ports,
                                       setup            hold
=====================================  ===============  ===============
as above, func at SS                   +8.9 ps          +67.8 ps
tile SPEF with R and C scaled by 5     -603.5 ps        -244.7 ps
as above, shift at SS                  +7,415.7 ps      +88.0 ps
shift period cut to 500 ps (scratch)   -1,091.1 ps      +88.0 ps
=====================================  ===============  ===============

Both bad inputs end with ``flat_timing: FAIL`` and exit 1. The scaled SPEF
slows the tile's own tree as well, which is why hold at the tile inputs fails
along with setup. The shorter period was set in a scratch copy of the SDC
beside a scratch copy of the script.

Not run: flat timing on the routed top, since there is none. The trial's top
parasitics are placement estimates, so its figures say nothing about
sign-off.
