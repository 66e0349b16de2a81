..
   ---------------------------------------------------------------------------
   cts-2.rst  SRAM clock pins moved ahead of their registers
   ---------------------------------------------------------------------------

==============================
SRAM clocks ahead of registers
==============================

1. Run
======

The clock tree stage of commit 4f95f0e was run on the same placed database
as ``cts-1.rst``, with four threads, as ``make LAYOUT_DIR=build/cts -o
build/cts/place.odb build/cts/cts.odb``. It took 90 s of wall time: 23 s for
the trees and the SRAM clocks, 51 s for setup repair and 2 s for hold repair.

2. Change
=========

After the trees are built, each SRAM clock pin is moved up its branch to the
highest net that reaches it at most 0.40 ns earlier, whose driver stands
within 100 um of the pin, which has a free place under the fanout limit of 8
and which takes no other SRAM. A first try with a reach of 200 um and no
limit of one SRAM a net put four SRAMs of the west stack on one net, whose
wires then slowed the registers below it.

Ten of the twelve SRAMs were moved, as listed below. window_bank_1 and
window_bank_5 are driven from buffers more than 100 um away and stay.

==============  ==============  ==============  ==============
SRAM            Ahead (ns)      SRAM            Ahead (ns)
==============  ==============  ==============  ==============
bound_bank_0             0.287  window_bank_0            0.137
bound_bank_1             0.287  window_bank_2            0.150
bound_bank_2             0.131  window_bank_3            0.258
bound_bank_3             0.283  window_bank_4            0.119
current_bank_0           0.147  current_bank_1           0.254
==============  ==============  ==============  ==============

3. Results
==========

Worst slack and total negative slack after repair are compared with
``cts-1.rst`` below, in ns.

====================  ==========  ==========  ==========  ==========
Point                 cts-1       cts-2       cts-1       cts-2
====================  ==========  ==========  ==========  ==========
\                     Setup WS    Setup WS    Setup TNS   Setup TNS
slow                      -2.133      -2.065      -378.2      -231.1
fast                       0.989       1.007         0.0         0.0
\                     Hold WS     Hold WS     Hold TNS    Hold TNS
slow                       0.148       0.148         0.0         0.0
fast                       0.036       0.036         0.0         0.0
====================  ==========  ==========  ==========  ==========

Hold repair added 671 cells (cts-1: 736), 510 of them delay cells. The
running-best loop meets with 0.688 ns. The SRAM clock pins now arrive from
1.936 to 2.443 ns at the slow corner, against a register mean of 2.258 ns.
Three sad_array registers arrive at 2.48 ns, which raises the register
spread to 0.279 ns. Their leaf hangs below clknet_11_22__f and clknet_10_6_0,
which took window_bank_0 and bound_bank_0: the wires to those SRAMs slowed
the whole branch by about 0.18 ns. The tree builder gives the same tree for
the same placement, so the spread is the move's. ``cts-3.rst`` feeds each
SRAM from a buffer of its own instead.

With the constraints' uncertainty alone, the SRAM inputs keep 0.37 ns of
hold slack at the slow corner and 0.18 ns at the fast one on the global
routes of ``groute-2.rst``. Setting the margin moves both down by exactly
0.10 ns, so the uncertainty on a pin replaces that of its clock, as the flow
assumes.

4. Not checked
==============

- window_bank_1 arrives 0.19 ns after the register mean, because its own
  leaf buffer stands far from it. Nothing yet moves an SRAM that is late.
