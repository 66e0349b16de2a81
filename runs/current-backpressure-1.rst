..
   ---------------------------------------------------------------------------
   current-backpressure-1.rst  Current port held by a full ring
   ---------------------------------------------------------------------------

================================
Current port held by a full ring
================================

1. Run
======

The bench run ``current_ahead`` (``+test=current_ahead +seed=5``) sends the
workload case of 24 x 3 macroblocks with a current source that is valid in
every cycle of the frame. While cur_ready is 0 the source puts new junk on
cur_data in every cycle, which the block must not sample (Quantock-ME
Interface, Section 3). Because cur_ready comes from a register, the value
that the source reads at the falling edge of core_clk is the one that the
next rising edge samples, so the due word is on cur_data in every cycle that
can transfer.

The search is kept far behind the source. The result sink holds res_ready at
0 in 60 % of the cycles. After 24 results it stops until the current port has
taken the last word of macroblock 29 and 500 cycles more have passed, and the
port must have taken no further word. The fill source rests for one to six
cycles after 20 % of its words. The ring of four current macroblocks
therefore fills over and over. Every result is compared with the model bit
for bit, and the counters are judged as in every other run.

2. Counts
=========

The testbench counts at every rising edge of core_clk at which a current
word of the frame is due. A held cycle has cur_valid 1 and cur_ready 0, and a
stretch is a run of held cycles. A first-cycle transfer is a transfer in a
cycle whose previous cycle was held. Junk counts a held cycle whose cur_data
differs from the due word and from cur_data of the cycle before. The run
fails if cur_valid is 0 in any counted cycle, if a count is below its
minimum, or if junk was not offered in every held cycle.

The counts of the run are listed below, from the Verilator build of
``make bench`` and from the four-state simulator.

===========================  ===========  ==========  ==========
Count                        Required     Verilator   Four-state
===========================  ===========  ==========  ==========
Held cycles                  1,000        39,016      39,015
Stretches                    20           70          70
Longest stretch (cycles)                  1,533       1,533
Junk cycles                  Held cycles  39,016      39,015
First-cycle transfers        20           70          70
Results equal to the model   72           72          72
===========================  ===========  ==========  ==========

A current word was offered while the block could not take it in 39,016
cycles, in 70 separate stretches, and each stretch ended with a transfer in
the first cycle of cur_ready. The run's own lines read as follows::

   results held after 24: 960 current words taken
   frame 0 of case workload: 72 results match
   current port held 39016 cycles in 70 stretches (longest 1533), junk in 39016 of them
   current port took 70 words in the first cycle of cur_ready
   PASSES 1057 within the model's 1048 to 1061, equal to it at latencies: 4 5 6 7
   BENCH PASS

All 13 runs of ``make bench`` pass, the whole bench in 17.7 s, with
``current_ahead`` in 0.65 s.

3. Damaged sources
==================

Each damage below was made in a copy of the testbench, built and run with
``+test=current_ahead +seed=5``. The committed testbench is unchanged. The
outcomes are listed below.

=======================================  ==========================================================
Damage                                   Outcome
=======================================  ==========================================================
Source reads cur_ready one cycle late,   BENCH FAIL, result 0 mismatch: SAD 826 seen, 283 expected
so junk goes out in the first cycle of
each rise
Word 7 of macroblock 40 skipped          BENCH FAIL, result 40 mismatch: vector (8, 0) SAD 8,678
                                         seen, (0, 0) SAD 302 expected
Due word sent in place of junk           All 72 results match, BENCH FAIL: junk offered in 0 of
                                         39,016 held cycles
``+case=extreme`` (3 macroblocks)        BENCH FAIL: 12 held cycles, at least 1,000 required
``+case=mixed`` (16 macroblocks)         BENCH FAIL: 14 stretches, at least 20 required
=======================================  ==========================================================

4. Not checked
==============

The first-cycle count was never seen to fail alone. With cur_valid held at 1,
every stretch ends in a first-cycle transfer, so a run short of first-cycle
transfers is also short of stretches and fails on that count first.

The four-state count is one held cycle below the Verilator count. The cause
was not traced, and both are far above the minimum.

Only seed 5 was run. The list of bench runs in the Quantock-ME Specification,
Section 9, does not yet name this run.
