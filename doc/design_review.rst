..
   ----------------------------------------------------------------------------
   design_review.rst  Faults found in the plan and their fixes
   ----------------------------------------------------------------------------

=========================
Quantock-ME Design Review
=========================

1  Faults
=========

The faults found in the plan are listed below with their fixes and the runs
that cover them.

=====  ====================================  ========  ====================================  ===========================
Fault  Failing case                          Severity  Fix                                   Covered by
=====  ====================================  ========  ====================================  ===========================
R1     With banks paired by stripe, the      serious   Ring groups are skewed by row over    Bench runs workload and
       strips at sx = -16 and 0 both read              six banks (bank = (ring group + row)  mixed, which fail when
       the pair that holds the center                  mod 6), so every bank is free in at   BOUND_CYCLES exceeds 633
       stripe, so 25 back-to-back central              least 5 of 16 pass cycles. Ten        per macroblock, and the
       passes hold it for 400 cycles. The              integral lanes, one per window        model's access count per
       integral stage stalls and the next              group, follow the free bank pair.     bank.
       macroblock's bounds arrive near
       cycle 954, against 633.

R2     Macroblocks alternating 16 and 40     serious   None to the bound store, whose size   The model's two-stage
       passes average 586 cycles by the                the requirements fix. The sustained   schedule figure beside
       customer's formula, but with the                figure is the mean of max(bound unit  cycles_per_mb of bench run
       bound unit only one macroblock ahead            on k+1, search on k) plus handover,   workload, and bench run
       each step costs max(570, search),               and the model computes it before the  mixed.
       which gives 674.                                RTL. The next macroblock's 13 start
                                                       rows are formed before the boundary,
                                                       so the bound unit takes 512 + 13
                                                       cycles. A miss stands with its
                                                       cause.

R3     The first strip of every macroblock   serious   A strip takes up to ceil(16 /         The unit bench of
       meets the initial best of 65,535, so            SAD_LANES) passes, and the pass       pruning_array and sad_array
       all 16 candidates survive. At 6                 queue holds that many plus one. A     at 6, 7, 8, 12 and 16
       lanes that needs three passes, but              strip whose worst case does not fit   lanes, and PASSES in every
       the plan queued two, so the engine              is read again.                        frame run.
       hangs or drops candidates 13 to 16.

R4     With a 3-column periodic pattern,     moderate  Center-out order is defined by the    Bench runs ties and tight,
       SAD is 0 at dx = -1 and at dx = 2.              strip rank table and the position     with PASSES checked
       Strip order finds (2, 0) first and              within the strip, and the model       against the model.
       then drops every candidate whose                breaks ties in exactly that order.
       bound is not below 0, while a spiral
       order per candidate returns (-1, 0).

R5     cfg_rst_n falls 0.1 ns before the     serious   Assertion and release both pass       Bench run cfg_reset, with
       core edge that samples the enable.              through each domain's reset           the center and enable
       The enable clears asynchronously                synchronizer. The core keeps copies   changing in mid-traffic.
       inside the setup window, and core               of the configuration taken at frame   The sign-off timing run,
       registers capture a mix of old and              start (the center at row start) and   which times the crossings.
       default configuration bits.                     ignores the registers while their
                                                       domain is in reset.

R6     A core reset arrives after beat 17    serious   After a core reset the fill and       Bench run core_reset, with
       of a macroblock and word 60 of a                current ports stay not ready until a  an access in the first
       stripe. The sources, outside the                frame start, and the sources restart  cycle after the reset ends.
       reset, resume at beat 18 and word               at a frame boundary.
       61, which the block takes as beat 0
       and word 0.

R7     An insertion delay of 2.3 to 2.7 ns   moderate  None. Port budgets count from the     Setup and output slack on
       was counted against the 2.05 ns left            mean clock arrival at the registers,  fill_* in the sign-off
       for fill_ready after uncertainty.               so insertion cancels. The fill        timing run.
                                                       registers must stay near the mean
                                                       arrival, as the port skew limit
                                                       requires anyway.

R8     A write slot in every fourth cycle    moderate  Bound-bank writes use cycles without  SEARCH_CYCLES in every
       on the bound banks stretches 128                a pruning read, from a two-word       frame run, held to the
       strip dispatches to 171 cycles, and             queue, and the pruning array reads    stage budget with 16 write
       current-bank writes add up to 16                at most three words in four cycles.   stalls per macroblock.
       stalls, so a 586-cycle macroblock               Current rows are written between      cycles_per_mb of bench run
       becomes 602 to 618.                             passes from a two-row buffer. The     workload against the
                                                       budget counts up to 16 stall cycles.  model's figure.

R9     About 320 cfg_clk registers cannot    moderate  The 10% balance target covers the 15  The scan check and the scan
       be balanced with fifteen core_clk               core_clk chains. The cfg_clk chain    shift simulation.
       chains of at least 900 each.                    is shorter, because a chain never
                                                       changes clock.

R10    11,856 box-sum registers at 63.5 um2  serious   Regions are sized from each unit's    Per-unit areas of each
       take 0.75 mm2, so the bound unit                area at synthesis. The bound unit,    synthesis. Each placement,
       needs about 1.47 mm2 of floor at                with about 64 bits a cycle in and     with its utilization per
       62%, against 0.46 mm2 planned. The              out, takes the south band. The        region.
       14,000 registers fixed by the                   outline follows the measured area.
       architecture take 0.89 mm2 alone.

R11    The estimate of 92,000 cells          moderate  No accepted lane count places near    The routed layout of
       includes 12,000 buffers that exist              95,000 cells, because the bound unit  commit 6466f9e, with its
       only after placement, so matching               is about three times its estimate.    cell count. Bench run
       95,000 at synthesis would set 16                SAD_LANES is 10, the smallest count   workload at 8, 10, 12 and
       lanes and place about 103,000 cells.            that keeps the workload clearly       16 lanes.
                                                       under 600 cycles per macroblock.

R12    A frame start written while the       serious   A start is held pending in the        Bench run core_reset, with
       core is in reset, or while the                  register interface until the core     starts written in reset, in
       last results of a frame drain, is               is out of reset and idle, and then    the first cycle after it,
       lost, although the write was                    taken once. STATUS shows              while results drain and
       answered OKAY. Both input ports                 START_PENDING.                        twice while pending.
       then wait for a start that never
       comes.

R13    After a register reset in mid-        serious   Each row takes exactly one CENTER     Bench run cfg_reset, with
       frame the next row takes the                    write. The row's first search waits   the rows after the reset
       reset center (0, 0), so every                   for it, and a register reset clears   waiting for CENTER, and
       vector is off while its SAD is                  the pending write. STATUS shows       bench run centers, with a
       right. A late center write has the              CENTER_PENDING.                       late write.
       same effect, and nothing reports
       it.
=====  ====================================  ========  ====================================  ===========================

2  Review of the request loop change
====================================

The bound unit's request loop was the worst path of every layout: the
request registers, the window store's same-cycle grant across the die, the
bank scores, two picks in series and the lookup of the picked lane's row.
The change proposed for it forms the grant inside the bound unit from a copy
of the search's bank set given a cycle ahead, prepares each bank's candidate
beside the ranking, and finds the second pick beside the first. The same
proposal removes the current port's skid buffer, which no run ever filled.
The proposal was reviewed against the requirements and the specification
alone, before the RTL was changed. The findings are listed below with the
resolution in the RTL and the check that covers each.

=====  ====================================  ====================================  ===========================
Fault  Case                                  Resolution                            Covered by
=====  ====================================  ====================================  ===========================
R14    A search row held for a current-ring  The bank set is loaded from the same  Assertion
       write, a pass start or a pause: a     advance that loads the search row's   a_search_banks_ahead in
       bank set taken from the next row      valid, group and row, and is 0 when   sad_array, every bench run
       would free a bank that the held       the row is held, between passes and
       read still uses.                      in a frame_clear cycle.
R15    A grant check formed from the same    The window store keeps its own        Assertion
       bank set on both sides cannot see a   decode of the registered search row,  p_grant_matches_store in
       wrong set.                            so the local grant is compared with   bound_unit, every bench run
                                             an independent one in every cycle.
R16    frame_clear or a core reset with      The copy is cleared by the core       Bench runs core_reset (core
       requests and returning words in       reset and takes frame_clear through   resets at random points of
       flight: one side could keep a stale   its next value. The return record is  a frame), cfg_reset and
       bank set or return.                   loaded from the local grant and       every run of several
                                             cleared by frame_clear with the       frames; assertion
                                             window store's return pipeline.       p_data_returns. No directed
                                                                                   sweep of the clear over the
                                                                                   four cycles after a grant
                                                                                   was run.
R17    A lane's last row and the next        A lane's bank is reloaded from its    Assertion
       macroblock: its bank steps by one     group at the stage start, and lane    p_banks_follow_rows
       from row 46 but row 0 of the next     and request banks must equal (g + r)
       window lies elsewhere. The bank now   mod 6 whenever they are used.
       decides the grant.
R18    Candidates prepared per bank could    Eligibility is taken from registers   Bench run workload: 585 and
       return a lane granted in the same     only (the registered ready flag and   546 cycles per macroblock
       cycle.                                the lanes in the request registers),  as before; every run gives
                                             so the prepared candidates are        the same PASSES, SEARCH and
                                             exact and the picks are unchanged.    BOUND figures as before
R19    Second pick found beside the first.   Holds: the second set bit is the      Assertion p_second_pick
                                             first set bit once the first is
                                             cleared.
R20    Two equal registers could be merged   One copy of the bank set exists, in   Synthesis keeps every
       into one far from the grant logic.    the bound unit; the window store      register
                                             keeps its own decode.
R21    Reset values and scan shift of the    The copy has a reset to 0, and the    Four-state reset check;
       new registers.                        one-hot request banks are gated by    scan chains of the new
                                             the request valid bits.               layout
R22    Words offered on the current port     A beat in the port register is the    Assertion
       while cur_ready is low, and the       registered transfer (valid and        p_row_buffer_takes; bench
       first cycle it rises, once the skid   ready), and a finished row never      run current_ahead
       buffer is gone.                       meets a full row buffer that does
                                             not write (Specification, Section
                                             5.4).
=====  ====================================  ====================================  ===========================

3  Review of the release 1.2 change
===================================

The frame SAD register of release 1.2 and the functional ECO that puts it
into the routed layout of release 1.1 (Quantock-ME Specification, Section 10)
were reviewed against the RTL, the flow, the sign-off configuration and the
run records of release 1.1 before the change was made. The faults found are
listed below with their fixes and the checks that cover them.

=====  ====================================  ========  ====================================  ===========================
Fault  Failing case                          Severity  Fix                                   Covered by
=====  ====================================  ========  ====================================  ===========================
E1     res_ready is low and two results      serious   The sum adds res_data[15:0] at the    Patched bench run
       wait, result k in the output                    edge where the word is transferred    backpressure, which holds
       register and k + 1 in the spare.                (res_valid and res_ready), beside     two results early in the
       engine_control's best SAD is                    the result port's output register.    frame and, at its end, lets
       already that of k + 1 and its                                                         the last two wait together
       transfer pulse comes a cycle late,                                                    and leave one at a time,
       so a sum taken there adds SAD(k+1)                                                    with FRAME_SAD and
       twice and never SAD(k).                                                               SAD_READY read between. The
                                                                                             damaged patches with the
                                                                                             sum from engine_control's
                                                                                             result word and with the
                                                                                             last load taken while the
                                                                                             spare register holds a
                                                                                             result fail it.

E2     Streaming software keeps the next     serious   FRAME_SAD holds the last completed    Patched bench run outer,
       frame start pending. A frame of                 frame's sum, loaded at its last       with three frames back to
       8,160 macroblocks at 585 cycles                 result transfer and kept through the  back, each next FRAME_START
       takes 30.8 ms of the 33.3 ms frame              next frame. SAD_READY is set at the   written while the last
       period, so the start is taken one               load and cleared by a read of         result is held, and
       cycle after BUSY falls, and a sum               FRAME_SAD. The frame start clears     FRAME_SAD read at the start
       cleared at the frame start is never             the running sum alone.                of the following frame and
       readable with the frame complete.                                                     after its first result. Run
                                                                                             core_reset does the same
                                                                                             with two queued starts. The
                                                                                             damaged patches with
                                                                                             FRAME_SAD cleared by the
                                                                                             frame start or taken as the
                                                                                             running sum fail both.

E3     The routed database is filled after   serious   Only the fill under the sites of the  The frozen check of the ECO
       routing, with more than a hundred               new cells is removed. That fill is    sign-off, which counts the
       times as many fill cells as the                 listed among the frozen table's       start cells removed and
       change adds. Removing and                       exceptions with its reason, and       moved and the cells added,
       refilling it all reports thousands              added cells are counted without       and counts no fill cell.
       of start cells removed and counts               fill.                                 The fill removed and the
       every new fill cell as added.                                                         new fill are counted by the
                                                                                             ECO's own record,
                                                                                             scripts/eco_record.py.

E4     The clock leaves are built at the     serious   The new flops are clocked from new    The clock arrival check
       kit's fanout limit of 8, so about               leaf buffers of at most eight sinks,  (``make eco-clock-check``)
       65 new sinks on the nearest leaf                tapped where the tree's arrival is    and the electrical and
       buffers break the electrical check              near the mean and listed among the    slack checks of the ECO
       and move the clock of the flops                 frozen table's exceptions. After      sign-off, all on the ECO
       already there, against +0.079 ns of             routing, extraction and repair cover  layout.
       hold slack at the fast corner.                  every endpoint in both modes.

E5     CI took 26.9 of its 30 minutes at     moderate  CI runs only the lint, the case       ``make ci``, whose source
       release 1.1. A second synthesis, an             check, the model tests and the bench  lane runs the patched RTL's
       incremental route of 172,738                    of the patched RTL. The patched       lint, case check, model
       instances and two equivalence                   synthesis, its equivalence and the    tests and bench. A clean-
       proofs would take it to about 40                ECO layout run in ``make signoff``.   clone dry run at e3b0212
       minutes.                                                                              took 12.8 min
                                                                                             (runs/release-1.2.rst).
=====  ====================================  ========  ====================================  ===========================

The review also raised the smaller points below, which the change must take
up.

- The write response's decode, not only the read's, must take offset 0x20.
- The bench of release 1.1 expects ID bits 15:8 at 0 and SLVERR at 0x20, so
  the patch must change it.
- The new flops join a scan chain of their own clock, and repair may resize
  start cells only in place.
- New long nets need an antenna repair before the gaps are filled.
- The project's checks must read the ECO database, its chain report and the
  patched netlist.
- The reset sections of the Quantock-ME Interface need rows for FRAME_SAD
  and SAD_READY.

4  Review of the release 1.3 plan
=================================

The plan of release 1.3, a new layout of the same function, outline and pins
with less area and power and with spare cells for metal-only ECOs
(Quantock-ME Specification, Section 11), was read against the flow, the
constraints, the run records and the routed reports of release 1.1 before
the work began. The faults found are listed below.

=====  ====================================  ========  ====================================  ===========================
Fault  Failing case                          Severity  Fix                                   Covered by
=====  ====================================  ========  ====================================  ===========================
L1     Clock leaves of 15 to 30 sinks for    serious   Leaves stay at 8 sinks at most. The   The routed electrical
       power break the fanout limit of 8,              clock power is sought in the          report, which counts
       which the kit's Liberty, both modes             drivers' sizes, within 0.15 ns of     fanout too, and the
       and the electrical check hold on                clock-pin slew at the typical         sign-off electrical and
       clocks too, and the flow's                      corner.                               clocks checks
       electrical report counted no
       fanout.
L2     Spare flops fixed with their group    serious   Spare gates are placed after global   The scan shift check and
       get no clock from the tree and no               placement, tied, fixed and kept from  chain table with the spare
       place in the chains, so the chain               repair. Spare flops are ordinary      flops in them, the spare
       table and the scan shift check                  scan flops made before the stitch,    table, and the sign-off
       fail, and clock, scan enable and                free through tree and stitch, then    structure, scan,
       scan data cannot be tied.                       fixed.                                equivalence and LVS checks
L3     Chains joined by neighbouring         serious   Chains are ordered by clock arrival   The scan hold buffer count
       leaves still join flops that the                at the fast corner, and a step        of the routed layout and
       tree clocks up to 0.22 ns apart,                between leaves goes only to a flop    hold in the shift mode of
       more than the 0.20 ns that a bare               arriving no more than a stated        the sign-off timing
       scan hop has to spare.                          window later.
L4     The placement allowance for the       serious   The allowance follows the new tree's  Repair cells by cause and
       tree was taken as the cause of the              measured cost, and area is            stage in the layout
       repair buffers, but a placement                 recovered on the routed wires, after  measures, and the stage
       without it still added 23,347.                  the repair at global route.           slacks of each run
L5     Figures of release 1.2 and the new    serious   Each figure is defined by a script    The layout and power
       layout were taken on different                  (``make measures``), run on release   measures on both layouts
       bases: hold buffers added at one                1.2's layout first. Hold buffers are  (runs/release-1.3.rst)
       stage against all present, loads                all in the routed database, scan
       against buffers, and spare cells                hold buffers every hold buffer
       counted in the cell area.                       between a flop output and a scan
                                                       data input, and the cell area is
                                                       taken without the spare table.
L6     The register groups named for         serious   Candidates for a new clock gate are   The power measure by unit
       clock gating already sit behind                 only directly clocked groups that     and register group, with
       clock gates and draw near their                 the power report shows holding for    each group's load share
       load share.                                     most cycles.
L7     A gate on the held best of the        serious   The running-best loop is never        The running-best path
       running-best loop would move its                gated, and a new gate's enable is     report of every stage
       enable 1 ns earlier on the path                 timed at the gate's own clock pin.
       that sets the clock.
L8     An enable stuck at 1 on a group       serious   A new gate's enable must be exactly   The sign-off mutant check
       read only under a valid flag                    an existing load condition, and the   on the final RTL
       changes no output, so one more                  mutant check on the gated RTL meets
       surviving mutant fails the bar.                 its bar before the change lands.
=====  ====================================  ========  ====================================  ===========================

The layout's levers alone left the power 2.89% (run 35) and 1.95% (run 36)
below release 1.2's, short of the 3% target, so three register groups were
gated in the RTL with the fixes of L6 to L8 (runs/flow-15.rst, Section 4,
and runs/rtl-freeze.rst, Section 5). The power measure of run 36 chose
them: each is directly clocked, and its flops change in at most 10.7% of
the cycles. None is in the running-best loop, and each enable is exactly
the group's load condition. The enables are timed at the gates' own clock
pins and have +3.16 to +3.85 ns of setup at the slow corner in run 38.
The sign-off mutant check on the gated RTL caught 26 of 30 and 19 of 20
before the change was committed, with no new survivor.

5  Runs named above
===================

A bench run is a run of the top-level testbench ``tb/motion_estimator_tb.sv``
selected by ``+test=NAME``. The unit bench is ``tb/search_unit_tb.sv``, and the
two-stage schedule figure and the access count per bank come from the reference
model, ``model/me_model.py``. The bench checks PASSES, SEARCH_CYCLES and
BOUND_CYCLES after every frame run against the limits of the Quantock-ME
Specification, Section 9. The sign-off timing run, the scan check and the
scan shift simulation belong to the sign-off run of the Makefile. The patched
bench of Section 3 is the top-level testbench with the patch under ``eco/``
applied to a copy, run by ``make eco-bench`` with the same run names and the
patched cases, as they stand at commit 9ba55b6. The damaged patches are the
RTL patches under ``eco/damaged/`` there, on each of which ``make
eco-bench-selftest`` must see the patched bench fail. Since commit 589205e
the patch is merged, and the top-level testbench is the patched one. The ECO sign-off is the sign-off of release 1.2
(Quantock-ME Specification, Section 10.5). Results are kept with each run
in ``runs/``, not in this table.
