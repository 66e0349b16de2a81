..
   ---------------------------------------------------------------------------
   request-loop-1.rst  Request loop restructured, eight synthesis draws each
   ---------------------------------------------------------------------------

===============================================
Request loop restructured, eight draws each
===============================================

1. Cause
========

The bound unit's request loop was the worst path at every stage of every
layout up to run 15: the request registers, the window store's same-cycle
grant across the die, the bank scores, the first pick over six banks, the
second pick that excludes it, and the lookups into the next request
(runs/synthesis.rst, Section 3, and runs/flow-9.rst). Closure hung on the
synthesis draw. At commit 1fa465f the default draw placed at -1.65 ns and
only the best of eight at +0.117 ns. On the new outline of 62% (commit
41d4542) the frozen RTL of commit 1923282 still gave the same spread with
one draw each::

   draw 0   worst slack max  0.329
   draw 1   worst slack max -1.669

Every figure below is the worst setup slack after placement at the slow
corner, on the outline of 2,995.20 x 2,302.02 um, with scan flops, clock
gates, the 5% late derate and 0.2 ns of uncertainty in, and ideal clocks.
Synthesis builds one draw for each seed (tools/synth.tcl).

2. Fixes
========

The loop was restructured twice in the RTL, and the placement was given one
more repair. None of the three changes a cycle: every bench run gives the
same results and counters as the RTL of commit 1923282 (585 cycles per
macroblock on the workload, 546 in the bound unit).

===========  ===================================================================
Commit       Change
===========  ===================================================================
e180656      The bound unit resolves its own grant from a register copy of the
             search's next bank set and one-hot request banks, so the grant no
             longer crosses the die. Each bank's candidate lane, row and group
             are prepared beside the ranking, and the second pick is found
             beside the first by a prefix count (design review, Section 2).
a9a8d72      lanes_done is a register, each request carries a one-hot lane, and
             the continuation test is worked out for every lane beside the
             request and only selected by it.
802ba31      Placement repairs once more after legalization. Legalization moved
             cells by up to 150 um, and a small driver left on the longer wire
             took draw 0 of e180656 from -0.35 ns after repair to -2.95 ns.
===========  ===================================================================

3. Results
==========

The eight draws of each state are given below, in ns. The synthesis
estimate is the tool's own miss of the clock before layout (FLOW-040).

======  ================  ================  ================  ================
Draw    e180656,          e180656,          a9a8d72 and       a9a8d72
        one repair        two repairs       two repairs       estimate
======  ================  ================  ================  ================
0       -2.954            +0.069            +0.425            2.43
1       +0.455                              +0.281            2.45
2       -0.824            -0.723            +0.446            1.86
3       +0.477                              +0.449            2.26
4       -1.526            +0.401            +0.435            2.74
5       +0.352                              +0.365            1.99
6       +0.434                              +0.344            1.90
7       +0.477                              +0.478            2.03
======  ================  ================  ================  ================

All eight draws of commit a9a8d72 place with positive slack, from +0.281 to
+0.478 ns (mean +0.403). None of their worst paths is on the request loop
any more: they end in the pruning array's occupancy count, an assembly slot
of the bound unit, the current loader or a window read register. The
column "two repairs" of e180656 was run only on the three draws that
failed. It shows that the second repair mends the legalization damage but
not the request loop: draw 2 still ended at -0.723 ns on the path from a
lane's arrival count through lanes_done and the continuation test into
request_row, which commit a9a8d72 took off the loop.

Synthesis is therefore back to one draw, the default seed 0, which took the
layout on to run 16 (runs/flow-10.rst). The synthesis estimate still reads
a miss of 1.9 to 2.7 ns on every draw, because it prices wires that the
placement then buffers. It no longer predicts the placed slack.

4. Not checked
==============

The spread was measured at placement only. Draw 0 alone was taken through
the clock tree and routing. The frozen RTL was placed with two draws only,
and e180656 with two repairs with three.
