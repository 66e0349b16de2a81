..
   ---------------------------------------------------------------------------
   views-1.rst  Hand-off views of the routed layout of run 15
   ---------------------------------------------------------------------------

=============================================
Hand-off views of the routed layout of run 15
=============================================

1. Run
======

The views were written from the routed database of run 15 (commit 1923282)
with four threads, as ``make -o build/motion_estimator/droute.odb -o
build/motion_estimator/droute.spef -o build/motion_estimator/final.v -o
build/motion_estimator/final.gds -o build/motion_estimator/final.def views
views-sta views-timing``, then ``views-check`` and ``views-check-selftest``
with the same options. Without them make rebuilds the layout from the
floorplan on, because the content stamps of the synthesis and the stages do
not hold in this build folder.

The abstract session takes 3 s, each corner's constraints session about
50 s, each corner's Liberty session 1 to 4 minutes and each OpenSTA session
on the extracted layout about 5 minutes. The check takes 19 s, most of it
in reading the GDS.

2. Changes
==========

2.1 Liberty
-----------

Each timing session read the slow libraries in the common stage setup and
then the corner's libraries over them. The delays came from the corner's
libraries (res_valid 1.141 ns at the fast corner against 2.787 ns at the
slow one), but the fast view kept the slow library's nominal conditions,
1.08 V and 125 C. The sessions now read the routed database alone and then
only the corner's libraries, and the typical and fast views carry 1.20 V at
25 C and 1.32 V at -40 C. The views are written without the port drivers
and loads, from the corner's hand-off constraints.

2.2 LEF
-------

The abstract writer obstructed Metal1 to TopMetal1 with one rectangle over
the whole die, which also covered every pin. The obstruction on each of
these layers is now the die less each pin shape grown by one spacing of its
layer (0.21 um on Metal3 and Metal4, 1.64 um on TopMetal1), so that a chip
wire as wide as a pin can reach it without a spacing fault. The cut-outs at
the edge pins open to the die edge, and those on TopMetal1 leave the 78
supply stripes free for the chip's TopVia2. At most 0.1% of Metal1 to
Metal5 is left open. The size is that of the die, 2,959.68 x 2,275.56 um,
which is also the bounding box of the GDS. Nothing is drawn on TopMetal2.

2.3 Constraints
---------------

The flow's constraints count the port budgets from the register nearest the
mean clock arrival, through the sdc.tcl of the sign-off command's install,
which a chip team does not have. The constraints session loads one corner
with its scaled extraction, reads the functional constraints, and writes
plain SDC for each mode at that corner (``motion_estimator_func_slow.sdc``
and so on). An input's -max gains the late clock arrival at that register
and its -min the early one, and an output's -max loses the early arrival and
its -min the late one, as OpenSTA's -reference_pin counts them. One file per
corner is needed because the insertion delay differs by corner, and the slow
corner's file used at the fast corner would hide hold misses there. Each
file states the insertion delays in its header.

The arrivals resolved into the files are listed below, in ns.

=========  ======  =============  =============  =============
Clock      Corner  Mean           Early          Late
=========  ======  =============  =============  =============
core_clk   slow    2.361          2.218          2.504
core_clk   typ     1.468          1.379          1.557
core_clk   fast    0.956          0.892          1.020
cfg_clk    slow    2.508          2.370          2.647
cfg_clk    typ     1.547          1.461          1.634
cfg_clk    fast    1.032          0.973          1.090
=========  ======  =============  =============  =============

The means are those of the specification's clock arrival table.

2.4 Pin list
------------

The pin list was sorted by name. It now gives the north, east, south and
west edges in turn, west to east along the north and south edges and south
to north along the east and west edges, with each pin's place on its edge
(``order``, ``along_um``), its layer and its center.

3. Results
==========

3.1 View check
--------------

``make views-check`` passes on run 15's views:

::

   NOTE netlist: 334 ports
   NOTE lef: 2959.68 x 2275.56 um, 334 signal pins, 78 supply stripes
   NOTE gds: motion_estimator spans 0 0 2959.68 2275.56 um
   NOTE lib slow: 334 pins, 488 port arcs, 1.08 V 125.0 C
   NOTE lib typ: 334 pins, 488 port arcs, 1.2 V 25.0 C
   NOTE lib fast: 334 pins, 488 port arcs, 1.32 V -40.0 C
   NOTE pins: 334 rows
   VIEWS-CHECK PASS: 0 misses

The 488 arcs are a setup and a hold arc on each of 190 inputs and a
clock-to-output arc on each of 108 outputs. The inputs without arcs are
scan_en and scan_mode, which the func mode holds, and the 16 unread AXI
inputs of the sign-off configuration. The outputs without arcs are the 16
scan_out pins, which the func mode holds at 0. scan_in[15] and scan_out[15]
belong to cfg_clk, the clock of chain 15. The first run of the check found
scan_in[15]'s arcs against cfg_clk while the check expected core_clk, and
the check was corrected to the chain's clock.

``make views-check-selftest`` damages a copy of the views and passes:

::

   damage fill_valid: MISS lef: fill_valid is on the west edge, the specification gives north
   damage cur_ready: MISS lib fast: no pin cur_ready
   damage res_valid: MISS pins: no row for res_valid
   damage typical view: MISS lib typ: nominal 1.08 V and 125.0 C, the corner is 1.2 V and 25.0 C
   VIEWS-CHECK-SELFTEST PASS: every damage was seen

3.2 Constraints in a plain session
----------------------------------

Every hand-off SDC, func and shift at each corner, reads in OpenSTA with
only the kit's libraries of the corner and the routed netlist, with no
warning and no finding of check_setup (``make views-sta``).

On the extracted layout the port slack under the hand-off constraints in
OpenSTA is compared with the port slack under the flow's constraints in the
layout tool (``make views-timing``). The largest differences are listed
below, in ns, as hand-off slack less flow slack.

=======  ============  ============  ============  ============
Corner   Input setup   Input hold    Output setup  Output hold
=======  ============  ============  ============  ============
slow     +0.002        +0.033        -0.260        -0.260
typ      +0.002        +0.020        -0.163        -0.163
fast     +0.001        +0.015        -0.110        -0.110
=======  ============  ============  ============  ============

Inputs agree within the difference of the two timers. Outputs are
pessimistic by the clock reconvergence credit that the flow takes between
the output register and the reference register, which a clock port cannot
carry. It is largest on the AXI outputs, since the small cfg_clk tree
shares almost its whole path. The worst port slack under the hand-off
constraints is +0.034 ns of setup at the slow corner (fill_data[46]) and
+0.032 ns of hold at the fast corner (axi_rvalid).

3.3 Liberty against the layout
------------------------------

The port timing of the extracted layout is measured in OpenSTA with every
port delay at 0, no uncertainty and no variation, with the drivers' delay
taken off, and each Liberty arc is evaluated at the same clock and data
slews and the 10 fF load. The largest differences are listed below, in ns,
as Liberty less layout.

=======  ================  ================  ===========  ===========
Corner   Clock-to-out max  Clock-to-out min  Setup        Hold
=======  ================  ================  ===========  ===========
slow     -0.016            -0.014            +0.272       +0.222
typ      +0.012            +0.011            +0.166       +0.135
fast     +0.012            +0.011            +0.109       +0.090
=======  ================  ================  ===========  ===========

The clock-to-output arcs agree within 16 ps at every corner. Every setup and
hold arc is larger than the layout's own figure, by 0.11 to 0.27 ns at the
slow corner, 0.06 to 0.17 ns at the typical and 0.04 to 0.11 ns at the fast
one. The largest is about a tenth of the clock insertion delay at each
corner. That is what the early and late derates of the constraints (0.95 and
1.05) would give on the clock path of the check arcs alone, so the views'
setup and hold appear to carry the block's own variation. They are
pessimistic for the chip, in both setup and hold. ``make views-timing``
therefore fails its 0.05 ns limit on all 380 setup and hold pairs at the
slow and typical corners and on 295 of them at the fast corner.

4. Open items
=============

- The cause of the setup and hold differences in Section 3.3 is inferred
  from their size. A comparison with the layout's derated checks was not
  run, and the limit of ``views-timing`` was not changed.
- The shift constraints were read in OpenSTA at each corner but their port
  slack was not compared with the flow's.
- The LEF was not read by a router at a chip level, and no top-level pin
  access was tried.
- ``make views-timing`` fails its 0.05 ns limit for the reason of Section
  3.3, and stands as an open item in signoff/pending.

5. Views of run 18
==================

``make signoff`` on a clean clone of commit 01c1bfc built the views of run 18
and passed ``views-check``::

   NOTE netlist: 334 ports
   NOTE lef: 2995.2 x 2302.02 um, 334 signal pins, 79 supply stripes
   NOTE gds: motion_estimator spans 0 0 2995.2 2302.02 um
   NOTE lib slow: 334 pins, 488 port arcs, 1.08 V 125.0 C
   NOTE lib typ: 334 pins, 488 port arcs, 1.2 V 25.0 C
   NOTE lib fast: 334 pins, 488 port arcs, 1.32 V -40.0 C
   NOTE pins: 334 rows
   VIEWS-CHECK PASS: 0 misses

``make views-timing`` on the same build gave the largest differences below,
in ns, with the same signs as in Section 3. It fails its 0.05 ns limit on
994 pairs, for the reason given in Section 3.3.

=======  ================  ================  ===========  ===========  ===============
Corner   Clock-to-out max  Clock-to-out min  Setup        Hold         Output slack,
                                                                       hand-off less
                                                                       flow
=======  ================  ================  ===========  ===========  ===============
slow     +0.029            +0.026            +0.268       +0.208       -0.263
typ      +0.028            +0.025            +0.166       +0.129       -0.157
fast     +0.023            +0.022            +0.110       +0.094       -0.117
=======  ================  ================  ===========  ===========  ===============
