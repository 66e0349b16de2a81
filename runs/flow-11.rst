..
   ---------------------------------------------------------------------------
   flow-11.rst  Via resistance of the routed extraction, runs 17 and 18
   ---------------------------------------------------------------------------

=======================================================
Via resistance of the routed extraction, runs 17 and 18
=======================================================

1. Cause
========

Run 16 (runs/flow-10.rst) routed with +0.027 ns of setup slack in the flow.
Sign-off's slack check on the same layout (a partial run with the
checkout of commit 8b7f4b0) read -0.182 ns at the slow corner, with 12 of
72,304 endpoints missing by 0.874 ns in all::

   fail setup/func/slow_1p08V_125C: -0.18232 ns (at least 0),
   u_bound_unit/g_lane[0].three_rows[41]$_DFF_P_/Q to
   u_bound_unit/g_lane[0].g_slot[5].four_rows[49]$_DFF_P_/D

The flow listed the same endpoint at +0.04 ns. The path runs from an
integral lane's partial sums to an assembly slot over two nets of 0.42 and
0.38 pF. Both extractions give these nets the same capacitance within 1.5%,
but sign-off's gives them 2,182 and 1,601 ohm against the flow's 1,173 and
1,055 ohm. Over all 166,407 nets the resistance of sign-off's extraction is
2.07 times the flow's (median of the nets above 200 ohm), and the
capacitance 1.00 times.

The cause is the via resistance. The layout set 2 ohm per cut of Via1 to
Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2 with set_layer_rc, which
writes the value into the database's technology. The technology LEF, and
sign-off's extraction, give 20, 4 and 2.2 ohm. The routed extraction of
every layout so far therefore priced each via at a tenth of its
resistance.

2. Fixes
========

Run 17 gave every stage the LEF's via resistances (commit dc9affa). The
estimates then priced the long nets higher from placement on, and the
repair at global route buffered them until the routes overflowed by 42
tracks on 34 edges at the mouth of the channel between window_bank_5 and
bound_bank_2. Its global route read -1.197 ns on the result output's and
lane 0's long nets, and detailed routing was not started.

The estimates before routing therefore keep their values, and only the
routed extraction sets the LEF's (commit 01c1bfc). The repair on the
extracted wires now runs in up to three rounds, each routed and extracted
anew, until setup and hold hold at every corner. The rounds after the first
keep 0.05 ns of setup margin.

3. Results
==========

The stages below were run on the global routes of run 16, which the new
commit leaves as they were, in ns at the slow corner for setup and at the
fast corner for hold.

==============================  ==========  ==========  ======  ===========
Extraction                      Setup WNS   Hold WNS    DRC     Antenna
==============================  ==========  ==========  ======  ===========
Run 16, vias at a tenth         +0.027      +0.065      0       0
First route, LEF's vias         -0.427      -0.006      n/a     n/a
After repair round 1            -0.139      +0.053      0       0
After repair round 2            +0.066      +0.063      0       0
==============================  ==========  ==========  ======  ===========

The layout after round 2 holds 169,188 instances without fill, of them
6,483 clock buffers and 774 hold delay cells, at 67.5% of the core, with
12.72 m of wire and no slew, capacitance or fanout violation. The worst
setup endpoints are a lane's ready flag, an assembly slot and the pruning
array's packed slots, all at +0.07 ns. The running-best loop has +0.155
ns. The clock arrivals moved with the clock nets' resistance: core_clk's
mean at the slow corner is 2.298 ns, against 2.211 ns in run 16.

Run 18 is the same layout built from a clean checkout of commit 01c1bfc,
which ``make signoff`` takes through the whole sign-off
(runs/signoff-6.rst).

4. Not checked
==============

The setup margin of the first round and the number of rounds were not
varied. Whether placement and global routing could close with the LEF's
via resistances in their estimates, given other settings, was not tried
beyond run 17.
