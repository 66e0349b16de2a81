..
   ----------------------------------------------------------------------------
   integration.rst  Notes for placing motion_estimator in the chip
   ----------------------------------------------------------------------------

=============================
Quantock-ME Integration Notes
=============================

1  Block
========

``motion_estimator`` is one full-pel motion search engine, hardened flat in
IHP SG13G2 as a rectangular hard block of 1.3:1 with twelve SRAMs inside. The
chip places two of them, one per reference picture. Each takes its reference
window from the frame-store controller, its current macroblocks and results
from the encoder, and its configuration over AXI4-Lite. The ports, formats and
registers are specified in the Quantock-ME Interface, and the design in the
Quantock-ME Specification. Release 1.2 adds a frame SAD register for the
encoder's rate control and scene-cut detection (Section 10). It changed the
routed layout of release 1.1 by a functional ECO, which kept the die, the
pins, the pin order and the supply stripes and added cells and scan flops
(Quantock-ME Specification, Section 10.5). Release 1.3 is a new layout of
release 1.2's function on the same die, pins, pin order and supply stripes,
with less area and power and with spare cells for metal-only ECOs
(Quantock-ME Specification, Section 11, and Section 11 below).

The block has 10 SAD lanes. The figures that only the layout gives are
listed below. Those of release 1.1 come from the routed layout of the RTL of
commit a9a8d72 built from a clean checkout of commit 2390cd3 (run 27,
runs/release-1.1.rst). Those of release 1.2 come from the ECO of release 1.2
on that layout, which adds 888 cells and removes 269 of release 1.1, fill
not counted, and moves none. Those of release 1.3 come from its routed
layout, built from a clean checkout of commit 5ae4b97 (run 39,
runs/release-1.3.rst). The instance counts include the 12 SRAMs.

================================  ======================  ======================  ======================
Figure                            Release 1.1             Release 1.2             Release 1.3
================================  ======================  ======================  ======================
Die size                          2,995.20 x 2,302.02 um  2,995.20 x 2,302.02 um  2,995.20 x 2,302.02 um
Instances, placed                 151,206                 No placement run        159,193
Instances, routed, without fill   172,738                 173,357                 168,266
Spare cells and their ties        none                    none                    6,201
Scan chains 0 to 13, flops each   2,371 or 2,372          2,371 or 2,372          2,406 or 2,407
Scan chain 14, flops              2,372                   2,438                   2,407
Scan chain 15, flops              81                      82                      88
TopMetal1 stripe width and pitch  2.20 um at 75.60 um     2.20 um at 75.60 um     2.20 um at 75.60 um
================================  ======================  ======================  ======================

2  Clocks
=========

core_clk (155 MHz) and cfg_clk (77.5 MHz) must come from one source, with
every rising edge of cfg_clk aligned with every second rising edge of
core_clk. The crossings between the two domains are direct paths, timed
inside the block in one core_clk cycle (6.45 ns), with no synchronizer, so
any skew between the two clock pins comes out of the margin of these paths.
Both clocks run at 20 ns in shift mode.

Inside the block the cfg_clk tree is delayed at its root to the mean
insertion delay of the core_clk tree, so the chip should deliver both clocks
to the pins with the same arrival. The chip's clock tree should treat each
clock pin as a sink with the block's insertion delay. The insertion delay
from each clock pin to the registers of the routed layout of release 1.3
(run 39) is listed below, in ns, with the spread of the arrivals at the
registers and the largest offset of a port register from its clock's mean.
Against release 1.1's routed tree, which release 1.2 kept (2.283, 1.488 and
1.036 ns), core_clk arrives 0.054, 0.022 and 0.013 ns sooner at the slow,
typical and fast corners, and cfg_clk, which is delayed to core_clk's mean,
0.151, 0.094 and 0.061 ns sooner. The register spread of core_clk is
narrower at every corner.

==========  ======  ==============  ===============  ========================
Clock       Corner  Mean insertion  Register spread  Worst port register
==========  ======  ==============  ===============  ========================
core_clk    slow    2.229           0.301            0.149 (current port)
core_clk    typ     1.466           0.200            0.094 (current port)
core_clk    fast    1.023           0.150            0.067 (result port)
cfg_clk     slow    2.232           0.015            0.010 (AXI4-Lite)
cfg_clk     typ     1.416           0.013            0.008 (AXI4-Lite)
cfg_clk     fast    0.976           0.011            0.007 (AXI4-Lite)
==========  ======  ==============  ===============  ========================

``make clock-check`` holds every port register within 0.25 ns of its clock's
mean and the two means within 0.30 ns of each other, at every corner.

3  Resets
=========

core_rst_n and cfg_rst_n are active low and independent. Each is
synchronized inside the block, assertion and release both, so either may be
driven without regard to the clocks. Both clocks must run while a reset is
low, and a reset must stay low for at least four cycles of its own clock. In
shift mode the synchronizers pass the reset inputs through. The sequence
after each reset is given below (Quantock-ME Interface, Section 11).

=============  ================================================================
Reset          Sequence and what software writes
=============  ================================================================
Power-up       Assert both resets, run both clocks for four cycles of each,
               release them in either order. Write FRAME_SIZE, the CENTER of
               row 0, and CTRL with ENABLE and FRAME_START, then one CENTER
               write for each later row.
Core reset     Work in flight is aborted and the stream ports stay not ready
(core_rst_n)   until the core takes a frame start. CTRL, FRAME_SIZE and
               CENTER keep their values, and a frame start written before or
               during the reset waits and is taken once the core has left
               it. The frame-store controller and the encoder must restart
               their streams at a frame boundary. Software writes the CENTER
               of row 0 if it has not, and a frame start if none is pending.
Register       CTRL, FRAME_SIZE and CENTER return to 0, and a pending frame
reset          start and a pending center are dropped. A frame in progress
(cfg_rst_n)    goes on, but its next row waits for CENTER. Software must
               write the configuration again, CENTER included, and a new
               frame start after the frame ends. Every row takes exactly one
               CENTER write (Quantock-ME Interface, Section 8.4).
=============  ================================================================

4  Power
========

The supply pins are the block's TopMetal1 stripes, VDD and VSS, which run
over the whole core. The SRAM array supply is joined to VDD inside the block.
The chip's grid on TopMetal2 must cross the block's TopMetal1 stripes and tie
to them by vias along their whole length.

The supply budget is a static IR drop of 3% on each rail. The block's own
drop is measured from its TopMetal1 stripes, each taken as an ideal supply,
so the chip's own grid above them may take what is left of the 3% on each
rail. The figures of the whole sign-off of release 1.3 (run 39,
runs/release-1.3.rst) are listed below, with those of run 27, release
1.1's layout, which release 1.2 kept.

=============================  ==============  ==============  ==============  ==============
Figure                         VDD, 1.3        VSS, 1.3        VDD, 1.1        VSS, 1.1
=============================  ==============  ==============  ==============  ==============
Block's static drop            0.201%          0.129%          0.131%          0.161%
Left to the chip's grid        2.799%          2.871%          2.869%          2.839%
=============================  ==============  ==============  ==============  ==============

Release 1.3 takes 248.8 mW on the workload at the typical corner, 41.0 mW
of it in the clock network, against 263.1 mW for release 1.2 and 262.6 mW
for release 1.1 (sign-off's power check, activity from a simulation
without cell delays, so glitch power is left out).

5  Keep-outs
============

The block expects the following of the chip:

- No cell and no chip wire inside the outline on Metal1 to Metal5 or
  TopMetal1. The LEF obstructs those layers except at the pins and the
  supply stripes.
- TopMetal2 over the block is left to the chip, for its grid and wiring. The
  block draws nothing on it.
- A free channel outside each edge that carries pins, wide enough for the
  wires to those pins. The fill, current and result ports carry 66 pins
  each, the south edge 136.

6  Pins and port timing
=======================

The pins sit on the edges below. The pin list gives each pin's place along
its edge, its layer and its center. Every port is registered inside the
block, with no path from an input to an output.

=====  ================================================  ====  =========
Edge   Ports                                             Pins  Layer
=====  ================================================  ====  =========
North  ``fill_valid``, ``fill_ready``,                   66    Metal4
       ``fill_data[63:0]``
West   ``cur_valid``, ``cur_ready``, ``cur_data[63:0]``  66    Metal3
East   ``res_valid``, ``res_ready``, ``res_data[63:0]``  66    Metal3
South  ``axi_*``, ``core_clk``, ``cfg_clk``,             136   Metal4
       ``core_rst_n``, ``cfg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
=====  ================================================  ====  =========

The block assumes the outside delays of the Quantock-ME Interface, Section 2,
and the chip must meet them. The window fill gets 4.2 ns outside the block in
each direction, because the frame-store controller sits across the die. The
block's constraints count these budgets from the mean clock arrival at the
port registers. The hand-off constraints state them against the clock pins
instead, with the insertion delay of Section 2 resolved into each number, and
give them for each corner (Section 7). The block's constraints drive each
input from an sg13g2_buf_4 and load each output with 10 fF. A longer wire or
heavier load at the chip level must be buffered by the chip.

7  Hand-off views
=================

``make views`` builds every view from the routed database of the block into
``build/motion_estimator/views/``, and ``make views-check`` holds them to one
another: every port of the netlist is a pin of the LEF, of each Liberty view
and of the pin list, with the same direction and on its edge, the LEF's size
equals the GDS's, the supply pins are the TopMetal1 stripes, and nothing is
drawn on TopMetal2. For release 1.2, ``make eco-views`` builds the same
views from the ECO's routed database into
``build/motion_estimator/eco/layout/views/``, and ``make signoff`` holds them
to one another and to the layout's port timing. Release 1.2's pin list
equals release 1.1's, and its LEF differs only in the antenna values of
``res_data[15]``, whose port net the ECO's route moved (Metal3 partial
metal area 1.306 um2). Release 1.3's views come from its own routed
database through ``make views``. Its pin list equals release 1.2's line for
line, and its LEF has release 1.2's size, pins, pin shapes and
obstructions. The antenna values differ on 231 of the 336 pins, because the
port buffers and port wires were laid out anew: the gate area behind an
input is that of its new port buffer, and the partial metal areas are those
of the new port wires. Release 1.3 adds the spare table (Section 11). The
views are listed below.

==============  ======================================  ==========================
View            Contents                                Corner and session
==============  ======================================  ==========================
GDS             Full layout, the SRAM layouts merged    n/a
LEF             Abstract with the die's size, the       n/a
                pins, the TopMetal1 stripes as VDD
                and VSS pins, and Metal1 to TopMetal1
                obstructed around them
Netlist         Routed Verilog netlist with the scan    n/a
                chains stitched, without fill, decap
                and antenna cells
Liberty         One cell for the block at each corner,  slow (1.08 V, 125 C),
                with setup and hold arcs on every       typical (1.20 V, 25 C),
                input and a clock-to-output arc on      fast (1.32 V, -40 C), each
                every output                            in a session of its own
                                                        with that corner's
                                                        libraries alone
SPEF            Parasitics of the routed block at the   nominal extraction
                nominal extraction
SDC             Constraints of the func and shift       one file per mode and
                modes, in plain SDC, with the port      corner
                budgets resolved against the clock
                pins and the insertion delay stated
Pin list        Every pin by edge, in order along the   n/a
                edge (west to east on the north and
                south edges, south to north on the
                east and west edges), with layer and
                center (CSV)
Spare table     Every spare cell, tie and diode with    n/a
                its cell, role, group, place and ties
                (TSV), release 1.3 on
==============  ======================================  ==========================

7.1  Liberty timing and variation
---------------------------------

Each Liberty view carries the block's own variation, the 5% of its
sign-off, in its setup and hold arcs, and none in its clock-to-output arcs.
No arc carries clock uncertainty. The chip must derate the block as one of
its own cells, with the 5% derate of its sign-off on cell delays (0.95
early, 1.05 late), which reaches the clock-to-output arcs. It must apply no
derate to the block's timing checks (``-cell_check`` stays at 1.0), because
they already hold the block's variation.

The two kinds of arc are treated apart for the reason below. A
clock-to-output arc is the sum of the block's clock insertion and its data
path, all late for the latest arrival and all early for the earliest, so
the chip's derate of the arc gives it exactly the block's own variation. A
setup or hold arc is the difference of a data path and a clock path inside
the block, late data against an early clock for setup and the reverse for
hold. No factor on the arc can give that back (the setup arc of
``fill_valid`` is negative, so a late factor would even shorten it), so the
views keep the block's derates in these arcs. Nominal check arcs would have
left the chip optimistic by the share of the variation listed below. A chip
that times at another variation than 5% must scale this share itself.

The share is given in ns as the largest difference over the inputs between
the Liberty arc and the layout's nominal figure, from the sign-off build of
run 18 (*Hand-off views of the routed layout of run 15*, Section 5).

=======  ========  ========
Corner   Setup     Hold
=======  ========  ========
slow     0.268     0.208
typ      0.166     0.129
fast     0.110     0.094
=======  ========  ========

``make views-timing`` holds every arc to the layout's own port timing within
0.05 ns. The layout is timed in OpenSTA on the extracted layout of each
corner under the hand-off constraints, with every port delay at 0, no
uncertainty and the drivers' delay taken off, the inputs with the block's
derates and the outputs without them. Each arc is read at the same clock
and data slews and the 10 fF load. The largest differences on the layout of
run 27 are listed below, in ns, as Liberty less layout, from ``make
views-timing`` in the sign-off build of release 1.1.

=======  ================  ================  ========  ========
Corner   Clock-to-out max  Clock-to-out min  Setup     Hold
=======  ================  ================  ========  ========
slow     -0.013            -0.012            +0.015    +0.039
typ      -0.006            -0.006            +0.013    +0.024
fast     +0.005            +0.004            +0.007    +0.016
=======  ================  ================  ========  ========

On release 1.3's layout (run 39, ``make views-timing`` in its ``make
signoff``) the largest differences are the following, all within the
0.05 ns.

=======  ================  ================  ========  ========
Corner   Clock-to-out max  Clock-to-out min  Setup     Hold
=======  ================  ================  ========  ========
slow     -0.037            -0.033            -0.012    +0.040
typ      -0.022            -0.018            -0.009    +0.027
fast     -0.011            -0.011            -0.007    +0.016
=======  ================  ================  ========  ========

7.2  Output timing under the hand-off constraints
-------------------------------------------------

The hand-off constraints time every input as the block's own constraints
do, within 0.039 ns. Every output times with less slack, because the
block's constraints count an output budget from the clock arrival at a
reference register near the mean and take the clock reconvergence credit of
the clock path that the output register shares with that register. A clock
port carries no such credit. The chip will see the same loss at its own
level, where the block's clock path to an output register shares nothing
with the chip's capturing clock. The loss is nearly the whole early to late
spread of the shared clock path. The cfg_clk tree is small and almost all
shared, so the AXI4-Lite outputs lose the most, while on core_clk only the
top of a deep tree is shared.

The loss and the worst setup and hold slack of each output group under the
hand-off constraints are listed below, in ns, from ``make views-timing`` on
the layout of run 27. The loss is the block's own slack less the hand-off
slack, over the ports of the group and over setup and hold. Every slack is
positive, so the budgets of Section 6 still hold at every corner when the
block is timed from its clock pins.

=======  ==============  =====  ===========  ===========  ===========
Corner   Outputs         Ports  Loss         Worst setup  Worst hold
=======  ==============  =====  ===========  ===========  ===========
slow     ``fill_ready``  1      0.065-0.067  0.675        0.615
slow     ``cur_ready``   1      0.080-0.082  1.379        1.422
slow     ``res_*``       65     0.080-0.081  2.229        0.264
slow     ``axi_*``       41     0.208-0.234  3.768        0.170
typ      ``fill_ready``  1      0.014-0.015  1.148        0.378
typ      ``cur_ready``   1      0.015        2.276        0.803
typ      ``res_*``       65     0.014-0.015  2.676        0.112
typ      ``axi_*``       41     0.133-0.152  4.763        0.074
fast     ``fill_ready``  1      0.026-0.027  1.421        0.230
fast     ``cur_ready``   1      0.026-0.027  2.742        0.482
fast     ``res_*``       65     0.026-0.027  2.901        0.037
fast     ``axi_*``       41     0.093-0.107  5.321        0.019
=======  ==============  =====  ===========  ===========  ===========

The LEF of run 18, and again that of run 27 in the sign-off build of
release 1.1, was read by the router in a chip-level trial (``make
lef-route-check``), with the kit's LEFs and no other view of the block. The
block was fixed in a die 201.60 um larger on every side, and each of the 334
signal pins was routed from a port on the die edge straight across from it.
Every pin had access, the global route had no overflow, and the detailed
route closed with no violation on Metal3 to Metal5. No route shape lay inside
an obstruction of the block or on TopMetal1 or TopMetal2. The chip's grid on
the TopMetal1 stripes was not tried (run record "Abstract of run 18 routed
at chip level", Sections 2 and 4).

8  Scan
=======

The block is fully scanned with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on core_clk and are balanced within 10%.
Chain 15 is on cfg_clk and is shorter. In release 1.3 the spare flops are
links of the chains (2,406 or 2,407 flops on core_clk, 88 on cfg_clk), so
the pattern length of each chain counts them; they shift like any other
flop and capture 0. The modes are func (scan_en = 0,
scan_mode = 0) and shift (scan_en = 1, scan_mode = 1, both clocks at 50 MHz).
scan_en and scan_mode must be held at 0 in functional operation, where every
scan_out is 0. While scan_en is 1 every SRAM is disabled, so the SRAMs are
not tested by scan.

9  Not judged by sign-off
=========================

The block's sign-off does not cover the items below, which the chip must
cover.

- The SRAMs' insides. The twelve SRAMs are the kit's macros, taken as black
  boxes at their pins in LVS, timing and power.
- The kit's extra DRC rules. Sign-off runs the main rules of the kit's deck
  in full and, as at a release of a block this size, leaves the extra rules
  out.
- Density. The block has no metal or active fill, and no density rule was
  run on it. The chip must fill the block's area with its own fill.
- IR drop above the TopMetal1 stripes, and glitch power (Section 4).

10  Frame SAD in software
=========================

Release 1.2. FRAME_SAD (offset 0x20) holds the sum of the SAD fields of
every result of the last completed frame, and STATUS.SAD_READY (bit 5) tells
software that a sum has been loaded since FRAME_SAD was last read. The exact
behaviour is given in the Quantock-ME Interface, Sections 9.3, 9.4 and 11.

Software first reads ID. REVISION (bits 15:8) reads 1 where FRAME_SAD
exists. It reads 0 in releases 1.0 and 1.1, where offset 0x20 answers SLVERR
and reads 0, and the frame's SAD must be summed from the result words.

With the next FRAME_START written while a frame runs, the core begins the
next frame one cycle after BUSY falls, so BUSY = 0 and the frame's final
MB_DONE show for one core_clk cycle at most, which a read can miss. Software
uses SAD_READY instead, as below.

1. Poll STATUS until SAD_READY is 1, or wait until the encoder has taken the
   frame's W x H results and then read STATUS.
2. Read FRAME_SAD once. The read clears SAD_READY.
3. Compute the frame's mean SAD per macroblock as FRAME_SAD / (W x H), with
   the W and H that the frame took at its start. A FRAME_SIZE written during
   a frame applies to the next frame only. FRAME_SAD is unsigned and can
   exceed 2^31 (at most 4,244,832,000), so it is held in an unsigned 32-bit
   or wider variable.

FRAME_SAD keeps the sum through the whole next frame, until that frame's
last result is transferred, so software has a frame time to read it (about
30.8 ms at 8,160 macroblocks and 585 cycles each). A sum that is not read in
that time is replaced, SAD_READY stays 1, and nothing reports the loss.
Software must therefore read FRAME_SAD only after seeing SAD_READY at 1. A
read that meets the load of a new sum returns the sum before it and leaves
SAD_READY at 1, so the new sum is read next time and no sum is returned
twice. A FRAME_SAD read without SAD_READY at 1 can return a sum already
read.

The resets act on the frame SAD as listed below.

=============  ================================================================
Reset          Frame SAD and what software does
=============  ================================================================
Core reset     The running sum, FRAME_SAD and SAD_READY are cleared, so the
(core_rst_n)   frame in progress and a sum not yet read are lost. FRAME_SAD
               reads 0 until the first frame after the reset completes,
               and software waits for SAD_READY as in normal operation.
Register       The running sum, FRAME_SAD and SAD_READY are kept. A FRAME_SAD
reset          read whose response the reset dropped has still cleared
(cfg_rst_n)    SAD_READY. Software that loses a response this way reads
               FRAME_SAD again, which still holds the same sum unless
               SAD_READY has been set since.
=============  ================================================================

A frame start that is ignored (START_IGNORED) changes neither FRAME_SAD nor
SAD_READY.

11  Spare cells and metal-only ECOs
===================================

Release 1.3. The block carries spare cells so that a logic fix after
tape-out needs new metal masks only (Quantock-ME Specification, Section
11.4). A group of spares stands at each point of a 140 um grid over the
standard-cell area, 229 groups in all, outside the SRAM keep-outs, the
integral lane regions along the south edge and the channel mouths. Each
group holds two scan flops (sg13g2_sdfrbpq_1), two NAND2, two NOR2, two
inverters, an AND-OR-invert (a21oi), a 2:1 mux, an XOR2, a buf_4 and an
antenna diode. Six more cfg_clk scan flops stand beside the register
interface. The spare cells take 52,734 um2, 1.46% of the standard-cell
area, and their ties 23,355 um2. ``runs/layout_spares.png`` marks every
group.

The hand-off view ``views/spare_cells.tsv`` (``make spare-table``, also
built by ``make views``) lists every spare, tie and diode with its cell,
role, group, lower-left corner in um and the ties on its inputs. ``make
spare-check`` confirms on the routed layout that every spare is fixed, that
each tied input is on a spare tie that feeds spares alone, and that every
spare that placement or the tree stage had fixed still has its cell, place
and orientation.

- Spare gates. Each input is tied low by a tie cell of its own
  (sg13g2_tielo), so a gate draws only leakage and its output drives
  nothing. A metal-only ECO cuts the tie's wire at the input, joins the
  input to the nets of the fix, and joins the output to the load. The tie
  cell stays where it is, unconnected.
- Spare flops. Each is an ordinary scan flop on its chain, clocked from
  core_clk's tree (cfg_clk's for the six), with scan enable on the chains'
  net, data tied low and reset tied high, so that it shifts in scan and
  holds 0 in function. An ECO that uses one moves the data input, and if
  needed the reset, from its tie to the fix's nets and keeps the clock and
  the scan connections, so the chains, their lengths and the scan shift
  test stay as they are.
- Diodes. The free antenna diode of each group mends an antenna fault
  that the ECO's new wires may cause.

A fix that uses spares is a change of the routed database: the changed
nets' wires are removed and routed again incrementally, the layout is
extracted and timed again at every corner, and the scan shift check, the
routed equivalence check (which cuts unused spare flops from the routed
netlist before the proof), the sign-off command and the views are run
again on it.
