..
   ---------------------------------------------------------------------------
   release-1.3.rst  Release 1.3: leaner layout with spare cells
   ---------------------------------------------------------------------------

============================================
Release 1.3: leaner layout with spare cells
============================================

1. Release
==========

Release 1.3 is the routed layout of run 39, built from a clean checkout of
commit 5ae4b97 with an empty build folder (``make droute gds equivalence
spare-table``). It lays out release 1.2's function again on release 1.2's
die, pins, pin order and supply stripes (Quantock-ME Specification, Section
11), with the RTL of release 1.2 merged at commit 589205e and the three
clock gates of commit 5ae4b97 (runs/rtl-freeze.rst, Section 5). The flow is
that of runs/flow-13.rst to runs/flow-15.rst: a clock tree from every
buffer size, hold margins given to the repair as uncertainty, the chains
ordered by clock arrival, 229 groups of spare cells, area recovery on the
routed wires and each layer's capacitance fitted to the routed extraction.

2. Runs
=======

The runs below were made in one clean clone, on one build, in the order
given. After the record run the clone was brought forward from 5ae4b97 to
commit e79c3f6, which adds the record and documents, and changes nothing
that the layout is built from.

::

   make droute gds equivalence spare-table
   signoff run signoff/motion_estimator.toml -j 4 --record \
       --only bench,size,placement,exceptions,constrained,slack,power,routing --out build/signoff/record
   make spare-picture clock-check views
   make measures-layout SPARE_TABLE=build/motion_estimator/views/spare_cells.tsv
   make measures-power SPARE_TABLE=build/motion_estimator/views/spare_cells.tsv SIGNOFF_OUT=build/signoff/record
   make measures-selftest SIGNOFF_OUT=build/signoff/record
   make signoff
   signoff run signoff/motion_estimator.toml -j 4 --release --out build/signoff/release

The equivalence checker proved the synthesized netlist equal to the RTL of
5ae4b97. The record run passed its eight checks and wrote
``runs/signoff.csv``.

``make signoff`` rebuilt no stage, since the content of every input was
unchanged, and gave **SIGNOFF PASS** with 30 checks passed; frozen,
rebuilt, levels and faults had nothing to judge (no frozen layout, no
rebuilt view, no hardened macro, no listed fault). Its record item
compared 18 figures against ``runs/signoff.csv`` and passed. Every project
check of the layout passed ("ci: 12 passed, 0 failed"): floorplan, scan
shift, four-state reset, clock arrival, views, views timing, LEF route,
connectivity, route, spare cells and the routed netlist's equivalence. It
took 70.3 min, 58 of them in the command. Its figures are those of
Sections 3 and 4, with static IR drop 0.201% on VDD and 0.129% on VSS,
coverage of 100% of lines and 99.1% of branches, and mutants 26 of 30 and
19 of 20 caught. Three of the six branch arms left uncovered are new: the
else arms of the three gated groups' load conditions, which the gated
clock never lets the registers see. The rtl check rests 16 of 110,653
compare points of the bound unit on 20,000 random cycles, as release 1.2
rests 21. The Liberty views lie within 0.040 ns of the layout's port
timing at every corner, and the chip-level route of the LEF reached all
334 signal pins with no violation.

The release run, the whole sign-off command with the release bars on the
same build after ``make signoff`` ended, gave **SIGNOFF PASS** with 30
checks passed and frozen, rebuilt, levels and faults not applicable, and
its record item compared 18 figures and passed. It took 55.0 min. Every
figure equals that of ``make signoff``'s run. Its last lines were::

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_mb=585 bench_bound_cycles_per_mb=546 bench_search_cycles_per_mb=362
            bench_passes=1057 synth_cells=1.2946e+05 die_area_um2=6.895e+06 core_area_um2=6.7571e+06
            cell_area_um2=3.5297e+06 wire_length_um=1.3889e+07 power_mw=248.83 period_ns=6.45
            setup_slack_ns=0.1582 hold_slack_ns=0.067443 timed_endpoints=1.4754e+05 exceptions=4
            excepted_endpoints=0
   SIGNOFF PASS motion_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drop check of both runs read::

   drop/VDD  0.20108 % (at most 3), 2.41 mV
   drop/VSS  0.12883 % (at most 3), 1.55 mV

A clean-clone dry run of ``.ci/run`` with an empty HOME passed all 20
steps at 162b00a in 910 s, again at effa0c4, beside the release run, in
1,017 s, and at e53cdb7, the commit that adds this record, in 704 s.

Release 1.2's layout was rebuilt for the comparison from a clean checkout
of commit 9ba55b6 (``make eco``), and gave run eco-4's layout again, with
173,357 instances. With the sign-off configuration of commit daf8988, which
names the power workload of release 1.2, ``signoff run
signoff/motion_estimator_eco.toml -j 4 --only power`` gave 263.14 mW, as in
release 1.2's record. ``make eco-record``, and ``make eco-views`` with the
Makefile of commit d091dae, gave the ECO's cell list and release 1.2's
views. ``make measures`` of this checkout ran on that build with
``SPARE_TABLE=none``. The measures passed their self-test on the
release build, each failing on its damaged input.

3. Before and after
===================

Both columns come from the same scripts: the sign-off command for setup,
hold, wire and power, and ``make measures`` for the rest. Setup is at the
slow corner and hold at the fast corner.

==========================================  ==============  ==============  ==========
Figure                                      Release 1.2     Release 1.3     Change
==========================================  ==============  ==============  ==========
Setup (ns)                                  +0.222          +0.158
Hold (ns)                                   +0.079          +0.067
Standard-cell area less spares (um2)        3,581,662       3,453,645       -3.57%
Spare cells and their ties (um2)            0               76,089
Instances without fill (layout measure)     173,345         168,254         -2.9%
Repair cells: slew, capacitance             312, 31         260, 27
Repair cells: fanout or setup, setup        3,357, 41       2,848, 0
Repair cells: setup or electrical           24,189          24,537
Hold buffers in the routed database         12,861          1,256           -90.2%
  added after the tree, global route,       1,646, 3,700,   1,119, 115,
  routed stage                              7,500           7
Scan hold buffers (flop Q to scan input)    8,361           17              -99.8%
Tree buffers                                6,318           6,866           +8.7%
  buf_1, buf_2, buf_4                       0, 141, 3,137   78, 2,685,
                                                            2,162
  buf_8, buf_16                             2,201, 839      1,222, 719
Clock gates                                 108             111
Wire (m)                                    13.71           13.89           +1.3%
Power on the workload (mW)                  263.14          248.83          -5.44%
Clock network (mW)                          48.02           41.00           -14.6%
Flops (mW)                                  130.99          123.07          -6.0%
Spare cells and their ties (mW)             0               3.11
Bound unit (mW)                             100.39          99.64
Top level, the clock tree in it (mW)        59.54           53.93
Window store (mW)                           29.67           29.38
SAD array (mW)                              27.95           27.89
Bound store (mW)                            21.28           19.15
Current loader (mW)                         13.81           8.52
Other units (mW)                            10.50           10.32
Spare cells                                 none            229 groups,
                                                            2,290 gates,
                                                            464 flops,
                                                            229 diodes,
                                                            3,218 ties
==========================================  ==============  ==============  ==========

The flops' power fell by 7.9 mW, 7.4 mW of it in the three newly gated
groups: the block-sum ring from 3.98 to 0.06 mW, the row buffer from 1.42
to 0.07 mW and the write queue from 3.09 to 0.96 mW, its gate passing a
pulse in at most 21.4% of the cycles. The clock network fell by 7.0 mW
although the tree has 548 buffers more, because its drivers are smaller:
719 buf_16 and 1,222 buf_8 against 839 and 2,201. The layout measure counts
standard cells without fill; the flow's counts (173,357 and 168,266) add
the 12 SRAMs.

4. Targets
==========

==========================================  ======================  ======================  ======
Target                                      Bar                     Release 1.3             Met
==========================================  ======================  ======================  ======
Sign-off                                    SIGNOFF PASS            SIGNOFF PASS, 30        yes
                                                                    checks
Setup, slow corner; hold, every corner      >= 0 ns, no new         +0.158 and +0.067 ns,   yes
                                            exception               4 exceptions as before
Workload                                    585 cycles/MB,          585, every bench run    yes
                                            bit-exact               passed
Standard-cell area less spares              <= 3,474,212 um2        3,453,645 um2 (-3.57%)  yes
                                            (-3%)
Power on the workload, spares included      <= 255.2 mW (-3%)       248.83 mW (-5.44%)      yes
Clock power, spare flops included           <= 44.2 mW (-8%)        41.00 mW (-14.6%)       yes
Hold buffers                                <= 6,500                1,256                   yes
Scan hold buffers                           <= 1,000                17                      yes
Spare cells                                 groups about 150 um     140 um grid, 1.46% of   yes
                                            apart, about 1.5%       the cell area
LEF and pin list                            equal to release 1.2's  pin list equal; LEF     yes
                                            or each difference      geometry equal,
                                            stated                  antenna values of 231
                                                                    pins differ
Estimate targets of release 1.1             within 0.15 ns; repair  global route 0.143 ns;  no
                                            moves <= 0.1 ns         placement 0.740 ns;
                                                                    repair move 0.728 ns
==========================================  ======================  ======================  ======

The LEF's size, pins, pin shapes and obstructions equal release 1.2's (its
``make eco-views``), and so does the pin list, line for line. The antenna
values differ on 231 of the 336 pins, because the ports' buffers and their
wires were laid out anew: the gate area behind an input pin is that of the
new port buffer, and the partial metal areas those of the new port wires.
The chip-level route of the new LEF (``make lef-route-check``) is given in
Section 2.

5. Open
=======

- The estimate targets of release 1.1 (``signoff/pending``,
  runs/flow-15.rst, Section 6).
- The planned buffer trees of the high-fanout nets (``signoff/pending``).
- The four surviving mutants, unchanged by the clock gates
  (``signoff/pending``).
- The hold buffers added after the tree went up from 481 (run 35) to 1,119
  once the layer capacitance was fitted, 699 of them on data inputs of
  bound unit registers. The cause was not traced further; the count is
  within the target.
- The other directly clocked groups that hold for most cycles (the window
  fill's FIFO, 2.65 mW, the window store's stacks and the result words) are
  not gated.
