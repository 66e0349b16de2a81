..
   ---------------------------------------------------------------------------
   signoff-4.rst  Whole sign-off of the routed layout of run 15
   ---------------------------------------------------------------------------

=============================================
Whole sign-off of the routed layout of run 15
=============================================

1. Run
======

The installed sign-off command (version 1.6d) was run over the whole
configuration, with four jobs, on the routed layout of run 15
(runs/flow-9.rst) at commit e961575, whose RTL is that of the freeze at
commit 1923282: ``signoff run signoff/motion_estimator.toml -j 4``. Both
modes, func and shift, were timed at the slow, typical and fast corners. The
run took 1 h 40 min. The kit's main design rules ran in full and its extra
rules were left out, as a release run of a design of this size leaves them
out. The bench of that commit predates the checks of runs/mutants-1.rst.

2. Verdicts
===========

The verdict of every check, in the order in which they ended, is given
below::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  structure    7 of 7 items passed, 150 s
   PASS  grid         7 of 7 items passed, 365 s
   PASS  crossings    2 of 2 items passed, 425 s
   PASS  antenna      1 of 1 items passed, 499 s
   PASS  bench        16 of 16 items passed, 1125 s
   PASS  equiv        6 of 6 items passed, 1247 s
   PASS  coverage     3 of 3 items passed, 1471 s
   PASS  electrical   19 of 19 items passed, 1484 s
   PASS  parasitics   3 of 3 items passed, 1494 s
   PASS  corners      12 of 12 items passed, 1500 s
   PASS  slack        42 of 42 items passed, 1502 s
   PASS  lvs          11 of 11 items passed, 2890 s
   PASS  exceptions   3 of 3 items passed, 4201 s
   PASS  constrained  19 of 19 items passed, 4203 s
   PASS  clocks       16 of 16 items passed, 4204 s
   PASS  sdc          21 of 21 items passed, 4205 s
   PASS  rtl          7 of 7 items passed, 4376 s
   PASS  drc          3 of 3 items passed, 4478 s
   PASS  power        4 of 4 items passed, 4568 s
   PASS  macros       11 of 11 items passed, 4651 s
   PASS  ir           2 of 2 items passed, 5084 s
   PASS  routing      6 of 6 items passed, 5467 s
   PASS  gatesim      24 of 24 items passed, 5576 s
   PASS  mutants      2 of 2 items passed, 5984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       12 of 13 items passed, 0 s
   SIGNOFF FAIL motion_estimator (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. The one failure is ``record``: the eleven
figures of ``runs/signoff.csv`` all lay within 2% of the run's, but five
figures of the run had no row, because the run that wrote the file covered
only size, bench, placement, slack and electrical::

   fail listed: 5 figures are not in runs/signoff.csv (--record writes them):
        excepted_endpoints, exceptions, power_mw, timed_endpoints, wire_length_um

The notes that say what a check left out were these:

- rtl: 12 of 110,743 compare points of the routed netlist against the RTL
  rest on 20,000 random cycles, not on a proof (``u_bound_unit.partial``
  bits).
- ir: static, with ideal supplies on the 39 TopMetal1 stripes of each rail.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- drc and lvs: the SRAMs are the kit's black boxes, the extra rules were not
  run, and density was not checked.
- routing: the router's checker skips some LEF58_ENCLOSURE rules.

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
Port skew, clock skew                       0.154 ns, 0.360 ns
Placed cells, counted by sign-off           167,419
Utilization                                 69.0%
Wire length                                 12.45 m
Line and branch coverage                    99.4% / 97.8%
Mutants caught, all / control               27 of 30 / 18 of 20
Cycles per macroblock, workload             585
==========================================  ============================

With the bench of commit 37085e6, which adds the checks of
runs/mutants-1.rst, the command's mutant check of a clean-clone ``make ci``
catches 29 of 30 and 19 of 20, and its gate-level simulation on this layout
(``--only gatesim`` at commit d783d4e) passes all 24 items in 619 s.

4. Record
=========

The five missing figures come from routing, power, constrained and
exceptions. They are written by a run of those checks with ``--record`` on
the same layout, and the next whole run then compares against all sixteen.

5. Open
=======

- ``record`` until a whole run compares against the full row.
- Two mutants, 10 and 101, survive and cannot be caught by any legal input
  (runs/mutants-1.rst, Section 4).
- Density, the extra design rules and the drop behind the TopMetal1 stripes
  were not judged.
