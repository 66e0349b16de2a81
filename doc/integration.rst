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
Quantock-ME Specification.

The block has 10 SAD lanes. The outline and the figures that only the layout
gives are listed below, from the routed layout of commit 1923282 (run 15).
That layout is routed with no router, antenna, slew or load violation and
meets the flow's own timing (Section 2).

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
Die size                                   2,959.68 x 2,275.56 um
Instances, placed                          150,114, the 12 SRAMs included
Instances, routed, without fill            167,431, the 12 SRAMs included
Clock insertion delay, routed, slow        core_clk 2.361 ns mean,
                                           cfg_clk 2.508 ns mean
Clock insertion delay, routed, typical     core_clk 1.468 ns mean,
                                           cfg_clk 1.547 ns mean
Clock insertion delay, routed, fast        core_clk 0.956 ns mean,
                                           cfg_clk 1.032 ns mean
Scan chain lengths                         Chains 0 to 14 2,378 flops,
                                           chain 15 81 flops
TopMetal1 stripe width and pitch           2.20 um at 75.60 um
=========================================  =====================================

The static IR drop of the routed layout of run 15, in its sign-off run at
the workload's power, is 0.10% on VDD and 0.16% on VSS. That run
takes every TopMetal1 stripe as an ideal supply, so the drop in the chip's
own grid down to the stripes comes on top of these figures.

2  Hand-off views
=================

``make views`` builds every view from the routed database of the block into
``build/motion_estimator/views/``. The views are listed below.

===========  =================================================================
View         Contents
===========  =================================================================
GDS          Full layout, with the SRAM layouts merged in
LEF          Abstract with outline, pins, the TopMetal1 supply stripes as
             VDD and VSS pins, and every layer up to TopMetal1 obstructed
Netlist      Routed Verilog netlist with the scan chains stitched, without
             fill, decap and antenna cells
Liberty      One cell for the block at each corner, slow (1.08 V, 125 C),
             typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each written
             in a session of its own on that corner's scaled extraction,
             without the block's own port drivers and loads
SPEF         Parasitics of the routed block at the nominal extraction
SDC          Constraints of the func and shift modes, as used at sign-off
Pin order    Every pin with its direction, edge, layer and center (CSV)
===========  =================================================================

The block is signed off at 155 MHz with setup at the slow corner and hold at
both corners, with 5% OCV. The flow times the routed layout as sign-off
does, with the extracted capacitance scaled by 1.12 at the slow corner and
by 0.88 at the fast corner. On the routed layout of commit 1923282 (run 15)
it gives a worst setup slack of +0.029 ns at the slow corner, on a request
path of the bound unit, and a worst hold slack of +0.055 ns at the fast
corner. The typical corner has +0.798 ns of setup slack and +0.121 ns of
hold slack. Sign-off reads +0.093 ns of setup and +0.068 ns of hold on the
same layout. The sign-off result of this layout is given in the table of
targets and results of the Quantock-ME README.

3  Pins and port timing
=======================

The pins sit on the edges below, in the order of the pin order file. The
layers, spans and pitches are those of the routed layout of commit 6466f9e
(run 14). A span runs between the outermost pin centers and is measured from
the die's lower left corner.

=====  ================================================  ====  =========  ===================  ============
Edge   Ports                                             Pins  Layer      Span                 Pitch
=====  ================================================  ====  =========  ===================  ============
North  ``fill_valid``, ``fill_ready``,                   66    Metal4     x 1,184.2 to         8.64 or
       ``fill_data[63:0]``                                                1,775.5 um           9.12 um
West   ``cur_valid``, ``cur_ready``, ``cur_data[63:0]``  66    Metal3     y 651.4 to           5.88 or
                                                                          1,045.4 um           6.30 um
East   ``res_valid``, ``res_ready``, ``res_data[63:0]``  66    Metal3     y 938.7 to           5.88 or
                                                                          1,332.7 um           6.30 um
South  ``axi_*``, ``core_clk``, ``cfg_clk``,             136   Metal4     x 1,033.0 to         6.24 or
       ``core_rst_n``, ``cfg_rst_n``, ``scan_en``,                        1,926.7 um           6.72 um
       ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
=====  ================================================  ====  =========  ===================  ============

Every port is registered inside the block, with no path from an input to an
output. The block assumes the outside delays of the Quantock-ME Interface,
Section 2, and the chip must meet them. The window fill gets 4.2 ns outside
the block in each direction, because the frame-store controller sits across
the die. The block's constraints drive each input from an sg13g2_buf_4 and
load each output with 10 fF. A longer wire or heavier load at the chip level
must be buffered by the chip.

4  Clocks
=========

core_clk (155 MHz) and cfg_clk (77.5 MHz) must come from one source, with
every rising edge of cfg_clk aligned with every second rising edge of
core_clk. The crossings between the two domains are direct paths, timed
inside the block in one core_clk cycle (6.45 ns), with no synchronizer.
Any skew between the two clock pins therefore comes out of the margin of
these paths.

Inside the block the cfg_clk tree is delayed at its root to the mean
insertion delay of the core_clk tree, so the chip should deliver both clocks
to the pins with the same arrival. On the routed layout of commit 1923282
(run 15) the two means are 0.15 ns apart at the slow corner (Section 1), and
``make clock-check`` holds them within 0.30 ns.
The chip's clock tree should treat each clock pin as a sink with the block's
insertion delay (Section 1). The outside delays of Section 3 are counted
from the clock edge at the block's clock pins. Both clocks run at 20 ns in
shift mode.

5  Resets
=========

core_rst_n and cfg_rst_n are active low and independent. Each is synchronized
inside the block, assertion and release both, so either may be driven without
regard to the clocks. Both clocks must run while a reset is low, and a reset
must stay low for at least four cycles of its own clock. In shift mode the
synchronizers pass the reset inputs through.

After a core reset the window fill and current ports stay not ready until
the core takes a frame start, and the frame-store controller and the encoder
must restart their streams at a frame boundary. A start written before or
during the core reset waits and is taken once the core has left it. After a
register reset, software must write the configuration again, CENTER
included, because the next row waits for its center. Every row takes exactly
one CENTER write (Quantock-ME Interface, Section 8.4).

6  Power
========

The supply pins are the block's TopMetal1 stripes, VDD and VSS, which run
over the whole core. The SRAM array supply is joined to VDD inside the block.
Signals are routed on Metal1 to Metal5 only. TopMetal2 belongs to the chip.
The chip's grid on TopMetal2 must cross the block's TopMetal1 stripes and tie
to them by vias along their whole length.

The block meets a static IR drop of 3% on each rail, measured from its own
TopMetal1 pins. This is the block's share of the supply budget. The drop of
the chip's grid down to those pins adds to it, so the chip's grid must keep
its own share within the chip's total budget at the block's full current.

7  Scan
=======

The block is fully scanned with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on core_clk and are balanced within 10%.
Chain 15 is on cfg_clk and is shorter. The modes are func (scan_en = 0,
scan_mode = 0) and shift (scan_en = 1, scan_mode = 1, both clocks at 50 MHz).
scan_en and scan_mode must be held at 0 in functional operation, where every
scan_out is 0. While scan_en is 1 every SRAM is disabled, so the SRAMs are
not tested by scan.

8  Keep-outs
============

The block expects the following of the chip:

- No cell and no chip wire inside the outline on Metal1 to Metal5 or
  TopMetal1. The LEF obstructs those layers except at the pins.
- TopMetal2 over the block is free for the chip's grid and wiring.
- A free channel outside each edge that carries pins, wide enough for the
  wires to those pins. The fill, current and result ports carry 66 pins
  each.
