..
   ---------------------------------------------------------------------------
   release-1.0.rst  Release 1.0 of motion_estimator
   ---------------------------------------------------------------------------

==================================
Release 1.0 of motion_estimator
==================================

1. Release
==========

Release 1.0 is the routed layout of run 18 (runs/flow-11.rst). Its RTL is
frozen at commit a9a8d72, draw 0 of synthesis, and its flow, constraints
and sign-off configuration are those of commit 01c1bfc. Release 1.0 is
commit b3b8aa5, which adds this record. It differs from 01c1bfc only in
documents, run records, ``runs/signoff.csv``, ``signoff/pending`` and
``tools/README.rst``, so it builds the same layout. Releases are named by
commit, and the repository holds no tag.

2. Runs
=======

The runs below were made in one clean clone of commit 01c1bfc, on one
build, in the order given::

   make signoff SIGNOFF="signoff run -j 4 --record"
   signoff run signoff/motion_estimator.toml -j 4 --release --out build/signoff/release
   make views-timing

The first builds the layout from an empty build folder, runs the whole
sign-off and then the project's checks, ``make views`` and the views check
among them. Their results are listed below.

=====================  ==========  ==============================================
Run                    Time        Verdict
=====================  ==========  ==============================================
make signoff           1 h 42 min  SIGNOFF PASS, 29 checks passed, every project
                                   check passed (runs/signoff-6.rst)
Release run            78 min      SIGNOFF PASS, 30 checks passed
Views check            2 min       VIEWS-CHECK PASS, within make signoff
Liberty comparison     13 min      fails its 0.05 ns limit, listed
                                   (runs/views-1.rst, Section 5)
=====================  ==========  ==============================================

The first run wrote the figures of the new layout into ``runs/signoff.csv``
with ``--record``, because the new outline had moved them. The release run
compared the same layout against them, and its record check passed on all
18 items.

3. Release run verdicts
=======================

The verdict of every check of the release run, in the order in which they
ended, is given below::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  placement    3 of 3 items passed, 194 s
   PASS  crossings    2 of 2 items passed, 315 s
   PASS  antenna      1 of 1 items passed, 359 s
   PASS  grid         7 of 7 items passed, 818 s
   PASS  equiv        6 of 6 items passed, 847 s
   PASS  bench        16 of 16 items passed, 848 s
   PASS  coverage     3 of 3 items passed, 880 s
   PASS  power        4 of 4 items passed, 1060 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  electrical   19 of 19 items passed, 1150 s
   PASS  slack        42 of 42 items passed, 1168 s
   PASS  corners      12 of 12 items passed, 1169 s
   PASS  rtl          7 of 7 items passed, 1718 s
   PASS  exceptions   3 of 3 items passed, 1828 s
   PASS  constrained  19 of 19 items passed, 1829 s
   PASS  clocks       16 of 16 items passed, 1830 s
   PASS  sdc          21 of 21 items passed, 1831 s
   PASS  ir           2 of 2 items passed, 2802 s
   PASS  lvs          11 of 11 items passed, 2993 s
   PASS  macros       11 of 11 items passed, 2998 s
   PASS  routing      6 of 6 items passed, 4234 s
   PASS  drc          3 of 3 items passed, 4248 s
   PASS  gatesim      24 of 24 items passed, 4316 s
   PASS  mutants      2 of 2 items passed, 4693 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra design rules out, as it does for a
design of over 10,000 cells, and notes that density was not checked and that
the SRAMs are black boxes. Its figures equal those of the first run: setup
+0.247 ns, hold +0.080 ns, static IR drop 0.135% and 0.145%, 258.3 mW,
100% of lines and 99.5% of branches covered, 27 of 30 and 19 of 20 mutants
caught.

4. Views
========

``make views`` builds, from the routed database of run 18, the GDS, the LEF,
the Liberty view of the slow, typical and fast corners, the routed netlist,
the SPEF, plain SDC for the func and shift modes at each corner, and the pin
list. The views check passed on them: every port of the netlist is a pin of
the LEF, of each Liberty view and of the pin list, with its direction and on
its edge, the LEF's size equals the GDS's, the supply pins are the TopMetal1
stripes, and nothing is drawn on TopMetal2. The integration notes
(doc/integration.rst) describe each view for the chip team.

5. Open items
=============

The items below stay open, each as a row of ``signoff/pending`` or a note of
the runs.

- Mutants 10, 18 and 30 (102 among the control mutants) survive
  (runs/mutants-1.rst, Section 4).
- The Liberty views' setup and hold arcs are up to 0.27 ns larger than the
  layout's own figures, which makes them pessimistic for the chip, and
  ``make views-timing`` fails.
- 20 of 110,452 compare points of sign-off's rtl check rest on random
  simulation. The routed netlist is proved equal to the synthesized one
  register by register by the project's own check.
- Not judged by sign-off: the kit's extra design rules, density, the SRAMs'
  insides, IR drop above the TopMetal1 stripes, and glitch power.
- The LEF has not been read by a chip-level router.
