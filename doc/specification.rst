==========================
Shebelle-CVA specification
==========================

Shebelle-CVA applies one 3x3x3 convolution layer to a 16-channel INT8 cost
volume with the Winograd F(2x2x2, 3x3x3) algorithm. It is an ASAP7 hard macro
built from a top level (``cva_top``) and eight identical hardened tiles
(``cva_tile``). The top keeps a rolling set of input planes, builds 4x4x4
windows and broadcasts one window channel a cycle to the tiles. Each tile owns
8 of the 64 Winograd positions. It transforms them, multiplies them by INT8
Winograd-domain weights from a dedicated bank and accumulates over the input
channels. The top adds the eight partial results, applies bias, a rounding
shift, optional ReLU and saturation, and streams out INT8 voxels. One 2x2x2
output block in all 16 output channels is produced per 128 clk cycles.

Ports, registers and stream formats are given in the Shebelle-CVA interface
document.


Function
========

Strip format
------------

A layer consists of STRIPS strips, with STRIPS from 1 to 255. A strip is 16
columns (x) by 16 disparities (d) by R rows (y) in 16 input channels, with R
even and 6 <= R <= 254. The strip arrives plane by plane in y, a plane being
all columns, disparities and channels of one row. Strips follow each other in
the input stream without a gap.

Only the valid convolution is computed. A strip gives 14 x 14 x (R - 2) output
voxels in each of 16 output channels, one 2x2x2 block for each 4x4x4 input
window at stride 2. The windows of a strip are visited with y0 = 0, 2, ..., R -
4 as the outer loop, x0 = 0, 2, ..., 12 in the middle and d0 = 0, 2, ..., 12 as
the inner loop. A window row therefore has 49 windows and a strip has 49 (R -
2) / 2.

Arithmetic
----------

Inside a window, voxel n = 16a + 4b + e with a = y - y0, b = x - x0 and e = d -
d0. Winograd position m = 16i + 4j + k, where i, j and k run along y, x and d.
The F(2,3) matrices are::

   BT = [[1, 0, -1, 0], [0, 1, 1, 0], [0, -1, 1, 0], [0, 1, 0, -1]]
   AT = [[1, 1, 1, 0], [0, 1, -1, -1]]

For input channel c and output channel o the engine computes::

   V_c[i,j,k] = sum over a,b,e of BT[i][a] * BT[j][b] * BT[k][e] * win_c[a,b,e]
   M_o[m]     = sum over c of U[o][c][m] * V_c[m]
   Y_o[u,v,w] = sum over i,j,k of AT[u][i] * AT[v][j] * AT[w][k] * M_o[i,j,k]
   out        = sat8(relu(rhu(Y_o[u,v,w] + bias_o, SHIFT)))

Here u, v and w are the output offsets along y, x and d, and U holds the INT8
Winograd-domain weights supplied by software. bias_o is a signed 16-bit value
and SHIFT is 0 to 31. The rounding shift is rhu(z, 0) = z and rhu(z, s) =
floor((z + 2^(s-1)) / 2^s) for s >= 1, which rounds half up for negative values
as well. With RELU = 1 a negative value is replaced by 0. sat8 clamps to -128
to 127. The arithmetic is exact at all stages, with the widths below.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Range
     - Signed width (bits)
   * - input voxel, weight
     - -128 to 127
     - 8
   * - transformed voxel V
     - -1024 to 1020
     - 11
   * - product
     - magnitude at most 2^17
     - 19
   * - accumulator over 16 input channels
     - magnitude at most 2^21
     - 23
   * - tile share over 8 positions
     - magnitude at most 2^24
     - 26
   * - Y, sum of eight shares
     - magnitude below 2^26
     - 27
   * - Y plus bias
     -
     - 28
   * - rounding add
     -
     - 33

Distribution over the tiles
---------------------------

Tile t has tile_index = t, with p = t[2], q = t[1] and r = t[0]. It owns the
positions (i, j, k) with i in {2p, 2p+1}, j in {2q, 2q+1} and k in {2r, 2r+1}.
Its local position index is l = 4 li + 2 lj + lk, where i = 2p + li, j = 2q +
lj and k = 2r + lk. Along each axis the lower half of the positions uses BT
rows 0 and 1 (d0 - d2, d1 + d2) and the upper half rows 2 and 3 (d2 - d1, d1 -
d3). The matching bit of tile_index selects the rows, so one netlist serves all
eight tiles.

A tile computes COLUMNS = 2 output channels at a time, channels 2g and 2g + 1
of output group g (g = 0 to 7). The parameter keeps its default in the top. MAC
unit (l, col) multiplies V_c at local position l by byte 8 col + l of the
weight word of the tile, so that one 128-bit bank word feeds all 16 units.
After the 16 input channels of a group the tile forms 16 shares, numbered s = 8
col + v with v = 4u + 2vv + w::

   share_t[s] = sum over the tile's 8 positions of
                AT[u][i] * AT[vv][j] * AT[w][k] * acc[l][col]

The top adds share_0[s] to share_7[s] to obtain Y_o[u, vv, w] for o = 2g + (s
>> 3). A group takes 16 cycles, one input channel a cycle, and the eight groups
of a window take 128 cycles, which sets the throughput. Three columns would
need a 192-bit weight word each cycle, more than one 256x128 bank can supply.


Units
=====

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers. ``cva_clock_gate`` wraps ICGx1_ASAP7_75t_L with the enable ORed with
the reset of the domain on ENA and scan_en on SE, so that gated registers are
clocked while their synchronous reset is asserted. Wide register banks with a
common enable are gated, and single-bit control flops are not. The
loader's weight input registers are the exception: behind a gate they were
clocked later than the other port registers of the top, beyond the port skew
limit, so they load every cycle on the ungated clock (review row R18).

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Level
     - Module
     - Function
   * - top
     - cva_ahb_regs
     - AHB-Lite slave on hclk with the configuration and status registers and
       the interrupt
   * - top
     - cva_cdc
     - Shadow configuration, request and acknowledge handshake, pending bit,
       return of busy and reset state to hclk, DONE and ABORTED decision
   * - top
     - cva_reset_ctrl
     - Synchronizes and stretches rst_n into the compute reset rst_c and the
       registered tile reset
   * - top
     - cva_weight_loader
     - Packs two wgt words into one 128-bit bank word and writes the banks
       during a LOAD
   * - top
     - cva_weight_banks
     - Eight weight banks, bank t driving wt_data of tile t
   * - top
     - cva_line_buffer
     - Six plane buffers written from vin, with the plane ring and its release
       rule
   * - top
     - cva_window_builder
     - Reads four words of one channel from four planes, selects four
       disparities and writes one 512-bit window channel
   * - top
     - cva_window_buffer
     - Two pairs of 64x256 macros, one read by compute while the builder fills
       the other
   * - top
     - cva_sequencer
     - Issues groups, holds the output credits and launches the window-buffer
       and weight-bank read addresses
   * - top
     - cva_broadcast
     - Registered fan-out of the window channel and its flags, one copy for
       tiles 0, 1, 4 and 5 and one for tiles 2, 3, 6 and 7
   * - top
     - cva_share_adder
     - Registers the eight shares on arrival and adds them in a two-stage tree
   * - top
     - cva_output_stage
     - Bias, rounding shift, ReLU, saturation, byte packing, output FIFO and
       the vout stream
   * - top
     - cva_sram_256x128, cva_sram_64x256
     - SRAM wrappers, macro instance u_macro
   * - both
     - cva_clock_gate, cva_sync
     - Clock-gate wrapper and two-flop synchronizer
   * - tile
     - cva_tile
     - Port registers on all inputs and outputs, internal reset
   * - tile
     - cva_input_transform
     - The 8 owned positions from the 64 window voxels, in two stages
   * - tile
     - cva_mac
     - 11 x 8 multiply in two stages and a 23-bit accumulate, 16 instances
   * - tile
     - cva_share_unit
     - Copies the 16 accumulators at the last channel of a group and sends one
       share a cycle


Pipeline
========

The table counts clk edges from the sequencer launching the window-buffer
address of one channel (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Stage
     - Place
   * - 0
     - sequencer launches the window-buffer address of channel c, group g
     - spine centre
   * - 1
     - window-buffer pair samples the address
     - spine centre
   * - 2
     - window data register
     - beside the keep-out
   * - 3
     - broadcast register, one copy for each half of the spine
     - west and east halves
   * - 4
     - tile bc port register, and the sequencer launches the weight-bank
       address 128 WSET + 16g + c
     - tile, spine
   * - 5
     - input transform, first stage, and the weight banks sample the address
     - tile, spine
   * - 6
     - input transform, second stage, and the tile wt port register
     - tile
   * - 7, 8
     - multiply
     - tile
   * - 9
     - accumulate, a single-cycle loop of 23 bits
     - tile

The requirement allows at most 10 edges from a window-buffer read to the
accumulators. The read is sampled at edge 1 and accumulated at edge 9, so one
edge is spare. It is kept for the floorplan and not used by the RTL. The bank
output drives wt_data of its tile without a register at the top.

bc_first and bc_last travel with bc_valid. On the first channel of a group a
MAC unit loads the product, and on later channels it adds it. At the last
channel the final sum is copied into the share register, so the next group
accumulates without a bubble. The tiles have no stall input and each stage is
qualified by the valid that travels with its data. All tiles see the same
broadcast and advance in step.

After the accumulate the results pass through the share unit and the tile ps
port register, the input register and adder tree of ``cva_share_adder``, the
arithmetic stages and FIFO of ``cva_output_stage`` and the vout register.


Flow control and output credits
===============================

The sequencer issues a group, 16 consecutive channels, only when a whole window
is in the read pair of the window buffer and an output credit is free. There
are 8 credits and the output FIFO holds 8 words of 128 bits. A credit is taken
at the first channel of a group and returned when the word of that group leaves
on vout. Because the credits equal the FIFO depth, the FIFO can hold all words
in flight, and the tiles finish each group that has been issued. Output
back-pressure stops issue at the next group boundary without a free credit.

The depth follows from the time a credit is held with vout always ready. Let
cycle t begin with edge 0 of the pipeline table for the first channel of a
group. The same edge takes the credit. The latencies are those of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - t
     - First channel issued, credit taken and window-buffer address launched
   * - t + 15
     - Last channel issued
   * - t + 18
     - bc_last at the tile ports, after edges 1 to 3 at the top
   * - t + 27
     - First share (s = 0) on ps_valid
   * - t + 42
     - Last share (s = 15)
   * - t + 45
     - Last sum_valid from ``cva_share_adder``, three cycles after the share
   * - t + 50
     - vout_valid with the FIFO empty, the word having been written into the
       FIFO four edges after the 16th sum
   * - t + 51
     - credit_return, registered one cycle after the word leaves

A credit is therefore held for 51 cycles. Groups are issued 16 cycles apart,
so at most four groups are in flight at full rate. Eight credits sustain full
rate while a credit is held for up to 128 cycles, which leaves 77 cycles of
slack for back-pressure on vout. Eight words are also one window of output.


Window buffer
=============

The window buffer has two pairs of 64x256 macros. A pair holds four windows at
address 16 slot + c, with voxels 0 to 31 of a channel in the low macro and
voxels 32 to 63 in the high macro. Compute reads one pair (the read pair) while
the builder fills the other (the fill pair). A pair that is being read takes no
writes.

The pairs swap when compute has used up the read pair and either the fill
pair holds two or more whole windows, or it holds one and the builder cannot
start or continue a window (it waits for planes, or the last window of the
layer is built). A window that the builder was writing into the fill pair at
that moment is abandoned and rebuilt from its start in the new fill pair. A
partly filled pair may therefore be read.

The builder visits windows in the order of the Strip format section. Window
(y0, x0, d0) of a strip whose planes are P to P + 3 can be built once planes P
to P + 2 are complete and plane P + 3 has been written up to word 16 (x0 + 3) +
15. For each channel the builder reads words x0 to x0 + 3 of that channel from
the four buffers in parallel, so the reads of a window take 64 cycles. With
one wait cycle and two cycles for the last write, a window build takes 67
cycles against 128 for compute. When the fill pair is its only limit, the
builder fills it with four windows and then waits for the swap.

A swap after a single window would not let the builder get ahead. Two builds
take 134 cycles and compute uses a window in 128, so the builder would settle
one window ahead, each swap would abandon a nearly finished window and a strip
boundary would leave compute idle for about 200 cycles. With the rule above
the swaps settle at two to four windows, and compute waits only before the
first window of a layer.

Plane p of the layer, counted over all strips, is written into line buffer p
mod 6 at address 16x + c. Plane q may be written once plane q - 6 has been
released, which happens when the builder has built the last window that reads
it. vin_ready is held low while no buffer is free. Each line-buffer macro has
one port, and a builder read wins it over a vin write. A write into a buffer
that the builder is reading therefore waits in a two-word queue behind the
registered vin_ready, and vin_ready drops while the queue is full.


Strip boundary
==============

A strip boundary costs no compute cycle when vin is always valid. During the
last window row of a strip the builder reads planes R - 4 to R - 1. The other
two buffers are released when the second-last window row is built, and rows 0
and 1 of the next strip are written into them during the last window row,
which lasts 49 x 128 cycles. The buffers of planes R - 4 to R - 1 are released
together when the last window of the strip is built, and rows 2 and 3 of the
next strip go into those of planes R - 4 and R - 3.

Let cycle 0 be the cycle in which the builder completes the last window of the
strip. The next strip then proceeds as follows, with a build taking 67 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - The last window of the strip is built and four buffers are released.
   * - 1
     - vin accepts the first word of row 2, one cycle later because vin_ready
       is registered.
   * - 256
     - Row 2 is complete.
   * - 320
     - Row 3 has columns 0 to 3 (64 words).
   * - 322
     - The builder starts the first window of the next strip, after the
       write queue and the column count.
   * - 389
     - The first window of the next strip is in the fill pair.
   * - 456
     - The second window is in the fill pair.

In the last window row the builder waits for nothing but the fill pair, so
each swap in that row finds four windows in it. If the last window of the
strip is the k-th built into the fill pair after a swap (k = 1 to 4), that
swap took place at cycle -67k. Compute uses up the read pair at cycle 512 -
67k and then swaps at once, because the fill pair holds at least two windows.
The builder may still be busy with a window at the following swap, so that
swap is certain only once the fill pair holds two whole windows. The margin is
the time from that point to the end of the work held by compute.

.. list-table::
   :header-rows: 1
   :widths: 6 14 36 14 16 14

   * - k
     - Read pair used up
     - Swap
     - Compute busy until
     - Two windows in the fill pair
     - Margin
   * - 4
     - 244
     - four windows, builder waiting for planes
     - 756
     - 456
     - 300
   * - 3
     - 311
     - three windows, builder waiting for planes
     - 695
     - 456
     - 239
   * - 2
     - 378
     - two windows, first window of the next strip abandoned and restarted
       at 379
     - 634
     - 513
     - 121
   * - 1
     - 445
     - two windows (the last of the strip and the first of the next), second
       window of the next strip abandoned and restarted at 446
     - 701
     - 580
     - 121

The margin is at least 121 cycles, so compute does not wait at the boundary.
Each later x0 of the first window row needs two more columns of row 3. Builder
reads block the writes into that buffer, so these columns are written while
the builder waits for the fill pair, and a build may wait a few cycles for
them. The lead of the builder absorbs these waits. The workload run, two
strips of R = 6 back to back with vin always valid and vout always ready,
measures cycles_per_block = 128.00.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 17 9 12 14 34

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Contents
   * - line buffer
     - fakeram_256x128
     - 6
     - 256 x 128
     - 16.72 x 84
     - One plane, word 16x + c, byte d of the word holds disparity d
   * - window buffer
     - fakeram7_64x256
     - 4, as 2 pairs
     - 64 x 256
     - 33.25 x 46.8
     - Four windows a pair, all 64 words used, word 16 slot + c, low macro
       voxels 0 to 31
   * - weight bank
     - fakeram_256x128
     - 8, one per tile
     - 256 x 128
     - 16.72 x 84
     - Two sets, word 128 set + 16g + c

The 18 macros cover 25,900 um2. All are single-port, synchronous and clocked by
clk, with one access a cycle. A write with ce_in and we_in replaces the word
and leaves rd_out unchanged. A read with ce_in alone updates rd_out after the
edge, and rd_out holds while ce_in is 0. No initial contents are relied on.
The weight banks keep their contents through either reset, so a layer after a
reset can use the weights loaded before it, except the set that a load dropped
by a compute reset was writing.

The simulation models in the kit cannot be used, because fakeram_256x128 ORs
each write into the old word and fakeram7_64x256 is an empty stub. Simulation
and sign-off use the models written for the project, tb/sram/fakeram_256x128.sv
and tb/sram/fakeram7_64x256.sv. The Liberty of both macros is typical-only,
with 218 ps from clock to output and 50 ps of setup and hold at all corners. It
is derated by 10% in sign-off, and timing figures that rest on it are
estimates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - clk
     - 888.89 ps (1.125 GHz)
     - 10 ns
     - tiles, SRAMs, vin, wgt, vout and the top-level datapath
   * - hclk
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite registers and the hclk side of the crossing

The clocks are asynchronous. Only configuration, status and reset state cross
between them, through ``cva_sync`` and the handshake of ``cva_cdc``. Crossing
paths are constrained by a maximum delay of one clk period without a hold
check. Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5%
OCV on cells and nets. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF.

The outcomes and latencies of the interface document hold in func mode with
clk at least twice as fast as hclk, which leaves room for a late synchronizer
edge (2.8 times at the rated periods). With clk much slower, a request taken
just before hresetn can be overtaken by the next one. hclk must not stop while
a request is pending or an operation runs, because DONE is set from hclk.


Resets
======

Both resets are active low. All registers reset synchronously, because no ASAP7
scan flop has an asynchronous reset. Clock gates open while the reset of their
domain is asserted.

Compute reset
-------------

rst_n is asynchronous. It is synchronized into clk by two flops and then
stretched. The compute reset rst_c is asserted from the first clk edge that
sees the synchronized rst_n low until the stretch given under Minimum lengths
has passed after it is seen high. rst_c resets all clk registers of the top
and, through one register, drives the rst port of the tiles. vin_ready,
wgt_ready and vout_valid fall at the first clk edge that samples rst_c high, so
a transfer can still complete at the edge at which rst_c first resets the
engine (its word belongs to the dropped operation). They stay 0 and the output
FIFO stays empty while rst_c is asserted.

A reset of clk alone drops a pending or running operation and sets ABORTED.
COMPUTE_RESET reads 1 while hclk sees the reset, and START and LOAD get an
ERROR response in that time. The hclk side cancels the request and the pending
bit when it sees the reset. After rst_c the clk side accepts no request until
it has seen the request low, so an operation written before the reset cannot
restart. The engine stays idle until the next START or LOAD.

Register reset
--------------

hresetn is a synchronous reset of the hclk domain and is timed like the other
AHB inputs. It resets all hclk registers except the shadow configuration. A
reset of hclk alone returns the registers to their reset values, clears DONE
and ABORTED, drops cfg_irq and drops the request. A layer or load that the clk
side has already accepted runs to its end, STATUS.BUSY shows it after the
reset, and DONE is set when it ends. If it ends while hresetn is asserted, no
DONE is set and STATUS reads 0 after the release. The shadow keeps its contents, so the clk
side captures either the whole old or the whole new configuration. The outcome
at each step of a transfer between the clocks is given in the Shebelle-CVA
interface document.

Both resets
-----------

When both resets are asserted, both domains return to their reset state and any
operation is dropped. After both have ended the engine is idle and the
registers hold their reset values. At power-up the clk side is undefined until
the compute reset has acted, so hresetn must end no earlier than 5 clk cycles
after rst_n falls, or STATUS may show DONE or ABORTED from that state. ABORTED is set only when the hclk side,
after its reset had ended, saw the compute reset while BUSY was 1.

Test mode
---------

With test_mode = 1 the synchronizer and stretcher are bypassed and rst_c equals
the inverse of rst_n. The internal reset of the tile then comes from its rst
port directly. Both resets are thus controlled from the pins in shift mode.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Minimum length
     - Reason
   * - rst_n
     - 3 clk cycles low
     - The synchronizer samples the low level on at least two edges.
   * - rst_c after the synchronized rst_n is seen high
     - 32 clk edges
     - Covers the paths in the next table.
   * - hresetn
     - 1 hclk cycle
     - Sampled on one hclk edge with the AHB input budget.

The stretch must outlast the reset lag and output latency of the tile, to avoid
a stale share entering a freshly reset output stage. It must also outlast the
handshake round trip to hclk.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Path after the first edge of rst_c
     - clk cycles
   * - tile reset lag (tile reset register, tile rst port register)
     - 2
   * - tile output latency (cleared ps port register, share adder input
       register)
     - 2
   * - compute-reset state into hclk (two synchronizer flops and the edge that
       clears the request, three hclk periods or 7.5 ns)
     - 9
   * - request low into clk (two synchronizer flops and the edge that re-arms)
     - 3
   * - handshake round trip
     - 12

The stretch of 32 clk cycles is 28.4 ns, more than three hclk periods, so hclk
always sees the reset state and cancels the request while rst_c is still
asserted. It covers the round trip with 20 cycles to spare and the tile paths
with 28.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - normal operation at the clock periods above
   * - shift
     - 1
     - 1
     - scan shift with both clocks at 10 ns and resets from the pins


Constraints
===========

Each level has one SDC, ``constraints/cva_top.sdc`` and
``constraints/cva_tile.sdc``, read in the mode that SIGNOFF_MODE names. func
and shift are the modes of the table above and the only ones that sign-off
times. flow, the default, serves the implementation. It leaves scan_en and
test_mode free, so that repair sees the scan and reset-bypass paths, and gives
the paths from them what the shift period allows.

Port budgets
------------

A port budget (interface document, Ports) counts from the clock arrival at
the register nearest the mean arrival of the port's clock over all its
registers, measured at each corner alone. The SDCs take that register as
the reference pin of every port delay of the clock, at its late arrival for
max delays and its early arrival for min delays, so a budget moves with the
tree and not with one branch. Once the tree is built the register is picked
again on the extracted layout, one corner a session, as sign-off picks it.

A timing view has no registers, only its clock pin, so the integration SDCs
of the hand-off count the same budgets from the same register: each port
delay is moved by that register's arrival from the clock pin at the corner,
added to input delays and subtracted from output delays, and the clock pins
get the views' 40 ps of slew instead of the data inputs' driver. An SoC run
with the hand-off then reads the margin that the macro's sign-off reads at
each pin, within the views' own error, provided that the SoC clocks its
registers on the macro's ports at the macro's clock pin arrival plus that
register's arrival. The arrivals and registers of each corner are given in
the integration notes.

Exceptions
----------

The tables list every exception of the two SDCs with the endpoints it covers
in each mode. A cell gives two counts. The first is the number of endpoints
reached by a path that the exception matches, found with its own -from and
-to. The second is the number of endpoints whose worst setup or hold slack
moves when that exception alone is removed. A case analysis has no -from or
-to and has only the second count. The counts were made with OpenROAD at SS on
the final databases with their extracted parasitics (the top of run 026 with
the tile's slow view, and the tile of run 023) and the SDCs of this revision.
The clock gate's clock arc was read without its when condition, as sign-off
reads it, because case analysis on that condition would stop the gated clocks.
The top times 19,331 endpoints in func, 19,330 in shift and 24,833 in flow,
the tile 5,326 in func and in shift and 8,009 in flow.

.. list-table:: cva_top.sdc
   :header-rows: 1
   :widths: 46 18 18 18

   * - Exception
     - func
     - shift
     - flow
   * - set_case_analysis on scan_en, 0 in func and 1 in shift
     - 5,503
     - 5,503
     - not set
   * - set_case_analysis on test_mode, 0 in func and 1 in shift
     - 4,852
     - 4,895
     - not set
   * - set_max_delay -ignore_clock_latency from rst_n, one clk period (two
       in flow)
     - 2 / 2
     - 4,896 / 293
     - 4,896 / 1
   * - set_false_path -hold from rst_n
     - 2 / 0
     - 4,896 / 0
     - 4,896 / 0
   * - set_max_delay -ignore_clock_latency from clk to hclk, one clk period
     - 3 / 3
     - 3 / 0
     - 602 / 3
   * - set_false_path -hold from clk to hclk
     - 3 / 0
     - 3 / 0
     - 602 / 599
   * - set_max_delay -ignore_clock_latency from hclk to clk, one clk period
     - 283 / 283
     - 283 / 283
     - 283 / 283
   * - set_false_path -hold from hclk to clk
     - 283 / 283
     - 283 / 283
     - 283 / 283
   * - set_multicycle_path -setup 11 from scan_en and test_mode
     - not set
     - not set
     - 10,398 / 10,353
   * - set_multicycle_path -hold 10 from scan_en and test_mode
     - not set
     - not set
     - 9,799 / 9,799
   * - set_max_delay -ignore_clock_latency from scan_en and test_mode to
       hclk, 11 clk periods
     - not set
     - not set
     - 599 / 599

.. list-table:: cva_tile.sdc
   :header-rows: 1
   :widths: 46 18 18 18

   * - Exception
     - func
     - shift
     - flow
   * - set_case_analysis on scan_en, 0 in func and 1 in shift
     - 2,683
     - 2,683
     - not set
   * - set_case_analysis on test_mode, 0 in func and 1 in shift
     - 2,682
     - 34
     - not set
   * - set_multicycle_path -setup 11 from scan_en and test_mode
     - not set
     - not set
     - 5,365 / 4,802
   * - set_multicycle_path -hold 10 from scan_en and test_mode
     - not set
     - not set
     - 5,365 / 5,365
   * - set_multicycle_path -setup 2 from rst
     - not set
     - not set
     - 2,683 / 2,683
   * - set_multicycle_path -hold 1 from rst
     - not set
     - not set
     - 2,683 / 2,683

The top's sign-off counts ten exceptions in func and shift, the four case
analyses and the six path exceptions, and adds the first counts of both modes
to 10,940 endpoints (576 in func and 10,364 in shift). The tile's sign-off
counts its four case analyses and no endpoint.

Reasons
-------

The case analyses hold scan_en and test_mode at the values of the mode. In
func they cut the SE pins of the flops, clock gates and tiles and the reset
bypass of ``cva_reset_ctrl`` and of the tile, none of which carries a path in
normal operation. In shift they cut the synchronizer and stretcher from rst_c
and the tile's rst port register, which are func paths and are timed there.
The SI paths are timed in both modes. A change of scan_en or test_mode is
timed in neither mode, because both hold them constant, and the flow mode
times it at 11 clk periods.

rst_n has no input delay, so without the bound none of its paths would be
timed. The bound is its only check, and the false path removes no hold check
that would otherwise exist. In func rst_n reaches only the first stage of the
reset synchronizer and the bypass gate that test_mode cuts. There it is an
asynchronous input that the synchronizer resolves, functional at no clk edge.
In shift it reaches through the bypass the D pins of 4,861 clk registers, the
enables of 27 clock gates and the eight tile rst pins (4,896 endpoints). These
paths are functional in shift, where the tester changes rst_n only just after
a falling clk edge. At SS its worst arrival is 0.79 ns at a top register and
0.54 ns at a tile rst pin, and the tile adds about 0.94 ns from its rst pin
through its own bypass (run 023). That leaves more than 3 ns of the 5 ns
before the next rising edge, and the half period since the last rising edge
covers hold. In flow the same paths get two clk periods, because they exist
only under test_mode, at the shift period, and one period would have repair
rebuild the reset tree.

clk and hclk are asynchronous, so no path between them keeps a fixed edge
relation at either clock. The 283 endpoints from hclk are the synchronizers of
the request and of the hclk reset state (2) and the shadow configuration
(281), which clk captures on the synchronized request while the shadow is
stable. The 3 endpoints from clk are the synchronizers of acknowledge, busy
and the compute reset state. The sign-off check ``crossings`` finds these
crossings and rst_n, 287 in all, each with its listed scheme (run 026). In
flow the exceptions from clk to hclk also match the paths from scan_en to the
SE pins of 588 hclk registers and 11 clock gates. For setup the bound from
scan_en and test_mode into hclk takes precedence as the more specific
exception. Their hold is checked in no mode, so the tester must change scan_en
clear of the rising edges of hclk. The bench never changes scan_en, and no
assertion checks this.

scan_en and test_mode change only when the tester moves between shift and
capture or leaves test mode, at the shift period of 10 ns, which is longer
than 11 clk periods (9.78 ns). The flow mode of both SDCs therefore gives the
paths from them 11 cycles for setup and keeps hold at the launching edge, and
the top bounds their paths into hclk at 11 clk periods. The paths end at SE
pins and, through the bypass, at the reset logic of the registers, and carry
a new value only in the cycles after such a change.

The tile's rst reaches its port register and, with test_mode free, every
register and clock gate through the tile's bypass (2,683 endpoints). The two-cycle multicycle
keeps repair off the bypass paths, which exist only at the shift period. It
also covers the port register, a path that is functional at clk and the only
one that a flow exception relaxes. func times that path in one cycle (slack
+151.6 ps at SS, run 023), so sign-off does not rest on the relaxation.

Assumptions
-----------

Every multicycle and false path inside one clock rests on the environment,
and each assumption is checked on the stimulus by an assertion in
``tb/exception_checks.sv``, which fails the bench run. No exception is proven
on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Exceptions
     - Assumption
     - Check
   * - flow multicycles of both SDCs from scan_en and test_mode, the top's
       bound from them into hclk
     - scan_en and test_mode change at most once in 11 clk cycles
     - assertion
   * - hold from clk to hclk in flow, on scan_en into hclk SE pins
     - scan_en changes clear of the rising edges of hclk
     - none
   * - bound and hold from rst_n in func
     - rst_n is asynchronous and low for at least 3 clk cycles (Minimum
       lengths)
     - assertion, and the sign-off check ``crossings`` (scheme reset)
   * - bound and hold from rst_n in shift and flow, the tile's rst
       multicycle in flow
     - with test_mode set, rst_n changes only in the first half of a low clk
       phase
     - assertion
   * - bound and hold between clk and hclk
     - none, the paths are crossings
     - sign-off check ``crossings``
   * - case analyses
     - the mode's values (Modes)
     - none

The assertions check the bench, not a tester. The bench applies test_mode at
the func period in its reset_both run. The rules then hold in form, but the
bypass is timed only at the shift period, so that part of the run checks
logic and not timing.


Floorplan and clocking
======================

The outlines are derived from the synthesized cell area. The flow computes
them with the rules below, and each aspect ratio may move within 10% of its
stated value and each utilization within one point. The figures come from the
trial synthesis and placement runs recorded in runs/ (runs 001, 004, 006, 008,
011 and 017).

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Item
     - Value
     - Source
   * - cells after synthesis, of them flops
     - 30,013, 2,612
     - run 001
   * - cell area after synthesis
     - 3,669.7 um2
     - run 001
   * - scan swap, 0.073 um2 a flop
     - 190.4 um2
     - derived
   * - core at 58% utilization
     - 6,648 um2
     - derived
   * - rows of 0.27 um, an even number
     - 208
     - derived
   * - die
     - 120.10 x 57.24 um, 2.10:1
     - run 005
   * - utilization as placed
     - 57.4%
     - run 011

A 2.2:1 tile makes a row of four tiles 490.8 um wide, and a die within 10% of
1.3:1 at 46% then leaves under 20 um for channels and margins, so the tile is
drawn at 2.1:1. All pins are on the north edge on M5 and M3, ordered so that
each group of window voxels sits over its adder tree. Signals route on M1 to
M6. The clk pin drives a tree inside the tile, and the Liberty model of the
tile carries its insertion delay to the top.

The tile's port budgets count from the mean clock arrival at its registers.
Inputs may take up to 500 ps of the cycle. For hold, the broadcast, weight
and index inputs count on 45 ps after the mean arrival. The top drives them
from registers whose clock-to-output is 35 ps or more at FF, through the
broadcast's repeaters, and from SRAMs (218 ps, clocked 50 ps early), all on a
tree balanced to the tile's registers. On the routed top of run 029 the
broadcast's hold at FF had 82 ps or more of slack beyond the 25 ps then
counted on, with the views and in flat timing, so 45 ps keeps most of it in
hand. rst and the test inputs count on nothing. With no minimum, every
broadcast input needed about four hold buffers in each of the eight tiles,
and with 25 ps the tile of run 027 still had 448 on them.
The top's sign-off checks the hold at the tile pins against the tile's
views, and flat timing checks the paths whole.

The tree's gated branches are balanced after it is built. A gate whose
registers are clocked more than 12 ps before the median branch at SS gets a
buffer at its clock pin, and one more than 12 ps late takes its clock from
the buffer above its driver, for up to four rounds. The scan chains walk one
gated branch after another (Scan).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Item
     - Value
     - Source
   * - eight tile outlines
     - 54,994 um2
     - run 008
   * - 18 SRAMs
     - 25,887 um2
     - macro sizes
   * - top cells after synthesis, with the scan swap
     - 3,683 um2
     - run 025
   * - tile row (4 tiles, 3 channels of 4.32 um)
     - 493.34 um
     - derived
   * - core at 46% utilization, rounded to a pair of rows
     - 493.34 x 373.14 um
     - derived
   * - die
     - 497.66 x 377.46 um, 1.32:1
     - run 025
   * - spine between the tile rows
     - 258.7 um
     - run 025
   * - keep-out centre (45% of the width, 55% of the height)
     - (223.95, 207.60) um
     - run 025
   * - utilization as placed
     - 46.6%
     - run 017

The tiles stand in two rows of four facing a horizontal spine. Tiles 0 to 3
form the south row from west to east, unmirrored with their pins north. Tiles 4
to 7 form the north row, mirrored about x (MX) with their pins south. Channels
between tiles are at most 12 um. The spine holds the macros and the top-level
logic:

- Each weight bank stands between the pin edge of its tile and the centre band,
  with its pins (M4, on the west edge of the macro) toward the wt pins of the
  tile. The two bank bands take 2 x 84 um of the spine.
- The line buffers stand three in each half at the west end, where vin enters,
  with the window builder between them and the centre.
- The centre band holds the two window-buffer pairs, one on each
  side of the keep-out. The window data register and the broadcast start beside
  it.
- The share adder and the output stage sit east of the centre, with the output
  FIFO near the east edge.
- The register interface sits below the north row, and the cfg pins reach it on
  M7 over the north tiles.

The keep-out is 20 x 20 um. It is a hard placement blockage with routing
blockages on M1 to M4, and it reserves room for the SoC's thermal sensor and
process monitor. The broadcast, weight and share buses cannot all cross it on
the free layers, so they pass north and south of it, and the bank bands keep
corridors of about 20 um free of macros on each side of its column. Signals
route on M1 to M7.

clk enters on the south edge and drives one register tree that also reaches the
18 SRAM clock pins and the eight tile clk pins. The SRAMs need 50 ps of hold,
so each is clocked through a BUFx12 chain of its own (one stage for every
70 um and one more beside the SRAM's clock pin, whose 25 fF would otherwise
hang at the end of a long wire), tapped from the register tree where it
arrives 50 ps ahead of the registers' median at SS. Hold repair may use HB delay cells. hclk enters on the
north edge and drives a small tree for the register interface and the hclk side
of the crossing.

After the tree is built, each leaf buffer that stands more than 5 um from the
median of its registers moves there, and the buffers that drive moved leaves
follow them to the median of their own loads. The gated branches are then
balanced as in the tile, and every leaf whose registers are clocked more than
15 ps before the registers' mean at SS gets a BUFx4 at its input, for up to
four rounds. Late leaves are left alone in this step, because a leaf that
takes its clock from higher up the tree lengthens the wire above it. The
port registers must lie within 44 ps of the mean (5% of the period) at every
corner, and the tree is balanced on estimated wires whose latencies differ
from the extracted ones by 15 to 22 ps (one sigma) and up to 61 ps, by group
rather than at random (run 032). The post-route ECO runs in six passes,
each on the routed and extracted top of the one before. Pass 1 moves the
leaves of port registers more than 20 ps from the mean at SS on the
extracted tree: an early leaf gets a buffer at its input and a late one
takes its clock from the net above its driver, for up to three rounds.
Pass 2 repairs the data paths against those clocks once they are routed.
Pass 3 moves the port registers' clocks again with edits whose parasitics
are known: a clock buffer whose single load is another clock buffer is
removed with its two nets' extracted networks joined where it stood, and
clock buffers above late or early port registers step between LVT and
SLVT. Passes 1 to 3 timed the nets they had changed with their pin loads
only, because reading the extraction leaves every net that it does not
annotate without wire parasitics (run 033). From pass 4 each changed net is
timed on its placement estimate merged into the extraction, with the clock
nets' wires estimated at the resistance and capacitance of M5, which came
closest to the extraction of the weight input registers' branch (+64.9 ps
estimated against +56.7 ps extracted at SS; +80 ps with M4, +28 ps with M6,
+198 ps with the kit's default clock wire). Pass 4 gives the leaves of late
port registers a branch buffer of their own, fed from their driver's input
net and placed on the line towards that net's driver where the port
registers below both come closest to the mean; it buffers input ports whose
net exceeds 288 ps of slew at a load; and it sizes the buffers and delay
cells of each path still short of hold, and a delay cell at its D pin, for
the least delay that meets hold with 15 ps of setup to spare. Paths
launched from a tile are held to 25 ps of hold there, since the tile's
views read its port paths up to 21 ps better than flat timing. Pass 5 does
the same on pass 4's routed top, and puts the first cell of an input port
that a macro separates from the rows (the north edge's ports above the north
tile row) where the port's wire leaves the channel beside that macro, not
below the macro, where legalization had left it 240 um of wire from its
port. Pass 6 (``flow/cva_top/eco_routed.tcl``) reads pass 5's routed top
extracted, as sign-off does, and repairs what the passes' placement
estimates cannot see: each signal input whose routed slew at SS exceeds
288 ps (320 ps is the limit) gets a BUFx12f halfway between its net's
driver and itself, each buffer whose own output exceeds 288 ps is replaced
by a BUFx6f, and the nets the pass changes are routed on M4 to M7, where
the resistance is 20 ohm a micron or less against 36 to 46 on M2 and M3.
On each path under 10 ps at SS, a net whose wire takes more than 20 ps is
made again under a new name with the same pins, so that the global router
routes it again on M4 to M7. On the same paths a delay cell of hold repair
steps down one size where every hold path through it keeps 10 ps, and hold
is then repaired to 10 ps. It sizes no other cell for setup: on the last
setup path (``wgt_valid`` into the loader's word
counter, every cell SLVT), sizing any cell up read worse on the extraction
(run 039). The path's two wires moved from M2 to M5 onto M4 to M6 and took
27.7 and 14.3 ps instead of 47.4 and 27.1 ps (run 041). On the top of run
043 the pass put 14 repeaters on routed slew and made two wires again, and
the top's setup margin at SS is +12.3 ps (run 044).

Planned size
------------

The estimate of about 215,000 cells predates synthesis. A tile is planned at
29,300 standard cells as placed, taps and fill left out, the size of its
trial synthesis and placement (runs 001 and 027). The top is planned at
29,700, derived below from its netlist and the floorplan, which makes
264,100 for the macro with its eight tiles. COLUMNS = 2 is the only value
that meets both the throughput and the width of one weight bank
(Distribution over the tiles), so the plan stands 23% above the estimate.
``make cell-count-final`` measures the final levels against the plan. Hold
repair, timing repair and, in the tile, the clock tree may add up to 10% at
each level. Hold buffers beyond that are a defect of the tree or the chains.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Part of the top
     - Cells
     - Source
   * - synthesized netlist (``1_2_yosys.v``)
     - 25,465
     - run 031
   * - floorplan stage (63 tie cells added, 4 cells removed)
     - +59
     - run 031
   * - synthesis buffers that placement removes before its repair
     - -1,579
     - run 031
   * - port buffers, one on each used input (280) and output (166)
     - +446
     - run 031
   * - broadcast repeaters
     - +3,090
     - derived
   * - weight write repeaters
     - +628
     - derived
   * - ps repeaters
     - +162
     - derived
   * - clock tree
     - +1,399
     - run 039
   * - sum, rounded to 29,700
     - 29,670
     -

Scan stitching replaces the tie on each of the 40 ``scan_out`` ports with a
buffer, so it adds no cell. The netlist rows are counted on the base run's
synthesis, floorplan and placement (run 031), which the final top is built
on.

The repeater is BUFx12f, as in ECO pass 6. Its reach is the longest wire
that it drives within the slew limit at SS, read by OpenSTA on a distributed
RC line with 320 ps at the repeater's input. The limit is 320 ps at a cell
input (the SS library's default), 200 ps at a tile input (the tile views) and
227 ps at an SRAM input (the SRAM model). Each class of net takes the
resistance and capacitance of each layer from the platform's ``setRC.tcl``
(M2 46.2 ohm/um and 0.185 fF/um, M3 36.3 and 0.154, M4 20.3 and 0.189, M5
19.3 and 0.172, M6 11.9 and 0.176, M7 12.5 and 0.147), weighted by its
routed wire on each layer in run 039's final top. A net takes one repeater
for every reach of its length on the floorplan, the shorter reach counted.
The tile's own output drives the first stretch of a ps net.

.. list-table::
   :header-rows: 1
   :widths: 16 9 17 25 17 16

   * - Class
     - Nets
     - Length (um)
     - Routed layers (run 039)
     - Reach (um)
     - Repeaters
   * - broadcast
     - 1,030
     - 507.7
     - M3 37%, M6 22%, M5 17%, M2 13%, M4 11%, M7 1% (27.4 ohm/um,
       0.169 fF/um)
     - 228.2 (185.0 to a tile pin)
     - 3 a net, 3,090
   * - weight write data
     - 128
     - 762.6 to 918.0
     - M2 34%, M6 30%, M3 18%, M5 9%, M4 8%, M7 2% (29.4 ohm/um,
       0.175 fF/um)
     - 216.4 (195.6 to an SRAM pin)
     - 4 or 5 a net, 628
   * - ps
     - 216
     - 177.7 to 330.0
     - M6 42%, M5 20%, M2 17%, M4 12%, M3 8%, M7 1% (22.3 ohm/um,
       0.176 fF/um)
     - 249.0 (190.7 from the tile's output)
     - 0 or 1 a net, 162

A broadcast net reaches the same pin of two neighbouring tiles in each row
(the 512 data bits and three flags of each copy). It crosses the spine
between the pin rows (258.9 um) and runs one tile pitch (124.4 um) along
each row, 507.7 um in all. Three repeaters serve it, one beside its register
driving both halves of the crossing and one where the crossing meets each
row. Each bit of the weight write data reaches the same pin of all eight
banks, which stand in four columns across 373.3 um and two rows, the bit's
pins in the two rows 98 to 172 um apart. The ps nets (``ps_valid`` and
26 bits of ``ps_data`` from each tile) run from the tile's pins to the share
adder, taken at the centre of the spine (248.8, 188.7 um). Those of tiles 1
and 5 lie within the tile's own reach.

The clock tree is counted on run 039's final top. It comprises every buffer
and inverter on the clk and hclk networks: 1,174 from the tree builder with
its dummy loads, 87 in the SRAM clock chains, 87 from leaf and gate
balancing, 34 from the ECO passes' clock edits and 17 repair buffers. Hold
buffers are not planned. They follow from the tree's skew and the SRAMs'
hold, and the final top has 3,732 of them. The figures come from
``openroad -python -exit scripts/size/top_plan.py`` with ``TOP_DATABASE``
naming run 039's final top.

The final top of run 039 has 40,620 cells, 36.8% over the plan. Besides its
hold buffers, the flow's repair put 6,589 repeaters on the broadcast and
1,451 on the weight write data, against the 3,090 and 628 planned.

RTL freeze
----------

The RTL is frozen at commit cffc2bb, from which both levels were routed to GDS
(tile run 023, top run 025). The outlines that the utilization targets give
are a tile of 120.10 x 57.24 um and a die of 497.66 x 377.46 um (1.32:1). A
later RTL change needs its reason from a report, a review finding or a failing
test, and new runs of every level that it touches. The one such change so far
takes the loader's weight input registers off their clock gate (review row
R18), with the bench, mutants and equivalence run again.


Power
=====

The static IR drop limit is 2% per rail for the macro. Drops of the two levels
add, so the budget is split into 0.5% inside the tile and 1.5% at the top.

The tile has rails on M1 and M2 and straps on M5 and M6, symmetric about its
horizontal centre line so that a mirrored tile meets the same top grid. Its
power pins are on M6, one strap of each net every 5.4 um across the tile's
width. The top carries straps on M5 to M9, joined to the tiles' M6 pins from
M7 and to the SRAMs' M4 pins from M5, and is fed over its M9 straps, which
are its supply pins.

The top grid above M6 is sized from the tiles' current, which is most of the
macro's. A tile draws 21.6 mW (its sign-off power on the workload), 30.9 mA
over 120.1 x 57.2 um, or J = 4.5 uA/um2. M7 to M9 have 0.401 ohm a square,
and a cut on V6 and V7 has 8.2 ohm, on V8 6.3 ohm. A vertical M7 strap of
width w at pitch p (per net) collects the tile's current over a band p wide
and carries it to the nearest M8 strap of its net, at most L away, so its
drop is J p L^2 / 2 x 0.401 / w. An M8 strap collects a band of its own
pitch and carries it to the nearest M9 strap in the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - First grid (runs 025, 026)
     - Grid as built
     - Drop of the layer, as built
   * - M7
     - 0.544 um every 10.8 um
     - 0.544 um every 5.4 um, one strap of each net per tile M6 pin pitch
     - 0.26 mV (L = 5.4 um); was 4.6 mV, and 14.0 mV at the tile rows'
       outer edges (L = 28 um)
   * - M8
     - 1.6 um every 32 um
     - 1.6 um every 10.8 um
     - 0.39 mV (L = 8 um); was 4.6 mV
   * - M9
     - 1.6 um every 32 um
     - 1.6 um every 16 um
     - supply pins

The first grid's estimate, 14.0 + 4.6 mV plus the vias, agrees with the 22.2
mV (3.17%) that the project's own analysis gave for it with each tile's power
spread over its pins. With the pitches as built, every point of a tile lies
within 5.4 um of an M8 strap of each net, the rows' outer edges included, and
the grid above M6 takes under 1 mV of the 10.5 mV (1.5% of 0.7 V) that the
top may drop. The rest of the budget is left for the vias, the top's own
cells and the sign-off model, which loads each tile at one node of its pin.
M8 and M9 carry no signals (the top routes on M2 to M7), so their straps cost
no routing. The M7 straps take 20% of M7, on which the top routes little.

The IR analysis of the top loads the mesh with the top-level cells, with each
SRAM at 3 mW for a 256x128 macro and 4 mW for a 64x256 macro (58 mW in all),
and with the power of each tile from the sustained workload applied at the M6
supply pins of that tile. A tile abstract carries no current, so the top IR run
fails when a tile has no power value.

SLVT cells are limited to 32% of the cells at each level and over the whole
macro, with LVT as the main threshold.


Scan
====

All flops are scan flops. The flow swaps each flop for its scan twin after
floorplanning, with SE on scan_en, and stitches the chains after global
placement. Each chain walks the flops of one clock-gate branch after
another, nearest neighbour first, because a scan path between two branches
sees their whole difference in clock arrival as hold skew. scan_out is tied to 0 in the RTL and connected to the chain
ends by the flow.

.. list-table::
   :header-rows: 1
   :widths: 15 25 35 25

   * - Level
     - Chains
     - Ports
     - Flops a chain
   * - tile
     - 4
     - scan_in[3:0], scan_out[3:0]
     - 653
   * - top, tiles
     - 32
     - chain k of tile t on scan_in[4t + k] and scan_out[4t + k]
     - as in the tile
   * - top, top-level flops
     - up to 8
     - scan_in[39:32], scan_out[39:32]
     - at most 2,000

The chain rules are:

- A chain holds at most 2,000 flops.
- A chain holds flops of one clock only, and hclk flops form separate chains.
- A chain does not end on the first stage of a synchronizer, to avoid shifting
  out a value that may be metastable without a stage to resolve it.


Sign-off
========

The machine's ``signoff`` command is the project's sign-off, and a level is
signed off only when its whole sign-off run reads SIGNOFF PASS. The
project's own checks measure what that command does not, on the same final
layouts, and a check that fails stays open in ``signoff/pending``.

The final layouts are those of run 043
(``runs/043-status-registers-rebuild.rst``), built from an empty build cache
by the flow of commit 5d1bf57: the tile from the inputs of run 030, which it
matches in every sign-off figure, and the top from the RTL in which STATUS
reads BUSY and COMPUTE_RESET from registers (review row R23). The SRAM clock
chains of the top's tree end beside each SRAM's clock pin
(``flow/sram_clocks.tcl``), and its post-route ECO has six passes, the last
of which (``flow/cva_top/eco_routed.tcl``) repairs slew on the routed wires,
routes the wires of paths short of setup again on M4 to M7 and repairs hold
to 10 ps.

Release 1.2 is commit b75193b (tag v1.2). Run 044 (``runs/044-release.rst``)
judges it with one ``make signoff`` from a clean clone of the commit, which
took every flow stage from the build cache by its inputs' sums,
``signoff run --release`` at both levels and ``make handoff``. In it both
levels read SIGNOFF PASS (the tile 28 checks, the top 30) and again with
``--release``, the top with setup +12.3 ps at SS and hold +1.24 ps at FF,
flat timing of both final netlists meets setup and hold at SS and FF in both
modes, and 13 of the 15 steps of ``make signoff`` pass.

The macro is not signed off as a whole. Two of the project's own checks fail
on the top and stay open in ``signoff/pending``. These are its size (41,232
standard cells, 38.8% over its planned 29,700 against 10%) and its
utilization (47.3% against 46% plus one point). Run 034
(``runs/034-top-size.rst``) counts where the cells come from and made three
attempts, and run 037 found and fixed the main cause of the global route's
hold buffers, but both figures stay over their bars. The figures in this
chapter are those of run 044.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Function
   * - ``make ci``
     - the test command, which ``.ci/run`` runs in CI: model self-test, case
       check, the cases of the route-usage, keep-out, throughput, SPEF-merge
       and hand-off scripts, four-state check, ``signoff --only
       lock,design,bench,coverage,mutants`` at both levels, the tile through
       global placement with its early sign-off check, floorplan check and
       scan shift, the tile views, the top's synthesis and its early check
   * - ``make signoff``
     - every level from its sources to GDS, the top's ECO, the whole
       sign-off run of each level, flat timing and the project's own checks
       on the final layouts
   * - ``make model-test``, ``make cases``
     - reference model self-test, regenerate ``tests/cases/``
   * - ``make tile-synth`` ... ``tile-place``, ``tile-cts``, ``tile-grt``,
       ``tile-route``, ``tile-final``, ``tile-views``, ``tile-signoff``
     - tile flow stages, its timing views from the routed tile, one corner a
       session, and its sign-off run
   * - ``make top-synth`` ... ``top-place``, ``top-cts``, ``top-grt``,
       ``top-route``, ``top-final``, ``top-signoff``
     - top flow stages and its sign-off run
   * - ``make top-eco1`` ... ``top-eco5``, ``top-eco``
     - the post-route ECO of the top in six passes, each on the routed and
       extracted top of the one before: five of ``flow/cva_top/eco.tcl`` in
       the flow variants ``eco1`` to ``eco4`` and ``eco``, then pass 6
       (``flow/cva_top/eco_routed.tcl``, variant ``eco6``), which puts a
       repeater halfway along each net whose routed slew at SS is over 288
       ps, sizes up a buffer whose own output is, makes each wire of more
       than 20 ps on a path under 10 ps at SS again under a new name, steps
       delay cells on those paths down where hold keeps 10 ps, routes
       the changed nets on M4 to M7, repairs hold to 10 ps and routes the top
       again; pass 1 moves port-register leaves
       (``flow/port_clocks.tcl``); passes 2 to 5 buffer register clock pins
       and tile inputs whose slew is high; passes 3 to 5 bypass single-load
       clock buffers and step clock-buffer Vt above port registers on the
       extracted wires (``flow/port_clock_sizing.tcl``); from pass 4, the
       nets a pass changes are timed on their estimates merged into the
       extraction (``flow/spef_merge.py``), late port-register leaves get a
       branch buffer of their own (``flow/port_branches.tcl``), input ports
       over their slew get a buffer, and the cells of paths short of hold
       are sized for hold and setup together; each of the five swaps Vt for
       setup, repairs slew and hold and routes again from the guides. The
       final database and GDS of ``eco6`` are what the top's sign-off run
       and the checks read
   * - ``make flat-timing``
     - both levels' final netlists and parasitics in sta, setup and hold at
       SS and FF in both modes
   * - ``make floorplan-check``, ``floorplan-check-top``,
       ``floorplan-check-final``
     - floorplan, pin, keep-out and scan targets on the placed tile, on the
       top's floorplan with its grid (in CI) and on both final levels
   * - ``make four-state``, ``scan-shift-final``, ``vt-share-final``,
       ``cell-count-final``, ``keepout-check``, ``route-usage``
     - the project's own checks of what sign-off does not measure
   * - ``make pictures``
     - the layout pictures ``runs/top-routed.png``, ``runs/tile-routed.png``
       and ``runs/top-small.png`` from the final GDS
       (``scripts/layout_picture.py``)
   * - ``make ir-spread``
     - the top's static IR drop with each tile's power at one node, as
       sign-off puts it, and spread over the tile's M6 pins
       (``scripts/ir_spread.tcl``), the spread drop held to 1.5%
   * - ``make throughput-power``
     - cycles per block of the workload on RTL, on each gate-level netlist
       and in the power run, and the power of each level and of the macro,
       from the sign-off runs of both levels
       (``scripts/throughput_power.py``)
   * - ``make clock-branches``
     - each clock-gate branch's mean latency at SS and FF and the spread
       between branches, on both final levels
       (``scripts/clock_branches.tcl``)
   * - ``make tile-port-slack``
     - the slack through each tile copy's port groups, read with the tile's
       views and flat, at SS and FF in both modes
       (``scripts/tile_port_slack.tcl``)
   * - ``make handoff``
     - the hand-off views of the top from the final databases into
       ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF, netlists,
       SPEF, integration SDCs, their read-back checks, a comparison with
       flat timing and a manifest (``flow/handoff.mk``); ``make
       handoff-check-cases`` shows each read-back failing on a damaged copy
   * - ``make handoff-compare``
     - the comparison step of ``make handoff``: every port group in func and
       shift at SS, TT and FF, with the views and flat, failing on any port
       below zero (``scripts/handoff_compare.py``)
   * - ``make handoff-cases``
     - the hand-off scripts (``scripts/handoff_delays.py``,
       ``scripts/handoff_compare.py``) on the hand-written cases in
       ``tests/cases/handoff``, run in CI
   * - ``scripts/signoff_summary.py TILE_REPORT TOP_REPORT``
     - the table of every sign-off check of both levels, from their
       ``report.json``
   * - ``scripts/port_slack_table.py [FOLDER]``
     - the tables of slack through the tile ports with the views and flat,
       from ``make tile-port-slack``
   * - ``scripts/size/*.tcl``
     - the top's cells by origin, its repair buffers by the net they repair,
       placement-repair trials, surplus hold buffers and SRAM clock leads
       (run 034), hold buffers by the endpoint they protect and the SRAM
       clock chains' last nets on a sign-off run's layout (run 037); each
       file says how it is run

A flow stage is run again when the content of its inputs changes, not their
dates, because each tracked result keeps a stamp of its inputs' sums
(``flow/stamps.sh``). Build output goes to ``build/``, which is not
committed.

Check results
-------------

Every check of both levels in run 044's whole sign-off runs (``make
signoff`` from a clean clone of b75193b) is listed below with its status,
items passed and figures, as ``scripts/signoff_summary.py`` prints them from
the reports.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - cva_tile
     - cva_top
   * - lock
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - design
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - bench
     - PASS, 15 of 15: 128 cycles a block
     - PASS, 16 of 16: 128 cycles a block
   * - coverage
     - PASS, 3 of 3: lines 100%, branches 100%
     - PASS, 3 of 3: lines 99.3%, branches 97.8%
   * - mutants
     - PASS, 2 of 2: 96.7%, control 85%
     - PASS, 2 of 2: 96.7%, control 95%
   * - gatesim
     - PASS, 24 of 24
     - PASS, 24 of 24
   * - size
     - PASS, 2 of 2: 30,014 cells after synthesis
     - PASS, 2 of 2: 25,715 cells after synthesis
   * - equiv
     - PASS, 5 of 5
     - PASS, 6 of 6
   * - rtl
     - PASS, 5 of 5
     - PASS, 6 of 6
   * - structure
     - PASS, 6 of 6
     - PASS, 7 of 7
   * - crossings
     - PASS, 2 of 2: 0 crossings
     - PASS, 6 of 6: 287 crossings
   * - frozen
     - N/A
     - N/A
   * - placement
     - PASS, 4 of 4: 29,932 cells, 58.7%
     - PASS, 4 of 4: 41,232 cells, 47.3%
   * - macros
     - N/A
     - PASS, 15 of 15
   * - grid
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - routing
     - PASS, 6 of 6: 0 router violations
     - PASS, 6 of 6: 0 router violations
   * - antenna
     - N/A
     - N/A
   * - power
     - PASS, 3 of 3: 18.5 mW
     - PASS, 4 of 4: 303.2 mW
   * - ir
     - PASS, 2 of 2: 0.152%
     - PASS, 2 of 2: 1.125%
   * - drc
     - PASS, 3 of 3: 0 violations
     - PASS, 3 of 3: 0 violations
   * - lvs
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - corners
     - PASS, 11 of 11
     - PASS, 11 of 11
   * - parasitics
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - slack
     - PASS, 30 of 30: setup SS 23.9 ps, hold SS 17.3 ps, TT 16.3 ps, FF
       8.85 ps
     - PASS, 36 of 36: setup SS 12.3 ps, hold SS 11.8 ps, TT 8.35 ps, FF
       1.24 ps
   * - clocks
     - PASS, 10 of 10: skew 24.6 ps, port skew 13.6 ps, slew 24.7 ps
     - PASS, 16 of 16: skew 116.9 ps, port skew 39.7 ps, slew 41.8 ps
   * - electrical
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - sdc
     - PASS, 20 of 20
     - PASS, 21 of 21
   * - constrained
     - PASS, 19 of 19: 10,652 endpoints
     - PASS, 19 of 19: 38,669 endpoints
   * - exceptions
     - PASS, 3 of 3: 4 exceptions, 0 endpoints covered
     - PASS, 3 of 3: 10 exceptions, 10,940 endpoints covered
   * - rebuilt
     - N/A
     - N/A
   * - levels
     - N/A
     - PASS, 1 of 1
   * - goals
     - PASS, 1 of 1
     - PASS, 2 of 2
   * - faults
     - N/A
     - N/A
   * - record
     - PASS, 15 of 15
     - PASS, 16 of 16

The project's own checks on the same layouts (run 044's ``make signoff``)
are:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figures
   * - ``throughput-power``
     - pass
     - 128.00 cycles a block everywhere; power as in the power check above
   * - ``flat-timing``
     - pass
     - setup +15.7 ps at SS, hold +1.2 ps at FF, both modes; at the tile
       ports setup +82.5 ps at SS, hold +7.6 ps at FF
   * - ``tile-port-slack``
     - ran
     - tables in the next section
   * - ``clock-branches``
     - ran
     - tile branch means 241.7 to 262.9 ps at SS (spread 21.2 ps); top 607.3
       to 676.5 ps (spread 69.3 ps)
   * - ``four-state``
     - pass
     - 60 items known in every sample
   * - ``scan-shift-final``
     - pass
     - every chain of both levels, no mismatch
   * - ``vt-share-final``
     - pass
     - 21.6%, 8.0%, 19.6%
   * - ``cell-count-final``
     - fail
     - top 41,232, +38.8% over 29,700 (open); tile +2.2%
   * - ``floorplan-check-final``
     - fail
     - top utilization 47.3% (open); every other item of both levels passes
   * - ``route-usage``
     - pass
     - global-route usage around the keep-out, M5 37.0% mean over it
       (``runs/top-congestion.png``)
   * - ``keepout-check``
     - pass
     - no cell, no M1-M4 shape inside
   * - ``ir-spread``
     - pass
     - 1.091% / 0.759% VDD, 1.072% / 0.720% VSS (point / spread)

One tile abstract for every copy
--------------------------------

The same LEF and Liberty views serve all eight tiles, the mirrored north row
(MX) included. The tables give the slack through each port group, worst over
the tiles of each orientation, as the top's sign-off reads it with the views
and as flat timing of both netlists reads it (``make tile-port-slack`` of run
044, tables by ``scripts/port_slack_table.py``). Groups with no timed path
are left out.

.. list-table:: func, SS (ps, views / flat)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup R0
     - Setup MX
     - Hold R0
     - Hold MX
   * - bc
     - 77.7 / 97.2
     - 42.7 / 82.5
     - 137.9 / 140.6
     - 149.1 / 134.0
   * - wt_data
     - 383.1 / 413.2
     - 460.4 / 484.0
     - 134.2 / 113.0
     - 116.8 / 97.1
   * - rst
     - 248.5 / 267.4
     - 85.2 / 121.6
     - 169.8 / 183.8
     - 324.9 / 315.0
   * - ps
     - 354.1 / 344.0
     - 173.3 / 182.8
     - 110.6 / 105.4
     - 46.7 / 40.2
   * - scan_in
     - 235.6 / 260.4
     - 100.7 / 122.3
     - 108.8 / 93.6
     - 192.8 / 184.3
   * - scan_out
     - 379.2 / 366.2
     - 186.2 / 138.3
     - 197.0 / 187.5
     - 341.5 / 340.2

.. list-table:: func, FF (ps, views / flat)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup R0
     - Setup MX
     - Hold R0
     - Hold MX
   * - bc
     - 335.9 / 349.1
     - 329.6 / 361.1
     - 77.9 / 75.0
     - 67.6 / 60.5
   * - wt_data
     - 487.4 / 501.4
     - 524.4 / 536.5
     - 121.0 / 110.9
     - 123.0 / 113.7
   * - rst
     - 453.3 / 465.8
     - 333.1 / 356.7
     - 112.9 / 122.4
     - 205.2 / 200.3
   * - ps
     - 594.6 / 581.9
     - 478.2 / 478.7
     - 16.8 / 7.6
     - 22.4 / 13.6
   * - scan_in
     - 379.1 / 396.2
     - 281.1 / 295.1
     - 51.7 / 41.0
     - 104.6 / 97.2
   * - scan_out
     - 509.4 / 478.9
     - 348.9 / 301.8
     - 109.9 / 119.5
     - 219.0 / 229.1

.. list-table:: shift, SS (ps, views / flat)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup R0
     - Setup MX
     - Hold R0
     - Hold MX
   * - bc
     - 9188.9 / 9208.3
     - 9153.8 / 9193.7
     - 137.9 / 140.6
     - 149.1 / 134.0
   * - wt_data
     - 9494.2 / 9524.4
     - 9571.5 / 9595.1
     - 134.2 / 113.0
     - 116.8 / 97.1
   * - rst
     - 9774.9 / 8809.8
     - 9623.6 / 8667.2
     - \- / -
     - \- / -
   * - ps
     - 9465.2 / 9455.1
     - 9284.4 / 9293.9
     - 110.6 / 105.4
     - 46.7 / 40.2
   * - scan_in
     - 7524.5 / 7549.3
     - 7389.6 / 7411.2
     - 108.8 / 93.6
     - 192.8 / 184.3
   * - scan_out
     - 7668.1 / 7655.0
     - 7475.1 / 7427.2
     - 197.0 / 187.5
     - 341.5 / 340.2

.. list-table:: shift, FF (ps, views / flat)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup R0
     - Setup MX
     - Hold R0
     - Hold MX
   * - bc
     - 9447.0 / 9460.2
     - 9440.7 / 9472.2
     - 77.9 / 75.0
     - 67.6 / 60.5
   * - wt_data
     - 9598.5 / 9612.5
     - 9635.5 / 9647.6
     - 121.0 / 110.9
     - 123.0 / 113.7
   * - rst
     - 9849.3 / 9258.6
     - 9735.5 / 9152.2
     - \- / -
     - \- / -
   * - ps
     - 9705.7 / 9693.0
     - 9589.3 / 9589.8
     - 16.8 / 7.6
     - 22.4 / 13.6
   * - scan_in
     - 7668.0 / 7685.1
     - 7570.0 / 7584.0
     - 51.7 / 41.0
     - 104.6 / 97.2
   * - scan_out
     - 7798.2 / 7767.8
     - 7637.8 / 7590.7
     - 109.9 / 119.5
     - 219.0 / 229.1

In func mode the views read setup into the tiles 12.1 to 39.8 ps
pessimistic, because their input checks are timed at the 200 ps slew they
allow. The tiles' outputs read up to 47.9 ps optimistic for setup at SS and
47.1 ps at FF (``scan_out`` on the mirrored row), because their
clock-to-output arcs carry no OCV derate and a view holds only the latest arc
at SS and the earliest at FF. Hold reads kinder with the views in most
groups, by up to 21.2 ps at SS (``wt_data`` into the south row) and 10.7 ps
at FF (``scan_in``). The least hold flat is +7.6 ps at FF, at the partial-sum
outputs (``ps``) of the south row, where the views read +16.8 ps. In shift
mode the tile reset reads up to 965.1 ps optimistic, since the views are
written with ``test_mode`` at 0 and leave out the test-mode reset bypass, a
shift-period path with more than 8.6 ns to spare.

Open items
----------

The top's cell count and utilization stay open (``signoff/pending``). The
cause of most of the global route's hold buffers was found in run 037, where
every SRAM's clock pin, 25 fF, hung 52 to 68 um of wire from the last buffer
of its clock chain, and the chains have ended beside the pins since. The top
of run 043 has 41,232 cells, +38.8% over the 29,700 of its plan (Planned
size), of which 4,393 are hold cells, and 47.3% utilization. The broadcast's
repeaters are the larger share.

The thinnest hold is +1.24 ps at FF on the scan input of
``u_share_adder/pair_sum[0][26]`` in sign-off, and +1.2 ps at FF in flat
timing. Port skew reads 39.7 ps at FF (32.4 ps at SS) against 44.4 ps.

Pass 6 of run 043 could not match the cloned clock gate
``clone_1_u_output/u_gate_pack/u_icg`` and its output net
``clonenet_1_u_output/pack_clk`` in the extraction it read to its database
(STA-1648 and STA-1650), so it timed those two nets without their extracted
wires. Sign-off extracts the final layout itself, so its figures are not
affected, but the pass's own hold repair saw those registers' clock
without its wire.

The tile's views carry no OCV derate on their delay arcs (One tile abstract
for every copy), and the top of run 043 was built with them. SRAM timing
rests on a typical-only model and the top's sign-off times the tiles through
their Liberty views, so both are estimates where they enter.

Tile mutants 16, 102 and 103 survive ``signoff run --release``, where the
design's own bench alone binds, and the tile still passes there with 93.3%
of all mutants and 75% of control mutants caught. They and the other
survivors that no port shows are listed in ``doc/verification.rst``.

Release 1.2
-----------

Release 1.2 is commit b75193b (tag v1.2), judged by run 044
(``runs/044-release.rst``). Its ``make signoff`` ran from a clean clone of
the commit, took every flow stage from the build cache by its inputs' sums
and finished in 182.9 minutes beside the release runs. Its layouts are the
tile and the top of run 043. ``signoff run --release`` from the same clone
read SIGNOFF PASS at both levels, the tile with 28 checks in 34.6 minutes
and the top with 30 in 100.4 minutes. Its figures are those of the check
results above but for the tile's mutants (93.3%, control 75%).
``doc/integration.rst`` gives the results of its hand-off.

Release 1.1
-----------

Release 1.1 is commit 201db82 (tag v1.1), judged by run 042
(``runs/042-release.rst``). That run is one ``make signoff`` from a clean
clone of the commit, started at 07:32 UTC and finished in 89.1 minutes, in
which every flow stage was taken from the build cache by its inputs' sums.
Its layouts are the tile of run 030 and the top of run 041. Both levels read
SIGNOFF PASS (the tile 28 checks, the top 30), flat timing met setup and
hold at SS and FF in both modes, and the same two own checks failed on the
top (40,624 cells, +36.8%, and 47.3%). ``signoff run --release`` from the
same clone read SIGNOFF PASS at both levels, the tile with 28 checks in 15.7
minutes and the top with 30 in 47.2 minutes, the top with setup +13.6 ps at
SS and hold +4.58 ps at FF. Releases 1.1 and 1.0 carry the STATUS read fault
of review row R23.

Release 1.0
-----------

Release 1.0 is commit f1d6559 (tag v1.0), judged by run 035
(``runs/035-release.rst``). That run is one ``make signoff`` from a clean
checkout of the commit, started at 02:08 UTC and finished in 114 minutes. In
it both levels read SIGNOFF PASS (the tile 28 checks, the top 30), ``signoff
run --release`` read SIGNOFF PASS at both levels, flat timing met setup and
hold at SS and FF in both modes, and the same two own checks failed on the
top (41,931 cells, +37.5%, and 47.4%). Its layouts are the tile of run 030
and the top of run 033. Its hand-off views were built by ``make handoff`` in
run 035.
