..
   ---------------------------------------------------------------------------
   signoff-6.rst  Sign-off of the routed layout of run 18
   ---------------------------------------------------------------------------

=======================================
Sign-off of the routed layout of run 18
=======================================

1. Run
======

``make signoff`` was run from a clean clone of commit 01c1bfc, with an empty
build folder. It synthesized the RTL of the second freeze (commit a9a8d72,
draw 0), laid it out to GDS as run 18 (runs/flow-11.rst), proved the
synthesized netlist equal to the RTL, and then ran the installed sign-off
command (version 1.6d) over the whole configuration with four jobs, followed
by the project's own checks. The layout moved the figures of
``runs/signoff.csv`` (the die alone grew by 2.4%), so the command ran with
``--record``, as its record rule asks after such a change::

   make signoff SIGNOFF="signoff run -j 4 --record"

The command took 82 min and the whole target 1 h 42 min from the clone.
Both modes, func and shift, were timed at the slow, typical and fast
corners. The kit's main design rules ran in full and its extra rules were
left out, as a release run of a design of this size leaves them out.

2. Verdicts
===========

The verdict of every check, in the order in which they ended, is given
below::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  antenna      1 of 1 items passed, 290 s
   PASS  placement    3 of 3 items passed, 306 s
   PASS  crossings    2 of 2 items passed, 385 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 765 s
   PASS  parasitics   3 of 3 items passed, 1170 s
   PASS  electrical   19 of 19 items passed, 1171 s
   PASS  corners      12 of 12 items passed, 1179 s
   PASS  slack        42 of 42 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1217 s
   PASS  macros       11 of 11 items passed, 1842 s
   PASS  ir           2 of 2 items passed, 3035 s
   PASS  lvs          11 of 11 items passed, 3099 s
   PASS  exceptions   3 of 3 items passed, 3520 s
   PASS  constrained  19 of 19 items passed, 3521 s
   PASS  clocks       16 of 16 items passed, 3522 s
   PASS  sdc          21 of 21 items passed, 3522 s
   PASS  drc          3 of 3 items passed, 3649 s
   PASS  rtl          7 of 7 items passed, 3655 s
   PASS  routing      6 of 6 items passed, 4414 s
   PASS  gatesim      24 of 24 items passed, 4514 s
   PASS  mutants      2 of 2 items passed, 4900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS motion_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run gives SIGNOFF PASS. The record check wrote the 16 figures of the
new layout into ``runs/signoff.csv`` and compared none. The release run of
runs/release-1.0.rst compares the same layout against them. The notes that
say what a check left out were these:

- rtl: 20 of 110,452 compare points of the routed netlist against the RTL
  rest on 20,000 random cycles, not on a proof (``u_bound_unit.partial``
  bits). The project's own check proves the routed netlist equal to the
  synthesized one register by register, and that one equal to the RTL.
- ir: static, with ideal supplies on the 40 TopMetal1 stripes of VDD and
  the 39 of VSS.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- drc and lvs: the SRAMs are the kit's black boxes, the extra rules were not
  run, and density was not checked.
- mutants: survivors 10, 18 and 30 (also 102 among the control mutants), as
  argued in runs/mutants-1.rst, Section 4.

3. Figures
==========

The main figures of the run are listed below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack                     +0.247 ns, func mode, slow corner
Hold slack                      +0.080 ns, fast corner
Static IR drop                  0.135% on VDD, 0.145% on VSS
Power on the workload           258.3 mW at the typical corner, 45.6 mW of
                                it in clocks and 40.0 mW in the SRAMs
Die                             2,995.20 x 2,302.02 um, 6,895,010 um2,
                                inside the goal of 6,863,000 to 6,930,000
Instances placed and routed     169,176, without fill
Wire length                     12.67 m, 1,328,624 vias
Clock skew at the port          0.097 ns (core_clk, slow corner), at most
registers                       0.129 ns in shift mode
Coverage                        100% of lines, 99.5% of branches
Mutants caught                  27 of 30, 19 of 20
Workload                        585 cycles per macroblock, bound unit 546
==============================  ==========================================

4. Project checks
=================

After the command, ``make signoff`` ran the project's own checks on the same
build. All passed::

   signoff-command              pass    4923 s
   check-floorplan              pass      12 s
   scan-shift                   pass      24 s
   reset-x                      pass       8 s
   clock-check                  pass      59 s
   views-check                  pass     128 s
   connectivity-check           pass       4 s
   route-check                  pass       3 s
   ci: 8 passed, 0 failed, 0 listed in signoff/pending

The equivalence check of the routed netlist against the synthesized one is
not part of the target. It was run on the identical layout built in another
folder, and proved the two equal register by register.
