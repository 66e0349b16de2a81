..
   ---------------------------------------------------------------------------
   flow-10.rst  Layout of the restructured request loop, run 16
   ---------------------------------------------------------------------------

==================================================
Layout of the restructured request loop, run 16
==================================================

1. Cause
========

Run 16 lays out the RTL of the second freeze, commit a9a8d72, on the outline
of 62% of the first frozen netlist (runs/rtl-freeze.rst). The bound unit
resolves its requests locally, and the current loader has no skid buffer.
Synthesis builds one draw, seed 0, whose placement gave +0.425 ns among the
eight draws of runs/request-loop-1.rst. Placement repairs once more after
legalization (commit 802ba31).

2. Results
==========

The stages are listed below, in ns at the slow corner for setup and at the
fast corner for hold. The routed figures use the extraction scaled as
sign-off scales it. The run was made at the checkout of commit 8b7f4b0,
four threads a stage, and took 18 minutes from synthesis to the netlist.

=================  ==========  ==========  ========  ==========  ===========
Stage              Setup WNS   Hold WNS    Overflow  DRC         Antenna
=================  ==========  ==========  ========  ==========  ===========
Placement          +0.425      n/a         n/a       n/a         n/a
Clock tree         +0.189      +0.039      n/a       n/a         n/a
Global route       -0.623      -0.073      0         n/a         0
Detailed route,    -0.160      +0.023      n/a       0           0
before its repair
Detailed route     +0.027      +0.065      n/a       0           0
=================  ==========  ==========  ========  ==========  ===========

The global route reads the slow corner 0.6 ns worse than the tree, as
before, and the repair on the extracted wires brings it back. Before that
repair 43 pins broke the slew limit, most of them on long nets of the
result output and the bound unit. After it none breaks a slew, capacitance
or fanout limit.

The routed layout holds 165,469 instances without fill (148,716 placed), of
them 6,483 clock buffers and 751 hold delay cells, at 67.1% of the core. Its
wire length is 12.69 m. The worst setup path ends in a lane's ready flag of
the bound unit (+0.027 ns), then in an assembly slot and in the pruning
array's survivor mask. The running-best loop, from the held best into the
survivor mask, has +0.058 ns. The sixteen chains hold 15 x 2,371 or 2,372
flops on core_clk and 81 on cfg_clk.

The project's own checks pass on this layout: the floorplan check (frozen
netlist 62.03% at the start, this netlist 61.92%), the clock check (worst
port register 0.134 ns from its clock's mean, domains 0.107 ns apart), the
connectivity check, the route check, the scan shift of all 16 chains on the
routed netlist, and the four-state reset check on the RTL and both
netlists.

3. Against run 15
=================

The comparison below is between the routed layouts of run 15 (commit
1923282, best of eight draws, outline of 63.5%) and run 16.

=============================  ====================  ====================
Figure                         Run 15                Run 16
=============================  ====================  ====================
Die                            2,959.68 x 2,275.56   2,995.20 x 2,302.02
Placed WNS                     +0.117                +0.425
Routed WNS, setup              +0.029                +0.027
Routed WNS, hold               +0.055                +0.065
Instances placed               150,114               148,716
Instances routed, no fill      167,431               165,469
Utilization, routed            69.0%                 67.1%
Wire length                    12.50 m               12.69 m
=============================  ====================  ====================

4. Not checked
==============

The routed setup margin is thin. The three worst routed endpoints, in the
bound unit's lane flags and slots and in the survivor mask, are within
0.05 ns of each other, so no single path limits it.
