..
   ---------------------------------------------------------------------------
   droute-2.rst  Repair on the extracted wires of the routed layout
   ---------------------------------------------------------------------------

===========================
Repair on the routed layout
===========================

1. Run
======

The detailed route stage of commit 182e79d was run on the global routes of
``droute-1.rst`` (tree of ``cts-2.rst``), with four threads, as ``make
LAYOUT_DIR=build/cts -o build/cts/place.odb -o build/cts/cts.odb -o
build/cts/groute.odb build/cts/droute.odb``. It took 187 s of wall time:
138 s for the first detailed route and 21 s for the repair and the second
route.

After the first route the layout is extracted, setup and then hold are
repaired on the extracted wires (with the SRAM hold margin), the changed
cells are legalized and the changed nets are routed again, globally and
in detail. The second route started from 973 violations and ended with
none, putting 22 metal bridges on 14 nets against antenna faults.

2. Results
==========

Worst slack and total negative slack before and after the repair are listed
below, in ns.

==================  ========  =========  ========  ========
Point               Setup WS  Setup TNS  Hold WS   Hold TNS
==================  ========  =========  ========  ========
first route, slow     -2.331     -139.3     0.016       0.0
first route, fast      1.119        0.0    -0.016      -0.016
repaired, slow        -1.978     -117.0     0.250       0.0
repaired, fast         1.118        0.0     0.069       0.0
==================  ========  =========  ========  ========

Setup repair added 27 buffers and resized 117 cells. Hold repair found 18
ends short and added 2,989 cells, most of them to bring ends with under
0.03 ns of hold up to that margin. The worst path is now the bound_unit's
request_row (-1.98 ns), which needs 8.4 ns; the sad_array lane_4 paths
that had been held back by the route are repaired. The running-best loop
meets with 0.785 ns, and every port group meets setup and hold (fill input
hold 0.095 ns, result output hold 0.101 ns at the least).

The layout holds 141,694 instances (186,125 fill cells aside) in
3,672,021 um2, which is 66.6% of the core with the SRAMs, and 10.69 m of
signal wire. The router's check finds no violation, and check_antennas
none.

3. Not checked
==============

- Neither corner is timed at its own extreme of wiring.
- The kit's design rule deck was not run, and no GDS was written.
