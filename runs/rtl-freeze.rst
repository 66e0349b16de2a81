..
   ---------------------------------------------------------------------------
   rtl-freeze.rst  RTL freeze and the fixed outline
   ---------------------------------------------------------------------------

=============================
RTL freeze and fixed outline
=============================

1. Freeze
=========

The RTL is frozen at commit a9a8d72. No file under ``rtl/`` changes after
it, and the synthesized netlist of that commit (draw 0) is the one laid out
in run 16 (runs/flow-10.rst). A later change of the RTL needs a reason from
a report, a review or a failing test, named in its commit.

The RTL was first frozen at commit 1923282 and laid out in run 15. It was
opened again for two reasons. The bound unit's request loop was the worst
path of every layout up to run 15, and its closure hung on the synthesis
draw (runs/synthesis.rst, Section 3, and runs/flow-9.rst). The current
loader's skid buffer never held a word in any run, and the coverage report
of the first freeze listed its lines as never reached (Section 3 below).
The changes since the first freeze, and what asked for each, are listed
below. None of them changes a cycle at the ports.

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
           on them at time 0, although each ended with BENCH PASS. First
           freeze.
e180656    The bound unit resolves its grant locally from the search's next
           bank set, prepares each bank's candidate beside the ranking and
           finds the second pick beside the first. The skid buffer of the
           current loader is removed. Reasons: the request loop in
           runs/flow-9.rst and the coverage report of the first freeze. The
           change was reviewed before it was made (design review, Section 2).
a9a8d72    lanes_done registered, one-hot request lanes and the continuation
           test worked out for every lane. Reason: the placements of e180656
           still ended on the request loop in three of eight draws
           (runs/request-loop-1.rst). Second freeze.
=========  ====================================================================

2. Outline
==========

The outline is fixed. It is derived from the netlist of the first freeze,
commit 1923282, counted as the floorplan check counts it: 129,095 cells of
3,158,522 um2 with every flop as its scan twin and the tie cells in, and the
twelve SRAMs (1,032,784 um2), fill 62% of the core at 1.3:1. The outline of
run 15 had been derived from the earlier synthesis of fef428f and read 63.5%
at the start. The check now allows only what site and row snapping allow.

==================================  ========================
Figure                              Value
==================================  ========================
Die                                 2,995.20 x 2,302.02 um
die_area_um2                        6,895,010
Core                                2,964.48 x 2,279.34 um
core_area_um2                       6,757,058
Aspect ratio                        1.301:1
Start utilization, netlist of       62.03% (target 62%,
1923282                             tolerance 0.06 points)
Start utilization, netlist of       61.92%
a9a8d72 (draw 0)
==================================  ========================

The locked limits hold the outline as a goal on die_area_um2, between
6,863,000 and 6,930,000 um2.

3. Coverage
===========

Coverage is judged by the sign-off command on the bench runs and is one of
the CI checks. At the first freeze the whole sign-off of run 15 measured
99.4% of lines (1,589 of 1,599) and 97.8% of branches. The points not
reached then are listed below. No exclusion is used.

=======================  ==============================================================
Place                    Not reached at the first freeze
=======================  ==============================================================
current_loader, skid     The skid buffer behind the registered cur_ready: in every run
                         each current word is taken in the cycle it arrives, so the
                         buffer never holds a word. It is removed at e180656, because
                         a finished row never meets a full row buffer that does not
                         write (Specification, Section 5.4).
reset_sync               The scan bypass (scan_mode = 1), which the shift mode and the
                         scan shift check use, not the bench
bound_unit               One arm of the slowest-quarter compare and one ``else`` of
                         the row advance
=======================  ==============================================================

At the second freeze the coverage check of ``make signoff-ci`` on commit
8b7f4b0 measured 100% of lines (1,636 of 1,636) and 99.5% of branches (647
of 650). The three branches not reached are listed below.

=======================  ==============================================================
Place                    Not reached at the second freeze
=======================  ==============================================================
reset_sync, line 18      The scan bypass (scan_mode = 1), which the shift mode and the
                         scan shift check use, not the bench
bound_unit, line 265     One arm of the slowest-quarter compare
bound_unit, line 1124    One ``else`` of the bound datapath's pipeline control
=======================  ==============================================================

The same run caught 27 of 30 mutants and 19 of 20 control mutants. The
survivors are argued in runs/mutants-1.rst, Section 4.

4. Release 1.2
==============

The RTL stays frozen at commit a9a8d72 for the layout. The change request of
release 1.2, the frame SAD register for the encoder's rate control and
scene-cut detection (Quantock-ME Specification, Section 10), is the reason
for the only RTL change since the second freeze. It is carried as a patch
under ``eco/`` to the RTL, the reference model, the testbench and the
generated cases. The Makefile applies it to a copy in the build folder, and
the functional ECO puts the patched netlist into the routed layout of
release 1.1.

``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay those of release 1.1, so
that release 1.1 still builds from them, layout included. A later job that
lays the block out again merges the patch into ``rtl/`` first, and that
merge ends this freeze.

5. Release 1.3
==============

Release 1.3 lays the block out again with the function of release 1.2. The
release 1.2 change request (Quantock-ME Specification, Section 10) is the
reason for merging its patch into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` at commit 589205e, which ends the freeze of Section 4.
The merged RTL equals the patched RTL of release 1.2 line for line. The
testbench, its cases and ``design.json`` are locked at release 1.2's
patched copies, and the sign-off command's lock check compares them.

The merged RTL was synthesized with the script and settings of release 1.2,
and ``make equivalence`` proved the netlist equal to the merged RTL (CI run
at 589205e). The RTL is frozen again at 589205e for the layout of release
1.3. A later change needs a report's reason, as every change after the
first freeze did.

The power check of run 36 (runs/flow-15.rst), the layout of the frozen RTL
with the release 1.3 flow, gave 258.01 mW on the workload, short of the
target of at least 3% below release 1.2's 263.14 mW, and its power by
register group (``make measures``) showed three directly clocked groups
whose flops change in at most one cycle in nine, most of them far less
often. Their flops drew 8.37 mW, nearly all of it at the clock pins. That
report is the reason for the one change below, made after the freeze of
589205e. Each group gets a clock gate of its own through the
``clock_gate`` wrapper, whose enable is exactly the group's existing load
condition, and the load condition stays in the registers' own code, so
that they take the same values whatever the gate passes. None of them is in
the running-best loop.

The share of cycles is the highest, over the group's registers, of the
cycles in which one of its flops changes, as the power measure gives it.

==========================  =====  =============================  ==============  =========
Register group              Flops  Enable (load condition)        Cycles with a   Power,
                                                                  change, run 36  run 36
==========================  =====  =============================  ==============  =========
u_current_loader/sum_ring   768    sum_take on a block row's      0.03%           3.93 mW
                                   last row
u_current_loader/row_data,  270    row_push                       1.33%           1.40 mW
row_addr, row_last                                                (row_addr)
u_bound_store/queue_data,   530    push                           10.70%          3.05 mW
queue_addr, queue_last                                            (queue_addr)
==========================  =====  =============================  ==============  =========

Before the change was committed, the sign-off command's design, bench,
coverage and mutant checks (``--only design,bench,coverage,mutants``) passed
on the gated RTL: every bench run passed with 585 cycles per macroblock, and
26 of 30 and 19 of 20 mutants were caught, with the survivors of the merged
RTL (10, 13, 18 and 30/102) and no other. The layout of the gated RTL (run
38) draws 248.83 mW on the workload.
