..
   ---------------------------------------------------------------------------
   views-2.rst  Liberty views of run 18 against the layout
   ---------------------------------------------------------------------------

===========================================
Liberty views of run 18 against the layout
===========================================

1. Run
======

The runs were made on a copy of the sign-off build of run 18 (a clean clone
of commit 01c1bfc), with its routed database, extraction, netlist, GDS and
views, at commit 3f130f3. The layout was not rebuilt. The views and the
comparison were made with four threads and one job at a time::

   make -o build/motion_estimator/droute.odb -o build/motion_estimator/droute.spef \
        -o build/motion_estimator/final.v -o build/motion_estimator/final.gds \
        -o build/motion_estimator/final.def views views-timing
   make (same options) views-check
   make (same options) views-timing-selftest

The first took 15 min, of which the three OpenSTA sessions on the extracted
layout took about 4 min each. The Liberty views that it wrote are the same,
byte for byte, as those of the sign-off build of run 18, and so are the
hand-off constraints below their header.

2. Cause
========

``make views-timing`` failed on every setup and hold arc, by up to 0.27 ns
at the slow corner, while the clock-to-output arcs agreed within 29 ps
(*Hand-off views of the routed layout of run 15*, Section 5). The cause
given there was inferred from the size alone. It was confirmed in two ways.

First, the slow view was written once with the ``set_timing_derate`` lines
filtered out of its constraints, by a trial edit of the views script that
was not kept, and compared with the same nominal layout figures. The largest setup difference went from +0.268 to -0.036 ns and the
largest hold difference from +0.208 to +0.039 ns, and every arc passed.

Second, the views as written (with the block's derates) were compared with
the layout timed with the same derates. A copy of the OpenSTA script
without its lines that set the derates to 1.0 was run on the build, outside
make, at each corner. Every setup and hold arc then agreed within 0.05 ns,
and every clock-to-output arc missed, by the derate that the layout now
carried and the view did not::

   slow    layout vs Liberty clock_to_output_max        108    -0.2029  axi_rdata[22]
   slow    layout vs Liberty clock_to_output_min        108    +0.2263  res_data[44]
   slow    layout vs Liberty hold                       190    +0.0374  cur_data[58]
   slow    layout vs Liberty setup                      190    -0.0342  scan_in[1]

The timing model writer therefore puts the block's derates into the setup
and hold arcs and leaves the clock-to-output arcs nominal. The comparison
held every arc against the nominal layout, so it compared a derated check
with a nominal one.

3. Fix
======

The views are kept as the writer makes them, and the comparison now times
the layout as the views are written: the inputs' setup and hold with the
block's derates, the outputs' clock to output without them. Both sides have
every port delay at 0, no uncertainty, the drivers' delay taken off, and the
same slews and load.

The views' convention was chosen for the chip. A clock-to-output arc is a
sum of delays that are all late, or all early, so the chip's own 5% derate
of cell delays gives the nominal arc exactly the block's variation. A setup
or hold arc is the difference of a late data path and an early clock path
inside the block, or the reverse, and no derate of the arc can give that
back. Nominal check arcs would have left the chip optimistic by the
figures marked before in Section 4, up to 0.27 ns at the slow corner. The
chip must therefore derate the block's cell delays by 5% and leave its
checks without a derate. The Quantock-ME Integration Notes, Section 7.1,
state this and give the share of the variation in the check arcs.

The comparison was also made to fail where it could not judge: a Liberty arc
that has no measured row, a corner with nothing to compare and a line of a
CSV file with missing columns are now misses, beside a missing file. Its
report gives the hand-off output slack by port group. ``make
views-timing-selftest`` damages copies of the views, and the whole
sign-off (``make signoff``) now runs ``views-timing`` after ``views-check``.

4. Results
==========

``make views-timing`` passes on the layout of run 18 with 0 misses. The
largest differences are listed below, in ns, as Liberty less layout, before
(the sign-off build of run 18, every arc against the nominal layout) and
after.

=======  ===========  ==============  ==============  ==============  ==============
Corner   Comparison   Clock-to-out    Clock-to-out    Setup           Hold
                      max             min
=======  ===========  ==============  ==============  ==============  ==============
slow     before       +0.029          +0.026          +0.268          +0.208
slow     after        +0.029          +0.026          -0.034          +0.037
typ      before       +0.028          +0.025          +0.166          +0.129
typ      after        +0.028          +0.025          -0.028          +0.031
fast     before       +0.023          +0.022          +0.110          +0.094
fast     after        +0.023          +0.022          -0.024          +0.027
=======  ===========  ==============  ==============  ==============  ==============

The misses went from 994 to 0. The output slack under the hand-off
constraints is unchanged, lower than the flow's by up to 0.263 ns on the
AXI4-Lite outputs at the slow corner and by 0.061 ns or less on the other
outputs (Quantock-ME Integration Notes, Section 7.2).

``make views-check`` passed with 0 misses. The self-test passed::

   undamaged copy: 0 misses
   damage slow setup arc of fill_valid 0.1 ns later: MISS slow layout vs Liberty setup: fill_valid layout -0.9057 view -0.8364363907805626
   damage fast hold arc of res_ready 0.1 ns earlier: MISS fast layout vs Liberty hold: res_ready layout 0.7455999999999999 view 0.6706707452468269
   damage typical port timing missing: MISS unreadable: [Errno 2] No such file or directory: '/tmp/tmpiomgfez5/port_timing_typ.csv'
   damage slow port timing line cut short: MISS unreadable: /tmp/tmpiomgfez5/port_timing_slow.csv:2: 9 columns expected
   damage fast port timing without rows: MISS fast layout vs Liberty clock_to_output_max: axi_arready layout None view not measured
   VIEWS-TIMING-SELFTEST PASS: every damage was seen

5. Not checked
==============

- No chip-level session read the Liberty views with the chip's derates, so
  the rule of the Integration Notes, Section 7.1, is derived and not run.
- The remaining differences are not explained. They have the sign of a
  clock insertion about 1% longer in the views than in the layout (setup
  below, hold and clock to output above, in proportion to the corner), and
  may come from the port drivers, which the layout has and the views do
  not. The largest is 37 ps against the 0.05 ns limit.
- ``make signoff`` was not run, so ``views-timing`` has not yet run as a step
  of the whole sign-off. ``views-sta`` and ``views-check-selftest`` were not
  run again on this build.
- The shift constraints' port slack is still not compared with the flow's.
