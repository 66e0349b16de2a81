..
   ---------------------------------------------------------------------------
   flow-13.rst  Clock tree, hold padding and area recovery, runs 29 to 31
   ---------------------------------------------------------------------------

===========================================================
Clock tree, hold padding and area recovery, runs 29 to 31
===========================================================

1. Start
========

Run 29 is the flow of release 1.2 on the merged RTL of commit 589205e, made
by the CI run at that commit. It routed clean with setup at +0.170 ns (slow
corner) and hold at +0.054 ns (fast corner). The layout measures
(``make measures``) gave the figures below, with release 1.2's from the same
scripts.

==============================  ==============  ==============
Figure                          Release 1.2     Run 29
==============================  ==============  ==============
Hold buffers                    12,861          11,843
Scan hold buffers               8,361           7,785
Scan data inputs behind hold    5,780           5,578
Tree buffers                    6,318           6,213
Cell area (um2)                 3,581,662       3,555,119
==============================  ==============  ==============

Of release 1.2's 12,861 hold buffers, 7,500 were added at the routed stage,
3,700 at global route and 1,646 after the tree. The hold repair's log gives
the cause. Each call after its own misses were mended still padded the ends
that met hold narrowly, for instance on the routed layout of run 29::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1904 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area
    [INFO RSZ-0032] Inserted 1447 hold buffers.

The padding comes on top of the flow's own margins of 0.03 ns (0.13 ns at
the SRAM inputs), so every repair round added about 0.6% of area in buffers,
most of them between a flop's output and the next scan data input.

2. Clock tree
=============

The tree was tried on run 29's placement with the options below, each
timed at the three corners after the tree and before any repair. The power
is the router's estimate at the typical corner with every signal net at
an activity of 0.1. It serves to rank the trees, and the workload's figure
comes from sign-off.

=====  =========================================  ========  ======  =========  =========  ==========
Trial  Options beyond leaves of 8 and 0.15 ns     Leaves    Slew    Tree cell  Clock      Hold TNS,
       of skew                                              typ,    power,     group,     fast
                                                            ns      mW         mW
=====  =========================================  ========  ======  =========  =========  ==========
t0     buf_2 to buf_16, as release 1.2            4,882     0.12    58.9       138.2      -42.5
t1     buf_2 to buf_8, 0.18 ns aim, 50 um         12,429    0.18    72.2       162.7      -78.4
       clusters
t2     buf_1 to buf_4, root buf_8, 0.20 ns aim,   16,051    0.23    48.1       140.1      -118.3
       40 um clusters
t3     buf_2 to buf_8, 0.18 ns aim                5,797     0.19    44.0       122.6      -62.7
t4     buf_2 to buf_16, 0.18 ns aim               5,250     0.18    48.8       127.2      -63.0
t6     buf_1 to buf_16, 0.18 ns aim               5,255     0.12    43.9       120.9      -61.1
t7     t6 with 100 um clusters                    7,144     0.14    51.9       132.7      -60.7
t8     buf_1 to buf_16, 0.22 ns aim               5,314     0.14    62.1       142.9      -61.4
=====  =========================================  ========  ======  =========  =========  ==========

The slew column of t1 to t4 is the worst at any corner, the others are at
the typical corner, where the clock check applies its 0.15 ns. A bound on a
cluster's span split the leaves into clusters of three sinks or fewer and
cost more than the shorter wire saved. t6 is kept: every buffer size
offered and the leaves aiming at 0.18 ns at the slow corner, 0.12 ns at
the typical one. It has 373 leaves
more than t0 and smaller drivers (buf_16 448 against 728, buf_8 1,099
against 1,846). The tree's own cells draw a quarter less
power. Its hold TNS before repair is worse, and the hold repair in section 3
answers for that.

3. Hold repair
==============

The hold margins stay as they were. They are now given to the repair as
hold uncertainty, 0.08 ns on the clocks and 0.18 ns at the SRAM clock pins,
and the repair itself aims at -0.001 ns, which the router takes as "no
padding". The uncertainties are set back to the constraints' 0.05 ns before
every report.

4. Area recovery
================

A trial on run 29's routed database sized 5,042 cells down with
``repair_timing -recover_power 100`` and a setup margin of 0.15 ns, for
17,262 um2. Its setup was +0.151 ns after the recovery and +0.160 ns once
the changed nets were routed again. A hold repair after it, with no hold
miss, added 1,447 buffers of padding, so the flow repairs hold after the
recovery only where the recovery left a miss.

A trial that planned every net's buffers again at placement
(``repair_design -pre_placement``) placed at -0.728 ns against +0.074 ns
and was not kept.

5. Results
==========

Run 30 is run 29's flow with the tree of t6 and the area recovery on the
routed wires, and run 31 adds the hold repair of section 3. Both were made
from working trees of commit 2b40377 with four threads a stage, run 31 with
the flow of the commit that adds this record.

==============================  ==============  ==============  ==============
Figure                          Run 29          Run 30          Run 31
==============================  ==============  ==============  ==============
Setup, slow corner (ns)         +0.170          +0.075          +0.061
Hold, fast corner (ns)          +0.054          +0.024          +0.034
Hold buffers                    11,843          14,050          1,242
Scan hold buffers               7,785           8,857           574
Tree buffers, buf_16 / buf_8    728 / 1,846     448 / 1,099     448 / 1,099
Cell area (um2)                 3,555,119       3,520,498       3,430,927
Instances without fill          172,193         174,140         161,591
==============================  ==============  ==============  ==============

The sign-off command's slack, electrical, clocks and power checks were run
on run 31's layout (``--only``, 13 minutes with four threads). All
four passed: setup +0.266 ns and hold +0.060 ns over both modes and three
corners, and 249.2 mW on the workload, 38.1 mW of it in the clock network,
against 263.1 and 48.0 mW of release 1.2. Run 31 used the flow of commit
3bdd1a7, whose files differ from those of the run only in comments.
