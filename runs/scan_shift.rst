..
   ---------------------------------------------------------------------------
   scan_shift.rst  Scan shift and four-state reset runs
   ---------------------------------------------------------------------------

=====================================
Scan shift and four-state reset runs
=====================================

1. Scan shift
=============

The stitched netlist was written from the placed database by the router
(``tests/scan/write_netlist.tcl``), before the clock tree. A trace of the
netlist (``tests/scan/trace_chains.py``) followed each chain from its
``scan_in`` pin through buffers and inverters to its ``scan_out`` pin. It
found 16 chains holding all 23,758 scan flops, none inverting, each ending on
its own ``scan_out``, which is driven by the chain's last flop and nothing
else. Its lengths and end flops equal those of the layout's chain report.

The simulator then ran ``tests/scan/scan_shift_tb.sv`` on that netlist in four
states, with the kit's cell and SRAM models and their specify blocks off.
Both clocks ran at the 20 ns shift period, ``scan_mode`` and ``scan_en`` were
held at 1 and both resets released, and every functional input toggled at
random. Each chain got a one followed by 63 zeros, then random bits. The
testbench compared 2,048 bits at every ``scan_out``, each against the bit
driven exactly one chain length earlier, so every flop shifted both a known
load and a random one. The chain ending on the core reset synchronizer
(chain 8) passes random data through its second stage. Any zero there would
have reset the core and broken the other chains, had the scan-mode bypass
not held it off.

The run gave the following per chain.

=====  =========  =====  =======================  ========  ==========  =======
Chain  Clock      Flops  Walking one out (cycle)  Compared  Mismatches  Unknown
=====  =========  =====  =======================  ========  ==========  =======
0      core_clk    1578                     1578      2048           0        0
1      core_clk    1579                     1579      2048           0        0
2      core_clk    1578                     1578      2048           0        0
3      core_clk    1579                     1579      2048           0        0
4      core_clk    1578                     1578      2048           0        0
5      core_clk    1579                     1579      2048           0        0
6      core_clk    1578                     1578      2048           0        0
7      core_clk    1579                     1579      2048           0        0
8      core_clk    1578                     1578      2048           0        0
9      core_clk    1579                     1579      2048           0        0
10     core_clk    1578                     1578      2048           0        0
11     core_clk    1579                     1579      2048           0        0
12     core_clk    1578                     1578      2048           0        0
13     core_clk    1579                     1579      2048           0        0
14     core_clk    1579                     1579      2048           0        0
15     cfg_clk       80                       80      2048           0        0
=====  =========  =====  =======================  ========  ==========  =======

The verdict line read::

   SCAN-SHIFT PASS: 16 chains of 80 to 1579 flops, 23758 in all, each bit out after exactly its chain's length (8 s)

2. Failing inputs
=================

The self-test makes two damaged copies of the netlist at run time
(``tests/scan/damage_netlist.py``). It passes only if both the trace and the
simulation fail on each copy. The simulation takes its lengths from the
chain report for this, so that it judges alone. The results are given in
the table below.

===============================================  =========================================  ==================================
Fault                                            Trace                                      Simulation
===============================================  =========================================  ==================================
Chain 7 cut at flop 790 (scan input tied low)    cut after 789 flops, reaches no scan_out   chain 7: 979 mismatches
Scan inputs swapped between chain 7 flop 526     chain 7 ends at scan_out[11]               chain 7: one out after 2105 cycles,
and chain 11 flop 1052                                                                      chain 11 after 1053
===============================================  =========================================  ==================================

The crossed copy shows the simulation reading the new lengths exactly
(525 + 528 and 1051 + 1054 flops)::

   chain  7  length  1579  walking one out after  2105 cycles  compared 2048  mismatches 1289  unknown  525  FAIL
   chain 11  length  1579  walking one out after  1053 cycles  compared 2048  mismatches 1039  unknown    0  FAIL
   SCAN-SHIFT-SELFTEST PASS: the cut and the crossed chains both fail

3. Four-state reset
===================

``tests/reset_x/reset_x_tb.sv`` starts every register and input unknown,
asserts both resets for eight cfg_clk cycles with the clocks running at
6.45 ns and 12.9 ns, and releases them. Checking starts four cfg_clk cycles
into reset, once the synchronizers have passed it on. From then on every
ready and valid output, ``axi_bresp``, ``axi_rresp`` and ``scan_out`` is
sampled at each falling edge of core_clk. It must never be unknown, and
every ready and valid must be 0 while reset is still asserted. After release
the streams offer words at random (data unknown whenever valid is low) and
the sink takes at random for 300 core cycles. Then come 34 AXI4-Lite
accesses, unmapped addresses among them, and 100 idle cycles. No frame is
started. The design's own assertions are held off with ``$assertoff`` until
reset has acted, because they have no disable on reset and fire on the
unknown state of the first cycles (146 failures, all at or before 41.9 ns).

The three views gave the following results.

==========================  =======  =================  ======
View                        Samples  Unknown samples    Result
==========================  =======  =================  ======
RTL (design.json)           677      0                  pass
Synthesized netlist         649      0                  pass
Stitched placed netlist     649      649 (scan_out)     FAIL
==========================  =======  =================  ======

The sample counts differ because the synthesized netlist predates commit
c54ea3e, which changed when the read ready rises.

The stitched netlist fails, and the check stays in. The stitch wires the
last flop of each chain straight to its ``scan_out`` pin, and 15 of the 16
chains end on a datapath flop that has no reset, for example
``u_bound_unit/g_row[4].sums[31]`` on chain 10 and ``axi_rdata[15]`` on
chain 15. Only chain 8, which ends on the core synchronizer's second stage,
is known. The log read::

   77400 scan_out is xxxxxxx0xxxxxxxx while in reset
   scan_out unknown in 649 of 649 samples
   RESET-X FAIL placed: exit 1 after 1 s

The fix belongs to the stitch: each chain should end on a flop that has a
reset, so that ``scan_out`` stays a register output and is 0 after reset in
functional mode.

For the self-test, ``tests/reset_x/remove_reset.py`` made a copy of
``rtl/result_output.sv`` at run time in which ``res_valid`` keeps its value
in reset. The check failed it as it should::

   res_valid unknown in 12 of 677 samples
   RESET-X-SELFTEST PASS: the check fails the RTL without the reset of res_valid

4. Commands and run times
=========================

Every target ran with two threads, from a clean check folder. The wall times
include the simulator's build of the design.

========================  =========  =======================
Command                   Wall time  Result
========================  =========  =======================
make scan-shift               8.5 s  pass
make scan-shift-selftest     25.4 s  pass
make reset-x                  2.5 s  FAIL (stitched netlist)
make reset-x-selftest         1.0 s  pass
========================  =========  =======================

5. Not checked
==============

The simulation has no delays, so shift timing and hold are left to static
timing in shift mode. The simulator was not seen to lose a bit across the clock gates
with zero-delay models, and a lost bit would show as a wrong length, not as a
pass. Capture (``scan_en`` low in scan mode) and the clock tree's netlist
were not run here; section 6 repeats the checks on the routed netlist.

6. Routed netlist
=================

The checks now read the routed database (``CHECKS_LAYOUT_DB``, by default
``droute.odb``), whose chains hold the clock trees and the repair and hold
buffers. On the routed layout of commit c7bfb34 (run 11 of
runs/flow-7.rst), from a clean check folder on the default threads:

- ``make scan-shift``: every one of the 16 chains (15 of 2,377 or 2,378 flops
  on core_clk and 80 on cfg_clk, 35,748 in all) traced and shifted each
  bit out after exactly its length, in 19 s of simulation.
- ``make scan-shift-selftest``: the cut chain and the crossed chains both
  failed, the trace and the simulation alike.
- ``make reset-x``: the RTL, the synthesized netlist and the routed netlist
  each gave 677 samples of every control output with none unknown.
- ``make reset-x-selftest``: the RTL without the reset of ``res_valid`` failed
  with 12 unknown samples.
