..
   ---------------------------------------------------------------------------
   signoff-5.rst  Sign-off of the routed layout of run 15
   ---------------------------------------------------------------------------

=======================================
Sign-off of the routed layout of run 15
=======================================

1. Run
======

The installed sign-off command (version 1.6d) was run over the whole
configuration, with four jobs, on the routed layout of run 15
(runs/flow-9.rst): ``signoff run signoff/motion_estimator.toml -j 4``. The
checkout was that of commit 45a7184, whose RTL is frozen at commit 1923282
and whose bench holds the checks of runs/mutants-1.rst. Both modes, func and
shift, were timed at the slow, typical and fast corners. The run took
1 h 37 min. The kit's main design rules ran in full and its extra rules
were left out, as a release run of a design of this size leaves them out.

Before it, the record of ``runs/signoff.csv`` was completed by a run of
routing, power, constrained and exceptions with ``--record`` on the same
layout, since the whole run of runs/signoff-4.rst had found five figures
without a row.

2. Verdicts
===========

The verdict of every check, in the order in which they ended, is given
below::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 165 s
   PASS  placement    3 of 3 items passed, 241 s
   PASS  grid         7 of 7 items passed, 380 s
   PASS  crossings    2 of 2 items passed, 446 s
   PASS  antenna      1 of 1 items passed, 453 s
   PASS  coverage     3 of 3 items passed, 468 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  equiv        6 of 6 items passed, 916 s
   PASS  electrical   19 of 19 items passed, 1652 s
   PASS  parasitics   3 of 3 items passed, 1658 s
   PASS  corners      12 of 12 items passed, 1664 s
   PASS  slack        42 of 42 items passed, 1666 s
   PASS  lvs          11 of 11 items passed, 3763 s
   PASS  rtl          7 of 7 items passed, 3826 s
   PASS  power        4 of 4 items passed, 4208 s
   PASS  exceptions   3 of 3 items passed, 4283 s
   PASS  constrained  19 of 19 items passed, 4285 s
   PASS  clocks       16 of 16 items passed, 4286 s
   PASS  sdc          21 of 21 items passed, 4286 s
   PASS  drc          3 of 3 items passed, 4471 s
   PASS  macros       11 of 11 items passed, 4573 s
   PASS  ir           2 of 2 items passed, 4774 s
   PASS  routing      6 of 6 items passed, 5420 s
   PASS  gatesim      24 of 24 items passed, 5496 s
   PASS  mutants      2 of 2 items passed, 5842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run gives SIGNOFF PASS. The notes that say what a check left out were
these:

- rtl: 12 of 110,743 compare points of the routed netlist against the RTL
  rest on 20,000 random cycles, not on a proof (``u_bound_unit.partial``
  bits). The project's own check proves the routed netlist equal to the
  synthesized one register by register, and that one equal to the RTL.
- ir: static, with ideal supplies on the 39 TopMetal1 stripes of each rail.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- drc and lvs: the SRAMs are the kit's black boxes, the extra rules were not
  run, and density was not checked.
- routing: the router's checker skips some LEF58_ENCLOSURE rules.
- mutants: survivors 10 and 101, which no legal input can show
  (runs/mutants-1.rst, Section 4).

3. Figures
==========

The main figures of the run are listed below.

==========================================  ============================
Figure                                      Value
==========================================  ============================
Setup slack, func, slow / typical / fast    +0.093 / +0.839 / +1.258 ns
Hold slack, func, slow / typical / fast     +0.273 / +0.146 / +0.068 ns
Setup slack, shift, slow                    +7.718 ns
Hold slack, shift, fast                     +0.068 ns
Static IR drop, VDD / VSS                   0.10% / 0.16% (1.18 / 1.90 mV)
Power on the workload                       256.2 mW
Clock power                                 44.6 mW
Placed cells, counted by sign-off           167,419
Utilization                                 69.0%
Wire length                                 12.45 m
Line and branch coverage                    99.4% / 97.8%
Mutants caught, all / control               29 of 30 / 19 of 20
Cycles per macroblock, workload             585
==========================================  ============================

4. Not judged
=============

Density, the kit's extra design rules, the SRAMs' insides and the drop in
the chip's grid above the TopMetal1 stripes were not judged. The cell count
of about 95,000 is missed (signoff/pending), and the command does not judge
it.
