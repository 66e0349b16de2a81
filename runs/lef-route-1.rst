..
   ---------------------------------------------------------------------------
   lef-route-1.rst  Abstract of run 18 routed at chip level
   ---------------------------------------------------------------------------

=======================================
Abstract of run 18 routed at chip level
=======================================

1. Run
======

The abstract of the block had been held to the other views by the view
check, but no router had read it. ``make lef-route-check`` now has the router
read the kit's technology, cell and SRAM LEFs of the flow's settings and the
block's LEF alone, and route to every signal pin from a chip-level die edge.
The script writes a top netlist into the build folder in which
``motion_estimator`` is instantiated once and each of its signal pins is
wired to a top port of the same name. The block is placed as a fixed macro
with a margin on every side. Each port is placed on the die edge nearest to
its pin, straight across from it, with the pin's own layer and size.

The margin is 200 um rounded up to a multiple of 3.36 um, the least common
multiple of the Metal3 and Metal4 pitches, so that the block's pins stay on
the top's tracks. Signals may use Metal2 to TopMetal1, the layers below
TopMetal2. The router then finds the pin access, the global route and the
detailed route of the 334 nets, the detailed route with eight rounds at most.

The run used the views of run 18, built from commit 01c1bfc, copied from the
reference build into this build folder. The copy was made without keeping
the dates, and the layout outputs were named to make with ``-o``, so that
the views were not written again:

::

   make -o build/motion_estimator/droute.odb -o build/motion_estimator/droute.spef \
        -o build/motion_estimator/final.v -o build/motion_estimator/final.gds \
        -o build/motion_estimator/final.def lef-route-check lef-route-check-selftest

Both ran with four threads, the check in 1.4 s and the self-test in 23 s,
from the script of commit 16b397b, and again with the same lines from that
of commit 37bce3b. The router's own lines of the first runs are kept in
``tools/logs/lef_route_16b397b.txt``.

2. Results
==========

The check passes. Its lines are:

::

   NOTE lef: 2995.20 x 2302.02 um, 334 signal pins (north 66, east 66, south 136, west 66)
   NOTE die: 3398.40 x 2705.22 um, block at 201.60 um from each edge
   NOTE layers: signals on Metal2 to TopMetal1
   NOTE obstructions: Metal1 1, Metal2 1, Metal3 265, Metal4 205, Metal5 1, TopMetal1 141 rectangles
   NOTE route: 334 preferred access points, 0 route violations, 67334 um of wire
   LEF-ROUTE-CHECK PASS: every one of 334 pins reached from the die edge

The results by edge are listed below. The report of the check gives them
for every pin. The access step found 668 access points, one of them
preferred on every pin.

=====  ====  ======  ==============  ========  ==========  ============
Edge   Pins  Layer   Preferred       Overflow  Violations  Wire per net
                     access points
=====  ====  ======  ==============  ========  ==========  ============
North    66  Metal4  1 per pin       none      0           201.60 um
East     66  Metal3  1 per pin       none      0           201.60 um
South   136  Metal4  1 per pin       none      0           201.60 um
West     66  Metal3  1 per pin       none      0           201.60 um
=====  ====  ======  ==============  ========  ==========  ============

The detailed route closed in its first round. Its 67,334 um of wire lie on
Metal3 (26,577 um), Metal4 (40,690 um) and Metal5 (66 um), with 384 vias,
and nothing lies on Metal2, TopMetal1 or TopMetal2. Every net runs straight
from its port to its pin. The Metal5 wire is the 176 jumpers that the router
put in against the antenna ratios that the abstract gives for its pins. 16 of
them go to the unread AXI4-Lite inputs, whose pins carry no gate area. No
route shape lies inside an obstruction of the block, and every wire ends on
its pin and on its port.

3. Self-test
============

``make lef-route-check-selftest`` writes a copy of the LEF in which the
first west pin, cur_data[0], is moved 50 um into the block, under the
obstruction, and the first Metal4 pin, axi_araddr[0], is put on Metal2,
which the abstract obstructs over the whole block. The check fails the copy
and names both pins, so the self-test passes:

::

   damage: cur_data[0] moved 50 um into the block
   damage: axi_araddr[0] put on Metal2
   MISS pin access: the router stopped (DRT-0073), so no pin has a count
   MISS global route: the router stopped (GRT-0116)
   MISS detailed route: 13 violations in build/motion_estimator/lef_route/damaged/drc.rpt
   MISS axi_araddr[0]: 1 route shapes inside the obstruction
   MISS cur_data[0]: overflow, 13 route violations, 15 route shapes inside the obstruction
   LEF-ROUTE-CHECK FAIL: 2 of 334 pins, 5 misses
   LEF-ROUTE-CHECK-SELFTEST PASS: the damaged LEF fails on cur_data[0] axi_araddr[0]

The two damages are found by different parts of the check, as the table
below shows.

==============  ============  ==============  ===============  ===============
Pin             Pin access    Global route    Detailed route   Route shapes
==============  ============  ==============  ===============  ===============
cur_data[0]     none          overflow        13 violations    15 inside the
                                                               obstruction
axi_araddr[0]   found         no overflow     no violation     1 inside the
                                                               obstruction
==============  ============  ==============  ===============  ===============

The router takes an obstruction of the block over one of its own pins as no
bar. It found access to axi_araddr[0] on Metal2 and routed to it with no
violation, although the pin lies wholly inside the Metal2 obstruction. Only
the check's own test of the route shapes against the obstructions fails that
pin, and that test must stay in the check for this reason.

A pin without access stops the router's access step before any access point
is kept, so on the damaged copy no pin has an access count. The router's
message names the pin, and the later steps name it again.

4. Not checked
==============

- Each pin was reached only from straight across, on its own layer, by a
  lone wire. Access from another layer or direction, and the chip's own
  wiring crowding in front of the pin edges, were not tried.
- The TopMetal1 stripes were not tied to a chip grid. No TopMetal2 grid was
  built, so the vias from the chip's grid onto the stripes are untried.
- The global routes were held to their layers and to both ends of each net,
  but not to the obstructions, because a routing cell at the block's edge
  straddles it.
- The route was judged by the router's own rule check alone. No KLayout DRC
  of the trial and no timing were run.
- The self-test damages two pins in two ways. A pin moved only a little off
  the edge, or a changed obstruction, was not tried.
- Only the abstract of run 18 was routed. The abstract of the next layout
  must be checked when its views are made.

The check is in ``make signoff`` after the view check.
