..
   ---------------------------------------------------------------------------
   groute-4.rst  Tree and global route of the 07:47 netlist
   ---------------------------------------------------------------------------

======================================
Tree and global route of a new netlist
======================================

1. Run
======

The layout stages of commit 34494a0 were run in the flow's own folder on
the placed database of 07:48, made by another run of the flow from the
netlist synthesized at 07:47 (RTL as of about commit b3ddeef), as ``make
-o build/motion_estimator/place.odb build/motion_estimator/final.def``. The
tree stage took 92 s and the global route 44 s. The detailed route was
refused.

2. Results
==========

This netlist is much faster than that of ``cts-1.rst``, and larger: after
the tree it holds 151,858 instances in 3,972,220 um2, 72.0% of the core
with the SRAMs, against 66.2% before. Worst slack and total negative slack
are listed below, in ns.

====================  ========  =========  ========  ========
Point                 Setup WS  Setup TNS  Hold WS   Hold TNS
====================  ========  =========  ========  ========
tree, slow              -0.460      -16.8     0.132       0.0
tree, fast               1.232        0.0     0.038       0.0
global route, slow      -1.285      -41.3    -0.008      -0.008
global route, fast       1.176        0.0    -0.116      -0.887
====================  ========  =========  ========  ========

Ten SRAMs run 0.02 to 0.34 ns ahead of their registers, whose mean arrival
is 2.130 ns at the slow corner with a spread of 0.162 ns. The cfg_clk mean
is 2.164 ns. The running-best loop meets with 0.337 ns after the tree and
0.288 ns on the global routes.

The global route leaves 141 tracks of overflow on 117 gcell edges, all in
the west stack's window and bound channels (x = 200 to 800 um), with
every layer at full capacity. The router puts 3.3% of the die above what
detailed routing can fill, the tightest area at the bound channel's mouth.

3. Cause
========

The same floorplan kept the smaller netlist of ``cts-1.rst`` within a track
of its channels' capacity. With 72% of the core filled, more logic stands in
and around the channels and their mouths take more wires. The flow cannot
route this netlist on this floorplan, and the channels need to be taller or
to carry fewer wires.
