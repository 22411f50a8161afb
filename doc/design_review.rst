==========================
Shebelle-CVA design review
==========================

Each row gives a case in which an earlier form of the design failed, the fix
that the design as built carries and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a strip boundary rows 2 and 3 of the next strip (512 cycles of vin)
       could only be written after the last window of the strip was built,
       while the builder led compute by one window. Compute idled 324 cycles or
       more a strip, 131 cycles a block at R = 6.
     - medium
     - Rows 0 and 1 of the next strip enter the free buffers during the last
       window row, a window-buffer pair holds four windows and a build starts
       as soon as its columns have arrived. The specification gives the
       boundary schedule.
     - workload, cycles_per_block over two strips
   * - R2
     - The fakeram_256x128 model of the kit ORs each write into the old word
       and fakeram7_64x256 is a stub, so the first window read X and a second
       weight load returned the OR of both sets.
     - medium
     - Behavioural models of both macros written for the project are used in
       simulation and named in the sign-off configuration.
     - weights, two sets in turn and R = 8 so that all six line buffers are
       rewritten
   * - R3
     - A write in the first hclk cycle after hresetn completed OKAY without
       effect, because a reset synchronizer still held the slave in reset.
     - high
     - hresetn is a synchronous reset of the hclk domain with the AHB input
       budget. rst_n keeps its synchronizer.
     - registers, reset_ahb, and reset_compute for vin, wgt and vout after
       rst_n
   * - R4
     - Without a pending state a STATUS read right after START showed idle, and
       a configuration write right after START could reach the running layer
       whole or in part.
     - high
     - START copies the configuration into a shadow and sets a pending bit,
       BUSY includes pending and a START while pending gets ERROR.
     - registers
   * - R5
     - A clock gate opened only by its enable did not clock its registers
       during the synchronous reset. FIFO pointers stayed X at power-up and
       stale words survived a reset in mid-traffic.
     - high
     - Clock gates also open while the reset of their domain is asserted, with
       scan_en on their test enable.
     - reset_compute, reset_both, four-state simulation after reset
   * - R6
     - With rst_n held, START completed OKAY with nothing running behind it,
       and an rst_n in mid-strip looked like a normal end to the hclk side.
     - medium
     - The reset state of each domain is synchronized into the other. START
       gets ERROR during the compute reset, and ABORTED is set in place of
       DONE.
     - reset_compute, reset_ahb
   * - R7
     - The tile reset lagged that of the top by two registers. After a
       minimum-length rst_n a stale share entered the freshly reset output
       stage as byte 0 and shifted all later words.
     - medium
     - The synchronized rst_n is stretched past its release, long enough to
       cover the reset lag and output latency of the tile.
     - reset_compute
   * - R8
     - The tile outline was drawn at its cell area (100 x 45 um for about 4,500
       um2), which left no room for 58% utilization.
     - high
     - The outline is the cell area divided by 0.58, derived again after trial
       synthesis.
     - floorplan check (scripts/check_floorplan.py)
   * - R9
     - With the corrected tile, a row of four 2.2:1 tiles and their channels
       needed about 510 um against a 490 um die at 46% and 1.3:1.
     - high
     - The die width is derived from the tile row, with channels as narrow as
       routing allows. Aspect ratios may move within 10% and utilizations
       within one point.
     - floorplan check (scripts/check_floorplan.py)
   * - R10
     - About 3,000 SRAM inputs need 50 ps of hold against about 30 ps of
       clock-to-output, up to five delay cells each if the SRAMs sat on a
       separate tree.
     - medium
     - SRAM clock pins join the register tree, each through a BUFx12 chain
       of its own tapped 50 ps ahead of the registers' median at SS, and hold
       repair may use HB delay cells. The first pass, with one buffer at each
       pin, took 6,393 hold buffers because the SRAM clocks arrived 60 to
       230 ps after the registers.
     - hold at FF after the top's clock tree (run 025: +10.0 ps into the SRAM
       inputs with 493 hold buffers); in the routed top's sign-off the worst
       SRAM input holds by +7.6 ps at FF (run 025) and by +10.8 ps after the
       ECO (run 026), whose 50 hold misses at FF lie on the weight input,
       line-buffer spare and broadcast registers; after run 029's ECO the
       worst of the 46 hold misses at FF are the weight input registers' paths
       from wgt_data; the released top (run 033) still clocked its SRAMs up
       to 80 ps after the registers that write them, because each chain's
       last buffer stood 52 to 68 um from the 25 fF clock pin (27 to 54 ps of
       wire at FF), and 2,700 of its 5,085 hold buffers guard SRAM inputs;
       with a buffer beside the pin, a trial to the global route inserts 861
       hold buffers there instead of 2,142 (run 037)
   * - R11
     - About 310 M6 tracks cross the keep-out against some 760 wires of
       broadcast, shares and weight writes.
     - low
     - The buses pass north and south of the keep-out, and the bank bands keep
       corridors of about 20 um free of macros on each side of its column.
     - global-route usage around the keep-out (run 025, ``make route-usage``:
       no signal on M2 to M4 inside it, M5 at 45% and M6 at 22% of their
       tracks across it, M6 at 32% in the 60 um window, no overflow), and the
       final top's keep-out (``make keepout-check``: no cell and no M1 to M4
       shape). In flat timing (run 025) hold at FF is +6.8 ps across the
       mirrored tiles' ports and -3.8 ps across an unmirrored tile's, still
       open
   * - R12
     - hresetn in the cycle in which clk captured the shadow cleared it under
       the capture, and a second START before the acknowledge rewrote it. A
       layer could start with a mixture of old and reset values, which RTL
       simulation does not show.
     - high
     - The shadow is excluded from hresetn and loaded only when no handshake is
       open. A START while a request is pending gets ERROR.
     - reset_sweep with hresetn at several offsets, registers
   * - R13
     - The IR analysis of the top loaded the mesh with the 58 mW of the SRAMs
       only, because a tile abstract carries no current. At 20 mW a tile and 17
       mW of top cells the mesh carries 235 mW, not 75 mW, and a reported 1.2%
       drop is about 3.8%.
     - high
     - The power of each tile from the sustained workload is applied at its M6
       supply pins in the analysis of the top, and the run fails when a tile
       has no value.
     - top IR run (run 025: sign-off adds each tile's own 21.6 mW and reads
       4.05% on VDD and 3.74% on VSS against 1.5%), and ``make ir-spread``
       on the same layout: with each tile's power at one node, as sign-off
       puts it, 3.93% on VDD; spread over the tile's M6 pins every 5.4 um,
       3.17% on VDD and 2.36% on VSS. The drop was highest at the north and
       south edges of the tile rows, where the M6 pins reached the nearest M8
       strap of their net (32 um pitch) over up to 28 um of M7. The grid of
       run 029 (M7 every 5.4 um, M8 every 10.8 um, M9 every 16 um, derived
       in the specification's Power section) reads 1.21% on VDD and 1.19% on
       VSS in sign-off
   * - R14
     - rst_n after clk had acknowledged a START, but before hclk dropped the
       request, left the request high. After the reset clk started the layer
       again and took mid-strip vin words as row 0.
     - high
     - A compute reset cancels the request and the pending bit in hclk, the
       stretch covers that round trip and clk accepts a request only after it
       has seen the request low.
     - reset_sweep
   * - R15
     - The memory table gave a window-buffer pair one window (16 of 64 words)
       while the strip boundary needs four. With one window a pair compute
       idles 192 cycles a strip, about 130 cycles a block at R = 6.
     - medium
     - A pair holds four windows and uses all 64 words, and the pairs may swap
       before the fill pair is full, under the swap rule of the
       specification.
     - workload, cycles_per_block over two strips
   * - R16
     - A refusal of START is known only from cfg_hwdata. A zero-wait refusal
       needs a combinational path from cfg_hwdata to cfg_hreadyout, which
       cannot meet the 1.25 ns input and 1.25 ns output budgets in a 2.5 ns
       hclk cycle.
     - high
     - Every write to CTRL takes one wait state, in which the slave registers
       cfg_hwdata, and the refusal is decided from the registered value.
     - registers
   * - R17
     - A START written in the first hclk cycles after hresetn, while a layer
       still ran, was accepted because the status synchronizers had restarted
       at 0. It queued behind the running layer, and the DONE of the first
       layer was lost.
     - high
     - The wait state of R16 puts the decision of a CTRL write in the third
       hclk cycle after hresetn at the earliest, when the synchronizers have
       settled, so START and LOAD see the running operation and get ERROR.
     - reset_ahb, registers
   * - R18
     - The weight input registers were clocked behind the loader's input
       clock gate, which the tree builder balanced through six buffers. At
       SS they were clocked 81 ps from the mean of the port registers,
       against the port skew limit of 44 ps, and at FF 30 of the 50 hold
       misses of run 026 were their paths from ``wgt_data``.
     - medium
     - The input data registers load every cycle on the ungated clock, on
       the same leaf level as the other port registers. Only a word taken
       with ``input_valid`` reaches the banks, so the loaded weights are
       unchanged. The gate's power saving while no weights stream was small
       (64 registers).
     - weights, workload; sign-off ``clocks`` (port skew) and hold at FF
   * - R19
     - The integration SDCs of release 1.0 counted each port budget from a
       register that the view session picked near the mean clock arrival at
       each corner alone, with no driver on the clock pins, while sign-off
       counts it from the register that the sign-off SDC picks. The macro's
       sign-off and an SoC run with the hand-off read different margins at
       the same pin.
     - medium
     - The hand-off reads the final top with the sign-off SDC, one corner a
       session as sign-off does, to find the same register
       (``scripts/handoff_reference.tcl``), and moves each port delay by
       that register's arrival from the clock pin. The clock pins get the
       views' 40 ps of slew instead of the data inputs' driver, whose delay
       that arrival leaves out (specification, Port budgets).
     - ``make handoff-compare`` over every port group in func and shift at
       SS, TT and FF, flat and with the views (runs 042 and 044); run 044's
       reference registers are those of the top's sign-off
   * - R20
     - With the fast corner's integration SDC of release 1.0, hold from
       ``wgt_data[6]`` into ``u_loader/input_data[6]`` read -4.1 ps flat and
       -8.1 ps with the fast view, where the macro's sign-off read +3.3 ps,
       so an SoC run with the delivered files would open with a violation at
       the macro's pins.
     - high
     - The reference of R19. Release 1.2 reads hold from ``wgt_data`` at FF
       at +10.3 ps flat and +9.5 ps with the fast view.
     - ``make handoff-compare``, which fails on any port below zero (runs
       042 and 044)
   * - R21
     - The macro's timing views carried no OCV on their delay arcs, because
       ``write_timing_model`` leaves the derates out and only the check arcs
       were timed again with them. Hold at the outputs read 8.5 to 12.1 ps
       kinder with the fast view than flat at FF (``cfg_hrdata`` most), and
       the notes sent the SoC to the netlist for ``cfg_hrdata``.
     - medium
     - Each output's clock-to-output table is scaled by the cell derate and
       moved to the derated path at no load, late on the slow and typical
       views' latest paths and early on the fast view's earliest
       (``scripts/handoff_delays.py``). The tile's views, which the top's
       flow reads, keep the old form, and the top of run 043 was built
       with them.
     - ``make handoff-compare``, hold to every output at FF no kinder with
       the view (runs 042 and 044)
   * - R22
     - Each input check of the macro's views was one value, setup timed at
       the 170 ps that the view allows and hold at 10 ps. Once the
       reference of R19 was corrected, setup from ``wgt_valid`` and
       ``wgt_data`` at SS read -16.6 and -20.2 ps with the slow view on
       run 039's top, where flat timing read +7.2 and +16.3 ps, and hold at
       FF read up to 8.9 ps kinder with the fast view on the AHB inputs.
     - high
     - Setup is a table of the slew at the pin from 5 to 170 ps, and hold
       one value timed at 1 ps. The remaining hold kindness, at most
       5.8 ps on the AHB inputs in run 044, comes from the long input wires behind
       those pins, whose delay the view times from an ideal ramp where
       flat timing puts more of it in the port's driver.
     - ``make handoff-compare`` (runs 042 and 044), which lists each group
       that still reads kinder with its size
   * - R23
     - STATUS read BUSY and COMPUTE_RESET straight from the synchronizers,
       while DONE and ABORTED were set from them one hclk edge later. At the
       end of every load and layer one read returned 0x0, neither running
       nor ended, and a compute reset read 0x8 for one cycle before 0xC.
     - high
     - BUSY and COMPUTE_RESET are read from registers loaded on the edge that
       sets DONE and ABORTED. START and LOAD are still refused from the
       synchronizers directly.
     - status_poll at the func periods and at 10 ns, and the end of every
       operation in the other runs, where BUSY must not fall before DONE.
       The top was laid out again with it in run 043 and signed off at
       both levels in run 044
