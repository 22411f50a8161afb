================================
Shebelle-CVA integration notes
================================

Shebelle-CVA is delivered as one hard macro, ``cva_top``, with the eight tiles
placed and routed inside it. The SoC carries two instances. Each instance is
self-contained, with separate streams, register slave, resets and power mesh,
and the two share no state. Port timing, the register map and the stream
formats are specified in the Shebelle-CVA interface document.


Hand-off views
==============

The Makefile of the repository builds the views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of the macro with the tiles and SRAM macros merged
   * - LEF
     - Abstract with pins, obstructions by layer and the keep-out opening
   * - Liberty, SS
     - Timing model at the slow corner, used for setup
   * - Liberty, FF
     - Timing model at the fast corner, used for hold
   * - netlist
     - Verilog gate-level netlist, tiles as instances of ``cva_tile``
   * - SPEF
     - Extracted parasitics of the top and the tiles
   * - SDC
     - Constraints of the macro for the func and shift modes
   * - sign-off summary
     - Results of the sign-off run at both levels

Timing inside the macro that involves an SRAM rests on typical-only SRAM models
and is an estimate.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - west
     - vin_valid, vin_data, vin_ready, wgt_valid, wgt_data, wgt_ready
   * - east
     - vout_valid, vout_data, vout_ready
   * - north
     - hclk, hresetn, cfg_*
   * - south
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out

The vin source is the cost-volume builder on the west side and the vout sink is
the disparity regression on the east side. The weight DMA sits across the die,
hence the larger budget of the wgt ports.


Clocks and resets
=================

clk and hclk are asynchronous, and no phase relation between them is assumed.
Their periods in the func and shift modes are given in the Clocks section of
the Shebelle-CVA specification. scan_en and test_mode are held at 0 in func
mode and at 1 in shift mode.

rst_n is asynchronous and may come from any domain. The macro synchronizes and
stretches it. hresetn is the AHB reset, released on an hclk edge, and is timed
as an AHB input. The resets are independent, and either may be asserted while
the other domain keeps running. Their effects and minimum lengths are given in
the Resets section of the specification.


Power
=====

The macro has one supply, VDD and VSS, for logic and SRAMs. The mesh is on M8
and M9 and is the only supply connection. The IR analysis of the macro assumes
that the SoC feeds each rail at M9 on a 50 um grid. A coarser feed raises the
drop and requires the analysis to be run again.

The IR budget in the Power section of the specification covers the drop from
the M9 feed points down to the cells. The drop in the SoC grid and bumps above
the feed points is outside it. Each instance is analysed alone.


Keep-out
========

Each instance has the keep-out placed as the Floorplan and clocking section of
the specification gives. It holds no cells and no routing on M1 to M4, and the
LEF shows no obstruction there on those layers. It is reserved for the SoC's
thermal sensor and process monitor, placed over the hottest area of the macro,
one set for each instance. M5 to M9 above the keep-out may carry signals and
the power mesh of the macro. Connections to the sensor and monitor must be
agreed before the top level of the macro is routed, since the routing of the
macro covers the rest of the die.
