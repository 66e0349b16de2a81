..
   ---------------------------------------------------------------------------
   droute-1.rst  First detailed route of the design
   ---------------------------------------------------------------------------

==================================
First detailed route of the design
==================================

1. Run
======

The whole layout flow of commit 94fb3a8 after placement (clock trees of
``cts-2.rst``, then global and detailed routing) was run on the placed
database of 06:56, with four threads, as ``make LAYOUT_DIR=build/cts -o
build/cts/place.odb build/cts/droute.odb``. Run times by stage are listed
below.

======================  ==========  =========
Stage                   Wall (s)    Peak (GB)
======================  ==========  =========
clock trees, repair             90        1.5
global route, antennas          20        1.2
detailed route, fill           145        2.9
======================  ==========  =========

The first global route took 12 s and the detailed route itself 130 s.
The first pass of the detailed route left 58,561
violations (39,852 of them shorts on Metal2), the second none, and the
passes after the antenna check ended with none. check_antennas then found no
violation, and 186,366 fill cells were placed. The final DEF is
``build/cts/droute.def``, with its database and SPEF beside it.

2. Timing
=========

The routed layout is timed on one extraction with the kit flow's rules,
read for both corners. Worst slack and total negative slack at each point
of the flow are listed below, in ns.

=======================  ========  =========  ========  ========
Point                    Setup WS  Setup TNS  Hold WS   Hold TNS
=======================  ========  =========  ========  ========
tree, slow                 -2.065     -231.1     0.148       0.0
tree, fast                  1.007        0.0     0.036       0.0
global route, slow         -2.721     -180.8     0.011       0.0
global route, fast          1.100        0.0    -0.123      -5.8
routed, slow               -2.331     -139.3     0.016       0.0
routed, fast                1.119        0.0    -0.016      -0.016
=======================  ========  =========  ========  ========

The worst setup paths end in the sad_array lane_4 row sums (-2.33 ns) and
the bound_unit request_row registers (-2.06 ns). Lane 4 is the lane
partly placed in the west window channel. The one hold miss is the scan
input of ``u_bound_unit/pair_sums[206]`` at the fast corner (-0.016 ns).
The running-best loop meets with 0.785 ns. The worst path of each port group
is listed below, in ns.

=====  ===========  ============  ==========  ===========
Group  Input setup  Output setup  Input hold  Output hold
=====  ===========  ============  ==========  ===========
fill         0.700         0.629       0.017        0.301
cur          2.393         1.716       0.045        0.477
res          0.892         2.511       0.096        0.009
axi          2.936         3.762       0.043        0.077
=====  ===========  ============  ==========  ===========

On the extracted wires the trees are quicker and more even than on the
global routes' estimate, as listed below in ns.

=========  ======  ========  =========  ========  ===========  ==============
Clock      Corner  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)  SRAMs (ns)
=========  ======  ========  =========  ========  ===========  ==============
core_clk   slow       1.984      2.077     2.199        0.216  1.755 to 2.076
core_clk   fast       0.877      0.914     0.984        0.108  0.793 to 0.966
cfg_clk    slow       2.314      2.319     2.327        0.014
cfg_clk    fast       0.989      0.992     0.995        0.005
=========  ======  ========  =========  ========  ===========  ==============

3. Wires
========

The signal nets hold 10.67 m of wire. The route went far round the SRAM
stacks for some nets of the channels: the longest detours add 2.0 to 2.3 mm
to nets that span 0.3 to 1.7 mm (``droute_detours.rpt``). In a first
attempt on the first route alone, a lane_4 net whose pins lie 85 um apart,
either side of the west window channel's mouth, had been sent 1.9 mm round
the stack through the die's west and north margins.

4. Extraction rules
===================

The kit holds two kinds of rules for the extractor. The first timing of
this layout used the kit's rules made from Magic's, and gave -12.68 ns at
the slow corner, with core_clk's mean arrival at 2.89 ns. Those rules give
about twice the wire capacitance of the kit flow's own (0.226 pF against
0.110 pF on the core_clk root net), as compared below on the same routed
database.

============================  ==================  ==========
Rules                         core_clk mean (ns)  Setup WS
============================  ==================  ==========
kit flow's, nominal (kept)                 2.078      -2.331
Magic's, nominal                           2.734     -10.820
Magic's, maximum                           2.895     -12.677
============================  ==================  ==========

Sign-off prices IHP's wires with its flow's rules, 11% above and below
nominal, so the kept rules match it at nominal only.

5. Not done or not checked
==========================

- Neither corner is timed at its own extreme of wiring.
- The hold miss is not repaired: nothing repairs after the detailed route.
- The router's own check is the only design rule check run; the kit's
  deck was not run.
