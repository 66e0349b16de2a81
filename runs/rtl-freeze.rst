..
   ---------------------------------------------------------------------------
   rtl-freeze.rst  RTL freeze and the fixed outline
   ---------------------------------------------------------------------------

=============================
RTL freeze and fixed outline
=============================

1. Freeze
=========

The RTL is frozen at commit 1923282. No file under ``rtl/`` changes after
it, and the synthesized netlist of that commit is the one laid out in run 15
(runs/flow-9.rst) and signed off. A later change of the RTL needs a reason
from a report, a review or a failing test, named in its commit.

The last RTL changes before the freeze, and what asked for each, are listed
below.

=========  ====================================================================
Commit     Change and reason
=========  ====================================================================
1fa465f    Frame start and row center held as pending requests until the core
           takes them. Design review faults R12 and R13: a start written in
           core reset or while results drain was lost, and a row after a
           register reset took a stale center. The bench runs core_reset,
           cfg_reset, centers and registers failed on the design before it
           (runs/review-cases-1.rst).
1923282    The SAD array's four assertions disabled while reset is unknown,
           as in every other unit. Every run of the four-state bench failed
           on them at time 0, although each ended with BENCH PASS.
=========  ====================================================================

2. Outline
==========

The outline is fixed from the freeze on. It was derived from the measured
area: the synthesized cells of commit fef428f with every flop as its scan
twin (3,058,500 um2) and the twelve SRAMs (1,032,784 um2) fill 62% of the
core, at 1.3:1. The floorplan check of run 15 reads 63.5% at the start.

==================  ====================
Figure              Value
==================  ====================
Die                 2,959.68 x 2,275.56 um
die_area_um2        6,734,929
Core                2,928.96 x 2,252.88 um
core_area_um2       6,598,552
Aspect ratio        1.301:1
Start utilization   63.5% (target 62%, tolerance 2%)
==================  ====================

3. Coverage at the freeze
=========================

Coverage is judged by the sign-off command on the bench runs of the frozen
RTL and joins the CI checks from the freeze on. The whole sign-off of run 15
(runs/signoff-4.rst) and the clean-clone CI run at commit 37085e6 both
measured 99.4% of lines (1,589 of 1,599) and 97.8% of branches, against 90%
each. The points not reached are listed below. No exclusion is used.

=======================  ==============================================================
Place                    Not reached
=======================  ==============================================================
current_loader, skid     The skid buffer behind the registered cur_ready: in every run
                         each current word is taken in the cycle it arrives, so the
                         buffer never holds a word
reset_sync               The scan bypass (scan_mode = 1), which the shift mode and the
                         scan shift check use, not the bench
bound_unit               One arm of the slowest-quarter compare and one ``else`` of
                         the row advance
=======================  ==============================================================
