..
   ---------------------------------------------------------------------------
   flow-15.rst  Wire estimates by layer and clock gates, runs 35 to 38
   ---------------------------------------------------------------------------

===========================================================
Wire estimates by layer and clock gates, runs 35 to 38
===========================================================

1. Start
========

Run 35 is the flow of run 34 built from a clean clone of commit 0acdb23 with
an empty build folder. It gave run 34's layout again: setup +0.163 ns at the
slow corner, hold +0.042 ns at the fast corner and 168,009 instances. Two
results stopped it from being released.

- The CI dry run at 0acdb23 (ci-15) failed the clock check: at the slow
  corner the mean clock arrival of cfg_clk was 0.315 ns after that of
  core_clk, against a limit of 0.30 ns (2.806 against 2.490 ns). The typical
  and fast corners passed at 0.145 and 0.088 ns. The check had last run in
  CI at commit 589205e, before the tree of runs 30 onwards.
- Its power on the workload was 255.52 mW (sign-off command, ``--only
  power``), 2.89% below release 1.2's 263.14 mW, short of the 3% target.
  Clock power was 40.85 mW, 14.9% below 48.02 mW.

2. Cause: the capacitance of each layer
=======================================

The slow corner's worst path of run 35's first routed extraction
(-0.503 ns) runs through two nets of about 1,000 um each, driven by an
sg13g2_inv_1 and an sg13g2_buf_1 in the bound unit's lane ready logic. The
global route had them on Metal5 and the detailed route kept that length,
but the extraction gave them 0.17 and 0.28 pF where the global route's
estimate gave 0.10 and 0.18 pF (slow corner, scaled by 1.12). The estimate
per layer was the open flow platform's fit, with 0.086 fF/um on Metal5.

``scripts/fit_layer_capacitance.py`` fits each net's extracted capacitance
to the lengths that the global route gave it on each layer, with a constant
for each net's pin access, over the nets of 200 um or more. On run 35
(13,471 nets, 7.36 m of global route) it gave the values below. The fitted
capacitance is within 3% of the extracted one in every band of length from
200 um to over 2,000 um. The script stops on a cut guide file.

=======  ==================  ==================  =============
Layer    Platform's fit      Fit to run 35       Route fitted
         (fF/um)             (fF/um)             (mm)
=======  ==================  ==================  =============
Metal1   0.000 (token)       0.130               195
Metal2   0.169               0.159               621
Metal3   0.183               0.165               1,225
Metal4   0.166               0.127               1,722
Metal5   0.086               0.137               3,601
=======  ==================  ==================  =============

The tree builder prices the clock wires by the same values. With the
platform's fit it planned core_clk's mean arrival at 2.749 ns at the slow
corner, and the flow delayed cfg_clk to that (16 buffers, 2.747 ns). The
routed core_clk tree came out at 2.490 ns, 0.26 ns earlier, while cfg_clk,
whose delay is mostly cells, moved by 0.06 ns. That is the clock check's
miss.

3. Runs 36 and 37
=================

Run 36 is run 35 with the fitted capacitance in ``layer_estimates``
(``flow/setup.tcl``), made from a working tree of 0acdb23 with the values of
commit 7fc108c. Run 37 also scaled ``clock_wire_estimate`` by the
ratios of run 35's routed clock nets to their placement estimates (0.835 in
capacitance, 1.176 in resistance). It gave run 36's layout to the last
figure, because this router prices clock wires by layer, as its log says,
so the clock values were left as they were.

Setup is at the slow corner and hold at the fast corner, in ns. The layout
figures are from ``make measures`` and the power from the sign-off
command's power check (``--only power``) on each build.

==================================  ==============  ==============
Figure                              Run 35          Run 36
==================================  ==============  ==============
Placement                           +0.001          +0.073
After the tree                      +0.142          +0.161
Global route                        +0.167          +0.261
First routed extraction             -0.503          +0.333
After the repair rounds             +0.163          +0.333
Routed, after area recovery         +0.163          +0.105
Routed hold                         +0.042          +0.052
Clock domains apart, slow corner    0.315           0.124
Hold buffers                        960             3,064
Scan hold buffers                   169             126
Cell area less spares (um2)         3,439,859       3,465,470
Instances without fill              168,009         170,081
Tree buffers                        6,751           7,007
Wire (m)                            13.67           13.98
Power on the workload (mW)          255.52          258.01
Clock power (mW)                    40.85           42.35
==================================  ==============  ==============

Run 36 passes the clock check at every corner (0.124, 0.023 and 0.000 ns
apart) and the sign-off command's clocks check. Its global route lies
0.072 ns from the first routed extraction, within the 0.15 ns target, and
the repair rounds on the routed wires moved setup by 0.000 ns. Placement
reads 0.260 ns worse than the first routed extraction: it is timed with
ideal clocks and the tree allowance of 0.40 ns, so it misses the target on
the safe side. The area recovery on the routed wires then spends the slack
above its 0.10 ns margin, as it is meant to.

Run 36 has 2,104 hold buffers more than run 35. After the tree, the hold
misses before repair rose from 398 to 958 endpoints, and 1,850 of the hold
buffers added there feed data inputs of bound unit registers, against 24 in
run 35. Run 36 has 25,611 um2 more cells and draws 2.49 mW more, 1.50 mW of
it in the clock network, whose tree has 256 buffers more. Both runs miss
the power target, so the power is taken up in Section 4.

4. Clock gates
==============

Run 36's power by register group (``make measures``) put 130.48 of its
258.01 mW in the flops, most of it at their clock pins. Of the directly
clocked groups, the current loader's block-sum ring (768 flops, 3.93 mW),
its row buffer (270 flops, 1.40 mW) and the bound store's write queue (530
flops, 3.05 mW) change in 0.03%, 1.33% and 10.70% of the cycles at most.
Each was given a clock gate whose enable is exactly its load condition
(runs/rtl-freeze.rst, Section 5), and the sign-off command's design, bench,
coverage and mutant checks passed on the gated RTL before the change was
committed. The other direct groups that hold for most cycles (the window
fill's FIFO, the window store's stacks, the result words) were left as they
are, since these three met the target.

Run 38 is the flow of commit 7fc108c on the gated RTL of commit 5ae4b97. The
new gates' enables are timed at the gates' own clock pins, which the tree
reaches at 1.16, 1.43 and 1.34 ns at the slow corner (ring, row buffer,
queue), against about 2.2 ns at the registers. In the
routed layout the enables have +3.19, +3.16 and +3.85 ns of setup at the
slow corner and +0.78, +0.76 and +0.60 ns of hold at the fast corner (ring,
row buffer, queue).

5. Results
==========

Setup is at the slow corner and hold at the fast corner, in ns. Release
1.2's column is its layout rebuilt from commit 9ba55b6, measured by the same
scripts.

==================================  ==============  ==============  ==============
Figure                              Release 1.2     Run 36          Run 38
==================================  ==============  ==============  ==============
Global route                        n/a (ECO)       +0.261          -0.522
First routed extraction             n/a (ECO)       +0.333          -0.665
Routed setup                        +0.222          +0.105          +0.100
Routed hold                         +0.079          +0.052          +0.040
Hold buffers                        12,861          3,064           1,256
Scan hold buffers                   8,361           126             17
Cell area less spares (um2)         3,581,662       3,465,470       3,453,645
Instances without fill              173,357         170,081         168,266
Clock gates                         108             108             111
Tree buffers                        6,318           7,007           6,866
Wire (m)                            13.71           13.98           13.94
Power on the workload (mW)          263.14          258.01          248.83
Clock power (mW)                    48.02           42.35           41.00
Flops' power (mW)                   130.99          130.48          123.07
==================================  ==============  ==============  ==============

Run 38 meets every target of the release against release 1.2: cell area
3.57% lower, power 5.44% lower, clock power 14.6% lower, 1,256 hold buffers
and 17 on scan paths. Its global route lies 0.143 ns from the first routed
extraction, within the 0.15 ns target, but both miss setup on the block-sum
ring's data inputs: the ring's gated branch is clocked 0.22 ns before the
registers that feed it, and the repair at global route left two long nets
on that path, 0.29 pF on an sg13g2_inv_1 and 0.33 pF on an sg13g2_inv_4.
One repair round on the routed wires closed it, from -0.665 to +0.063 ns,
a move of 0.728 ns against the target of at most 0.1 ns. The area recovery
after it ended at +0.100 ns.

6. A second repair round at global route
========================================

Run 38's global route was already -0.385 ns before its repair round and
-0.522 ns after it: the incremental route after the repair sent some of the
ring's nets a longer way. Run 40 is run 38 with two repair rounds at global
route (``route_repair_rounds`` 2), so that the second round repairs what
the first one's route cost, as release 1.1's channels once needed
(runs/groute-2.rst). The second round brought the global route to
-0.410 ns, but the first routed extraction came out at +0.093 ns, 0.503 ns
better, and the repair round on the routed wires moved setup by 0.227 ns,
to +0.320 ns. The area recovery ended at +0.134 ns, with 1,259 hold
buffers and 3,453,614 um2 of cells less spares, equal to run 38 within
0.01%. It meets neither estimate target, so one round stays.

The estimate targets of release 1.1 therefore stay missed on the layout of
release 1.3 (``signoff/pending``): its global route (-0.522 ns) lies
0.143 ns from the first routed extraction (-0.665 ns), within the 0.15 ns,
but its placement (+0.075 ns) does not, and the repair round moves setup by
0.728 ns. The three attempts were the placement allowance (run 32), the
capacitance fit (run 36, kept) and the second round (run 40).
