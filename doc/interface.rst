======================
Shebelle-CVA interface
======================

``cva_top`` exchanges data on three valid/ready streams in the clk domain and
is configured through an AHB-Lite slave on hclk. The vin stream carries the
input strips, the wgt stream the Winograd-domain weights and the vout stream
the results. A transfer on a stream happens on a rising clk edge with valid and
ready both high. The eight tiles are internal to the macro, and their ports are
listed here for the tile level.


Ports
=====

Top level
---------

A budget is the delay outside the macro, relative to the clock of the port,
with a minimum of 0. All inputs are driven by BUFx4_ASAP7_75t_L and all outputs
are loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 12 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - clk
     - in
     - 1
     -
     - south
     -
   * - rst_n
     - in
     - 1
     - none
     - south
     - asynchronous
   * - vin_valid
     - in
     - 1
     - clk
     - west
     - 355 ps input
   * - vin_data
     - in
     - 128
     - clk
     - west
     - 355 ps input
   * - vin_ready
     - out
     - 1
     - clk
     - west
     - 355 ps output
   * - wgt_valid
     - in
     - 1
     - clk
     - west
     - 480 ps input
   * - wgt_data
     - in
     - 64
     - clk
     - west
     - 480 ps input
   * - wgt_ready
     - out
     - 1
     - clk
     - west
     - 480 ps output
   * - vout_valid
     - out
     - 1
     - clk
     - east
     - 355 ps output
   * - vout_data
     - out
     - 128
     - clk
     - east
     - 355 ps output
   * - vout_ready
     - in
     - 1
     - clk
     - east
     - 355 ps input
   * - hclk
     - in
     - 1
     -
     - north
     -
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - 1.25 ns input
   * - cfg_hsel, cfg_hwrite, cfg_hready
     - in
     - 1 each
     - hclk
     - north
     - 1.25 ns input
   * - cfg_haddr
     - in
     - 12
     - hclk
     - north
     - 1.25 ns input
   * - cfg_htrans
     - in
     - 2
     - hclk
     - north
     - 1.25 ns input
   * - cfg_hsize, cfg_hburst
     - in
     - 3 each
     - hclk
     - north
     - 1.25 ns input
   * - cfg_hprot
     - in
     - 4
     - hclk
     - north
     - 1.25 ns input
   * - cfg_hwdata
     - in
     - 32
     - hclk
     - north
     - 1.25 ns input
   * - cfg_hreadyout, cfg_hresp, cfg_irq
     - out
     - 1 each
     - hclk
     - north
     - 1.25 ns output
   * - cfg_hrdata
     - out
     - 32
     - hclk
     - north
     - 1.25 ns output
   * - scan_en, test_mode
     - in
     - 1 each
     - static in func
     - south
     - 20% of the period
   * - scan_in
     - in
     - 40
     - shift clock
     - south
     - 20% of the period
   * - scan_out
     - out
     - 40
     - shift clock
     - south
     - 20% of the period

cfg_hburst and cfg_hprot are accepted and not used. The assignment of chains to
scan_in and scan_out is given in the Scan section of the Shebelle-CVA
specification.

Tile level
----------

All tile pins are on the north edge of the tile, which faces the spine in both
rows. Inputs are captured by a port register and outputs are launched from one,
rst and tile_index included.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and use
   * - clk
     - in
     - 1
     -
     -
   * - rst
     - in
     - 1
     - clk
     - 500 ps input, active high
   * - tile_index
     - in
     - 3
     - clk
     - 500 ps input, tied to t in the top
   * - bc_valid, bc_first, bc_last
     - in
     - 1 each
     - clk
     - 500 ps input
   * - bc_data
     - in
     - 512
     - clk
     - 500 ps input, voxel n at bits 8n+7:8n
   * - wt_data
     - in
     - 128
     - clk
     - 500 ps input
   * - ps_valid
     - out
     - 1
     - clk
     - 500 ps output
   * - ps_data
     - out
     - 26
     - clk
     - 500 ps output, signed share
   * - scan_en, test_mode
     - in
     - 1 each
     - static in func
     - 20% of the period in shift
   * - scan_in, scan_out
     - in, out
     - 4 each
     - shift clock
     - 20% of the period in shift

A group is 16 valid channels presented back to back, with bc_first on channel 0
and bc_last on channel 15. Groups may follow each other without a gap or be
separated by any number of idle cycles. The wt_data word for a channel is
presented two cycles after its bc_valid. After the last channel of a group the
tile sends the 16 shares on ps_valid and ps_data in 16 consecutive cycles, in
the order s = 0 to 15. The first share appears on ps_valid nine cycles after
bc_last is presented. With test_mode = 1 the internal reset of the tile comes
from the rst port directly.


Registers
=========

A transfer is NONSEQ or SEQ with cfg_hsel and cfg_hready high in the address
phase. The slave answers OKAY with zero wait states or gives the two-cycle
ERROR response, except on a word write to CTRL. Every word write to CTRL takes
exactly one wait state, in which cfg_hreadyout and cfg_hresp are 0 and the slave
registers cfg_hwdata, and then completes with OKAY or the two-cycle ERROR.
A refused START or LOAD is only known from the write data, and the wait state
keeps cfg_hwdata out of the path to cfg_hreadyout, which could not meet the
1.25 ns input and output budgets in one hclk cycle. Only word transfers
(cfg_hsize = 3'b010) are supported, and another size gets ERROR without
effect. Address bits [1:0] are ignored.
cfg_hrdata carries the register in the data phase of a read that gets OKAY and
is 0 otherwise, in an ERROR response too. cfg_hreadyout is 1 and cfg_hresp 0 in
every cycle that is not a wait state or ERROR cycle of this slave, also while
hresetn is asserted. A write takes effect at the end of its data phase, so a
read in the next data phase returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 12 10 15 8 12 12 31

   * - Address
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - START
     - 0
     - W, reads 0
     - 0
     - Write 1 to start a layer
   * -
     -
     - LOAD
     - 1
     - W, reads 0
     - 0
     - Write 1 to start a weight load
   * -
     -
     - IRQ_EN
     - 2
     - RW
     - 0
     - Enables cfg_irq
   * - 0x04
     - STATUS
     - BUSY
     - 0
     - RO
     - 0
     - An operation is pending or running
   * -
     -
     - DONE
     - 1
     - W1C
     - 0
     - An operation ended normally
   * -
     -
     - ABORTED
     - 2
     - W1C
     - 0
     - A compute reset dropped an operation
   * -
     -
     - COMPUTE_RESET
     - 3
     - RO
     - 0
     - The compute side is in reset
   * - 0x08
     - LAYER
     - ROWS
     - 7:0
     - RW
     - 6
     - Rows R of each strip
   * -
     -
     - STRIPS
     - 15:8
     - RW
     - 1
     - Strips in the layer
   * - 0x0C
     - POST
     - SHIFT
     - 4:0
     - RW
     - 0
     - Rounding shift
   * -
     -
     - RELU
     - 8
     - RW
     - 0
     - Enables ReLU
   * -
     -
     - WSET
     - 16
     - RW
     - 0
     - Weight set read by layers
   * -
     -
     - LSET
     - 24
     - RW
     - 0
     - Weight set written by loads
   * - 0x10 + 4k, k = 0 to 7
     - BIASk
     - bias
     - 15:0
     - RW
     - 0
     - Signed bias of channel 2k
   * -
     -
     - bias
     - 31:16
     - RW
     - 0
     - Signed bias of channel 2k + 1
   * - 0x30
     - ID
     - ID
     - 31:0
     - RO
     - 0x4356_4131
     - Identification

LAYER resets to 0x0000_0106. Unused bits read 0, and writes to RO bits are
ignored. Any address from 0x34 up gets ERROR.

BUSY is 1 while a request is pending or an operation runs, as seen in hclk, and
COMPUTE_RESET is 0. A CTRL write with START or LOAD set is accepted unless one
of the cases under Outcomes applies, in which case it gets ERROR and has no
effect, IRQ_EN included. The decision is made in the wait state from the
registered write data. An accepted START or LOAD copies LAYER, POST, BIAS0 to
BIAS7 and the operation into the shadow configuration and sets the pending bit,
and the operation runs in clk from that copy. A CTRL write with neither bit set
only updates IRQ_EN.

DONE is set when an operation ends normally, which for a layer is the
acceptance of its last vout word and for a load the write of its 2048th wgt
word. ABORTED is set when a compute reset hits a pending or running operation.
BUSY and COMPUTE_RESET are read from registers loaded on the hclk edge that
sets DONE or ABORTED, so BUSY falls in the read in which DONE or ABORTED first
reads 1, and COMPUTE_RESET rises no earlier than the ABORTED that its compute
reset sets. cfg_irq is registered from IRQ_EN and (DONE or ABORTED), so it
follows them by one hclk cycle.


Streams
=======

vin
---

vin_data carries one 128-bit word a transfer. A strip is sent as R planes in y
order, and a plane as 256 words. Word w of a plane holds column x = w >> 4 and
input channel c = w & 15.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - 8d+7 : 8d, d = 0 to 15
     - INT8 voxel at column x, disparity d, channel c of the plane

A layer takes STRIPS x R x 256 words. vin_ready is 0 outside a layer, while the
compute reset is asserted and while the line buffer has no free plane. It also
drops for short spells while the plane still arriving shares a line buffer
with the reads of the window builder, which is the case during the first
window row of each strip. vin_ready comes from a register and does not depend
combinationally on vin_valid.

wgt
---

wgt_data carries one 64-bit word a transfer, and a load takes 2048 words.
Stream words 2b and 2b + 1 form bank word b (b = 0 to 1023), word 2b in bits
63:0 and word 2b + 1 in bits 127:64. Bank word b belongs to tile t = b >> 7,
and a = b & 127 = 16g + c selects output group g and input channel c. It is
written into bank t at address 128 LSET + a.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank word bits
     - Contents
   * - 8(8 col + l)+7 : 8(8 col + l), col = 0 to 1, l = 0 to 7
     - U[2g + col][c][m], where m = 16i + 4j + k is the position of local
       position l of tile t

wgt_ready is 1 only while a LOAD runs.

vout
----

vout_data carries one 128-bit word for each window and output group. Words
follow the window order of the strip (strips, then y0, x0 and d0) and, within a
window, g = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - 8k+7 : 8k, k = 0 to 15
     - INT8 result of output channel 2g + (k >> 3) at voxel v = k & 7, where v
       = 4 dy + 2 dx + dd selects output voxel (y0 + dy, x0 + dx, d0 + dd)

Output rows are counted from 0 to R - 3 in each strip. A layer produces STRIPS
x 49 (R - 2) / 2 x 8 words. vout_valid and vout_data come from registers. Once
vout_valid is 1 it stays 1, with vout_data unchanged, until the word is
accepted or the compute reset clears it.


Outcomes
========

Requests at one register or resource
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - CTRL write with neither START nor LOAD set
     - One wait state, then OKAY. Only IRQ_EN changes.
   * - START or LOAD accepted
     - One wait state, then OKAY.
   * - START or LOAD while BUSY is 1 or a request is pending
     - One wait state, then ERROR. No effect.
   * - START or LOAD while COMPUTE_RESET is 1
     - One wait state, then ERROR. No effect.
   * - START and LOAD in one write
     - One wait state, then ERROR. No effect.
   * - START with ROWS odd, ROWS below 6 or STRIPS 0
     - One wait state, then ERROR. No effect. A LOAD does not check LAYER.
   * - CTRL write of another size than word
     - ERROR at once, without a wait state. No effect.
   * - Word read of any register, or word write to a register other than
       CTRL, at an address up to 0x30
     - OKAY with zero wait states.
   * - STATUS read in the data phase after an accepted START
     - BUSY reads 1.
   * - Write to LAYER, POST or BIASk while BUSY is 1, including the transfer
       right after START
     - The register takes the value, and only the next START or LOAD uses it.
       The running operation keeps the configuration it was started with.
   * - DONE or ABORTED set in the same hclk cycle as a write of 1 to that bit
     - The bit is set.
   * - wgt_valid while no LOAD runs (idle, layer running, compute reset)
     - The word is not taken. wgt_ready stays 0.
   * - vin_valid outside a layer, during a LOAD or after the last word of the
       layer
     - The word is not taken. vin_ready stays 0.
   * - LSET equal to WSET
     - Allowed. A load and a layer do not run at the same time.

Output back-pressure
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - vout_ready low
     - Outcome
   * - in any cycle while the channels or shares of a group are in the tiles
     - The tiles do not stall. The group finishes and its word enters the
       output FIFO.
   * - when the FIFO has filled
     - The sequencer issues no new group while no credit is free, and resumes
       at a group boundary when a word leaves.
   * - at a window boundary
     - As above. Issue stops at the boundary and the read pair keeps its
       windows.

The FIFO holds all words in flight, so no word is lost or repeated whatever the
pattern of vout_ready. Gaps in vin or wgt only delay the operation.

Resets during a transfer between the clocks
-------------------------------------------

The handshake runs in four steps. START raises the request in hclk, clk
captures the shadow, starts the operation and raises the acknowledge, hclk sees
it and drops the request, and clk then drops the acknowledge. The tables give
the outcome of a reset that arrives at each step.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rst_n asserted
     - Outcome
   * - after START, before clk sees the request
     - The operation does not start. hclk sees the compute reset, clears the
       request and pending bit and sets ABORTED.
   * - after clk has started the operation, before hclk sees the acknowledge
     - The operation is dropped. clk ignores the request that is still high
       after the reset, hclk cancels it and sets ABORTED.
   * - while the acknowledge is returning or the operation runs
     - The operation is dropped and ABORTED is set.
   * - in the cycles in which an operation ends
     - DONE is set if hclk sees the end first, ABORTED if it sees the reset
       first.
   * - while idle
     - COMPUTE_RESET reads 1 during the reset. DONE and ABORTED keep their
       values.

In all cases the engine is idle after the reset. vin_ready, wgt_ready and
vout_valid fall as given in the specification (Resets, Compute reset) and stay
0 until a new START or LOAD. An operation written before the reset does not
restart.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - hresetn asserted
     - Outcome
   * - less than about three hclk cycles after START
     - The request is dropped. The operation runs if clk had already seen the
       request, and BUSY shows which after the reset.
   * - after clk has captured the shadow
     - The operation runs to its end with the configuration it captured. DONE
       is set at the end if it ends after hresetn is released. An operation
       that ends while hresetn is asserted sets no DONE, and STATUS reads 0
       after the release.
   * - while the operation runs
     - As above.
   * - while idle
     - The registers return to their reset values.

In all cases DONE and ABORTED are cleared, cfg_irq falls and the configuration
registers return to their reset values. Cycles after hresetn are counted from
the first hclk cycle after hresetn, the one that ends at the first hclk edge
that samples hresetn high. An AHB transfer in that cycle completes normally.
The status synchronizers restart from 0 with hresetn, so STATUS shows an
operation that continued through the reset from the fourth hclk cycle after
hresetn, and in the first three cycles BUSY may read 0. A CTRL write whose
address phase falls in the first cycle is decided in the third, from the
synchronizers directly, because of its wait state, so a START or LOAD always
sees the running operation and is refused. This holds with the clocks related
as the specification requires (Clocks).

A vin, wgt or vout transfer offered in the first clk cycle after rst_c ends is
not taken, because the engine is idle.

Latency through the crossing
----------------------------

The bounds hold at any phase between the clocks, in func mode with the clocks
related as the specification requires (Clocks).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Bound
   * - An accepted START or LOAD raises its first vin_ready or wgt_ready
     - Within 3 hclk and 14 clk cycles of the end of its data phase
   * - BUSY falls and DONE is set after the last transfer of an operation
     - Within 8 clk and 3 hclk cycles
   * - COMPUTE_RESET reads 1 after rst_n falls
     - Within 5 clk and 4 hclk cycles
   * - COMPUTE_RESET reads 0 again after rst_n rises
     - After 32 clk cycles at the earliest and within 38 clk and 4 hclk
       cycles (within 2 clk and 4 hclk cycles in test mode)
   * - vin_ready, wgt_ready and vout_valid are 0 after rst_n falls
     - From the fifth clk edge at the latest

Free order
----------

The order is free in these cases:

- Configuration writes before START or LOAD, to any register and in any order.
- The vin source may present words before START, and they wait until the layer
  begins.
- vout_ready may follow any pattern.
- The relative timing of the vin and vout streams within a layer, which the
  credits and the line buffer absorb.
- The two resets may be asserted and released in any order, except at
  power-up. There hresetn must end no earlier than 5 clk cycles after rst_n
  falls, or STATUS may show DONE or ABORTED from the clk side's undefined
  state.
