..
   ---------------------------------------------------------------------------
   eco-1.rst  Functional ECO of the frame SAD register
   ---------------------------------------------------------------------------

========================================
Functional ECO of the frame SAD register
========================================

1. Change
=========

Release 1.2 adds the frame SAD register (Specification, Section 10) to the
routed layout of release 1.1 by a scripted stage, ``make eco``
(``flow/eco.tcl``), rather than a new layout run. The patched RTL is
synthesized with release 1.1's script and draw 0, and both netlists are
linked flat and compared endpoint by endpoint (``scripts/eco_patch.py``).
Synthesis restructures the whole netlist whenever one path misses its clock
by far, so 24,310 endpoints differ in structure. Random values on the
boundary, the same for both netlists, tell the restructured cones from the
changed ones. That leaves 67 new registers and 34 changed endpoints
(``axi_rdata[31:0]``, ``axi_rresp[1]``, ``axi_bresp[1]``), exactly those
that the change names, and 640 cells to copy. The equivalence proofs of the
ECO layout (Section 4) confirm that nothing else changed.

2. Attempts
===========

Four runs of the stage on the routed database of release 1.1 decided its
form. Each is a row of ``runs/runs.csv``.

Run eco-1 placed the copied cones on the fill beside their loads, routed
them and repaired on the extracted wires, as the routed stage does. The
first extraction read -6.73 ns at the slow corner. The read multiplexer of
``axi_rdata`` came at synthesis sizes over about 1 mm, and the running sum
came as a ripple adder of 26 gates (7.9 ns), because synthesis sized the
whole clock for its worst path. Three repair rounds reached -1.24 ns and
stopped, since repair on routed wires sized and buffered the adder but did
not rebuild it. The hold repair, with the stages' own margins, also put in
3,099 buffers in one round for a single SRAM input 6 ps under its margin.
Hold is therefore repaired in the ECO only where it is missed.

Run eco-2 repaired the new cells on estimated wires before routing. Repair
rebuilt 61 cones and the layout met setup at +0.315 ns after routing.
However, the estimates read the start's own request paths of the bound unit
as failing, so repair put 809 buffers into start nets, 1,402 cells were
added in all, and the repair's own placement of its buffers moved 48 start
cells by a site.

Run eco-3 kept the start's extraction on every net that joins no new cell.
Repair then rebuilt no cone, and the adder stayed at -3.1 ns on the
placement and -1.80 ns after three rounds on routed wires. A higher price of
area and a higher effort gave the same result.

Run eco-4 is the stage as committed. All wires are estimated, but every
endpoint of a start register, SRAM or output port that the change left as
it was is set false for that one repair and set back at once. Start cells
and nets among start cells alone are kept from repair, and start cells stay
locked through the whole stage. Repair rebuilt 153 cones. The first routed
extraction read +0.162 ns, so no repair round ran.

=========  ===========================  =============  ===========  =========
Run        Repair                       First routed   Final setup  Cells
                                        setup (ns)     (ns)         added
=========  ===========================  =============  ===========  =========
eco-1      routed wires only            -6.731         -1.243       not kept
eco-2      estimates, all endpoints     +0.315         +0.314       1,402
eco-3      start nets extracted         -2.696         -1.803       not kept
eco-4      estimates, start left out    +0.162         +0.162       888
=========  ===========================  =============  ===========  =========

3. Stage
========

The stage runs in this order. The fill is noted with its place and removed,
and every start cell is locked. The new registers are created as scan
flops, the cones are copied, and the changed endpoints take their new
cones. Start gates left without a load are swept back through their inputs
(269 cells). Each new cell starts at the mean of the other pins on its
nets, and the legalizer places the new cells alone. The new registers get
leaf buffers of their own, at most eight sinks each. Each buffer taps the
net that drives a nearby leaf buffer whose registers arrive within 0.03 ns
of the clock's mean, on a net with room under the fanout limit of 8. Their
resets and scan enables join the nets of nearby start registers with room
under that limit. The 66 core_clk registers join chain 14 ahead of the
start scan flop nearest to them, in nearest-neighbour order from the flop
that fed it, and the cfg_clk register joins chain 15, and the chain table
is written anew. Only the touched nets lose their wires before the
incremental route. The start's fill then comes back under its own name
wherever no new cell stands, and new fill closes the gaps. The stage
stops with an error if any start cell moved or changed size.

4. Results
==========

The figures below are those of run eco-4 in the build of commit 9ba55b6
(``build/motion_estimator/eco/layout/reports/eco_record.rpt``, written by
``scripts/eco_record.py`` from the start's and the ECO's DEF).

=====================================  =====================
Figure                                 ECO of release 1.2
=====================================  =====================
Cells added, without fill              888 (limit 1,500)
Start cells removed                    269
Start cells moved or resized           0
Start fill removed under new cells     1,393
New fill cells                         1,095
Nets rerouted                          1,924
Setup, slow corner, flow               +0.162 ns
Hold, fast corner, flow                +0.057 ns
Router, antenna, electrical            0, 0, 0
Wire length                            13.76 m (13.67 m)
Instances                              173,357 (172,738)
Run time of the stage                  138 s
=====================================  =====================

Of the rerouted nets, 888 are new, 324 had their pins changed and 269 went
with the removed cells. The other 443 kept their pins and were moved by
the router to make room. They lie within 4.6 um of an added or removed cell
at the 90th percentile and 62.6 um at most, and each is listed with its
distance in the record. The worst setup path after the ECO is the start's
core reset to ``u_window_fill/in_valid`` (recovery, +0.162 ns), which
carries the new registers' resets further up its tree. The new logic's
worst path has more slack than that.

The picture ``runs/layout_eco.png`` marks the 888 added cells: the running
sum and FRAME_SAD beside the result port on the east edge, and the copied
read multiplexer along the way to the register interface at the south
pins.

5. Not done
===========

The false paths that leave the start out of the repair on estimated wires
exist only inside that step of the stage. The sign-off constraints carry no
new exception. The start fill under the new cells is counted by the ECO's
record, not by the sign-off command's frozen check, which counts no fill
cell and fails a listed name that matches no change.
