..
   ---------------------------------------------------------------------------
   flow-7.rst  Closing the routed layout against sign-off's corners
   ---------------------------------------------------------------------------

===================================================
Closing the routed layout against sign-off's corners
===================================================

1. Runs
=======

Every run below went through ``make synth droute`` (or from the stage named)
on four threads, on the RTL of commit 6743f0b and its unchanged successors,
with the outline and floorplan of run 6. Synthesis gives the same netlist in
every run (128,514 cells, 35,750 registers), and the placement is the same
wherever its inputs are.

=======  ==========  ============================================================
Run      Commit      Change
=======  ==========  ============================================================
7        9868a53     none: run 6 built again from a clean build folder
7a       a3ea042 -   SRAM clocks taken from their read registers' branch
7b       a3ea042 -   SRAM clock buffers reach 500 um, sg13g2_buf_8
7c       a3ea042     as 7b, and a move that overshoots tries the next net down
8        c7bfb34 -   corners timed on the scaled extraction, typical corner
                     added, slew and load margins of 20%, electrical repair
                     on the extracted wires
9        c7bfb34 -   as 8, area price of 20 in every repair, placement margin
                     0.25 ns
10       c7bfb34 -   as 8, area price of 20 in the repair on extracted wires
11       c7bfb34     as 10, one repair round on the global routes with a
                     0.30 ns setup margin
=======  ==========  ============================================================

A commit marked "-" is the commit before the change was made: the run used
a working copy with the change, and the change went in with that commit or
was dropped. Run 7 reproduced run 6 exactly (the same slacks at every stage,
149,314 placed instances) in 10 min 29 s, synthesis and GDS included.

2. Sign-off of run 7
====================

The whole sign-off was run on the layout of run 7 (``signoff run`` with four
jobs) and stopped after 65 minutes, while the kit's extra design rules were
still running on one core each. By then these checks had passed: lock,
design, size, structure, bench, placement, grid, coverage, crossings,
antenna, equiv, power, rtl, parasitics, corners, lvs and ir. Two had
failed:

- slack: setup at the slow corner -0.4479 ns, 98 of 72,493 endpoints, TNS
  -23.65 ns, worst from ``u_current_loader/skid_count[0]`` to
  ``u_current_loader/left_half[13]``.
- electrical: 374 pins over the slew limit at the slow corner (worst 4.958
  ns against 2.507), 111 pins over their capacitance limit (worst 774.8 fF
  against 600), and two SRAM data inputs of ``window_bank_2`` over their
  slew limit at the typical and fast corners (1.003 ns against 0.476, 0.792
  against 0.38).

The flow had timed the same layout at -0.067 ns. Sign-off times the slow
corner on the extracted capacitance times 1.12 and the fast corner on 0.88
(its corners check notes that the kit's rules are nominal only), while the
flow timed both on the nominal extraction. Read with the flow's extraction
scaled by 1.12, the same layout gave -0.439 ns on sign-off's worst path and
-0.520 ns overall. The nets behind both figures are driven by the smallest
cells over 0.3 to 0.47 pF of routed wire, with slews of 1.8 to 2.6 ns; the
flow had no electrical repair after routing and did not report slews.

3. SRAM clocks (runs 7a to 7c)
==============================

In run 7 the worst routed path was the read of ``window_bank_5``: the SRAM
clock arrived 0.24 ns after its read register's, late minus early with the
derates, since the two branches part near the root. Ten SRAMs had been
moved ahead by 0.04 to 0.39 ns; none of the nets further up lay within
250 um of the SRAM pins.

- 7a walked up the read registers' own branch instead. Every SRAM was out of
  reach from there: none moved, the tree stage read -0.144 ns and global
  route -0.962 ns. Dropped.
- 7b allowed 500 um with a stronger buffer for the longer wire. Eleven SRAMs
  moved, by 0.03 to 0.36 ns; ``bound_bank_3`` would have gone 0.442 ns ahead,
  over the 0.40 ns limit, and stayed. Routed -0.026 ns, on that bank's read.
- 7c tries the next net down when a move overshoots. All twelve moved, and
  the routed layout met setup at +0.008 ns on the nominal extraction, with
  hold +0.061 ns at the fast corner.

4. Corners as sign-off reads them (runs 8 to 11)
================================================

From run 8 on, every stage after the tree times three corners (slow, typical
and fast), and the routed stage reads each corner's extraction scaled by its
factor (``scripts/scale_spef.py``). Electrical repair keeps 20% of each slew
and load limit in hand at placement, after the tree and on the extracted
wires, and the routed stage lists every pin over a limit.

- Run 8 met at the tree (+0.102 ns) but routed at -0.539 ns, all on the
  bound unit's request paths, whose first gate (a NAND2 of drive 2) drives
  0.370 pF of wire. The repair on the extracted wires only resized 19
  cells; its log said that further steps cost more area than they gained.
  No electrical violation was left.
- Run 9 raised the price of the period against area in every repair and
  the placement margin to 0.25 ns. Placement ended at -7.367 ns, on one
  request path; the run was stopped there.
- Run 10 raised that price in the repair on the extracted wires alone. It
  still resized only 19 cells and ended at -0.541 ns: the price setting
  gained nothing by itself.
- Run 11 runs one repair round on the global routes, which can still buffer
  and move cells freely, with 0.30 ns of setup margin for what the scaled
  extraction adds. With the 150 um channels the round left no overflow.

=======================  ==========  ==========  ==========  ==========
Point (slow setup, ns)   Run 7       Run 7c      Run 8       Run 11
=======================  ==========  ==========  ==========  ==========
Placement                +0.040      +0.040      +0.035      +0.035
Clock tree               -0.165      -0.032      +0.102      +0.102
Global route             -0.594      -0.611      -1.995      -0.226
First extraction         -0.067      n/k         -2.239      -0.602
Routed                   -0.067      +0.008      -0.539      +0.003
Routed TNS               -0.355      0.000       -12.344     0.000
Hold at fast, routed     +0.058      +0.061      +0.049      +0.050
Electrical violations    n/k         n/k         0           0
=======================  ==========  ==========  ==========  ==========

Runs 7 and 7c are timed on the nominal extraction, runs 8 and 11 on the
scaled one; "n/k" marks a figure that the run did not report (electrical
violations before run 8) or whose report a later run in the same scratch
folder overwrote. The global
route figure of run 11 is after its repair round (-1.995 ns before it). In
run 11 the typical corner is +0.986 ns at setup and +0.111 ns at hold, and
the router and antenna checks are clean. The routed layout of run 11 holds
166,056 instances besides fill (35,748 scan flops, 51,065 buffers and
inverters, 6,441 clock buffers, 69,356 other logic cells), 68.9% of the
core.
