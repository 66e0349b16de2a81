..
   ----------------------------------------------------------------------------
   specification.rst  Design specification of motion_estimator
   ----------------------------------------------------------------------------

=========================
Quantock-ME Specification
=========================

1  Design
=========

Quantock-ME is one engine of the full-pel motion search of an HD broadcast
encoder. For every 16 x 16 luma macroblock it searches 2,048 candidates (dx
from -32 to +31, dy from -16 to +15) around a center that the encoder's
controller sets for each macroblock row from the history of the vectors, as in
Ogura et al., "A 1.2-W Single-Chip MPEG2 MP@ML Video Encoder LSI Including
Wide Search Range (H: ±288, V: ±96) Motion Estimation and 81-MOPS
Controller", Section III-B. It returns the vector with the smallest exact
16-bit SAD. Ties go to the candidate earlier in center-out order, so the
results are bit-exact with an exhaustive search in that order. The chip
places two engines, one per reference picture.

The encoder codes 1080-line video at 30 frames/s, 8,160 macroblocks a frame.
At 155 MHz this leaves 633 core_clk cycles per macroblock, and the sustained
workload must average at most 600 (Section 8.1). The block is hardened flat
in IHP SG13G2 as the level ``motion_estimator``, with twelve single-port
SRAMs. The plan's figure of about 95,000 standard cells could not be held
(Section 8.5).

Successive elimination keeps the work small. A lower bound on the SAD of each
candidate is formed from 4 x 4 block sums. Strips of 16 candidates are pruned
against the running best in center-out order, and only the survivors are
matched pixel by pixel in the SAD array. The bound unit works one macroblock
ahead of the search (pruning array and SAD array).

The block has one sizing parameter, ``SAD_LANES`` (6 to 16 accepted), which
is 10. Section 8.6 gives the reasons. The ports, stream formats and registers
are specified in the Quantock-ME Interface.

This specification describes release 1.2. Release 1.2 adds a frame SAD
register for the encoder's rate control and scene-cut detection, and is put
into the routed layout of release 1.1 by a functional ECO (Section 10).
Sections 2 to 9 describe release 1.1, which release 1.2 leaves as it is
except where they say so.

2  Units and pipeline
=====================

2.1  Units
----------

Each unit below is one RTL module in a file of its own. Data flows from the
top of the table to the bottom.

=================  =============================================  ==============
Unit               Function                                       Rate
=================  =============================================  ==============
current_loader     Takes the current macroblock, forms its        1 word/cycle
                   sixteen 12-bit 4 x 4 block sums on entry,
                   writes 128-bit rows into the current ring
window_fill        Takes window stripes through an 8-word FIFO    1 word/cycle
                   and counts the stripes written and released
window_store       Six window banks, fill write buffer, port      1 segment/cycle
                   arbitration, read registers, 32-pixel
                   segment assembly
bound_unit         Ten integral lanes, assembly slots and ready   4 bounds/cycle
                   rows, 13 rows of vertical sums, four bound
                   datapaths, strip-word writes
bound_store        Four bound banks read as one 256-bit word,     1 strip/cycle
                   two-word write queue
pruning_array      Bound read-ahead, 16 comparators against the   1 strip/cycle
                   running best, survivor packing, pass queue,
                   running best and its vector
sad_array          SAD_LANES lanes (``sad_lane``), lane minimum   1 pass/16 cycles
                   with the order tie-break
engine_control     Macroblock sequencing, raster counter, row
                   starts, stripe release, the three counters
result_output      Result word and its skid buffer                1 result/macroblock
control_registers  AXI4-Lite slave on cfg_clk, configuration and
                   status
=================  =============================================  ==============

Release 1.2 adds a running sum and the FRAME_SAD register to result_output,
beside the result port's output register, and their read to
control_registers (Section 10.2).

Every cell that is not inferred sits behind a wrapper: ``sram_256x64`` and
``sram_64x64`` for the kit's SRAM macros, ``clock_gate`` for the kit's
integrated clock gate (test enable from scan_en) and ``reset_sync`` for the
two-flop reset synchronizer with scan bypass.

2.2  Pipeline
-------------

A macroblock passes through two stages, the bound stage and the search
stage. engine_control starts each stage when its inputs are ready, as listed
below.

=============  ==============================================================
Stage of m     Starts when
=============  ==============================================================
Bound          Macroblock m is loaded, the stripes through the last of its
               window are filled, the bound unit's integral stage is free
               (bound_ready) and the search of m - 2 is done (its bound
               region is free)
Search         The bounds of m are written, the search of m - 1 is done and
               a result place is free
=============  ==============================================================

The integral stage of m therefore runs while the bound datapath finishes
m - 1. When the search of m is done, its result goes to result_output, its
current ring slot is freed, and one stripe is released (five at the last
macroblock of a row). The center of a row is taken when the search of its first
macroblock starts, and that search waits for a center written since the row
before took its own. The frame size and frame number are taken at frame start.

2.3  Bound unit
---------------

The bound unit keeps 13 box rows rather than box sums. A box row holds the
4-row vertical sums below one window row (80 sums of 10 bits). Position p
holds box row y + p while candidate row y is computed. The 4 x 4 box sums are formed at four taps
(positions 0, 4, 8 and 12) as the sum of four vertical sums, and the four
datapaths compute four bounds per cycle from them (Section 3.1).

The integral lanes (Section 5.2) hand each 4-row vertical sum to one of six
assembly slots, where a box row is assembled group by group. A complete row
moves into a queue of seven ready rows (READY_ROWS), which feeds the top
vertical-sum row. With the slots, the queue holds the next macroblock's 13
start rows before the macroblock boundary, so they enter on 13 consecutive
cycles. In steady state the bound unit therefore takes 512 + 13 cycles per
macroblock. bound_ready is 1 while the integral stage can take a new
macroblock.

3  Search order and arithmetic
==============================

3.1  Sums and bounds
--------------------

SAD(dx, dy) is the sum of ``|cur - ref|`` over the 256 pixels of the macroblock
and the window block at window column dx + 32, row dy + 16. It is exact in
16 bits (at most 65,280). The current block (bi, bj), with bi and bj from 0 to
3, covers rows 4bj to 4bj+3 and columns 4bi to 4bi+3, and its block sum
S_cur has 12 bits. S_ref is the sum of the 4 x 4 reference block at window
column dx + 32 + 4bi, row dy + 16 + 4bj. The bound, in 16 bits, is::

   Bound(dx, dy) = sum over the 16 blocks of |S_ref - S_cur|

Because the absolute value of a sum never exceeds the sum of the
absolute values, Bound(dx, dy) <= SAD(dx, dy) for every candidate.

3.2  Strips and their rank
--------------------------

A strip is 16 horizontally adjacent candidates at one dy, starting at sx, one
of -32, -16, 0 and +16. Its index is 4 dy_index + sx_index, with dy_index =
dy + 16 (0 to 31) and sx_index = (sx + 32) / 16 (0 to 3). Candidate position
p (0 to 15) in a strip has dx = sx + p.

The strips are ranked by the key ``(|dy| + 8h, h, dy < 0, sx < 0)``, in
ascending order, where h is 0 for sx of -16 or 0 and 1 for sx of -32 or +16,
and false sorts before true. Within a strip, the position nearest the center
comes first, so p runs from 0 to 15 for sx >= 0 and from 15 down to 0 for
sx < 0.
Center-out order is the order of strips by rank, with the positions of each
strip in this order.

This order is also the processing order. Dropping every candidate whose bound
is not below the best is exact only for the order in which candidates are
processed, so the tie-break must follow the same order (design review
fault R4).

The rank table is generated by ``model/gen_strip_order.py`` from the rule
above. It writes ``rtl/strip_order.svh`` for the RTL (function
``strip_at_rank``), and with the option ``--rst`` the table below. Each row
gives one dy, its four strip indices and the rank of each strip.

.. include:: strip_order.inc

4  Pruning and scheduling
=========================

4.1  Pruning
------------

The running best starts at 65,535 for every macroblock. The pruning array
reads the bound words of the strips in rank order, and compares the 16 bounds
of a strip against the best when its word arrives, two cycles after the read.
A candidate survives when its bound is below the best, strictly. A strip is
pruned against the best known at its compare. That best comes from a candidate earlier in center-out
order and is never lower than the final best, so a dropped candidate can
neither beat the result nor win a tie against it, and pruning stays exact.

Survivors are packed in center-out order into passes of up to SAD_LANES
candidates, lane 0 first. A strip gives ceil(survivors / SAD_LANES) passes,
none when nothing survives, and passes never mix strips. The lane minimum
keeps the lowest lane on equal SADs and updates the held best only when it is
strictly smaller, so the tie-break holds inside a pass and across passes.

4.2  Pass queue
---------------

A strip can give up to ceil(16 / SAD_LANES) passes, and the pass queue holds
one more pass than that. Bound words are read ahead of the compare. A strip
dispatches at its compare if the queue, counting the strips already dispatched at
their real pass counts, can take its worst case. Otherwise the strip is not
dispatched, and it is read again together with the strips read behind it (a
replay). The resulting sizes are listed below.

===========  ====================  ================
SAD_LANES    Passes per strip      Queue (passes)
===========  ====================  ================
6, 7         at most 3             4
8 to 15      at most 2             3
16           at most 1             2
===========  ====================  ================

The pruning array reads at most three bound words in any four cycles. The
bound unit writes at most one word in four cycles, so its writes always find
a free cycle on the bound banks.

A pass reads 16 window rows, one per cycle, and passes run back to back. Each
lane selects its offset among 16 from the shared 32-pixel segment, sums its
16 differences in quads and then the row, accumulates one row per cycle, and
is clock-gated while it holds no candidate. The lane minimum of a pass
reaches the comparators 26 cycles after the pass is accepted, later by any
current-bank write that holds its row reads.

4.3  Running-best loop
----------------------

When a pass's lane minimum reaches the comparators, the strip compared in the
same cycle is judged against min(held best, lane minimum). This path runs from the lane
minimum and the held best through the compare-select and its broadcast to the
16 comparators into the survivor mask, in one cycle, with no multicycle or
false-path exception. It is the one latency that the architecture fixes, and
pipelining cannot remove it. Each comparator therefore compares against the
held best and against the lane minimum in parallel, and the result is
selected late. The comparators are placed as one cluster beside the best
register. On the routed layout of commit a9a8d72 (run 18) the loop has
+0.155 ns of slack at the slow corner, by the router's own timing on the
extracted capacitance scaled by 1.12.

5  Memories
===========

5.1  Macros
-----------

Twelve single-port SRAMs from the kit are used, as listed below.

=================  ================================  =====  ==================================
Instances          Macro                             Count  Contents
=================  ================================  =====  ==================================
current_bank_0..1  RM_IHPSG13_1P_64x64_c2_bm_bist    2      Ring of four current macroblocks
window_bank_0..5   RM_IHPSG13_1P_256x64_c2_bm_bist   6      Ring of twelve window stripes
bound_bank_0..3    RM_IHPSG13_1P_256x64_c2_bm_bist   4      Bounds of two macroblocks
=================  ================================  =====  ==================================

Each wrapper drives the macro from its own client's registers and captures
the read data in a register next to the macro pins, with no logic in between,
because the slow-corner clock-to-output takes most of the period
(Section 8.3). A client drives enable, write, address and data in cycle t,
and the read word is in the read register in cycle t + 2. The macro is
disabled while scan_en is 1, and its BIST inputs are tied off.

5.2  Window ring
----------------

The ring holds 12 stripes of 16 columns by 47 rows, which are 24 ring groups
of 8 columns. Stripe s of the frame goes to ring stripe s mod 12, which is
ring groups 2(s mod 12) and 2(s mod 12) + 1. Ring group g of row r is stored
in window bank (g + r) mod 6 at address 64 (g div 6) + r. Window group i
(0 to 9) of a macroblock whose first stripe is ring stripe b is ring group
(2b + i) mod 24.

The banks are skewed by row because the center stripe of one macroblock is
read by nearly every early pass and also belongs to the window of the next
macroblock (design review fault R1). A segment for a strip with sx_index q
is four ring groups from 2b + 2q, so at any row it reads four different
banks. The two banks left free move by one with every row of a pass, so the
integral stage and the fill find every bank free in at least 5 of every 16
pass cycles.

The integral stage has ten lanes, one for each window group. Lane i reads
pixel rows 0 to 46 of group i in order, so every window word is read once
(470 words per macroblock). Two lanes can be granted a bank in each cycle.
The bound unit follows the free bank pair of a pass from the grants it sees,
and a granted lane asks next for its next row, which lies in the bank that
the pass frees next.

The bound unit resolves its own two requests. The search announces the banks
of its next row read one cycle ahead (search_banks_next, 0 when the read is
held or no pass runs), and the bound unit keeps that set in a register
beside its request logic. A request is granted when its bank is not in the
set, and slot 1 also when slot 0 does not ask for the same bank, which is the
order of Section 5.5. Each request carries its bank as a one-hot mask, and
each bank's candidate lane is looked up beside the ranking of the banks, so
that the request loop stays within the bound unit. The window store forms
the same grant from its own decode of the search row for the bank enables,
and simulation assertions hold the two equal. A lane may run at most three pixel rows ahead of the
slowest lane, because a box row is complete only when every lane has read
its last pixel row.

A macroblock's window is five consecutive stripes. The next macroblock of a
row adds one stripe and the first macroblock of a row brings five, so the
fill can run up to seven stripes ahead of the window being searched.

Fill words pass from the 8-word FIFO of window_fill into a two-word write
buffer in window_store, which takes a word whenever it is not full and holds
it with its bank already decoded. window_fill keeps a copy of the buffer's
count, so its pop depends on registers only and the late bank grant reaches
no FIFO register. The buffer is kept once for each SRAM stack (banks 0 to 2
west, 3 to 5 east), and each stack's banks take their write enable and data
from registers of their own copy. A stripe counts as filled once its last
word has left the buffer.

5.3  Bound store
----------------

The four bound banks sit side by side as one 256-bit word, bank k holding
bits 64k+63:64k. The address is {region, strip}, with region the macroblock
number mod 2. Bits 16p+15:16p of a word hold the bound of position p. With two
regions the bound unit can run only one macroblock ahead of the search.

5.4  Current ring
-----------------

The current banks hold four macroblocks at address {slot, row}, with slot the
macroblock number mod 4. Bank 0 holds pixels 0 to 7 of a row and bank 1
pixels 8 to 15.

A current word lands in a port register and is taken in the next cycle,
without a skid buffer. Two words make a row, which enters a two-row buffer.
A buffer that becomes full writes in the next cycle, ahead of that cycle's
search read, and rows finish at least two cycles apart, so a finished row
never meets a full buffer that does not write. cur_ready is computed a cycle
ahead from the frame's remaining words and the free slots alone. The skid
buffer of earlier commits never held a word in any run, and was removed at
commit e180656. The block sums of the same four macroblocks are kept in a
register ring with the same slots.

5.5  Port priorities
--------------------

Where clients meet on one bank in one cycle, the fixed order below decides.

=============  ==========================================  ====================================
Banks          Order                                       Waiting writes
=============  ==========================================  ====================================
Window         Search read, integral slot 0, integral      8-word FIFO in window_fill, then
               slot 1, fill write                          a two-word write buffer in
                                                           window_store, kept once per SRAM
                                                           stack
Bound          Pruning read, then bound write              Two-word queue in bound_store,
                                                           written in a cycle without a
                                                           pruning read
Current        Search read, then row write                 Two-row buffer, written between
                                                           passes. A full buffer writes in the
                                                           next cycle and holds that cycle's
                                                           search read.
=============  ==========================================  ====================================

6  Clocks, resets and modes
===========================

6.1  Clocks
-----------

Both clocks come from one source outside the block, edge-aligned, and are
timed together. Their periods are listed below.

==========  ==================  ==========================================
Clock       Period              Domain
==========  ==================  ==========================================
core_clk    6.45 ns (155 MHz)   Everything but the register interface
cfg_clk     12.9 ns (77.5 MHz)  control_registers and the AXI4-Lite port
Scan shift  20 ns (50 MHz)      Both clock ports, every chain
==========  ==================  ==========================================

There are no asynchronous clocks and no synchronizers on data. Every crossing
between the domains, in both directions, is a direct path timed in one
core_clk cycle. The register interface reads the status and the three
counters directly over such paths. Release 1.2: FRAME_SAD and SAD_READY are
read the same way, and SAD_READY's read-clear crosses to the core over such
a path too.

Frame start and the row center each cross as a request bit in the register
interface and an acknowledge bit in the core. A request is pending while the
two differ, and the core takes it by copying the request into its
acknowledge. A write sets the request to the inverse of the acknowledge's
next value, so a write on the edge at which the core takes the previous
request stays pending. The acknowledge bits have no reset. They copy the
request while the register interface is in reset, so a register reset drops
a pending request, and a core reset keeps it, to be taken once the core has
left reset (design review faults R12 and R13).

6.2  Resets
-----------

Each domain has its own active-low reset (core_rst_n and cfg_rst_n). Both
assertion and release pass through the domain's ``reset_sync``, so every
register resets on an edge of its own clock and every crossing stays timed
(design review fault R5). Registers that need a reset take the synchronized
reset as an asynchronous clear. Datapath registers (pixels, sums, SRAM read
registers, vertical sums) have no reset.

A core reset alone aborts the macroblocks in flight, empties every FIFO, ring
and queue, and keeps the configuration registers. Because the streams carry
no framing, the fill and current ports then stay not ready until the next
accepted frame start, and the sources restart at a frame boundary (design
review fault R6). A register reset alone returns the registers to their
defaults. While the register interface is in reset the core ignores it,
finishes the frame in progress with its own copies and then idles. What each
reset does at the ports is given in the Quantock-ME Interface, Section 11.

6.3  Modes and scan
-------------------

The block has two modes, ``func`` (scan_en = 0, scan_mode = 0) and ``shift``
(scan_en = 1, scan_mode = 1, both clocks at 20 ns). It is fully scanned with
16 chains. Chains 0 to 14 are on core_clk and are balanced within 10% of each
other. Chain 15 is on cfg_clk and is shorter, because a chain never changes
clock (design review fault R9). The chains are stitched by location after the
first global placement. scan_out is tied low in the RTL, and the stitch
drives each scan_out through an AND with scan_mode, so scan_out is 0 in func
mode.

The flops per chain are given below, for release 1.1 from the routed layout
of commit a9a8d72 (run 18), for release 1.2 from the ECO of release 1.2 and
for release 1.3 from its routed layout (run 39).

==========  ========  ===============  ===============  ===============
Chains      Clock     Release 1.1      Release 1.2      Release 1.3
==========  ========  ===============  ===============  ===============
0 to 13     core_clk  2,371 or 2,372   2,371 or 2,372   2,406 or 2,407
14          core_clk  2,372            2,438            2,407
15          cfg_clk   81               82               88
==========  ========  ===============  ===============  ===============

Release 1.2 stitches each new flop into the nearest chain of its own clock
(Section 10.5). All 66 core_clk flops joined chain 14, and the cfg_clk flop
joined chain 15. Chain 14 is now 2.8% longer than the shortest core_clk
chain, so the 10% balance of chains 0 to 14 is kept.

Release 1.3 stitches the chains anew, with the 458 core_clk and 6 cfg_clk
spare flops among them, and orders each chain by clock arrival after the
tree. Chains 0 to 14 differ by one flop at most. The number of chains and
their scan ports are unchanged.

7  Floorplan and clocking
=========================

7.1  Outline
------------

The outline is a rectangle of 1.3:1 at 62% starting utilization (cells and
macros over the core). It is derived from the netlist frozen at commit
1923282, counted as the floorplan check counts it, with every flop swapped
for its scan twin and the tie cells in: 129,095 cells of 3,158,522 um2. With
the macros' 1,032,784 um2 the core is (3,158,522 + 1,032,784) / 0.62 =
6.760 mm2. Snapped to whole sites and rows at 1.3:1, this gives the outline
below, at 62.03%. The die adds 32 sites on the west and east edges and three
rows on the north and south edges, which keep the pins clear of the rows.

========  ==========================  ==========
Outline   Width x height              Area
========  ==========================  ==========
Core      2,964.48 x 2,279.34 um      6.757 mm2
Die       2,995.20 x 2,302.02 um      6.895 mm2
========  ==========================  ==========

Snapping moves the share by at most half a site over the width and half a
row over the height, 0.06 points, which is the floorplan check's tolerance.
The outline stays fixed through later RTL changes. The netlist of commit
a9a8d72 (draw 0) fills 61.92% of this core at the start. In the routed
layout of that netlist (run 18) the cells and macros fill 67.5% of the core,
without fill cells.

7.2  Macro stacks
-----------------

The stacks are planned from where each bank's data comes from and goes to.
Signals cannot cross an SRAM from north to south, because the macros block
Metal1 to Metal4 and Metal5 runs east-west. The macros therefore stand in two
stacks flush with the west and east core edges, and the center column
between them is 2,964.48 - 2 x 784.48 = 1,395.5 um wide. The signal pins lie
on the macro's bottom edge, so R0 faces them south and MX north, and every
pin edge faces a logic channel that opens toward the center.

- The window banks take the fill from the north pins and give the search a
  256-bit segment in the center column, so they stand at the top of both
  stacks, three on each side, level with window_fill and the lanes.
- The bound banks take a 256-bit word from the bound unit in the south band
  and give the pruning array its bounds in the middle of the center column,
  so they stand below the window banks, two on each side.
- The current banks take rows from current_loader, next to the west pins,
  and give the search 128 bits, so they close the west stack toward the
  south band.

The channels carry the pins of the two macros that face them and the logic
placed there. Facing pairs are 150 um apart, because channels of 100 um
overflowed in global route (runs/groute-1.rst). Back-to-back macros are 5 um
apart. The stacks are listed below from the north edge. With the outline of
Section 7.1 they leave 1,077 um below the west stack and 1,365 um below the
east stack for the south band.

=====  ===========================================================================
Stack  Macros and channels, from the north edge
=====  ===========================================================================
West   window_bank_0 (R0), channel, window_bank_1 (MX), window_bank_2 (R0),
       channel, bound_bank_0 (MX), bound_bank_1 (R0), channel, current_bank_0
       (MX), current_bank_1 (R0) facing the south band
East   window_bank_3 (R0), channel, window_bank_4 (MX), window_bank_5 (R0),
       channel, bound_bank_2 (MX), bound_bank_3 (R0) facing the south band
=====  ===========================================================================

7.3  Regions and pins
---------------------

The regions follow the same flow. The units with wide traffic sit in the
center column between the window and bound channels. window_fill is placed
under the fill pins at the top, with the segment assembly below it, and the
sad_array follows with the segment and current-row spine. The spine is
registered, with one copy for each half of the lanes, because the 248 bits of
the segment that the lanes use and the 128-bit current row fan out to every
lane. The pruning_array, with the running best and the lane minimum, sits at
the middle of the spine, level with the bound channels. The bound_unit is the
largest unit but moves only about 64 bits a cycle in and two 64-bit integral
words out, so it takes the south band (design review fault R10). Its request
loop no longer reaches the window store (Section 5.2), so it may lie far from
the window banks. current_loader sits by the current banks and the west pins,
result_output by the east pins, and control_registers at the south center by
the AXI pins. The placement follows the connections, which
``runs/layout_place.png`` shows unit by unit.

Two groups are placed by hand. The ten integral lanes each take a region
of 296 x 300 um, side by side along the bottom of the south band and 40 um
above the south edge. A region holds its lane's rows, assembly slots and
slot gates and the logic that feeds only them, about 54,000 um2. The two
pixel words go to every lane, and a free placement lined the cells up by
pixel bit across the lanes, which spread each lane over 1.4 mm (runs/flow-12.rst).
Above the lanes the ready rows, the vertical-sum rows and the datapath follow
in the order of the data. The two stages of each reset synchronizer are put
in front of their port on the south edge, because the port's budget counts
from the clock's mean arrival like any input's.

The pins follow the same flow. The fill port is on the north edge over the
center column, the current port on the west edge and the result port on the
east edge, each starting just below its stack. The AXI4-Lite port, clocks,
resets and scan ports are on the south edge.

The placed utilization of the main regions, from the placement of release
1.1 (run 27, runs/release-1.1.rst), is given below. The channels between the
macros hold 57.6% to 62.2%.

===========  ============  ============  ===========
Region       Rows (um2)    Cells (um2)   Utilization
===========  ============  ============  ===========
Center       1,666,587     987,016       59.2%
South        3,162,924     1,876,755     59.3%
===========  ============  ============  ===========

7.4  Power grid
---------------

The grid has Metal1 rails under the rows and TopMetal1 stripes over the whole
core, which are the block's supply pins. Over every SRAM, Metal5 stripes cross
the macro's Metal4 VDD!, VDDARRAY! and VSS! stripes and tie them to the grid.
TopMetal2 is left to the chip. Static IR drop must stay within 3% on each
rail. The widths and pitches of the layout settings are listed below.

===========================  ========  ========
Stripes                      Width     Pitch
===========================  ========  ========
Metal1 rails                 0.44 um   3.78 um
TopMetal1 supply stripes     2.20 um   75.60 um
Metal5 stripes over SRAMs    2.00 um   10.00 um
===========================  ========  ========

The Metal5 pitch keeps stripes of both supply nets over the macro's VDD!
band (the lowest 39 um) and over its VDDARRAY! band. The whole sign-off of
run 18 measured a static IR drop of 0.135% on VDD and 0.145% on VSS at the
workload's power, with every TopMetal1 stripe taken as an ideal supply.

7.5  Clock tree
---------------

The core_clk tree starts at the south center pin and is built with leaf
clusters of at most 8, the kit's fanout limit. The lane clock gates sit at
the roots of their lanes. An SRAM clock pin may be clocked up to 0.4 ns
ahead of the registers, from a buffer of its own higher up its branch, to
give the read path margin (Section 8.3). This takes the same time from the
SRAM's input paths. The cfg_clk tree is small and is delayed at
its root to the mean arrival of the core tree, because the crossings between
the domains are timed in one cycle.

The port budgets count from the mean register arrival of the tree, so a
port register clocked early or late by d moves its path's margin by d. The
arrival at every register of a port interface must therefore lie within
0.25 ns of its clock's mean register arrival at each corner, which is the
clock uncertainty of 0.2 ns with a quarter of it again. The mean arrival of
cfg_clk must lie within 0.30 ns of core_clk's, because the offset comes off
the crossings, which have one core_clk cycle. ``make clock-check`` measures
both on the routed layout (scripts/check_clocks.tcl).

The clock arrivals of the routed layout of commit a9a8d72 (run 18) are
listed below, in ns at each corner. Its clock trees hold 6,483 buffers. The
worst port register lies 0.094 ns from its clock's mean (the current port at
the slow corner), and the domains' means lie 0.049 ns apart at the slow
corner.

===================  ===========================  ===========================  ===========================
Arrival              Slow                         Typical                      Fast
===================  ===========================  ===========================  ===========================
core_clk registers   2.182 to 2.586 (mean 2.298)  1.424 to 1.691 (mean 1.487)  0.981 to 1.181 (mean 1.025)
core_clk SRAMs       1.825 to 2.200               1.178 to 1.432               0.812 to 0.993
cfg_clk registers    2.339 to 2.372 (mean 2.347)  1.458 to 1.469 (mean 1.461)  0.984 to 0.990 (mean 0.988)
===================  ===========================  ===========================  ===========================

8  Sizes and margins
====================

8.1  Cycles per macroblock
--------------------------

The real-time limit is 155 MHz / (8,160 x 30 /s) = 633 cycles per macroblock.
The required workload average is 600. The stages are budgeted below, with P
the number of passes of the macroblock.

===========  ========================================================  ==========
Stage        Cycles per macroblock                                     Basis
===========  ========================================================  ==========
Bound unit   2,048 / 4 = 512, plus 13 to fill the vertical-sum rows    RTL
             from the ready rows at the macroblock boundary
Search       128 strip dispatches + 16P + about 10 of pipeline         estimate
             latency + at most 16 current-bank write stalls
Sustained    Mean over the workload of max(bound unit on k+1, search   estimate
             on k) plus handover, at most 600
===========  ========================================================  ==========

With all 16 stall cycles the search exceeds the bound unit's 525 cycles from
P = 24 and exceeds 600 from P = 28. A macroblock with fewer passes is held by
the bound unit, and its slack cannot pass to a heavy one, because the two
bound regions let the bound unit run only one macroblock ahead (design review
fault R2). The sustained figure is therefore taken from the reference model's
two-stage schedule on the workload, not from the mean pass count. The model
assumes 530 bound cycles per macroblock.

The figures at 10 lanes are given below. The bench figures are from the
workload run at commit a9a8d72, whose other 11 runs also pass. The request
loop was restructured there (design review, Section 2) without changing a
cycle: the figures equal those of the RTL frozen at commit 1923282.

================================================  ========  ===========================
Figure                                            Value     Source
================================================  ========  ===========================
Two-stage schedule figure, workload case          583.8     Reference model
Bound unit cycles per macroblock, workload run    546       Bench, BOUND_CYCLES
cycles_per_mb, workload run                       585       Bench, FIGURE cycles_per_mb
Passes in the frame, workload run                 1,057     Bench, PASSES (model 1,048
                                                            to 1,061)
================================================  ========  ===========================

The bench's 585 is one cycle above the model's figure rounded up (584).

8.2  Accesses per bank
----------------------

Each bank serves one access per cycle. The accesses per bank and macroblock
are estimated below.

=============  ===================================================  =============
Banks          Accesses per bank and macroblock                     Basis
=============  ===================================================  =============
Window         Search 64 reads a pass over six banks, 10.7P.        estimate
               Integral stage 470 word reads, at most 79 per bank.
               Fill 16, or 78 at a row start.
Bound          Pruning 128 reads, bound unit 128 word writes        exact
Current        Search 16P reads, loader 16 row writes               exact
=============  ===================================================  =============

A window bank stays within the 600-cycle budget up to P = 47, since
10.7 x 47 + 79 + 16 = 598, and up to P = 41 at a row start, since
10.7 x 41 + 79 + 78 = 596. A bound bank needs 256 of its cycles. A current
bank needs 16P + 16, which stays below the search's own 128 + 16P cycles.

The reference model counts the accesses of each bank for every macroblock of
a case, with every window word read twice by the integral stage. On the
workload case at 10 lanes its highest window-bank count is 936, on a
macroblock of 68 passes whose search alone takes 1,240 cycles.

8.3  SRAM read path
-------------------

The kit's slow-corner library gives both macros a clock-to-output of 5.15 to
5.30 ns for clock transitions up to about 0.2 ns and loads up to about 34 fF,
and up to 5.46 ns at the far corner of its table. The clock transition at the
macros must therefore stay near 0.2 ns or below. With 5% OCV the planned worst
is 5.3 x 1.05 = 5.56 ns of the 6.45 ns period. After 0.2 ns of setup
uncertainty, 6.45 - 5.56 - 0.20 = 0.69 ns is left for the wire to the read
register and its setup, about 0.6 ns of wire. The read register therefore sits
at the macro pins with no logic in between. Clocking the SRAM up to 0.4 ns
early (Section 7.5) adds to this margin. These figures are estimates from
the library tables at the planned load.

Each read register is placed in front of its SRAM's data pins before the
scan chains are stitched, and it is held there through placement. On the
routed layout of commit a9a8d72 (run 18) every read path meets setup at the
slow corner, by the router's own timing on the extracted capacitance scaled
by 1.12. No read register is among the ten worst core_clk endpoints, the
last of which has +0.09 ns of slack. The worst core_clk paths of that layout
end in the bound unit's lane flags and slots and in the pruning array's
packed slots, at +0.07 ns.

8.4  Port budgets
-----------------

Each port budget is the period less the outside delay, counted from the mean
clock arrival at the port registers, so the clock insertion delay cancels
(design review fault R7). The port registers must therefore stay near the
mean arrival. The budgets are listed below.

=================  ========  ========  ========  ==========================
Interface          Period    Outside   Inside    Inside after uncertainty
=================  ========  ========  ========  ==========================
Window fill        6.45 ns   4.2 ns    2.25 ns   2.05 ns
Current            6.45 ns   2.6 ns    3.85 ns   3.65 ns
Result             6.45 ns   2.9 ns    3.55 ns   3.35 ns
AXI4-Lite          12.9 ns   6.45 ns   6.45 ns   6.25 ns
=================  ========  ========  ========  ==========================

The fill pins therefore sit over their registers at the north edge. On the
routed layout of commit a9a8d72 (run 18) every port meets setup at the slow
corner and hold at the fast corner by the router's own timing. The least
setup slack of an interface is that of the fill inputs (+0.601 ns), and the
least hold slack that of the AXI4-Lite inputs (+0.063 ns).

8.5  Area and cell count
------------------------

The planned size is the measured one: about 128,000 cells at synthesis and
150,000 placed, at 10 lanes. The plan first estimated 80,500 cells at
synthesis and about 95,000 placed, with 26,000 cells in the bound unit. The
first full pass (run 15, RTL frozen at commit 1923282) placed 150,114 cells,
and its bound unit alone took 73,291. No lane count comes near 95,000,
because a lane costs about 2,950 cells and even 6 lanes would place about
136,000 (Section 8.6). The estimate was therefore corrected to the measured
size. Nothing is added to reach a size and no function is cut.

The size is derived unit by unit below, from the synthesis of commit
a9a8d72 (draw 0) beside the first estimate at 12 lanes. The buffers of the
clock tree and of repair exist only after placement (design review fault
R11), so the placed and routed totals are those of the release 1.1 layout
of that netlist (run 27, runs/release-1.1.rst). The totals include the 12 SRAMs, and
the macro area is 1.033 mm2.

================================================  ============  ============  ==========  ============
Unit                                              First         Planned       Registers   Area (um2)
                                                  estimate      (measured)
================================================  ============  ============  ==========  ============
sad_array (12 lanes first, 10 built)              36,000        32,294        4,751       499,554
bound_unit                                        26,000        73,712        25,944      1,733,778
window_store, window_fill                         6,000         6,890         1,643       126,912
pruning_array                                     3,500         3,502         400         48,409
current_loader, bound_store                       5,000         8,471         2,302       165,090
engine_control, result_output, control_registers  4,000         3,090         612         52,929
Synthesis total, with the top level's own logic   80,500        128,648       35,656      2,632,695
Placed, with scan flops, ties and repair buffers  about 95,000  151,206
Routed, with clock tree and hold delay cells,     about 92,000  172,738
without fill cells
================================================  ============  ============  ==========  ============

The bound unit's registers are given below by their function. The plan
counted only the box sums of one candidate row (11,856 bits). The copy that
hides the integral start-up behind the previous macroblock, in the assembly
slots and the ready rows, is as large again as the vertical-sum rows.

=================================================================  ==========
Registers of the bound unit                                        Bits
=================================================================  ==========
Vertical-sum rows, 13 rows of 80 sums of 10 bits (Section 2.3)     10,400
Ready rows, 7 rows of 80 sums of 10 bits                           5,600
Assembly slots, 6 slots of 10 groups of 8 sums of 10 bits          4,800
Integral lanes: partial column sums (2,160) and returned words     2,290
Bound datapaths: box sums, differences, partial sums, current      2,404
sums and the bound word, with their pipeline control
Request and lane state: rows, arrivals, banks, slots, requests,    454
returns and the search bank set
Total in the register record, 4 of them removed by synthesis       25,948
=================================================================  ==========


8.6  Lane count
---------------

Because no accepted lane count places near 95,000 cells, SAD_LANES is the
smallest lane count that keeps the workload clearly under 600 cycles per
macroblock, which is 10. Ten lanes save about 6,000 cells against twelve.
The workload figures by lane count are given below. The bench figures were
measured with the bound unit of commit 40a9c42, and the model's figures are
its two-stage schedule.

=====  =============  ===================
Lanes  Model          Bench cycles_per_mb
=====  =============  ===================
8      596.2          598
10     583.8          585
12     578.4          580
16     572.1          571
=====  =============  ===================

9  Verification and sign-off names
==================================

The reference model (``model/me_model.py``) and this specification come
before the RTL. The model gives the exhaustive search in center-out order,
the pruning schedule with its pass count, the accesses per bank and the
two-stage schedule figure. The self-checking testbench is written from the
Quantock-ME Interface and compares every result with the model, bit for bit.
Where a run gives a row another center than the case, the expected vector
moves by the difference and the SAD stays, because the fill carries the same
pixels. After a frame the testbench also checks the counters against the
model, with the limits below.

=============  ===============================================================
Counter        Accepted
=============  ===============================================================
PASSES         Between the model's lowest and highest frame count over
               lane-minimum latencies of 3 to 12 cycles after a pass's rows
SEARCH_CYCLES  At least the model's search floor, at most 128 + 10 + 16
               cycles per macroblock plus 16 per pass
BOUND_CYCLES   At least 512 per macroblock, and at most 633 per macroblock in
               the workload and mixed runs
=============  ===============================================================

At 10 lanes the workload run must give exactly the cycles_per_mb of Section
8.1 (585). The random run sends its case 17 times in one frame of 136
macroblocks, so that PASSES passes 2^15 and the two cycle counters pass 2^16,
and the model's counts are multiplied by the number of copies. The three
counters are also read in turn throughout that frame. No read may be below
the read of the same counter before it. Between two reads a cycle counter may
grow by at most the core_clk cycles between their transfer edges plus one,
and PASSES by at most one per 16 of those cycles plus one, because passes run
back to back.

The 12 bench runs are listed below. The extreme case has no run of its
own. The registers run takes it through a whole frame, bit-exact and with
its counters checked.

=============  ==================================================================
Run            Content
=============  ==================================================================
workload       Sustained workload of textured, moving, slightly noisy frames
               with static, moving and outer-strip macroblocks over two row
               starts. Prints ``FIGURE cycles_per_mb`` and gives the activity
               for power.
random         Random pixels, the case sent 17 times in one frame, with the
               counters read throughout it
ties           Flat pictures and 3-column periodic stripes
outer          True vectors in the outer strips, so central passes run long
mixed          Alternating static and moving macroblocks
backpressure   Back-pressure on every port, with register traffic and STATUS
               reads during the frame
core_reset     Core reset in mid-traffic, with an access in the first cycle
               after it ends. Each of these frame starts waits and starts
               exactly one frame: two written while the last result waits,
               one written while busy before a reset, one during a reset and
               one on the first cfg_clk edge after a reset. START_PENDING is
               read before the core takes them.
cfg_reset      Register reset in mid-traffic with enable changing and an
               access in the first cycle after it ends. The reset drops a
               pending start and a pending center, and row 1 waits with its
               window in until CENTER is written again, then takes that
               center.
registers      Register access, responses and requests that meet, on the
               extreme case (all 0 against all 255, all 255, all equal).
               START_PENDING and CENTER_PENDING, a CENTER write replacing a
               pending one, and a start written while busy that is ignored
               after the frame because ENABLE was cleared.
centers        A different center in every row, negative and large ones.
               Row 1 waits with its window in until its late center is
               written, and row 2's center shows as pending while two results
               hold the row back.
tight          272 macroblocks of flat current blocks over noise bands, a
               periodic picture and 4 x 4 block-constant pictures, where
               bounds equal SADs, so that a bound too low or a compare that
               is not strict changes PASSES. The frame runs past 8,192
               current beats.
current_ahead  The workload case with the current source valid in every
               cycle, fresh junk on cur_data while cur_ready is 0, and the
               result and fill ports slowed, so that the ring of four
               macroblocks fills. At least 1,000 held cycles in 20 stretches,
               and 20 transfers in the first cycle of cur_ready.
=============  ==================================================================

Release 1.2 adds checks of the frame SAD to every run (Section 10.4).

The level is ``motion_estimator``, configured in
``signoff/motion_estimator.toml``, which includes the locked limits in
``signoff/motion_estimator.limits.toml``. The modes are ``func`` and
``shift``, the clocks ``core_clk`` and ``cfg_clk``, and the port prefixes
``fill_``, ``cur_``, ``res_``, ``axi_`` and ``scan_``.

10  Release 1.2: frame SAD register
===================================

10.1  Change
------------

The encoder's rate control and scene-cut detection need the mean SAD of each
frame, which software could only gather result by result until release 1.1.
Release 1.2 keeps a running sum of the SAD field (bits 15:0) of every result
word, taken at the edge at which that word is transferred on the result port.
At the transfer of a frame's last result the sum is loaded into FRAME_SAD, a
read-only register at offset 0x20, and STATUS.SAD_READY is set. FRAME_SAD
holds the completed frame's sum through the next frame, so it can be read
while a queued frame start has already begun that frame. ID bits 15:8 become
REVISION, which reads 1, so that software can tell that FRAME_SAD exists.
The behaviour at the registers and under each reset is specified in the
Quantock-ME Interface, Sections 9.4 and 11.

The largest sum is that of 255 x 255 macroblocks, each at the largest SAD of
Section 3.1::

   65,280 x 255 x 255 = 4,244,832,000 < 2^32 = 4,294,967,296

FRAME_SAD therefore never wraps, and needs no saturation. The frame's mean SAD
per macroblock is FRAME_SAD / (W x H).

Nothing else changes: the ports and their pin order, the result stream, the
throughput of Section 8.1 and every other register are those of release 1.1.
The sum is taken from the result port, not from engine_control's best SAD,
because under back-pressure that SAD already belongs to the next macroblock
while the port still holds the earlier one, and engine_control's transfer
pulse comes a cycle late (design review fault E1). The completed sum is kept
apart from the running sum, because a queued frame start is taken one cycle
after BUSY falls and would clear a single sum before software could read it
(design review fault E2).

10.2  Place in the RTL
----------------------

The new logic is listed below. The core_clk registers are in result_output,
beside the result port's output register, and are reset by the core reset
alone.

=================  ========  =====  ==============================================
Item               Clock     Flops  Function
=================  ========  =====  ==============================================
Running sum        core_clk  32     Adds res_data[15:0] at every transfer, cleared
                                    by an accepted frame start
FRAME_SAD          core_clk  32     Loaded with the sum at the transfer of the
                                    frame's last result
SAD_READY          core_clk  1      Set at the load, cleared at the transfer edge
                                    of a FRAME_SAD read, the load winning
Read seen          core_clk  1      Marks the second core_clk edge of the read's
                                    cfg_clk cycle, which is its transfer edge
FRAME_SAD read     cfg_clk   1      In control_registers, 1 with arready for a
                                    read of 0x20
=================  ========  =====  ==============================================

control_registers also decodes 0x20 for reads and for the write response,
reads FRAME_SAD (0 while the core is in reset) and SAD_READY as STATUS bit 5,
and returns the REVISION constant in ID. The read request for SAD_READY's
clear is a cfg_clk register, because the read address arrives too late in
the cfg_clk cycle for the core_clk edge in its middle. It is high through the
whole cfg_clk cycle and so is seen at two core_clk edges, and the core clears
SAD_READY only at the second of them.

The change therefore adds 67 flops, 66 of them on core_clk. With the sum's
adder, the load and read multiplexers, the scan twins of the new flops, their
leaf clock buffers and the hold and repair buffers of the new paths, 600 to
900 cells are expected. This is an estimate from the plan, not a synthesis
figure. The ECO of release 1.2 added 888 cells, fill not counted.

10.3  Source
------------

Release 1.2 kept the RTL frozen at commit a9a8d72 (RTL freeze and fixed
outline, Section 1) and carried the change as a patch under eco/ to the RTL,
the reference model, the testbench and the generated cases, applied by the
Makefile to a copy in the build folder. It is built so from commit 9ba55b6.
Since commit 589205e the patch is merged into rtl/, model/, tb/ and
tests/cases/, and the testbench, its cases and design.json are locked at the
patched copies (Section 11.1).

10.4  Verification of the change
--------------------------------

The patched reference model computes the running sum, FRAME_SAD and
SAD_READY. The patched testbench is run by ``make eco-bench`` and in the
sign-off command's bench check on ``eco/design.json``. Its twelve runs keep
the names of Section 9, and each is pointed at the patched cases with
``+case_root``. In every run the testbench compares each read of FRAME_SAD
and of STATUS.SAD_READY with its own copy at the read's transfer edge, and
FRAME_SAD with the model after every frame. The runs that check more of the
change are listed below. The other runs (workload, random, ties, mixed,
centers, tight and current_ahead) check the reads and the frame sums alone. The
workload run still gives 585 cycles per macroblock, bit-exact.

=============  ==================================================================
Run            Checks beyond the reads and the frame sums
=============  ==================================================================
outer          Three frames back to back, each next FRAME_START written while
               the last result is held. FRAME_SAD is read at the start of the
               following frame and after its first result (design review fault
               E2).
backpressure   Two results held early in the frame. At the end of the frame the
               last two wait together and leave one at a time, with reads
               between (design review fault E1).
core_reset     Back-to-back frames as in outer, with two queued starts. One
               frame is left unread, so that SAD_READY is set when the reset
               comes. FRAME_SAD reads 0 during a core reset, and SAD_READY is
               cleared.
cfg_reset      FRAME_SAD and SAD_READY survive a register reset, and the
               running sum carries through two register resets.
registers      FRAME_SAD read one core_clk edge before the transfer of the last
               result, on it and one edge after. REVISION reads 1. Offset 0x20
               answers OKAY to a read and a write, and the write changes
               nothing. Offsets 0x24, 0x28, 0x30, 0x60 and 0xA0 answer SLVERR.
=============  ==================================================================

The largest sum of Section 10.1 is shown by the argument given there and by
a model test of the patched copy (``model/test_model.py``), which runs a
whole frame of 255 x 255 macroblocks at the largest SAD. No bench run reaches
it. The largest bench sum is 6,052,117, in run tight, which is below 2^23,
so bits 23 to 31 of the sum never toggle in simulation.

``make eco-bench-selftest`` builds the bench with each of seven damaged RTL
patches (``eco/damaged/``) in place of the RTL patch. Every one fails the
bench, in the runs listed below.

=============================================  ================================
Damaged patch                                  Failing runs
=============================================  ================================
Sum taken from engine_control's result word    backpressure, registers,
                                               centers, current_ahead
FRAME_SAD and SAD_READY cleared by the frame   outer, core_reset, cfg_reset,
start                                          registers
FRAME_SAD as the running sum                   outer, backpressure, core_reset,
                                               cfg_reset, registers, centers
A read on the load cycle clears SAD_READY      registers
SLVERR on writes to 0x20                       registers
SAD_READY without its reset                    core_reset
Last load while the spare register holds a     backpressure
result
=============================================  ================================

The sign-off command's bench, mutant and coverage checks were run on the
patched design as a trial (``--only bench,mutants,coverage``), with the
results below.

=========  ==========================================================
Check      Result
=========  ==========================================================
Bench      16 of 16 items
Coverage   100% of lines, 99.55% of branches
Mutants    26 of 30 caught (bar 85%), control 19 of 20
=========  ==========================================================

Four mutants survive. Mutant 13, the one in the new logic, holds
frame_sad_read_seen at 1. No legal AXI master can show it, because arvalid
and araddr are held until the read's transfer, so no legal test can catch
it and it stays a survivor. Mutants 10, 18 and 30/102 are in the logic of
release 1.1.

The patched copy is synthesized with the same script and draw 0, and the
equivalence checker proves that netlist equal to the patched RTL.

10.5  Functional ECO
--------------------

Release 1.2 gets no new layout run. A scripted ECO stage (``make eco``)
changes the routed database of release 1.1, which is rebuilt in the same
build from the clean checkout. The stage takes the steps below.

- Copies the fan-in cones of the changed registers from the patched netlist
  into the database, by register name, and removes the start cells that no
  longer drive anything.
- Removes only the fill under the sites that the new cells take, and places
  the new cells there, beside their loads, with every start cell locked
  (design review fault E3).
- Makes the new flops scan flops, stitches each into the nearest chain of
  its own clock and updates the chain table.
- Clocks the new flops from new leaf buffers of at most eight sinks each,
  tapped where the tree's arrival is near its mean, because the leaves of
  release 1.1 are full at the kit's fanout limit (design review fault E4).
- Routes incrementally with only the touched nets' wires removed, repairs
  antennas, extracts, and repairs setup, slew and hold over every endpoint in
  both modes, resizing start cells only in place. No timing exception is
  added.
- Refills the gaps, writes the GDS and builds every hand-off view.

Release 1.2 is signed off by a configuration of its own, which includes the
locked limits unchanged and holds the ECO to the routed database of release
1.1 as its start. The ports, pins, pin order, outline, placement and clock
tree must stay as they were, except for the removed cells and fill, the new
leaf buffers and the new clock sinks. Its targets are listed below.

==========================================  ======================================
Target                                      Value
==========================================  ======================================
Sign-off                                    SIGNOFF PASS
Start cells moved                           None
Cells added, without fill                   At most 1,500
Setup, slow corner                          0 ns or more, no new exception
Hold, every corner                          0 ns or more, no new exception
Power on the workload                       Within 1% of release 1.1's 262.6 mW
Workload                                    585 cycles per macroblock, bit-exact
LEF and pin list                            Equal to those of release 1.1, or
                                            each difference stated
Project checks                              Every one passing on the ECO
                                            database, its chain report and the
                                            patched netlist
==========================================  ======================================

CI runs the lint, the case check, the model tests and the bench of the
patched RTL in its source lane. The patched synthesis, its equivalence and
the ECO run in ``make signoff``, because CI took 26.9 of its 30 minutes at
release 1.1 (design review fault E5).

11  Release 1.3: leaner layout with spare cells
===============================================

11.1  Change
------------

Release 1.3 is a new layout of release 1.2's function, outline, pins and pin
order. It recovers area and power that the layout of release 1.1 spent in
hold buffers, in the clock tree's drivers and in cell sizes, and carries
spare cells so that a fix after tape-out needs only metal masks. The RTL is
release 1.2's patched RTL, merged into rtl/ (Section 10.3), with three clock
gates added for power (Section 11.6). The SRAM places, the grid and the
integral lanes' regions are unchanged. The flow runs again from synthesis.

11.2  Clock tree and hold
-------------------------

Leaves keep at most eight sinks, the kit's fanout limit. The tree builder is
offered every buffer from buf_1 to buf_16 and aims at 0.18 ns at the
registers at the slow corner, which gives about 0.12 ns at the typical
corner, within the clock check's 0.15 ns. The SRAMs' early clocks of Section
7.5 and the 108 clock gates stay, and three are added (Section 11.6). The hold margins stay at 0.03 ns, and
0.10 ns more at the SRAM inputs. They are given to the hold repair as hold
uncertainty, and the repair itself pads no end beyond them. The placement
allowance for the tree stays at 0.40 ns, because a larger one cost area and
hold buffers (runs/flow-14.rst).

11.3  Scan order
----------------

After the tree the chains are ordered by clock arrival at the fast corner,
timed as hold is, with the credit of the common clock path. Flops of one
leaf follow one another in any order. A hop to another leaf may arrive at
most 0.10 ns later than its launching flop, half of the 0.20 ns that a bare
hop has to spare, the rest being left for the spread that routing adds. Each
chain keeps the flops that the stitch gave it, so it stays in its part of
the die and the lengths stay balanced within one flop.

11.4  Spare cells
-----------------

A group of spare cells stands at each point of a 140 um grid over the
standard-cell area, outside the SRAM keep-outs, the lane regions and the
channel mouths. Each group holds the cells listed below. Six more cfg_clk
spare flops stand beside the register interface in chain 15.

=====================  =====  ==================================================
Cell                   Count  Connection
=====================  =====  ==================================================
sg13g2_sdfrbpq_1       2      Clock on core_clk's tree, scan enable on the
                              chains' net, scan data in a chain, data tied low,
                              reset tied high
sg13g2_nand2_1         2      Inputs tied low
sg13g2_nor2_1          2      Inputs tied low
sg13g2_inv_1           2      Input tied low
sg13g2_a21oi_1         1      Inputs tied low
sg13g2_mux2_1          1      Inputs tied low
sg13g2_xor2_1          1      Inputs tied low
sg13g2_buf_4           1      Input tied low
sg13g2_antennanp       1      Free
=====================  =====  ==================================================

Every tied input has a tie cell of its own. Spare gates and ties are placed
after global placement and fixed. Spare flops are ordinary scan flops made
before the stitch, so that the tree and the chains take them in, and are
fixed after the tree. No repair, area recovery or route may change a spare.
The spare table ``views/spare_cells.tsv`` lists every spare and tie with its
cell, group and place.

11.5  Area recovery
-------------------

After the repair rounds on the routed wires, cells on paths with more than
0.10 ns of setup slack are sized down and their buffers removed, and the
changed nets are routed again. Hold is repaired again only where the
recovery left a miss.

11.6  Clock gates
-----------------

Three register groups that are clocked directly and change in few cycles
get a clock gate each, through the ``clock_gate`` wrapper. Each gate's
enable is exactly the group's load condition, which also stays in the
registers' own code, so the registers hold the same values whatever the
gate passes. No gate is in the running-best loop (Section 4.3). The gates
bring the block to 111.

==========================  =====  ==========================================
Register group              Flops  Enable
==========================  =====  ==========================================
current_loader sum_ring     768    sum_take on the last row of a block row
                                   (sum_row[1:0] = 3)
current_loader row_data,    270    row_push
row_addr, row_last
bound_store queue_data,     530    push
queue_addr, queue_last
==========================  =====  ==========================================

Each enable is timed as a clock gating check at its gate's own clock pin,
which the tree reaches before the registers that the gate clocks.

11.7  Targets
-------------

The targets are set against release 1.2 on the same outline and pins. Each
figure is measured by the same script on both layouts (``make measures``).

==========================================  ======================================
Target                                      Value
==========================================  ======================================
Sign-off                                    SIGNOFF PASS with the locked limits
                                            and the locked testbench
Setup, slow corner; hold, every corner      0 ns or more, no new exception
Workload                                    585 cycles per macroblock, bit-exact
Standard-cell area, spares and their ties   At least 3% below release 1.2's
left out                                    3,581,662 um2
Power on the workload, spares included      At least 3% below 263.1 mW
Clock power, spare flops included           At least 8% below 48.0 mW
Hold buffers in the routed database         At most 6,500
Hold buffers between a flop output and a    At most 1,000
scan data input
LEF and pin list                            Equal to release 1.2's, or each
                                            difference stated
==========================================  ======================================
