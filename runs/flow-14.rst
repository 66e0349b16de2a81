..
   ---------------------------------------------------------------------------
   flow-14.rst  Tree allowance, scan order and spare cells, runs 32 to 34
   ---------------------------------------------------------------------------

=========================================================
Tree allowance, scan order and spare cells, runs 32 to 34
=========================================================

1. Placement allowance for the tree
===================================

The setup cost of the tree was measured on run 29's placement as the worst
slack at register data pins at the slow corner, with ideal clocks and the
constraints' 0.20 ns of uncertainty, against the same figure right after
the tree, before any repair. The worst ends are the bound unit's lane_ready
and ready_valid registers in both cases.

=====================================  ==========  ==========  =========
Tree                                   Ideal       After tree  Cost
=====================================  ==========  ==========  =========
Release 1.2's options (trial t0)       +0.47 ns    -0.15 ns    0.62 ns
Kept options (trial t6, runs 30 on)    +0.47 ns    -0.36 ns    0.83 ns
=====================================  ==========  ==========  =========

The new tree costs these paths 0.21 ns more. Run 32 is run 31 with the
allowance raised by that much, from 0.40 to 0.61 ns (a placement setup
uncertainty of 0.81 ns). It placed at -0.138 ns, routed with +0.118 ns of
setup, and came out worse in every other figure: 3,328 hold buffers, 1,942
of them on scan paths, 3,471,432 um2 of cells (40,500 um2 more than run 31),
and a first routed extraction at -1.259 ns against -0.852 ns. The allowance
stays at 0.40 ns. ``repair_clock_tree`` on the tree of t6 moved the worst of
these ends only from -0.36 to -0.32 ns and was not kept.

2. Scan order
=============

After the tree, ``flow/scan_reorder.tcl`` orders each chain by clock arrival
at the fast corner. The rise of a hop is the capture flop's late arrival less
the launch flop's early arrival, less the early-to-late spread at the driver
of their common clock net, as hold is timed. Flops of one leaf follow one
another in any order. A hop to another leaf may rise by at most 0.10 ns, half
of the 0.20 ns that a bare hop has to spare. Each chain keeps its flops and
its ports, and the order follows the stitch's sweep wherever the window
allows. Run 33 is run 31 with the new order. No hop rose by more than the
window, and the chains' hops add up to 732,703 um instead of 935,244 um.

3. Spare cells
==============

``flow/spares.tcl`` puts a group of spare cells at each point of a 140 um
grid over the standard-cell area, outside the SRAM keep-outs, the integral
lane regions and the channel mouths (229 groups), and six cfg_clk spare
flops beside the register interface. A 150 um grid gave 202 groups, 1.29% of
the cell area. Each group holds two scan flops, two NAND2, two NOR2, two
inverters, an AND-OR-invert, a 2:1 mux, an XOR2, a buf_4 and an antenna
diode. Every tied input has a tie cell of its own, because one tie for a
group would drive 21 inputs against the fanout limit of 8.

The spare flops are made after the first global placement, with data tied
low and reset tied high, clock on the port net of core_clk (cfg_clk for the
six) and scan enable on the port net. The stitch puts them in the chains,
the tree hangs them on its leaves and the reorder orders them, and they are
fixed after the tree's detailed placement. The spare gates are made after
the timing-driven placement, legalized and fixed, with their ties. Fixed
spares and their tie nets are kept from repair, and ``make spare-check``
confirms on the routed layout that none was moved or changed.

The project's routed equivalence check cuts exactly the spare table's flops
out of its copy of the routed netlist, joining each chain across them, so
that every other register must still pair with the synthesized netlist. A
table missing one spare flop left the proof inconclusive, and one that also
listed a real register gave a difference.

Before the full run, a trial layout with spares passed the sign-off
command's design, structure, crossings, equivalence and LVS checks
(``--only``), and the project's floorplan, connectivity, scan shift and
routed equivalence checks.

4. Results
==========

Runs 33 and 34 were made from a working tree of commit 3bdd1a7 with the
flow of the commit that adds this record, run 33 without the spare cells.
Setup is at the slow corner and hold at the fast corner, in ns.

==============================  ==============  ==============  ==============
Figure                          Run 31          Run 33          Run 34
==============================  ==============  ==============  ==============
Placement                       +0.074          +0.074          +0.001
Global route                    -0.314          +0.080          +0.167
First routed extraction         -0.852          -0.353          -0.503
Routed setup                    +0.061          +0.125          +0.163
Routed hold                     +0.034          +0.040          +0.042
Hold buffers                    1,242           1,071           960
Scan hold buffers               574             36              169
Cell area less spares (um2)     3,430,927       3,437,261       3,439,859
Spare cells and ties (um2)      0               0               76,089
Instances without fill          161,591         161,259         168,009
Wire (m)                        13.39           13.54           13.67
==============================  ==============  ==============  ==============

Run 34 has chains of 2,406 or 2,407 flops on core_clk and 88 on cfg_clk.
Its spare cells take 52,734 um2, 1.46% of the standard-cell area, and their
ties 23,355 um2. The first routed extraction of every run since run 30 lies
further than 0.15 ns from the global route's figure, so the estimate target
of release 1.1 is missed (``signoff/pending``). Its worst ends in runs 31 to
34 are long nets of the bound unit's lane and ready logic driven by small
cells, which the routed wire makes slower than the global route foretold.
