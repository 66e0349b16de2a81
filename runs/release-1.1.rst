..
   ---------------------------------------------------------------------------
   release-1.1.rst  Release 1.1 of motion_estimator
   ---------------------------------------------------------------------------

==================================
Release 1.1 of motion_estimator
==================================

1. Release
==========

Release 1.1 is the routed layout of run 28, built from a clean checkout of
commit 7e20d8b with an empty build folder. Its RTL is frozen at commit
a9a8d72, draw 0 of synthesis, as in release 1.0. Its flow, constraints and
sign-off configuration are those of commit 2390cd3: every layout stage
prices the vias at the technology LEF's resistance, the ten integral lanes
stand in placement regions of their own and the reset synchronizers sit at
their ports (runs/flow-12.rst). The commits after 2390cd3 up to 7e20d8b
change documents, run records, report scripts, the ``make layout-reports``
target and ``runs/signoff.csv`` only, and run 28 gave every figure of run
27 (the clean build of 2390cd3) to the last digit. Releases are named by
commit, and the repository holds no tag.

Release 1.0 (commit b3b8aa5, run 18) stays buildable from its commit and
is described in runs/release-1.0.rst.

2. Runs
=======

The runs below were made in one clean clone of commit 7e20d8b, on one
build, in the order given::

   make signoff
   signoff run signoff/motion_estimator.toml -j 4 --release --out build/signoff/release

``make signoff`` built the layout (synthesis, placement, tree, global and
detailed route, GDS), proved the synthesized netlist equal to the RTL, ran
the whole sign-off command (94 min) and then the project's own checks. It
gave **SIGNOFF PASS** and "ci: 10 passed, 0 failed": floorplan, scan shift,
reset from X, clock check, views check, views timing (all three corners
within 0.05 ns), LEF route check (334 of 334 pins), connectivity and route
check. The record item compared against ``runs/signoff.csv`` as committed
(written by ``--record`` on run 27) and passed, so the figures did not move.

The release run on the same build was started after ``make signoff``
ended. Its outcome is given in Section 5.

A clean-clone dry run of ``.ci/run`` at 7e20d8b, with an empty HOME, ran
beside the release run and ended "ci: 18 passed, 0 failed" in 1,616 s
(26.9 min).

3. Before and after
===================

Release 1.0 is run 18 and its sign-off (runs/release-1.0.rst,
runs/flow-11.rst); release 1.1 is run 28 and its ``make signoff``. Setup is
the worst slack at the slow corner, hold at the fast corner.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
Via resistance before routing          a tenth of the LEF   the LEF's
Placed setup WNS                       +0.425 ns            +0.074 ns
Global-route setup WNS, final          -0.623 ns            +0.130 ns (first
                                                            -0.385 ns)
Global-route overflow                  0                    0
First routed extraction, setup WNS     -0.427 ns            0.000 ns
Repair rounds after routing            2, to +0.066 ns      2, to +0.189 ns
Repair buffers at detailed route       24,096               27,860
Hold buffers at detailed route         13,385               13,085
Routed instances                       169,188              172,738
Wire length, router                    12.72 m              13.67 m
Wire length, sign-off                  12.67 m              13.61 m
Cell area, sign-off                    3,526,448 um2        3,571,521 um2
Power on the workload                  258.3 mW             262.6 mW
Clock power                            45.6 mW              47.8 mW
Sign-off setup, slow corner            +0.247 ns            +0.223 ns
Sign-off hold, fast corner             +0.080 ns            +0.079 ns
Static IR drop, VDD and VSS            0.135%, 0.145%       0.131%, 0.161%
Router, antenna, DRC violations        0, 0, 0              0, 0, 0
=====================================  ===================  ===================

The placed and global-route figures of release 1.1 are within 0.15 ns of
the first routed extraction (+0.074 and +0.130 against 0.000 ns), which
meets that target; release 1.0 read +0.425 at placement against -0.427
after routing. The repair rounds after routing moved setup by +0.189 ns,
over the 0.1 ns target, which stays missed (runs/flow-12.rst).

4. What stays open
==================

- Three mutants survive the sign-off command's mutant check
  (``signoff/pending``, row mutant-survivors).
- The repair rounds after routing move setup by +0.189 ns, against a
  target of 0.1 ns.
- The views carry the block's early and late derates in their check arcs;
  the convention is reasoned in doc/integration.rst, Section 7, and has not
  been tried in a chip-level timing run. The views timing check passes
  with 11 ps to spare at the worst arc (0.039 against 0.05 ns).
- The sign-off command's rtl check rests 20 of 110,452 compare points of
  the bound unit on 20,000 random cycles, not on a proof.
- Not judged: the kit's extra DRC rules and density, the SRAMs' insides,
  IR drop above TopMetal1 (each stripe an ideal supply) and glitch power.

5. Release run
==============

The release run (``--release``) on the build of Section 2, started after
``make signoff`` ended, gave **SIGNOFF PASS**: 30 checks passed, and
frozen, rebuilt, levels and faults had nothing to judge. It took 1 h 45
min. Its record item compared against ``runs/signoff.csv`` as committed
and passed; its figures equal those of ``make signoff``: setup +0.223 ns,
hold +0.079 ns, 262.58 mW, 13.615 m of wire, 3.5715e6 um2 of cell area.
