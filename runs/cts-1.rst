..
   ---------------------------------------------------------------------------
   cts-1.rst  First clock trees of the placed design
   ---------------------------------------------------------------------------

===============================
First clock trees of the design
===============================

1. Run
======

The clock tree stage of commit ef0febc was run on a copy of the placed
database of 06:56 (netlist of the 06:34 synthesis, RTL of a7de272), with
four threads, as ``make LAYOUT_DIR=build/cts -o build/cts/place.odb
build/cts/cts.odb``. It took 74 s of wall time and 1.5 GB. The trees took
18 s, setup repair 40 s and hold repair 1 s. Reports are in
``build/cts/reports/cts_*.rpt``.

Both clocks are built in one call with leaf clusters of 8 and a skew limit
of 0.15 ns. The cfg_clk tree is then delayed at its root to the mean arrival
of core_clk, the constraints are read again with the tree built, and setup
and hold are repaired with both corners loaded. The SRAM inputs get 0.10 ns
of hold margin beyond the 0.03 ns of every other input.

2. Tree settings
================

Three settings were tried on the same database before the stage was fixed.
The latencies are the tree builder's own, at the slow corner.

=====================================  ======  =======  ===============  ========
Setting                                Levels  Buffers  Latency (ns)     Skew (ps)
=====================================  ======  =======  ===============  ========
buffer distance 160 um, skew 0.15 ns       42    7,596  5.35 to 5.43          80
no distance, no skew limit                 10    3,905  1.24 to 1.94         700
no distance, skew 0.15 ns (kept)           14    4,544  2.23 to 2.32          91
=====================================  ======  =======  ===============  ========

The buffer distance is raised by the builder to at least 40 rows, and it
still chained buffers along every long branch, so it is left out. Without a
skew limit the tree spends 0.7 ns of skew and setup fell to -3.48 ns before
repair. A limit of 0.30 ns gave 0.25 ns of skew and a slower tree (31 s),
with no gain in slack.

3. Clock trees
==============

The arrivals below are the mean of early and late at each register clock
pin, as the port budgets count them. SRAM clock pins are left out of the
spread and listed on their own.

=========  ======  ========  =========  ========  ===========  ==============
Clock      Corner  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)  SRAMs (ns)
=========  ======  ========  =========  ========  ===========  ==============
core_clk   slow       2.202      2.256     2.297        0.096  2.215 to 2.260
core_clk   fast       1.020      1.083     1.184        0.164  1.041 to 1.171
cfg_clk    slow       2.350      2.354     2.362        0.011
cfg_clk    fast       1.035      1.037     1.042        0.007
=========  ======  ========  =========  ========  ===========  ==============

The core_clk tree holds 4,544 buffers in 14 levels for 23,691 sinks, and the
cfg_clk tree 24 buffers for 81 sinks. Twelve sg13g2_buf_4 at the cfg_clk
root brought its mean from 0.87 ns to within 0.07 ns of core_clk's before
repair; after repair it is 0.10 ns late at the slow corner and 0.05 ns early
at the fast one.

The timer's own skew report gives 1.52 ns for core_clk at the slow corner,
because it takes the clock pins of the 51 clock gates as capture pins. Each
gate stands at the root of its branch, 1.0 to 1.2 ns ahead of its registers.

4. Timing
=========

Worst slack and total negative slack of each corner are listed below, in ns.

==============================  ===========  ==========  =========  ========
Point                           Setup WS     Setup TNS   Hold WS    Hold TNS
==============================  ===========  ==========  =========  ========
placement, slow                     -2.154     -197.2
tree, before repair, slow           -3.474     -434.1      -0.610     -63.9
tree, before repair, fast            0.992        0.0      -0.302     -34.4
after repair, slow                  -2.133     -378.2       0.148       0.0
after repair, fast                   0.989        0.0       0.036       0.0
==============================  ===========  ==========  =========  ========

The worst path is the one of the placement, from the search group registers
of the sad_array to request_row of the bound_unit, and needs a period of
8.58 ns. Setup repair left 1,017 ends short. Before repair the worst end was
the enable of the bound_unit's current_gate (-3.47 ns), since that gate is
clocked 1.2 ns before the registers that drive its enable. Hold repair found
501 ends short and added 736 cells, 620 of them delay cells.

The running-best loop from the pruning array's held registers meets with
0.442 ns. The worst path of each port group is listed below, in ns.

=====  ===========  ============  ==========  ===========
Group  Input setup  Output setup  Input hold  Output hold
=====  ===========  ============  ==========  ===========
fill         0.634         0.139       0.057        0.642
cur          2.375         0.651       0.066        1.028
res          0.866         2.432       0.061        0.050
axi          2.663         3.381       0.036        0.073
=====  ===========  ============  ==========  ===========

5. Cells
========

The instances after the stage are counted by kind below.

================  ========  ===========
Kind              Count     Area (um2)
================  ========  ===========
scan flop           23,758    1,509,274
flop                     2           98
logic               72,598      745,936
buffer, inverter    34,517      230,476
clock buffer         4,580       97,341
delay                  620        9,910
tie                  2,472       17,941
clock gate              51        1,573
SRAM                    12    1,032,784
**Total**          138,610    3,645,333
================  ========  ===========

The standard cells take 2,612,549 um2, and cells with the SRAMs fill 66.1%
of the core.

6. Open points
==============

- The SRAM clock pins arrive with the registers. The plan allows them up to
  0.4 ns early, which would ease both the read path and the SRAM input hold.
- Cures against switching neighbours were left at the router's default. The
  repair reported 6 nets that neighbours could flip and 2 SRAM inputs whose
  slew they could push over the limit.
- Both corners are timed with the same wire resistance and capacitance, so
  the fast corner's hold is not judged at minimum wiring.
