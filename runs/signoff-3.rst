..
   ---------------------------------------------------------------------------
   signoff-3.rst  Whole sign-off of the routed layout of run 14
   ---------------------------------------------------------------------------

=============================================
Whole sign-off of the routed layout of run 14
=============================================

1. Run
======

The installed sign-off command (version 1.6d) was run over the whole
configuration, with four jobs, on the routed layout of run 14
(runs/flow-8.rst) at commit 6466f9e: ``signoff run
signoff/motion_estimator.toml -j 4``. It took 2 h 11 min, most of it in the
design rules and in the mutants. The kit's main design rules ran in full and
its extra rules were left out, as a release run of a design of this size
leaves them out.

2. Verdicts
===========

The verdict of every check, in the order in which they ended, is given
below::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  structure    7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  placement    3 of 3 items passed, 353 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  antenna      1 of 1 items passed, 469 s
   PASS  crossings    2 of 2 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  parasitics   3 of 3 items passed, 1338 s
   PASS  electrical   19 of 19 items passed, 1344 s
   PASS  slack        42 of 42 items passed, 1388 s
   PASS  corners      12 of 12 items passed, 1397 s
   PASS  exceptions   3 of 3 items passed, 2312 s
   PASS  constrained  19 of 19 items passed, 2315 s
   PASS  clocks       16 of 16 items passed, 2316 s
   PASS  sdc          21 of 21 items passed, 2316 s
   PASS  macros       11 of 11 items passed, 4531 s
   PASS  lvs          11 of 11 items passed, 5019 s
   PASS  power        4 of 4 items passed, 5486 s
   PASS  rtl          7 of 7 items passed, 5770 s
   PASS  ir           2 of 2 items passed, 7071 s
   PASS  routing      6 of 6 items passed, 7256 s
   PASS  gatesim      24 of 24 items passed, 7289 s
   PASS  drc          3 of 3 items passed, 7577 s
   PASS  mutants      2 of 2 items passed, 7837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL motion_estimator (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one failure is ``record``: ``runs/signoff.csv`` had no row for the
design, which only a run with ``--record`` writes. All that the design is
judged on passed. The notes that say what a check left out were these:

- corners: the kit's extraction rules are nominal only, so the slow corner
  is timed at 1.12 and the fast at 0.88 times the extracted capacitance.
- rtl: 20 of 110,734 compare points of the routed netlist against the RTL
  rest on 20,000 random cycles, not on a proof (``u_bound_unit.partial``
  bits among them).
- ir: static, with ideal supplies on the 39 TopMetal1 stripes of each rail.
- drc and lvs: the SRAMs are the kit's black boxes, the extra rules were not
  run, and density was not checked.

3. Figures
==========

The main figures of the run are listed below.

==========================================  ============================
Figure                                      Value
==========================================  ============================
Setup slack, func, slow / typical / fast    +0.179 / +0.883 / +1.275 ns
Hold slack, func, slow / typical / fast     +0.272 / +0.142 / +0.050 ns
Setup slack, shift, slow                    +7.562 ns
Hold slack, shift, fast                     +0.050 ns
Static IR drop, VDD / VSS                   0.12% / 0.10%
Power on the workload                       256.5 mW
Clock power                                 45.3 mW
Placed cells, counted by sign-off           171,465
Utilization                                 69.8%
Wire length                                 12.38 m
Line and branch coverage                    99.4% / 97.8%
Mutants caught, all / control               27 of 30 / 18 of 20
Cycles per macroblock, workload             585
==========================================  ============================

4. Record
=========

``runs/signoff.csv`` was then written by the sign-off command itself, from a
run of the same layout with ``--only size,bench,placement,slack,electrical
--record`` (17 min). Its 11 figures (bench cycles and passes, synthesized
cells, die, core and cell area, period, and the worst setup and hold slack)
equal those of the whole run above. The file is generated, and is renewed by
the same command after any change that moves them.

5. Open
=======

- ``record`` stays open until a whole run compares against that row.
- Five mutants survive (signoff/pending).
- Density, the extra design rules and the drop behind the TopMetal1 stripes
  were not judged.
