..
   ---------------------------------------------------------------------------
   cts-3.rst  SRAM clocks fed from buffers of their own
   ---------------------------------------------------------------------------

=====================================
SRAM clocks from buffers of their own
=====================================

1. Run
======

The clock tree stage of commit 34494a0 was run on the placed database of
``cts-1.rst``, with four threads, as ``make LAYOUT_DIR=build/cts -o
build/cts/place.odb build/cts/cts.odb``. It took 75 s of wall time.

2. Change
=========

In ``cts-2.rst`` each moved SRAM clock pin hung straight on a net higher up
its branch, and the wire to it slowed that net's other loads by up to
0.13 ns. Each SRAM now gets an sg13g2_buf_4 placed by the driver of the
chosen net, which then sees one more input pin nearby and slows by 2 to
3 ps. Because the buffer costs about 0.2 ns, the net is chosen up to 0.65 ns
ahead of the SRAM, and the move is taken back unless the SRAM ends 0 to
0.40 ns ahead. A first try that kept the 0.40 ns limit on the net itself
left the SRAMs only 0.03 to 0.11 ns ahead, and a try with the slowdown limit
and no buffer moved three SRAMs.

The SRAMs that were moved are listed below.

==============  ==========  =================
SRAM            Ahead (ns)  Fed from
==============  ==========  =================
bound_bank_1         0.339  clknet_8_2_0
bound_bank_2         0.030  clknet_10_58_0
bound_bank_3         0.391  clknet_8_11_0
current_bank_0       0.291  clknet_9_2_0
current_bank_1       0.382  clknet_9_1_0
window_bank_3        0.192  clknet_7_8_0
window_bank_4        0.208  clknet_8_5_0
==============  ==========  =================

bound_bank_0 and window_bank_2 would have been 0.48 and 0.49 ns ahead, and
window_bank_0, window_bank_1 and window_bank_5 would have been later than
before, so these five stay on their leaves.

3. Results
==========

The three versions of the stage are compared below at the slow corner, in
ns. Hold after repair is the same in all of them (0.148 ns slow, 0.036 ns
fast).

=====================  ========  =========  ===============  =============
Version                Setup WS  Setup TNS  Register spread  SRAMs moved
=====================  ========  =========  ===============  =============
no move (cts-1)          -2.133     -378.2            0.096              0
straight on net          -2.065     -231.1            0.279             10
with slowdown limit      -2.152     -385.3            0.113              3
own buffer (kept)        -2.151     -239.8            0.100              7
=====================  ========  =========  ===============  =============

The worst path does not pass an SRAM and is the same in all four. Total
negative slack falls by about 140 ns whenever most SRAMs run ahead, since
many of the ends that miss are SRAM read registers: after this run 414 of
the 725 ends that miss setup are reached from an SRAM, and they hold
-112.7 ns of the total. Runs that differ only
slightly end up to 130 ns apart in total negative slack after repair, so
only the larger differences in the table count.

4. Global route after this tree
===============================

The global route of this tree, with the flow unchanged, leaves one
horizontal gcell edge of the west window channel one track over (capacity
32, 33 wires), so the detailed route stage refuses it. The same route
without timing (critical_nets_percentage 0) left none, with -2.23 ns of
setup and -0.56 ns of hold at the slow corner, so the channel sits at the
edge of its capacity and small changes anywhere tip it either way.
