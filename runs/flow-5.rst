..
   ---------------------------------------------------------------------------
   flow-5.rst  Closing placed timing at 10 lanes
   ---------------------------------------------------------------------------

==================================
Closing placed timing at 10 lanes
==================================

1. Runs
=======

Both runs went from synthesis to the detailed route with ``make synth
droute`` on four threads, on the outline of commit a16a8bf (62% at the start,
150 um macro channels). Run 5 took the RTL of commit dc274ee, run 6 that of
commit 6743f0b. Run 6 took 4 min 41 s of wall time: synthesis 1 min, the
clock tree 86 s, global route 10 s and detailed route 104 s.

2. Failing paths of run 5
=========================

Placement ended at -0.634 ns, all on the bound unit's integral lanes::

   u_bound_unit/g_lane[1].g_slot[5].four_rows[59]$_DFF_P_/D   5.77   6.41   -0.63 (VIOLATED)
   u_bound_unit/g_lane[1].g_slot[4].four_rows[59]$_DFF_P_/D   5.77   6.41   -0.63 (VIOLATED)

After routing the worst was the same unit's request loop::

   u_bound_unit/request_row[0]$_DFFE_PN0P_/D   8.14   8.55   -0.41 (VIOLATED)

Synthesis missed the clock by 1.86 ns on a SAD lane's offset select into its
absolute difference, and so relaxed every other path by as much.

3. Fixes
========

- The window words returned to the integral lanes are registered once more
  before the lanes' adders (commit 6c5e9a5).
- Each lane's request eligibility is computed a cycle ahead, and the two bank
  picks use priority masks instead of a serial scored search (d936f4d). The
  choices are the same, so the cycle figures did not move.
- The bound datapath's absolute differences are registered apart from their
  sums (07ae461).
- Each SAD lane registers its 16 selected pixels before the subtraction
  (6be8668), which moved the lane minimum one cycle later and took the
  synthesis miss from 1.59 to 0.61 ns in a trial.

4. Before and after
===================

The table gives the worst setup slack and its total at the slow corner, and
the worst hold slack at the fast corner, in ns.

=====================  ====================  ====================
Point                  Run 5 (dc274ee)       Run 6 (6743f0b)
=====================  ====================  ====================
Placement, setup       -0.634 / -37.0        +0.040 / 0.0
Clock tree, setup      -0.582 / -58.9        -0.165 / -3.8
Global route, setup    -0.571 / -27.1        -0.594 / -4.4
Routed, setup          -0.414 / -28.0        -0.067 / -0.36
Routed, hold (fast)    +0.053                +0.058
Router violations      0                     0
Antenna violations     0                     0
Placed instances       150,380               149,314
=====================  ====================  ====================

The workload run of the bench gives 585 cycles per macroblock on both RTLs.

5. Open
=======

The routed layout of run 6 misses setup by 0.067 ns on the read registers of
``window_bank_5``, whose SRAM is not among those clocked ahead of their
registers::

   u_window_store/window_bank_5/rdata[61]$_DFF_P_/D   8.20   8.26   -0.07 (VIOLATED)

Run 6 was timed by the flow on the kit flow's extraction rules at one
nominal corner; the sign-off timing at both corners with its own extraction
was not part of this run. Static IR drop was not measured here.
