..
   ---------------------------------------------------------------------------
   routed-equivalence-1.rst  Routed netlist equivalence and GDS stream
   ---------------------------------------------------------------------------

====================================================
Equivalence of the routed netlist and the GDS stream
====================================================

1. Run
======

The routed layout of 08:56 (synthesis of 08:51, RTL as of commit 9daec99)
was copied to the scratch folder and taken through the new stages with
four threads: ``make BUILD_DIR=build/eqfinal/run -o build/eqfinal/run/final.v
equivalence-routed`` for the equivalence check and ``make
LAYOUT_DIR=build/eqfinal/run -o build/eqfinal/run/final.def
build/eqfinal/run/final.gds`` for the stream.

The netlist is written from the routed database in 1.6 s. Of its 395,674
instances, 233,989 fill and antenna cells are left out, so 161,685 remain,
tie cells and the twelve SRAMs among them. The check holds scan_en and
scan_mode at 0. Every scan_out is then the AND of its chain's last flop
with a constant 0, like the RTL's tie, so no port was removed and the gates
at the chains' ends are part of the claim. The reset synchronizers' bypass
(scan_mode at 1) is left to the check of the synthesized netlist, where
scan_mode is free.

2. Equivalence check
====================

The check of the routed netlist against the RTL gave no answer. The same
job, and the jobs used to narrow down the cause, are listed below with
their wall times.

======================================================  ==========  =======
Candidate (scan_en = scan_mode = 0)                     Verdict     Time
======================================================  ==========  =======
synthesized netlist                                     pass (0)      35 s
synthesized netlist, flattened by the router            pass (0)      36 s
same, every flop its scan twin, SCD at 0                pass (0)      34 s
same, SCD chained from flop to flop                     pass (0)      28 s
floorplan netlist                                       refused        1 s
placed netlist                                          none yet     200 s
placed netlist, every SCE tied straight to scan_en      none yet     200 s
placed netlist, resets named for 4 cycles               none yet     300 s
placed netlist, tie cells written as constants          no answer    175 s
placement redone, after stitching and tie repair        pass (0)      17 s
same, after repair_design                               pass (0)      17 s
same, after repair_timing -setup                        none yet     120 s
same, with the netlist after repair_design as a hint    none yet     170 s
routed netlist (``equivalence-routed``)                 no answer    337 s
routed netlist, synthesized netlist added as a hint     no answer    507 s
======================================================  ==========  =======

"None yet" marks a run stopped by its time limit. The floorplan netlist is
refused because the scan inputs stay open until the chains are stitched.
The routed run ended with no proof, because no relation between the
registers of the two designs was found (excerpt in
tools/logs/equivalence_routed_f9b91b9.txt). Its report leaves 19,955 compare
points undecided along the synthesis stages. Scan flops, chains and the
scan_en constant are followed easily, so the cause lies in what the
placement stage adds. Its netlist holds 22,667 more cells than the
synthesized one: 14,402 single buffers and 8,594 inverters more, 2,470
more tie cells, and many gates resized. The register names are unchanged.

The placement stage was then redone in scratch on the same floorplan, with
a netlist written after each step. Stitching, tie repair and repair_design
leave a netlist that passes in 17 s. The step that the search cannot
follow is the setup repair, which here inserted 11,037 buffers, resized
44,352 instances (21,890 up and 22,462 down) and swapped the pins of 575.

A first run on the layout of 08:48, which came from an earlier synthesis,
ended NOT-EQUIVALENT on cur_ready after 14 min. The RTL behind cur_ready
had changed at 08:45 (commit 46d50d2), and the RTL that layout came from
is not recorded, so the difference was not pursued.

3. Self-test
============

The self-test runs the same job on a copy of the routed netlist in which
the first NAND2 (_4032_) is made a NOR2, and passes only on exit 1. It was
run once by hand with the reference of the run above, because the RTL had
changed again by then and a fresh reference would no longer match the
layout. It failed the copy as it should, in 272 s, with exit 1: the read
enable of window_bank_0 differs, and the changed gate is the first suspect
named. The check therefore does see a single wrong gate in the routed
netlist, even where it cannot prove the whole netlist equal.

4. GDS
======

The stream took 59 s and 0.9 GB. Its checks read the written file back and
compare it with the DEF, read as text.

===========  ==========  ===============
Cut layer    GDS cuts    vias in the DEF
===========  ==========  ===============
Via1            703,898          626,250
Via2            627,173          549,525
Via3            212,947          135,299
Via4            588,322          106,426
TopVia1          44,292           22,146
===========  ==========  ===============

The single top cell is motion_estimator, and it places 395,674 instances
of 64 cells, exactly the DEF's count for each, the ten large and two small
SRAMs among them. All 336 ports carry a label on datatype 25 over pin
shapes on datatype 2 (Metal3, Metal4 and TopMetal1), the datatypes that
the kit's design rule deck reads.

5. Open
=======

- The routed netlist is not proven equal to the RTL, so ``equivalence-routed``
  fails in CI. The netlist from just before the setup repair, given as a
  hint, did not bring an answer within 170 s. Longer budgets, and a setup
  repair limited to sizing and buffering (no pin swaps), are untried.
- The kit's design rule and LVS decks were not run on the GDS.
- Labels were counted, not checked to lie inside their pin shapes.
