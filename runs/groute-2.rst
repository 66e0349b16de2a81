..
   ---------------------------------------------------------------------------
   groute-2.rst  Repair rounds on the global routes and their overflow
   ---------------------------------------------------------------------------

===========================
Repair on the global routes
===========================

1. Runs
=======

The global route stage of commit 4f95f0e was run on the tree of
``cts-2.rst`` with two rounds of repair, each a setup and hold repair
closed by an incremental route. It took 47 s of wall time: 12 s for the
first route, 27 s for the two rounds and 1 s for antenna repair. A variant
with setup repair alone, and the stage of commit 94fb3a8, which runs no
round, were run on the same tree.

2. Results
==========

Worst slack and total negative slack at the slow corner, hold at the fast
corner and the overflow after each step are listed below. Slack is in ns,
on wires estimated from the global routes.

==============================  ========  =========  =========  ========
Step                            Setup WS  Setup TNS  Hold WS    Overflow
==============================  ========  =========  =========  ========
first route                       -2.721     -180.8     -0.123         0
round 1                           -5.191     -233.9      0.055         9
round 2                           -1.785     -154.2      0.066         9
round 2, setup repair alone       -1.826     -144.4     -0.149        12
==============================  ========  =========  =========  ========

After the first round's incremental route, a sad_array lane_4 path of the
west window channel ran at -5.19 ns. Its nets carry 0.18 to 0.40 pF, since
their new routes go round the channel's crowded mouth. The second round
repairs that, so two rounds were kept in 4f95f0e.

Every round leaves a few gcell edges one track over. Of the 9 after round
2, 8 are vertical edges just inside window_bank_0's bottom and
window_bank_1's top, where a wire drops from Metal5 over the macro into the
channel, and one is in the channel near its mouth. A fresh global route of
the repaired netlist, more congestion iterations and other random seeds of
the router (2 to 18 edges over) did not clear them, nor did blocking
Metal2, Metal4 or Metal5 over the SRAMs. Hold repair in the two rounds added
5,923 cells, most of them to pad ends that had under 0.03 ns of hold, because
the tree spreads from 0.28 to 0.44 ns on the global routes.

Since the detailed route is refused while any edge is over, commit 94fb3a8
runs no repair round: setup stands as repaired after the tree, and the
global routes of the first route, with no overflow, go on to the detailed
route (``droute-1.rst``).

3. Fault found
==============

The router writes its congestion report only when some edge is over, so a
report from an earlier run stayed in place after a route with no overflow,
and the stage counted its 9 edges again. The stage now deletes the report
before every route.
