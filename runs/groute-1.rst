..
   ---------------------------------------------------------------------------
   groute-1.rst  First global route and its layer capacities
   ---------------------------------------------------------------------------

================================
First global route of the design
================================

1. Run
======

The global route stage of commit d69bf5d was run on the clock tree database
of ``cts-1.rst``, with four threads, as ``make LAYOUT_DIR=build/cts -o
build/cts/place.odb -o build/cts/cts.odb build/cts/groute.odb``. It took
43 s of wall time and 1.4 GB. The first route took 14 s, repair on the
global routes with the incremental route 17 s, and antenna repair 1 s.
Reports are in ``build/cts/reports/groute_*.rpt``.

Signals and clocks are routed on Metal1 to Metal5, with no layer's capacity
held back. The global routes leave 13 gcell edges one track over their
capacity, so the detailed route was not started.

2. Layer capacities
===================

The planned adjustments (0.65 on Metal2, 0.50 on Metal3 and 0.15 above) were
tried first. They left 20,644 tracks of overflow on 5,142 gcell edges. The
overflow by 200 um square of the die, from the west edge (left) and the north
edge (top), is shown below in tracks. Most of it lies along the three west
channels, in the squares from x = 600 to 800 um, and along the die's west
margin.

::

     413      3    210   3334    344      6      1      3      0    213     40      1      0
     663      2     52    158    142     54     31     13     18     21      8      0      0
     416     30   1146   3792    463     51     13     15     28   1518   1014     13      0
     494      7    232   1811    104      5      9     13      3     28      0      0      0
     463      1    207   1318    238      0      0      0      0     17      3      2      1
       0      0      2     72      8      0      0      0      0      0      0      0      0

Every channel is 100 um tall and opens only at its mouth, so all the wires
of the two SRAMs that face it (about 270 pins each, spread over the full
784 um of the edge) and of the logic placed in it leave along it. At a pitch
of 0.42 um a channel holds 238 tracks on each horizontal layer, and the
planned adjustments leave 119 of them on Metal3 and 202 on Metal5. The
settings tried on the same database are listed below, as the sum of the
router's congestion report after the first route.

=========================================================  =========  ======
Layers and adjustments                                     Overflow   Edges
=========================================================  =========  ======
Metal2 to 5: 0.65, 0.50, 0.15, 0.15                           20,644   5,142
Metal2 to 5: 0.50, 0.30, 0.10, 0.10                            9,551   2,675
Metal2 to 5: 0.30, 0.15, 0.05, 0                               2,853   1,136
Metal2 to 5: none                                                221     193
Metal1 to 5: 0.50, 0.65, 0.50, 0.15, 0.15                     18,852   4,607
Metal1 to 5: 0.30, 0.30, 0.15, 0.05, 0                         1,535     571
Metal1 to 5: 0.15, 0.30, 0, 0.05, 0                              297     193
Metal1 to 5: 0, 0.15, 0, 0, 0                                     57      43
Metal1 to 5: none (kept)                                     0 to 23  0 to 23
Metal1 to 5: none, planned values in the center and south      1,989     786
Metal1 to 5: none, Metal2 0.30 in the center and south            16       7
=========================================================  =========  ======

Metal1 takes horizontal wires in the channels, where few cells stand, and
with it and no adjustment the first route ends between 0 and 23 edges over,
from run to run. Planned values confined to the center column and the south
band overflow near the mouths. A trial that fenced the sad_array into the
center column made the east channels overflow (10,027 tracks after repair),
so the lanes' cells in the channels are not the cause.

3. Timing
=========

Worst slack and total negative slack of each corner on the global routes are
listed below, in ns.

=============================  ===========  ==========  =========  ========
Point                          Setup WS     Setup TNS   Hold WS    Hold TNS
=============================  ===========  ==========  =========  ========
tree, slow                         -2.133     -378.2       0.148       0.0
first route, slow                  -2.661     -216.7      -0.116      -0.6
first route, fast                   0.934        0.0      -0.140     -11.3
after repair, slow                 -1.899     -198.7       0.170       0.0
after repair, fast                  0.902        0.0       0.030       0.0
=============================  ===========  ==========  =========  ========

Setup repair left 589 ends short, and hold repair added 3,236 cells for 454
ends. The running-best loop meets with 0.752 ns. The worst path of each port
group is listed below, in ns.

=====  ===========  ============  ==========  ===========
Group  Input setup  Output setup  Input hold  Output hold
=====  ===========  ============  ==========  ===========
fill         0.641         0.749       0.118        0.180
cur          2.226         2.048       0.181        0.282
res          0.656         1.647       0.236        0.134
axi          2.760         4.178       0.063        0.068
=====  ===========  ============  ==========  ===========

With wires on the global routes the clock trees spread further, as listed
below in ns.

=========  ======  ========  =========  ========  ===========  ==============
Clock      Corner  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)  SRAMs (ns)
=========  ======  ========  =========  ========  ===========  ==============
core_clk   slow       2.069      2.203     2.449        0.380  2.149 to 2.426
core_clk   fast       0.950      1.021     1.282        0.332  0.986 to 1.272
cfg_clk    slow       2.394      2.400     2.406        0.011
cfg_clk    fast       1.049      1.052     1.056        0.008
=========  ======  ========  =========  ========  ===========  ==============

4. Antennas and cells
=====================

Antenna repair on the global routes found 11 nets and put a diode on each,
and check_antennas then found none. The layout holds 142,348 instances
(11 diodes, 1,011 delay cells, 4,580 clock buffers) in 3,676,032 um2, which
is 66.7% of the core with the SRAMs.

5. Overflow left
================

After repair the incremental route leaves 13 edges one track over. Twelve of
them are the vertical edges of gcells just inside window_bank_0's bottom and
window_bank_1's top (y = 1836 to 1843 and 1944 to 1951 um), where the
capacity is 0 and one wire of a sad_array lane net is taken. The last is a
horizontal edge in the same channel, at x = 742 um. The router also reports
1.8% of the die above what detailed routing can fill, with the tightest area
in the 15 um margin west of the west stack, which wires take from the west
channels to the south band.

6. Not done or not checked
==========================

- The detailed route was not started, because the global routes overflow.
- The router draws no picture of congestion, so the overflow is given as
  the table above.
- The channels need more height, or fewer wires through their mouths,
  before the planned adjustments can be used; both are floorplan changes.
- The core_clk spread grows from 0.10 to 0.38 ns at the slow corner once the
  tree's wires are priced on their global routes, and cfg_clk's mean is then
  0.20 ns after core_clk's.
