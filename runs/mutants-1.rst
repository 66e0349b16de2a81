..
   ---------------------------------------------------------------------------
   mutants-1.rst  Bench checks against the surviving mutants
   ---------------------------------------------------------------------------

==========================================
Bench checks against the surviving mutants
==========================================

1. Cause
========

Five mutants of the whole sign-off of run 14 (runs/signoff-3.rst) went through all 12 bench runs. Their
places and changes are listed below. The counter mutants were located in the
mutated netlist of that run, because the RTL text names only the loop body.

======  ==================================  ===================================================
Mutant  Place                               Change
======  ==================================  ===================================================
7       ``window_store``, integral slot 1   Bank select loses the term of group residue 5 and
                                            row residue 2 (bank 1)
10      ``bound_store``, bound_write_done   frame_clear no longer clears the flag
27      ``bound_unit``, pair_seen           A grant on request 1 also admits h = 0 to the free
                                            pair set
91      ``engine_control``, PASSES bit 15   Cleared in every cycle without a carry into byte 1
100     ``engine_control``, PASSES byte 3   Full flag loaded in every cycle, not only on a
                                            carry into the byte
======  ==================================  ===================================================

The bench read the counters only after a frame, and the largest frame count
of PASSES was 2,020 (random run), so no count came near bit 15. No run
compared a cycle figure with an exact value, and mutants 7 and 27 only
change the bank schedule of the integral stage. Results and PASSES are
unchanged with both.

2. Checks added
===============

No run was added, and no plusargs changed. The checks below were added to
existing runs.

==========  ===================================================================
Run         Check
==========  ===================================================================
workload    At 10 lanes, cycles_per_mb must equal 585, the figure of the
            Quantock-ME Specification, Sections 8.1 and 8.6. The cycles
            from the first to the last result are printed beside it.
random      The case (4 x 2 macroblocks) is sent 17 times in one frame of
            4 x 34 macroblocks, which is the smallest number of copies that
            puts the model's lowest PASSES above 2^15. The model's counts and
            search floor are multiplied by 17 (34,340 passes).
random      BOUND_CYCLES, SEARCH_CYCLES and PASSES are read in turn about
            every 90 core cycles through the frame (6,037 rounds). No read
            may be below the one before it. A cycle counter may grow by at
            most the core cycles between the two transfer edges plus one,
            and PASSES by at most one per 16 of them plus one.
==========  ===================================================================

The frame of the random run reaches BOUND_CYCLES 90,256, SEARCH_CYCLES
553,981 and PASSES 34,340, so both cycle counters carry into byte 2 and
PASSES sets bit 15. The copies are appended as further rows. A copy's
results differ only in MB_Y, because every macroblock starts its search
afresh and the block searches the pixels as sent. The run's watchdog grows
with the frame, to 100,000 plus 5,000 core cycles per macroblock. The
Quantock-ME Specification, Section 9, now describes both checks.

3. Results
==========

Each mutation was applied by hand to a scratch copy of the design outside
the repository, with the new testbench, and all 12 runs were made there with
``make bench`` in the copy's own build folder. The results are given below.

======  =============================  ==========================================
Mutant  Runs that fail                 Verdict
======  =============================  ==========================================
7       workload                       Caught
10      none                           Cannot be caught (Section 4)
27      workload                       Caught
91      random                         Caught
100     none                           Cannot be caught (Section 4)
======  =============================  ==========================================

The failing runs stopped as follows::

   BENCH FAIL workload: workload at 10 lanes gives 586 cycles per macroblock (41539 cycles over 72 results), expected 585
   BENCH FAIL workload: workload at 10 lanes gives 586 cycles per macroblock (41537 cycles over 72 results), expected 585
   BENCH FAIL random: PASSES fell from 32762 to 0 during the frame

The design takes 41,532 cycles from the first to the last workload result.
The figure of 585 allows up to 41,535, so mutant 7 is 7 cycles and mutant 27
is 5 cycles slower over the frame. BOUND_CYCLES of the workload moves from
39,256 to 39,257 and 39,276. In the 8-macroblock random frame before the
change, mutant 7 had 648 bound cycles per macroblock against the design's
639, and mutant 27 had 641, with no limit to break.

With mutant 91, PASSES reads 0 again one cycle after it reaches 0x8000. The
model comparison after the frame also fails on it. This was shown with the
counter reads left out in a scratch build::

   BENCH FAIL random: PASSES 1572 outside the model's 34340 to 34340 for lane-minimum latencies 3 to 12

None of the five mutants grows a counter too fast, so the growth limits were
shown failing on three further counter faults in a scratch build. Each
loaded a byte 1 full flag in every cycle, the change of mutant 100 moved
down two bytes, or stepped byte 1 of PASSES in every cycle::

   BENCH FAIL random: SEARCH_CYCLES grew from 65251 to 130879 in 92 core cycles, at most 93 allowed
   BENCH FAIL random: BOUND_CYCLES grew from 65202 to 130830 in 92 core cycles, at most 93 allowed
   BENCH FAIL random: PASSES grew from 7168 to 30720 in 92 core cycles, at most 6 allowed

All 12 runs pass on the design.

4. Mutants that cannot be caught
================================

4.1 Mutant 100
--------------

A byte's full flag says that the byte is 0xFF. In the design the flag is
loaded only when the byte steps, with "the byte was 0xFE". The mutant loads
byte 3's flag of PASSES in every cycle with "byte 3 is 0xFE". Both flags are
0 for as long as byte 3 stays at or below 0xFD, and byte 3 changes only by
its own carry. The two designs therefore differ only once PASSES reaches
0xFE000000 (4,261,412,864) within one frame.

PASSES is cleared at every accepted frame start and by a core reset, and it
counts only passes of the frame's own searches. A frame has at most 255 x 255
= 65,025 macroblocks, and a macroblock at most 128 strips of at most
ceil(16 / SAD_LANES) passes. The largest frame count is 16,646,400
(0x00FE0100) at 10 lanes and 24,969,600 (0x017D0180) at 6 lanes, so byte 3
never passes 1. Passes also start at least 16 cycles apart, so 0xFE000000
of them would take 7.3 minutes of core_clk at 155 MHz. No legal input
sequence shows the mutant. All 12 runs pass on it, the random run with
34,340 passes.

4.2 Mutant 10
-------------

The mutant replaces the 0 that bound_write_done takes at frame_clear by
"a write of the last word of a macroblock in this cycle". A write needs a
word in the two-word queue, so the two agree whenever the queue is empty at
frame_clear.

frame_clear comes nine cycles after an accepted frame start. A start is
accepted only while BUSY is 0, that is after the previous frame's last
result, and so after the last bound_done of that frame, which comes from the
write of its last word. Words are written in order and no macroblock follows
the last, so the queue is empty then. A core reset empties it directly. In
the eight sizing cycles and in the frame_clear cycle no bound stage can
start. The queue is therefore empty at every frame_clear, and the mutant
changes no port or register.

A scratch copy counted the frame_clear cycles with a word in the queue, a
write or a done. It found none in 18 frame_clear cycles over the 12 runs,
including the six frames of core_reset, two of them started after a core
reset cut a frame. All 12 runs pass on the mutant.

4.3 Mutant 18
-------------

The mutant check after the prefix scan of commit e180656 left one further
survivor, numbered 18 and placed at line 442 of the bound unit. In the
netlist it ties to 1 the first input of the AND in the span-2 step at
position 17. That input says that pick_order[17:16] holds a set bit, so the
step adds "pick_order[15:14] holds a set bit" to the count of two or more at
position 17. This count feeds only pick_valid_1 and the later steps at
position 17, and pick_first, pick_second and pick_valid_0 are unchanged. The
mutant's value is therefore::

   pick_valid_1 | pick_order[15] | pick_order[14]

It differs from the design's only when pick_order holds exactly one set bit
and that bit is 14 or 15. Bank 2 or bank 3 is then the only bank wanted by an
eligible lane, and the bound unit expects the search to hold it in the next
cycle (bank_possible is 0).

The value is taken into request_valid[1] when no request continues, or when
one request continues and the single pick lies on its next bank
(fresh_second). Slot 1 then holds a valid request whose select, lanes, group
and row are all 0. Nothing else in the bound unit changes. granted[1] stays
0 because the request names no bank, no lane is marked as requested, an
empty bank removes nothing from the pair set, and the request cannot
continue. Only integral_valid[1] differs. The window store decodes the
request as ring group 0, row 0, which is bank 0 at address 0. When neither
the search nor slot 0 uses bank 0, the store grants the request, reads the
word and holds back a fill write waiting for bank 0 for that cycle. The word
reaches the slot 1 word register in a cycle in which no lane takes it,
because the lanes follow the bound unit's own grants.

The state is reached in every run. A scratch copy of the RTL counted it on
the design's own schedule, which is also the mutant's up to the first fill
write that the mutant holds back. The counts are given below, together with
the first core cycle in which fill_ready differs in the mutated netlist.

=============  ==========  ========  ==========  ==========  ================
Run            Cycles      Taken     Granted by  Fill write  First fill_ready
               differing   into      the store   held        difference
                           request
=============  ==========  ========  ==========  ==========  ================
workload       352         197       138         6           1,228
random         864         386       270         78          1,379
ties           30          16        10          4           1,228
outer          35          23        16          4           1,228
mixed          73          48        33          3           1,228
backpressure   72          45        30          5           1,742
core_reset     209         108       68          22          1,228
cfg_reset      66          43        30          2           1,228
registers      6           4         2           0           none
centers        26          13        7           4           1,228
tight          1,064       648       461         15          1,228
current_ahead  344         193       136         13          1,526
Total          3,141       1,724     1,201       156
=============  ==========  ========  ==========  ==========  ================

Of the 1,724 requests taken, 1,711 came in cycles with no continuing
request and 13 beside a continuing one.

With the change written into a scratch copy of the RTL, all 12 runs stop on
the first spurious request, at p_request_follows_lane, since request_lanes[1]
is then not the one-hot of request_lane[1]. The same state also breaks
p_banks_follow_rows, and p_grant_matches_store whenever the store grants the
request. The mutant check, however, builds the mutated design without the
RTL's assertions, so it sees only the ports. Its own bench binary gave the
same output with and without the mutant in all 12 runs. The same netlist,
built again with a trace of the core ports, showed cur_ready, res_valid and
res_data equal in every cycle of every run, and every register read
returned the same data. Only fill_ready differs, and only in the 11 runs in
which a fill write is held back.

The mutant therefore moves only the cycles in which the fill port takes
words. The fill is the lowest priority at the window banks (Quantock-ME
Specification, Section 5.5) and runs ahead of the window in use, so the
results, the counters and every figure stay the same. The port contract
fixes neither the ready cycles of the fill port nor the cycle of a result.
A bench check that caught the mutant would need the design's own fill_ready
pattern as its reference, which is not an independent check, and none was
added. The mutant is caught by the RTL's assertions in every bench run and
stays a survivor of the mutant check.

5. Run times
============

The wall times of ``make bench`` without the build are given below. The
machine was shared with other jobs, and the times of one run vary by up to a
factor of two between repeats. Over four repeats after the change the total
lay between 8.19 s and 15.13 s, and the random run between 4.40 s and
8.28 s.

============  ==========  ==========
Run           Before (s)  After (s)
============  ==========  ==========
workload      0.78        0.44
random        0.60        5.99
ties          0.15        0.09
outer         0.11        0.11
mixed         0.15        0.12
backpressure  0.14        0.11
core_reset    1.58        1.66
cfg_reset     0.12        0.22
registers     0.05        0.06
extreme       0.04        0.05
centers       0.26        0.27
tight         1.94        2.55
Total         5.95        11.67
============  ==========  ==========

The random run now takes about 556,000 core cycles. Passes start at least 16
cycles apart, so a frame that takes PASSES past 2^15 needs at least 524,288.

6. Not checked
==============

- The bound unit figure of the workload is not held to a value. The
  Quantock-ME Specification, Section 8.1, gives 545 cycles per macroblock
  from an earlier commit, and the design now gives 546 (BOUND_CYCLES 39,256).
- The workload figure of 585 holds at 10 lanes only. The figures for other
  lane counts in Section 8.6 were measured with an earlier bound unit and
  are not checked.
- The cycles_per_mb check leaves 3 cycles of margin over the frame. Any
  change to the bank schedule, wanted or not, moves it, and Sections 8.1 and
  8.6 must then be measured again.
- No gate-level run was made with the new checks. A scratch build with
  random or all-ones initial values gave the same figures (41,532 cycles,
  PASSES 34,340) in five of twelve runs of workload and random. The other
  seven stopped at time 0 on assertions of ``rtl/bound_store.sv`` and
  ``rtl/bound_unit.sv``, which fire on the initial state before reset.
- PASSES was not taken past 2^16, nor a cycle counter past 2^24, because
  either would cost more than the bench's time allows.
