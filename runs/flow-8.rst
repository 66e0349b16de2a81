..
   ---------------------------------------------------------------------------
   flow-8.rst  Sign-off timing of run 11, SRAM read registers and port buffers
   ---------------------------------------------------------------------------

==================================================================
Sign-off timing of run 11, SRAM read registers and port buffers
==================================================================

1. Sign-off of run 11
=====================

The whole sign-off (``signoff run`` with four jobs, the kit's main design
rules in full and its extra rules left out) was run on the routed layout of
run 11 (commit c7bfb34, runs/flow-7.rst), and stopped after 52 minutes,
while the design rules were running, to make room for the run on the next
layout. Of the checks that had reported by then, two failed:

- slack: setup at the slow corner -0.0779 ns on two endpoints (TNS -0.100
  ns), both read registers of ``current_bank_1``. Every other mode, corner
  and kind of check passed. The flow had read +0.003 ns.
- electrical: the slew, capacitance and fanout items all passed at every
  corner, in both modes. The port item failed: 66 ports meet logic with no
  buffer between, ``axi_araddr[2]`` to ``axi_araddr[6]`` first among them.

The failing path runs from the SRAM's data output through two inverters to
a register whose data pin sits at the end of 0.31 pF of wire: the slew
there is 0.467 ns, and it raises the register's setup time to 0.461 ns::

   u_current_loader/current_bank_1/macro/A_DOUT[29]            5.528   7.797
   u_current_loader/current_bank_1/rebuffer14224/Y (inv_4)     0.064   7.861
   u_current_loader/current_bank_1/rebuffer14225/Y (inv_8)     0.100   7.961
   u_current_loader/current_bank_1/rdata[29]$_DFF_P_/D         0.225   8.186
   slack (VIOLATED)                                                   -0.0779

The placer had pulled the read registers toward the logic that they feed,
far from their SRAM.

2. Changes (runs 12 to 14)
==========================

=======  ==========  ============================================================
Run      Commit      Change
=======  ==========  ============================================================
12       c7bfb34 -   repair on every stage without pin swaps or rebuilt logic
                     (``-skip_pin_swap``)
13       c7bfb34 -   repair on every stage without rebuilt logic alone
                     (``-skip_remap``)
14       6466f9e     each SRAM read register placed in front of its pin and
                     held there through the chains' stitch and the timed
                     global placement; a buffer on every port, kept through
                     every repair
14b      6466f9e -   as 14, with the repair of run 12
=======  ==========  ============================================================

A commit marked "-" is the commit before the change: the run used a working
copy with it. Runs 12 and 13 tested whether the routed netlist can be
proved equal to the RTL (runs/routed-equivalence-1.rst) when the repair
leaves the logic as synthesis wrote it.

- Run 12 routed at -0.080 ns (TNS -0.399 ns), all on the bound unit's
  request paths, and its routed netlist was proved equal to the RTL in
  43 s from writing the job (``make equivalence-routed``, exit 0).
- Run 13 routed at -0.287 ns (TNS -4.808 ns); its equivalence check was
  stopped before it ended.
- Run 14 put 768 read registers at their SRAM pins. Placement met with
  +0.299 ns (+0.035 in run 11), the tree with +0.190 ns and the global
  routes, after their repair round, with +0.283 ns. The routed layout met
  setup with +0.074 ns at the slow corner on the scaled extraction, hold
  with +0.065 ns at the fast corner, with no router, antenna, slew or load
  violation, and 5% less wire (12.43 against 13.09 m).
- Run 14b routed at -0.212 ns (TNS -3.369 ns). Without pin swaps and rebuilt
  logic the repair cannot close the request paths, so run 14's repair stays
  and the routed netlist keeps no proof of its own (signoff/pending).

======================  ==========  ==========  ==========  ==========
Point (slow setup, ns)  Run 11      Run 12      Run 14      Run 14b
======================  ==========  ==========  ==========  ==========
Placement               +0.035      -0.065      +0.299      -0.006
Clock tree              +0.102      +0.003      +0.190      +0.000
Global route, repaired  -0.226      -0.109      +0.283      -0.283
Routed                  +0.003      -0.080      +0.074      -0.212
Hold at fast, routed    +0.050      +0.056      +0.065      +0.060
Routed instances        166,056     167,972     171,477     n/k
======================  ==========  ==========  ==========  ==========

Instances are counted without fill. Run 14 holds 54,557 buffers and
inverters, 2,822 hold delay cells and 6,568 clock buffers besides its 35,748
scan flops; "n/k" marks a figure that was not kept.
