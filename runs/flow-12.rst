..
   ---------------------------------------------------------------------------
   flow-12.rst  Estimates at the kit's via resistance, runs 19 to 26
   ---------------------------------------------------------------------------

====================================================
Estimates at the kit's via resistance, runs 19 to 26
====================================================

1. Cause
========

Run 18 priced the vias at a tenth of the technology LEF's resistance in
every stage before routing. Its first routed extraction, at the LEF's values,
read -0.427 ns, and the layout closed only through two repair rounds on the
routed wires (runs/flow-11.rst). Run 17 gave every stage the LEF's values, and
the repair at global route buffered long nets until 42 tracks overflowed at
the mouth of the east channel between window_bank_5 and bound_bank_2. Its
worst paths at global route were the result output's spare data (-1.20 ns)
and the assembly slots of integral lane 0 (-0.94 ns).

The placement of run 18 was measured by integral lane with
``scripts/report_lanes.tcl`` on its placed database. The span of the middle
80% of each group's registers is listed below for lane 0, in um. Every lane
looked the same.

====================  ===============  ==============
Group                 x                y
====================  ===============  ==============
Lane 0 rows           1,381 to 2,699   854 to 1,708
Lane 0, slot 0        1,356 to 2,758   820 to 1,319
Lane 0, slot 5        1,353 to 2,773   812 to 1,319
Ready row 6, lane 0   1,349 to 2,777   721 to 945
Integral words        1,625 to 1,913   1,440 to 1,908
====================  ===============  ==============

Each lane was spread over 1.3 to 1.4 mm of the south band. The two 64-bit
pixel words go to the adders of all ten lanes, and the placer lined the
cells up by pixel bit across the lanes instead of keeping a lane together.
A lane's partial sums therefore reached its own slots over nets of 0.4 pF,
which are the nets that sign-off missed on in run 16 (runs/flow-11.rst).

2. Fixes
========

Each attempt below was judged at placement or global route before it was
routed. Runs 19 to 25 were made from working trees of the commits named, with
the settings given, four threads a stage.

=====  ==========================================================  ==============================
Run    Change                                                      Result
=====  ==========================================================  ==============================
19a    LEF's vias in every stage; each lane's registers and the    Placed at -0.809 ns. The
       logic that feeds only them made one placement cluster       clusters were compact but
                                                                   scattered, one of them in the
                                                                   east channel
19b    Each lane in a region of its own, ten side by side along    Placed at -0.504 ns. The
       the top of the south band                                   current banks' read registers
                                                                   were pushed out of the regions
19     Regions 60 um below the band's top                          Routed, -0.145 ns after three
                                                                   rounds (core_rst_n to its
                                                                   synchronizer)
20     Reset synchronizers at their ports; placement judged with   Routed, +0.072 ns, 14.19 m of
       0.25 ns of setup uncertainty for the tree's skew (commit    wire
       c828ec5)
21     Lane regions raised into the center column and the east     Global route overflowed by
       pocket                                                      282 tracks, -0.353 ns; stopped
22     Run 20 with each corner's estimated capacitance scaled by   Routed, +0.190 ns
       its extraction factor and 0.40 ns for the tree's skew
23     Run 22 with 0.25 ns for the tree's skew                     -0.191 ns at global route;
                                                                   stopped
24     Run 22 with the layer resistance of the kit's extraction    Routed, +0.252 ns, 14.68 m of
       rules                                                       wire
25     Run 20 with the lane regions along the bottom of the band   -1.520 ns at global route;
                                                                   stopped
26     Run 24 with the lane regions along the bottom of the band   Routed, +0.189 ns, 13.67 m of
       (commit 509a631)                                            wire
=====  ==========================================================  ==============================

Run 19 showed the estimates and the lane regions working: no overflow and
-0.036 ns at global route. Its last misses were on core_rst_n, whose
synchronizer stood at the middle of its loads, 1,250 um of buffered wire
from the south edge. The synchronizers of both resets are now put in front
of their ports before global placement and held there (flow/place.tcl). The
tree then cost run 19 0.38 ns of setup slack against the ideal clocks of
its placement, so placement is now judged with that skew in its setup
uncertainty.

The regions along the top of the band split the box-sum rows, part above
the lanes and part below them (runs/flow-12_run19.png and
runs/flow-12_run20.png), and run 20 routed 1.5 m more wire than run 18.
Raised into the center column (run 21), they crowded the mouth of the west
channels (runs/flow-12_run21.png). Along the bottom of the band the rows
stack above the lanes in the order of the data, ready rows, then
vertical-sum rows, then the datapath (runs/layout_place.png, the release
layout), and the wire falls back by 0.5 m. The lanes of run 26 each keep
their rows and slots within about 250 x 280 um (middle 80% of the
registers).

The estimates were then brought to the extraction. Over its 51,959 signal
nets longer than 50 um, run 22's routed extraction gives 1.72 ohm and 0.161
fF per um of routed wire, vias included, and 2.46 ohm and 0.129 fF per um of
clock net. The platform's single values for wires before global routing
(2.07 ohm and 0.173 fF, 2.49 ohm and 0.145 fF) are close to these and stay.
Its layer values are not. They give Metal2 2.54 ohm/um and Metal3 1.54
ohm/um, against 0.44 ohm/um in the kit's extraction rules, and with the
vias now priced separately run 22 read 0.35 ns worse at global route than
at its first routed extraction. The
layer resistance is now the rules' own. Every estimate's capacitance is
scaled by the corner's extraction factor (1.12 slow, 0.88 fast), as the
routed stage and sign-off scale the extracted wires, and the allowance for
the tree's skew was raised to 0.40 ns from runs 19 and 20.

Run 25 showed the bottom regions without the new estimates
(runs/flow-12_run25.png). Its global route repair left an inverter of the
smallest size driving 0.28 pF in a chain of its own new cells on the window
store's integral grant path, which read -1.520 ns. Legalization likely moved
the chain's cells away from the net, but this was not traced. In run 26,
with the estimates of run 24, the same floorplan reads +0.130 ns at global
route.

3. Results
==========

The stages of the routed runs are listed below, in ns at the slow corner for
setup and at the fast corner for hold, with the routed wire and the
instances without fill.

==========================  =========  =========  =========  =========  =========
Figure                      Run 18     Run 20     Run 22     Run 24     Run 26
==========================  =========  =========  =========  =========  =========
Placement                   +0.425     +0.228     +0.075     +0.075     +0.074
Clock tree                  +0.189     +0.059     +0.375     +0.351     +0.267
Global route, first         -0.605     -0.034     -0.198     -0.253     -0.385
Global route                -0.623     +0.143     -0.247     +0.371     +0.130
Global route overflow       0          0          0          0          0
First routed extraction     -0.427     -0.099     +0.102     -0.095     0.000
Pins over the slew limit    n/a        40         83         66         18
there
Routed, after the rounds    +0.066     +0.072     +0.190     +0.252     +0.189
Repair rounds               2          1          1          1          2
Routed hold                 +0.063     +0.042     +0.055     +0.055     +0.057
Wire (m)                    12.72      14.19      14.25      14.68      13.67
Instances                   169,188    171,394    173,162    170,264    172,738
==========================  =========  =========  =========  =========  =========

Run 18's placement and global route figures were read with the vias at a
tenth, and its first routed extraction with the LEF's values. Runs 20 to 26
read placement with the allowance for the tree's skew in the uncertainty
(0.25 ns in run 20, 0.40 ns from run 22).

The repair buffers and inverters of runs 18 and 26 are counted below by
stage with ``scripts/report_buffers.tcl`` (``make layout-reports``). Hold
buffers are counted apart, and most of them sit on the scan connections
(5,782 of the loads of run 26's hold buffers are scan data inputs).

==========  ================  ================  ================  ================
Stage       Run 18 repair     Run 18 hold       Run 26 repair     Run 26 hold
==========  ================  ================  ================  ================
Placement   23,347            15                25,652            15
Clock tree  23,354            2,251             25,536            1,843
Global      24,085            5,971             27,844            5,589
route
Routed      24,096            13,385            27,860            13,085
==========  ================  ================  ================  ================

Run 26's global route repair added 2,308 buffers, against run 18's 731, as
it now meets the slower wires that the LEF's vias give. The repair buffers
at global route are listed by region below. The channels take 506 to 979
each, against 481 to 783 in run 18, and no global route edge overflows. The
south band, where the bound unit's 16,000 box-sum registers stand, takes the
largest share.

===============  ==========  ==========
Region           Run 18      Run 26
===============  ==========  ==========
Center column    7,866       8,397
South band       12,127      14,560
East pocket      1,128       1,234
West channel 0   481         589
West channel 1   584         506
West channel 2   499         810
East channel 0   617         769
East channel 1   783         979
===============  ==========  ==========

The worst endpoints at the end of each stage of run 26 are listed below.

::

   groute  u_window_store/window_bank_0/macro/A_MEN        7.84   7.71   0.13 (MET)
   groute  u_window_store/stack[1].count[0]$_DFF_PN0_/D     8.21   8.02   0.19 (MET)
   droute  u_window_fill/in_valid$_DFF_PN0_/D              7.85   7.66   0.19 (MET)
   droute  u_bound_unit/lanes_done$_DFF_PN1_/D             8.18   7.97   0.21 (MET)

4. Targets
==========

The targets are compared below for run 26, in ns of setup slack at the slow
corner.

=================================================  ============  ==========
Target                                             Run 26        Verdict
=================================================  ============  ==========
No overflow at global route                        0 tracks      met
Placement within 0.15 of the first routed          +0.074        met
extraction (0.000)
Global route within 0.15 of it                     +0.130        met
Repair rounds after routing move WNS by at most    0.000 to      missed
0.1                                                +0.189
=================================================  ============  ==========

The first routed extraction of run 26 already meets setup (0.000 ns) and hold
(+0.017 ns). The first repair round mends the 18 pins over the slew limit,
and the second, which keeps 0.05 ns of margin, moves setup to +0.189 ns by
resizing. The move is upward, from a layout that already met, but it is
larger than the target allows. Run 22 met that target (+0.102 to +0.190)
but read 0.35 ns too pessimistic at global route, on the current loader's
paths, whose clock arrivals that estimate spread by 0.45 ns.

The pictures of runs 19, 20, 21 and 25 were drawn by
``flow/layout_picture.py`` from each run's placed DEF, in the colors of the
README's picture.

5. Not checked
==============

The allowance for the tree's skew and the global route margin (0.30 ns)
were not varied beyond the runs above. Run 19's own databases were not kept,
and its figures come from its logs. Runs 19a, 19b, 21, 23 and 25 were
stopped before routing. The reason why the global route estimate of run 22
spread the current loader's clock arrivals was not found.
