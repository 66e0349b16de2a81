..
   ----------------------------------------------------------------------------
   interface.rst  Ports, streams and registers of motion_estimator
   ----------------------------------------------------------------------------

=====================
Quantock-ME Interface
=====================

1  Operation
============

The motion estimator (level and module ``motion_estimator``) takes the
macroblocks of a frame on the current port and the reference window on the
fill port, and returns one result per macroblock on the result port. For each
macroblock it searches the 2,048 full-pel candidates with dx from -32 to +31
and dy from -16 to +15 around the center of its macroblock row, and returns the
vector and SAD of the best one. Software sets up a frame over the AXI4-Lite
port and starts it with a register write.

The register port runs on cfg_clk and every other port on core_clk. The two
clocks come from one source, and every rising edge of cfg_clk coincides with
every second rising edge of core_clk. Every input is registered before any
logic that feeds an output, and every output is driven by a register, so no
path runs from an input to an output inside the block.

The only parameter is ``SAD_LANES`` (6 to 16, 10 by default). Results do not
depend on it. It changes the throughput and the PASSES count, and reads back
from the ID register.

This document describes release 1.2. Release 1.2 adds the frame SAD
register FRAME_SAD at offset 0x20, the flag SAD_READY in STATUS and the field
REVISION in ID (Section 9.4). Everything else is as in releases 1.0 and 1.1:
the ports, the pin order, the result stream, the throughput and every other
register. The additions are marked 1.2 in the register tables and "Release
1.2" in the text. In releases 1.0 and 1.1 offset 0x20 answers SLVERR and
reads 0, and STATUS bit 5 and ID bits 15:8 read 0.

2  Ports
========

The ports are listed below. Widths are in bits.

============  ===  =====  ========  =============================================
Port          Dir  Width  Clock     Meaning
============  ===  =====  ========  =============================================
core_clk      in   1                Core clock, 155 MHz (6.45 ns)
cfg_clk       in   1                Register clock, 77.5 MHz (12.9 ns),
                                    edge-aligned with core_clk
core_rst_n    in   1      core_clk  Core reset, active low
cfg_rst_n     in   1      cfg_clk   Register reset, active low
fill_valid    in   1      core_clk  Window fill word valid
fill_ready    out  1      core_clk  Window fill word taken when valid is 1
fill_data     in   64     core_clk  Window fill word, eight pixels
cur_valid     in   1      core_clk  Current macroblock word valid
cur_ready     out  1      core_clk  Current macroblock word taken when valid is 1
cur_data      in   64     core_clk  Current macroblock word, eight pixels
res_valid     out  1      core_clk  Result word valid
res_ready     in   1      core_clk  Result word taken when valid is 1
res_data      out  64     core_clk  Result word
axi_awvalid   in   1      cfg_clk   Write address valid
axi_awready   out  1      cfg_clk   Write address ready
axi_awaddr    in   8      cfg_clk   Write byte address, bits 1:0 ignored
axi_wvalid    in   1      cfg_clk   Write data valid
axi_wready    out  1      cfg_clk   Write data ready
axi_wdata     in   32     cfg_clk   Write data
axi_wstrb     in   4      cfg_clk   Byte strobes, bit n enables bits 8n+7:8n
axi_bvalid    out  1      cfg_clk   Write response valid
axi_bready    in   1      cfg_clk   Write response ready
axi_bresp     out  2      cfg_clk   Write response, OKAY (0) or SLVERR (2)
axi_arvalid   in   1      cfg_clk   Read address valid
axi_arready   out  1      cfg_clk   Read address ready
axi_araddr    in   8      cfg_clk   Read byte address, bits 1:0 ignored
axi_rvalid    out  1      cfg_clk   Read data valid
axi_rready    in   1      cfg_clk   Read data ready
axi_rdata     out  32     cfg_clk   Read data
axi_rresp     out  2      cfg_clk   Read response, OKAY (0) or SLVERR (2)
scan_en       in   1      static    Scan enable, 0 in func mode
scan_mode     in   1      static    Scan mode, 0 in func mode
scan_in       in   16     shift     Scan chain inputs (Section 12)
scan_out      out  16     shift     Scan chain outputs (Section 12)
============  ===  =====  ========  =============================================

The outside delays below hold at the slow corner. Each applies to the inputs
and to the outputs of its interface, measured from the clock edge as it
arrives at the block's port registers, that is the clock pin's edge plus the
block's mean insertion delay. The hand-off constraints state the same budgets
against the clock pins for each corner, with the insertion delay resolved
(Quantock-ME Integration Notes, Sections 2 and 7).

==================  ========  =============  ================
Interface           Clock     Ports          Outside delay
==================  ========  =============  ================
Window fill         core_clk  ``fill_*``     4.2 ns
Current macroblock  core_clk  ``cur_*``      2.6 ns
Result              core_clk  ``res_*``      2.9 ns
Register access     cfg_clk   ``axi_*``      6.45 ns
==================  ========  =============  ================

3  Stream transfers
===================

The fill, current and result ports follow the same rules. A word is
transferred on a rising edge of core_clk at which valid and ready are both 1.

- The block samples fill_data and cur_data only at a transfer. A source can
  assert valid whether or not ready is 1, and can change the data or drop
  valid before a transfer without effect.
- Once res_valid is 1, res_valid and res_data hold their values until the
  transfer. A core reset is the only exception (Section 11).
- res_ready can be driven in any way, also ahead of res_valid.
- The block may hold a ready at 0 in any cycle.
- The streams carry no framing. The block counts words from the frame start
  (Section 7), so a source must send exactly the words of each frame in order.

A 64-bit word of either input stream carries eight unsigned 8-bit pixels of
one row. Pixel k (k = 0 leftmost) is in bits 8k+7:8k.

4  Current macroblock stream
============================

A macroblock is 16 x 16 luma pixels sent as 32 words. The beat order is given
below. Macroblocks follow in raster order of the frame, mb_x from 0 to W-1
within a row and rows from 0 to H-1, where W and H are the frame width and
height in macroblocks.

==========  ===========  ================
Beat        Pixel row    Pixel columns
==========  ===========  ================
2r          r (0 to 15)  0 to 7
2r + 1      r (0 to 15)  8 to 15
==========  ===========  ================

5  Window fill stream
=====================

The reference window is sent in stripes of 16 columns by 47 rows. For
macroblock row y the source sends W + 4 stripes, j = 0 to W+3. With (cx, cy)
the search center of that row (Section 8.4), stripe j covers frame columns
16j - 32 + cx to 16j - 17 + cx and frame rows 16y + cy - 16 to 16y + cy + 30.
A frame has H(W + 4) stripes, sent row by row and stripe by stripe. A stripe
is 94 words in the order below.

==========  ===========  ================
Beat        Stripe row   Stripe columns
==========  ===========  ================
2r          r (0 to 46)  0 to 7
2r + 1      r (0 to 46)  8 to 15
==========  ===========  ================

The window of macroblock (x, y) is stripes x to x+4 of row y, 80 columns by
47 rows. Window column w (0 to 79) is frame column 16x + cx - 32 + w, and
window row r (0 to 46) is frame row 16y + cy - 16 + r. Candidate (dx, dy)
compares the current macroblock with the 16 x 16 window block whose top-left
pixel is window column dx + 32, row dy + 16.

Pixels that lie outside the frame are filled by the source in any way it
chooses. The block searches the pixels as sent, and results are defined on
them.

6  Result stream
================

The block returns one 64-bit result per macroblock, in raster order. The field
layout is given below.

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
15:0     SAD            SAD of the chosen candidate (0 to 65,280)
27:16    VECTOR_X       center x + dx, 12-bit two's complement
39:28    VECTOR_Y       center y + dy, 12-bit two's complement
47:40    MB_X           Macroblock column (0 to W-1)
55:48    MB_Y           Macroblock row (0 to H-1)
63:56    FRAME          Frame number modulo 256, 0 for the first frame
                        accepted after a core reset
=======  =============  ========================================================

SAD(dx, dy) is the sum of the absolute differences of the 256 pixel pairs,
exact in 16 bits. The chosen candidate has the smallest SAD. Among candidates
with equal SAD it is the one earliest in center-out order, defined in the
Quantock-ME Specification, Section 3. The result is therefore the same as
that of an exhaustive search in that order, bit for bit. The center is the
one that the block took for the macroblock's row (Section 8.4). Vectors are
not clipped to the frame.

7  Frames
=========

A frame start is requested by writing 1 to CTRL.FRAME_START. The request is
held in the register interface as STATUS.START_PENDING until the core takes
it, which it does as soon as it is out of reset and BUSY is 0. A request
written while a frame is running, or while the core is in reset, therefore
waits and takes effect once. The core judges the request when it takes it,
with the register values in place then, so a single write of 0x3 to CTRL
sets ENABLE and starts a frame. The outcomes are listed below.

=========================  =====================================================
Condition                  Outcome
=========================  =====================================================
BUSY = 1 or core in reset  Held pending until the core takes it
START_PENDING = 1          Merged with the pending request, which starts one
                           frame
ENABLE = 0                 Taken and ignored, START_IGNORED set
Zero width or height       Taken and ignored, START_IGNORED set
Register reset             A pending request is dropped
None of the above          Taken and accepted
=========================  =====================================================

At an accepted frame start the core takes W = WIDTH_MB and H = HEIGHT_MB
(1 to 255 each), advances the frame number, sets BUSY, and clears MB_DONE,
START_IGNORED and the three counters. Release 1.2: it also clears the
running sum of Section 9.4, and leaves FRAME_SAD and SAD_READY as they are.
An ignored frame start changes none of them. The current port then takes
exactly W x H macroblocks (32WH words), the fill port exactly H(W + 4)
stripes (94H(W + 4) words), and the result port returns W x H results. Each
input port holds its ready at 0 after the last word of the frame. BUSY falls
at most two core_clk cycles after the last result is transferred, and a
pending request is taken in the next core_clk cycle.

STATUS.START_PENDING is 1 to a read accepted after the FRAME_START write and
before the core takes the request. The outcome of a request that is taken at
once shows in STATUS to a read accepted two or more cfg_clk cycles after the
write.

8  Flow control and run-ahead
=============================

8.1  Sources and sink
---------------------

The three streams are independent. The block takes words on either input
port in any order relative to the other, and no port waits for another beyond
the limits below. An input source that stops only delays the work that needs
its words, and a sink that holds res_ready at 0 stops the search once two
results wait.

8.2  Limits
-----------

The block runs ahead of the slowest port by at most the amounts below.

==================  ============================================================
Port                Limit
==================  ============================================================
Current             Four macroblocks held. A macroblock is held from its first
                    word until its search has finished.
Window fill         Twelve stripes held. A stripe is held from its first word
                    until it is released.
Result              Two results waiting in the block.
==================  ============================================================

When the search of macroblock x of a row finishes, stripe x of that row is
released, and when the search of the last macroblock of a row finishes, its
last five stripes (W-1 to W+3) are released. The fill can therefore run up to
seven stripes ahead of the window of the macroblock being searched. A search
starts only when a result place is free, so the first word of macroblock m is
accepted only after result m - 6 has been transferred. With res_ready held at
0 after k results and both sources always valid, the block produces results k
and k + 1 and takes the current port up to the last word of macroblock k + 5,
or of the frame's last macroblock if that comes first.

8.3  Register writes during a frame
-----------------------------------

The core keeps its own copies of the register values and takes each at a
fixed event, listed below.

==========  ===================================  ===============================
Register    Taken                                Write during a frame
==========  ===================================  ===============================
ENABLE      Checked at a frame start request     No effect on the frame
FRAME_SIZE  At an accepted frame start           Used by the next frame
CENTER      When the search of the first         Used by the next row that
            macroblock of a row starts           takes a center
==========  ===================================  ===============================

8.4  Search center
------------------

Every row takes exactly one CENTER write. A write to CENTER sets
STATUS.CENTER_PENDING. The search of the first macroblock of a row waits
until CENTER_PENDING is 1, takes the CENTER value and clears CENTER_PENDING,
so a row never starts with the center of another row. A write while
CENTER_PENDING is 1 replaces the pending value, and a write on the edge at
which a row takes the center is kept for the next row.

The center of row 0 is written before or after the frame start. The center
of row y + 1 can be written at any time after row y has taken its own, which
is certain once the result of macroblock (0, y) has been transferred or
CENTER_PENDING reads 0. A late write only delays the row, and the sources
need not wait for it. A register reset clears CENTER_PENDING, so software
writes CENTER again after a register reset, and the next row waits until it
does. A core reset leaves a pending center in place, for row 0 of the next
frame.

9  Register interface
=====================

9.1  Transfers
--------------

The register port is an AXI4-Lite slave with 32-bit data. Its rules are these:

- awready and wready rise together, one cycle after awvalid and wvalid are
  both seen at 1 while no write response is waiting, and stay 1 for one
  cycle. AW and W therefore transfer on the same edge, whether the master
  presented AW first, W first or both together.
- A write takes effect at its transfer edge. A read accepted in a later cycle
  sees it.
- bvalid rises in the cycle after the write transfer and holds until bready.
  No new write is accepted until B has been transferred.
- arready rises one cycle after arvalid is seen at 1 while no read response
  is waiting, and stays 1 for one cycle. rvalid rises in the cycle after the
  read transfer, with the value that the register held at the transfer edge,
  and holds until rready.
- A response transferred on an edge no longer waits at that edge.
- A read and a write offered together are accepted on the same edge.
- axi_wstrb bit n enables byte n. A byte whose strobe is 0 keeps its value,
  and a frame start is requested only when byte 0 is written with bit 1 set.
- Offsets 0x00 to 0x20 answer OKAY, to reads and to writes. A write to a
  read-only register changes nothing, and a write to FRAME_SAD leaves
  SAD_READY as it is. Every other offset answers SLVERR, a write to it
  changes nothing and a read returns 0. Offset 0x20 is new in release 1.2.
- Unused bits read 0.

9.2  Register map
-----------------

The registers are listed below. The reset column gives the value after a
register reset for CTRL, FRAME_SIZE and CENTER, and after a core reset for
the others, which the core keeps. The release column marks what release 1.2
adds or changes.

======  =============  ======  ==========  ===================================  =======
Offset  Name           Access  Reset       Meaning                              Release
======  =============  ======  ==========  ===================================  =======
0x00    CTRL           RW      0x00000000  Enable and frame start
0x04    FRAME_SIZE     RW      0x00000000  Frame size in macroblocks
0x08    CENTER         RW      0x00000000  Search center of the next row
0x0C    STATUS         RO      0x00000000  Frame progress and flags             1.2
0x10    ID             RO      0x4D4501NN  Block code, revision, NN =           1.2
                                           SAD_LANES
0x14    BOUND_CYCLES   RO      0x00000000  Bound unit busy cycles in the frame
0x18    SEARCH_CYCLES  RO      0x00000000  Search busy cycles in the frame
0x1C    PASSES         RO      0x00000000  SAD passes started in the frame
0x20    FRAME_SAD      RO      0x00000000  Sum of the SADs of the last          1.2
                                           completed frame
======  =============  ======  ==========  ===================================  =======

In releases 1.0 and 1.1 ID reads 0x4D4500NN.

The fields are listed below.

=============  =====  ==============  ======  ==================================  =======
Register       Bits   Field           Access  Meaning                             Release
=============  =====  ==============  ======  ==================================  =======
CTRL           0      ENABLE          RW      Frame starts are accepted only
                                              while 1
CTRL           1      FRAME_START     W       Writing 1 requests a frame start,
                                              reads 0
FRAME_SIZE     7:0    WIDTH_MB        RW      Frame width W in macroblocks
FRAME_SIZE     23:16  HEIGHT_MB       RW      Frame height H in macroblocks
CENTER         9:0    CENTER_X        RW      Center x in pixels, two's
                                              complement (-512 to 511)
CENTER         25:16  CENTER_Y        RW      Center y in pixels, two's
                                              complement (-512 to 511)
STATUS         0      BUSY            RO      From an accepted frame start
                                              until its last result transfer
STATUS         1      CORE_RESET      RO      1 while the core is in reset
STATUS         2      START_IGNORED   RO      Set when a frame start is
                                              ignored (Section 7), cleared by
                                              an accepted frame start or a
                                              core reset
STATUS         3      START_PENDING   RO      A frame start is written and not
                                              yet taken by the core
STATUS         4      CENTER_PENDING  RO      CENTER is written and not yet
                                              taken by a row
STATUS         5      SAD_READY       RO      Set when FRAME_SAD is loaded,       1.2
                                              cleared by a read of FRAME_SAD
                                              or a core reset (Section 9.4)
STATUS         31:16  MB_DONE         RO      Results transferred in the
                                              current or last frame, each
                                              counted one core_clk cycle
                                              after its transfer
ID             7:0    SAD_LANES       RO      Number of SAD lanes
ID             15:8   REVISION        RO      1 (0 in releases 1.0 and 1.1)       1.2
ID             31:16  CODE            RO      0x4D45
BOUND_CYCLES   31:0   COUNT           RO      core_clk cycles in which the
                                              bound unit was busy on a
                                              macroblock
SEARCH_CYCLES  31:0   COUNT           RO      core_clk cycles in which the
                                              search was busy on a macroblock
PASSES         31:0   COUNT           RO      SAD passes started
FRAME_SAD      31:0   SUM             RO      Sum of the SAD field of every       1.2
                                              result of the last completed
                                              frame (Section 9.4)
=============  =====  ==============  ======  ==================================  =======

While the core is in reset, STATUS reads CORE_RESET = 1, START_PENDING and
CENTER_PENDING as they are, and 0 in every other field. START_PENDING and
CENTER_PENDING are held by the register interface, and a register reset clears
them. The other STATUS fields, the three counters and FRAME_SAD hold core
state, and a register reset leaves them unchanged. The counters are cleared
at an accepted frame start and by a core reset, and stop at 2^32 - 1.
FRAME_SAD reads 0 while the core is in reset.

9.3  Requests that meet
-----------------------

The outcome wherever two requests meet on one register or resource is given
below. The rows from FRAME_SAD read to the end are new in release 1.2.

==============================  ================================================
Requests                        Outcome
==============================  ================================================
Read and write, same register   Accepted in one cycle, the read returns the
                                value before the write
Read and write, two registers   Both take effect, the order is free
AW and W in either order        The same write, AW and W transfer in one cycle
Write while B waits             Not accepted until B is transferred
Read while R waits              Not accepted until R is transferred
STATUS read with FRAME_START    Accepted in one cycle, the read returns the
                                status before the request
Counter read                    The value at one core_clk edge, all 32 bits
                                from that edge
FRAME_START while one pending   Merged, one frame starts (Section 7)
CENTER write while one pending  Replaces the pending value (Section 8.4)
CENTER write as a row takes it  The row takes the value before the write, and
                                the write is pending for the next row
Ignored frame start             See Section 7
Write during a frame            See Section 8.3
FRAME_SAD read                  The value at one core_clk edge, all 32 bits
                                from that edge, as for a counter
FRAME_SAD read as a new sum is  The read's transfer edge is the edge that loads
loaded                          the sum. The read returns the sum before the
                                load, and SAD_READY stays 1.
FRAME_SAD read against a core   A read accepted while the core is in reset
reset                           returns 0, and SAD_READY stays 0. A read
                                accepted before the core enters reset returns
                                the sum held then, and the reset then clears
                                FRAME_SAD and SAD_READY.
FRAME_SAD read against a        SAD_READY is cleared at the read's transfer
register reset                  edge. If the reset drops the response, the
                                flag stays cleared and FRAME_SAD keeps its
                                value.
Queued frame start and the      The start is taken only once BUSY has fallen,
last result                     after the transfer that loads FRAME_SAD, and it
                                clears only the running sum. FRAME_SAD keeps
                                the completed frame's sum through the next
                                frame.
Result held back by res_ready   Each result is added once, at its own transfer
                                edge, also while two results wait. FRAME_SAD is
                                loaded at the transfer of the frame's last
                                result, however long that result waits.
==============================  ================================================

9.4  Frame SAD
--------------

Release 1.2. The core keeps a running sum of the SAD field (bits 15:0) of
every result word of a frame. A word is added at the edge at which it is
transferred on the result port (res_valid and res_ready both 1), so a result
held back by res_ready is added once, when it is taken. At the transfer of
the frame's last result (result W x H) the sum including that result is
loaded into FRAME_SAD, and SAD_READY is set.

FRAME_SAD keeps that sum through the next frame, until the transfer of that
frame's last result replaces it. Software can therefore read it while a
queued frame start has already begun the next frame. An accepted frame start
clears the running sum alone, and an ignored one changes nothing.

A read of FRAME_SAD returns the value at its transfer edge and clears
SAD_READY at that edge. A read on the edge that loads a new sum returns the
sum before the load and leaves SAD_READY at 1, because the load takes
precedence. A read of STATUS and a write to offset 0x20 leave SAD_READY as it
is.

The largest sum is W x H x 65,280 = 255 x 255 x 65,280 = 4,244,832,000,
which is below 2^32, so FRAME_SAD never wraps. The mean SAD per macroblock of
the frame is FRAME_SAD / (W x H), with W and H the size that the frame took
at its start.

10  Clocks
==========

Both clocks must run during reset as well as in operation, because each reset
acts on clock edges. Their periods in each mode are given in Section 12.
Every crossing between the domains is a direct path timed in one core_clk
cycle, so the two clocks must keep their edge alignment at the block's pins.

11  Resets
==========

11.1  Reset timing
------------------

Each reset input is active low and is sampled on rising edges of its own
clock. Its domain enters reset after the second edge that samples the input
low and leaves it after the second edge that samples it high. A reset must
stay low for at least four cycles of its own clock. The two resets are
independent, and either can be asserted alone at any time, also in
mid-traffic. No port accepts a transfer while the logic behind it is in reset.

11.2  Core reset alone
----------------------

The effects of core_rst_n, with cfg_rst_n high, are listed below. The frame
SAD row is new in release 1.2.

=================  =============================================================
Item               Effect
=================  =============================================================
Work in flight     Every macroblock in flight is aborted, and every FIFO, ring
                   and queue is emptied. A waiting result is withdrawn:
                   res_valid falls without a transfer.
Stream ports       fill_ready, cur_ready and res_valid are 0 in reset.
                   fill_ready and cur_ready stay 0 after it until a frame
                   start is accepted.
Sources            Must restart at a frame boundary. The next words offered
                   on each input port are the first words of a frame.
Registers          CTRL, FRAME_SIZE and CENTER keep their values. The register
                   port keeps working.
STATUS, counters   STATUS reads CORE_RESET = 1, the two pending flags and 0
                   elsewhere. Afterwards BUSY, START_IGNORED, MB_DONE and
                   the counters are 0, and the next accepted frame is
                   frame 0.
Frame start        A request written before or during the reset stays
                   pending and is taken once the core has left reset.
Frame SAD          The running sum, FRAME_SAD and SAD_READY are cleared.
                   FRAME_SAD reads 0 during the reset and afterwards until
                   the last result of the next accepted frame is
                   transferred. A result withdrawn by the reset is not added.
=================  =============================================================

11.3  Register reset alone
--------------------------

The effects of cfg_rst_n, with core_rst_n high, are listed below. The frame
SAD row is new in release 1.2.

=================  =============================================================
Item               Effect
=================  =============================================================
Registers          CTRL, FRAME_SIZE and CENTER return to 0. A pending frame
                   start and a pending center are dropped.
Register port      Every AXI ready and valid output is 0 in reset, and so
                   are bresp and rresp. axi_rdata has no meaning while
                   axi_rvalid is 0. A transaction that was accepted and not
                   yet answered is dropped without a response.
Core               A frame in progress goes on with the values the core
                   took. The next row waits until CENTER is written again
                   and takes that value, and so does every later row. The
                   waiting row is the first row whose first search had not
                   started at the reset. No register shows it, so software
                   that cannot tell it from MB_DONE restarts the frame with
                   a core reset. Once the frame is finished the core idles,
                   because no start is pending.
STATUS, counters   START_PENDING and CENTER_PENDING are 0. The other fields
                   and the counters are not changed.
Frame SAD          The running sum, FRAME_SAD and SAD_READY are not changed.
                   A FRAME_SAD read whose response the reset drops has
                   cleared SAD_READY at its transfer (Section 9.3).
Stream ports       Not affected.
=================  =============================================================

11.4  First cycle after a reset
-------------------------------

An access in the first cycle after a reset input rises has the outcome below.
The FRAME_SAD rows are new in release 1.2.

==============================  ================================================
Access                          Outcome
==============================  ================================================
Stream word after core reset    Not taken. The ready stays 0 until a frame
                                start is accepted.
FRAME_START after core reset    Held pending while the core is still in reset,
                                then taken, and accepted if ENABLE = 1 and the
                                size is nonzero.
STATUS read after core reset    Can return CORE_RESET = 1 if accepted on the
                                first cfg_clk edge that samples core_rst_n
                                high. From the second such edge on it returns
                                CORE_RESET = 0.
AXI request after cfg reset     Accepted at the latest on the fourth cfg_clk
                                edge that samples cfg_rst_n high. It sees the
                                reset values.
FRAME_SAD read after core       Returns 0, and STATUS shows SAD_READY = 0.
reset
FRAME_SAD read after cfg reset  Accepted as any AXI request. It returns the sum
                                held before the reset and clears SAD_READY.
==============================  ================================================

12  Test ports
==============

The block has the two modes listed below. Any other setting of scan_en and
scan_mode is not a mode of the block.

=====  =======  =========  ==========================================
Mode   scan_en  scan_mode  Clocks
=====  =======  =========  ==========================================
func   0        0          core_clk 6.45 ns, cfg_clk 12.9 ns
shift  1        1          core_clk and cfg_clk 20 ns (50 MHz)
=====  =======  =========  ==========================================

Full scan uses 16 chains, one bit per rising edge in shift mode from
scan_in[i] to scan_out[i]. Chains 0 to 14 hold core_clk registers and chain
15 holds the cfg_clk registers, because a chain never changes clock. While
scan_en is 1 every SRAM is disabled, and while scan_mode is 1 the reset
synchronizers pass their inputs through. In func mode scan_in is ignored and
every scan_out is 0, because each is driven through an AND with scan_mode.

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

Release 1.2. Each new flop is stitched into the nearest chain of its own
clock. The 66 new core_clk flops are all in chain 14, and the new cfg_clk
flop is in chain 15. The number of chains and their scan ports are
unchanged.

Release 1.3 stitches the chains anew, with the 458 core_clk and 6 cfg_clk
spare flops among them, and orders each chain by clock arrival after the
tree. Chains 0 to 14 differ by one flop at most. The number of chains and
their scan ports are unchanged.

13  Throughput measurement
==========================

With both sources always valid and res_ready always 1, the throughput over
a frame of n results is given by the formula below, rounded up::

   cycles_per_mb = (c_last - c_first) / (n - 1)

Here c_first and c_last are the core_clk cycles of the first and last result
transfers. The sustained workload must give at most 600. The sustained
workload is the testbench's workload case (Specification, Section 9): 24 x 3
macroblocks with 1,057 passes at 10 lanes, 14.7 a macroblock. BOUND_CYCLES
divided by W x H, read after the frame, gives the bound unit's cycles per
macroblock.
