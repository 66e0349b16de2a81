..
   ---------------------------------------------------------------------------
   review-cases-1.rst  Bench checks of pending starts and centers
   ---------------------------------------------------------------------------

==========================================
Bench checks of pending starts and centers
==========================================

1. Cause
========

Commit 1fa465f holds a frame start and a row center as pending requests
(Quantock-ME Interface, Sections 7, 8.4, 9.2 and 11.2 to 11.4, and
Quantock-ME Specification, Section 6.1). Before it, a start that reached the
core in reset was dropped and one written while BUSY was 1 was ignored, and a
row after a register reset, or with a late center write, took a stale center.
The testbench still held the old rules, and its fill source held back the
last word of stripe 4 of each row until that row's center was written, so no
row could start early with a stale center in any run.

2. Changes to the testbench
===========================

The expectations below changed with the interface. Every other check stands
as it was.

==============================  ==============================  ==============================
Item                            Before                          Now
==============================  ==============================  ==============================
Start while BUSY = 1            Ignored, START_IGNORED set      Pending (STATUS bit 3), taken
                                                                once the frame's last result
                                                                is out
Start written in core reset     Dropped, no flag                Pending, taken after the reset
STATUS in core reset            0x00000002                      0x00000002 with bits 3 and 4
                                                                as pending
STATUS after a CENTER write     Bit 4 read 0                    CENTER_PENDING until a row
                                                                takes it
Fill source                     Last word of stripe 4 held      No hold-back
                                until the row's center write
CENTER write after cfg reset    Taken by row 1                  Dropped by a second register
                                                                reset, row 1 waits for the
                                                                next write
STATUS in backpressure          Bits 15:3 read 0                Bit 4 not judged, since center
                                                                writes run beside the reads
==============================  ==============================  ==============================

The bench's frame model now lets a start wait while the core is in reset or
its frame has results to return, merges starts that wait together, and drops
them at a register reset. A frame port that opens for a start that should
not run, or a second frame from merged starts, fails on the ready checks.

A row may now be given a center other than its case's. The expected vector
then moves by the difference of the two centers and the SAD stays, because
the fill carries the same pixels. No new case file was needed. The center
writes of a frame run in a process of their own beside the test's register
accesses, and the two could meet on the write channel. Each channel is now
claimed for a whole access, because a lost center write would now stop the
row instead of going unseen.

3. Checks added
===============

The checks below were added to existing runs. No run was added.

============  =================================================================
Run           Check
============  =================================================================
core_reset    Two starts written while frame 0's last result is held: STATUS
              0x00070019 after each, one frame (number 1) after the result is
              out, all 8 results exact, STATUS 0x00080000 500 cycles later.
              A start while frame 2 runs: STATUS bits 3:0 1001, the start
              survives the core reset (STATUS 0x0A in reset, bit 4 not
              judged), then runs the frame. A start written in core reset: STATUS 0x1A in reset, one
              frame with all results exact. A start that transfers on the
              first cfg_clk edge after core_rst_n rises: STATUS read on the
              next edge 0x18, one frame with all results exact.
cfg_reset     Row 1's center and a start pending at the register reset (STATUS
              0x00060019). After it the start is gone and a CENTER write in the
              first cycle shows as pending (0x00060011). A second register
              reset drops that center (0x00060001, CENTER 0). With row 0's
              results out and row 1's window and first macroblock in, no row 1
              result for 3,000 cycles, then all 8 results of row 1 exact with
              the center written next, (45, -19).
centers       Row 1's center written 3,000 cycles after its window and first
              macroblock are in: no row 1 result before it (STATUS
              0x00030001), vectors exact after it. Row 2's center written
              while two results of row 1 are held: STATUS 0x00040011 twice,
              500 cycles apart, and bits 4:1 0 once row 2's first result is
              out.
registers     CENTER_PENDING after a CENTER write (0x10). A second CENTER write
              replaces the pending one, and row 0 takes it, (-300, 200). Two
              starts while BUSY read 0x19. ENABLE cleared while they wait, and
              after the frame the start is taken and ignored (0x00030004), with
              no second frame.
============  =================================================================

4. Results
==========

The testbench was copied into a worktree of commit 8895daa and built there in
its own build folder. Every run was then repeated on commit 1fa465f, with the
same testbench, by ``make bench``. The results are given below.

============  =======================================  ======
Run           8895daa                                  1fa465f
============  =======================================  ======
workload      pass                                     pass
random        pass                                     pass
ties          pass                                     pass
outer         pass                                     pass
mixed         pass                                     pass
backpressure  pass                                     pass
core_reset    FAIL, STATUS, then a hang                pass
cfg_reset     FAIL, STATUS, then row 1 goes ahead      pass
registers     FAIL, STATUS                             pass
extreme       pass                                     pass
centers       FAIL, wrong vector                       pass
tight         pass                                     pass
============  =======================================  ======

On 8895daa each failing run stopped at its first new check::

   BENCH FAIL core_reset: frame start while the last result waits: register 0c reads 00070005, expected 00070019
   BENCH FAIL cfg_reset: center of row 1 written, results held: register 0c reads 00060001, expected 00060011
   BENCH FAIL registers: CENTER_PENDING after a CENTER write: register 0c reads 00000000, expected 00000010
   BENCH FAIL centers: result 3 mismatch: expected vector (30, -10) SAD 192 mb (0, 1) frame 0, seen vector (-16, 16) SAD 192 mb (0, 1) frame 0

A scratch copy of the testbench in that worktree then reported STATUS
mismatches without stopping and could leave out earlier steps, to reach the
checks behind them. None of the four starts runs a frame on 8895daa. The
start while the last result waits is ignored, and so are the start written
before the reset, the one written in reset and the one on the first edge
after it. The bench then waits for a frame that never comes::

   STATUS NOTE core_reset: frame start while the last result waits: register 0c reads 00070005, expected 00070019
   BENCH FAIL core_reset: watchdog: no result for 60000 core cycles, 0 of 8 results, 0 of 1504 fill beats, 0 of 256 current beats taken
   frame start accepted on cfg edge 16921 and STATUS read on edge 16922, core reset released before edge 16921: STATUS 00000000
   STATUS NOTE core_reset: status once the start is taken: register 0c reads 00000000, expected 00000011

After the second register reset, row 1 of 8895daa starts with the reset
center and does not wait::

   BENCH FAIL cfg_reset: row 1 went ahead with no center written since the cfg reset: 14 results out, res_valid 0

With row 1's center written on time, row 2 of centers keeps its vectors on
8895daa, because the old design takes CENTER as the row starts. Only
CENTER_PENDING is missing (STATUS 0x00040001 where 0x00040011 is expected).
In registers the replaced center and the final STATUS (0x00030004) are the
same on both commits, and nine STATUS reads differ.

The bench on 1fa465f, for example core_reset::

   frame 1 of case random, from two starts written while frame 0 drained: 8 results match
   frame 0 of case random, from a start written in core reset: 8 results match
   frame start accepted on cfg edge 54310 and STATUS read on edge 54311, core reset released before edge 54310: STATUS 00000018
   frame 0 of case random, from a start written as the core reset ended: 8 results match
   BENCH PASS

Seeds 5 to 12 of core_reset, cfg_reset, backpressure and random also pass on
1fa465f.

5. Failing design
=================

A scratch copy of 1fa465f had the center term removed from the start
condition of a row's first search in ``rtl/engine_control.sv``, so a row
starts without waiting for a pending center. The bench failed it in the two
runs that write a center late, and every other run passed::

   BENCH FAIL cfg_reset: row 1 went ahead with no center written since the cfg reset: 14 results out, res_valid 0
   BENCH FAIL centers: result 3 mismatch: expected vector (30, -10) SAD 192 mb (0, 1) frame 0, seen vector (-16, 16) SAD 192 mb (0, 1) frame 0

A center write that sets no pending flag was not used, because it stops row 0
of every frame, which every run already catches. The copy was deleted.

6. Run times
============

The wall times of ``make bench`` on 1fa465f, without the build, are given
below.

============  ========
Run           Time (s)
============  ========
workload      0.51
random        0.58
ties          0.12
outer         0.11
mixed         0.09
backpressure  0.10
core_reset    1.68
cfg_reset     0.25
registers     0.07
extreme       0.03
centers       0.17
tight         2.17
Total         5.89
============  ========

7. Not checked
==============

- A CENTER write on the edge at which a row takes the center (Quantock-ME
  Interface, Section 9.3) is not aimed at.
- A center left pending by a core reset for row 0 of the next frame is not
  used. Every reset in the bench writes row 0's center again.
- The start written on the first cfg_clk edge after core_rst_n rises can only
  be read as pending on the next edge. The core is out of reset by then and
  has not yet taken the start.
- ``make bench-four-state`` ends every run in BENCH PASS with the same
  figures, but exits 1 in each run. Four concurrent assertions of
  ``rtl/sad_array.sv`` (``a_pass_has_lane_0`` among them) fire at time 0 on
  the unknown state before reset, as they do on 8895daa with its own
  testbench.
- No gate-level run was made.
