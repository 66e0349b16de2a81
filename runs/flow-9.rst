..
   ---------------------------------------------------------------------------
   flow-9.rst  Layout of the pending-request interface, run 15
   ---------------------------------------------------------------------------

=================================================
Layout of the pending-request interface, run 15
=================================================

1. Cause
========

Commit 1fa465f changed the register interface and engine control so that a
frame start and a row center are held as pending requests (design review
faults R12 and R13). The change adds three registers and a few gates
outside the bound unit, but synthesis draws the whole netlist anew after
any change of the text. The first draw of that commit missed the clock by
2.55 ns by the synthesis estimate, against 1.61 ns at commit 6466f9e, and
the placement repair left it at -1.65 ns. The worst path was the bound
unit's request loop, as in every run before::

   u_bound_unit/request_row[4]$_DFFE_PN0P_/D      5.88    7.53   -1.65 (VIOLATED)
   u_bound_unit/request_group[8]$_DFFE_PN0P_/D    5.91    7.56   -1.65 (VIOLATED)

The layout stages of that draw were stopped after placement.

2. Fix
======

Synthesis now builds eight draws and keeps the best by its own estimate of
the layout. Two settings were tried on the same RTL, each taken through
placement. The best of eight was kept, because it alone placed with
positive slack.

==========================  ================  ===============  ==========
Synthesis                   Estimated miss    Placed WNS       Placed TNS
==========================  ================  ===============  ==========
One draw (default)          2.55 ns           -1.652 ns        -58.0 ns
Higher effort, one draw     1.96 ns           -0.928 ns        -32.6 ns
Best of eight draws         1.64 ns           +0.117 ns        0
==========================  ================  ===============  ==========

Synthesis takes about five minutes instead of one. The netlist is the same
at every run. Commit 1923282 changed only assertions, which synthesis does
not read, and gave the same netlist, so its layout is that of run 15.

3. Results of run 15
====================

The stages of run 15 (commit 642fb96, synthesis of the best of eight) are
listed below, in ns at the slow corner for setup and at the fast corner for
hold. The routed figures use the extraction scaled as sign-off scales it.

==============  ==========  ==========  ========  ==========  ===========
Stage           Setup WNS   Hold WNS    Overflow  DRC         Antenna
==============  ==========  ==========  ========  ==========  ===========
Placement       +0.117      n/a         n/a       n/a         n/a
Clock tree      +0.144      +0.035      n/a       n/a         n/a
Global route    +0.297      +0.047      0         n/a         0
Detailed route  +0.029      +0.055      n/a       0           0
==============  ==========  ==========  ========  ==========  ===========

The routed layout holds 167,431 instances without fill (150,114 placed), of
them 6,387 clock buffers and 860 hold delay cells, at 69.0% of the core.
Its wire length is 12.50 m, and no pin breaks a slew, capacitance or fanout
limit. The sixteen chains hold 15 x 2,378 flops on core_clk and 81 on
cfg_clk. The routed setup slack of +0.029 ns is 0.045 ns below run 14's,
on the bound unit's request paths again.
