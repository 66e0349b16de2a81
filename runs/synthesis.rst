..
   ---------------------------------------------------------------------------
   synthesis.rst  First synthesis of the full design
   ---------------------------------------------------------------------------

=============================
First synthesis of the design
=============================

1. Run
======

The whole RTL of commit a7de272 was synthesized at the slow corner
(1.08 V, 125 C) with the functional constraints, SAD_LANES = 12, four
threads, registers kept under their RTL names and the hierarchy kept for
counting. It took 47 s of wall time. The command was ``make synth``, and
the reports are in ``build/motion_estimator/synth/``.

The first lines of ``units.rpt`` read::

   instance                              cells no_buffers  buffers inverters registers macros  cell_area_um2  macro_area_um2
   motion_estimator                     115210     108372     6834     12259     23760     12      2037624.5       1032783.6
   u_bound_unit                          57807      55633     2174      5007     15802      0      1181803.7             0.0
   u_sad_array                           35105      32795     2310      3227      3325      0       470259.5             0.0

Synthesis judged the clock out of reach: by its own estimate of the layout,
core_clk is missed by 3.06 ns, and by the timer with ideal clocks the worst
slack is -3.68 ns and the total -3,470 ns. The tool's own log lines are kept
in ``tools/logs/``.

2. Cells and area
=================

The count below is of the synthesized netlist, before scan, clock tree and
repair. Buffers and the four tie cells are left out of the second column.
Areas are the Liberty areas of the slow library.

=====================  ========  ==========  ========  =========  ===========  ==============
Unit                   Cells     No buffers  Buffers   Registers  Area (um2)   SRAM (um2)
=====================  ========  ==========  ========  =========  ===========  ==============
bound_unit               57,807      55,633     2,174     15,802    1,181,804
sad_array                35,105      32,795     2,310      3,325      470,260
current_loader            6,086       5,408       678      1,541      115,109         100,978
window_store              3,499       2,970       529        650       57,871         559,083
pruning_array             3,283       2,971       312        426       48,238
bound_store               2,810       2,422       388        791       55,564         372,722
engine_control            2,460       2,362        98        365       37,254
window_fill               2,294       2,147       147        646       45,880
result_output               523         464        59        131        9,842
control_registers           434         399        35         79        7,024
top level glue              909         801       104          4        8,779
**Total**               115,210     108,372     6,834     23,760    2,037,625       1,032,784
=====================  ========  ==========  ========  =========  ===========  ==============

Each of the twelve SAD lanes holds 2,560 to 2,650 cells and 32,300 to
32,800 um2. The shared part of the sad_array (segment spine, current row,
lane minimum) holds 3,930 cells. A trial at SAD_LANES = 6 gave 97,537 cells
(91,603 without buffers) and 1,820,962 um2, so one lane costs about 2,950
cells and 36,100 um2 in all.

Registers take 1,164,326 um2, which is 57% of the cell area. Swapping every
flop for the kit's scan flop (63.5 um2 for sg13g2_sdfrbpq_1 against 49.0
for sg13g2_dfrbpq_1) adds about 345,000 um2, so the cell area after scan is
about 2.38 mm2 before the clock tree and repair.

The plan's estimate is compared with this run in the next table.

=====================================  ==============  ============
Unit                                   Plan (cells)    This run
=====================================  ==============  ============
sad_array                                    36,000        35,105
bound_unit                                   26,000        57,807
window_store, window_fill                     6,000         5,793
pruning_array                                 3,500         3,283
current_loader, bound_store                   5,000         8,896
engine_control, result_output, regs           4,000         3,417
=====================================  ==============  ============

The bound unit is 2.2 times its estimate. It holds 15,802 registers, where
the plan counted 11,856 box-sum bits, and its bound datapaths and request
logic add 42,000 further cells. With it the synthesized count at 12 lanes is
already 115,210, and even 6 lanes leave 97,537 before any clock or repair
buffer.

3. Worst paths
==============

The worst path into the registers of each unit, from the timer inside
synthesis with ideal clocks and wires by fan-out, is listed below. Because
the clock is out of reach, synthesis relaxes every path to the worst miss,
so the slacks after the first few are pessimistic and their order is what
counts.

==================  ===============================  ==================================  =======  ======
Unit                Start                            End                                 Levels   Slack
==================  ===============================  ==================================  =======  ======
bound_unit          request_group[5]                 request_row[6]                           64   -3.68
current_loader      port_valid                       cur_ready                                33   -3.46
pruning_array       mask_strip[1]                    read_rank[1]                             31   -3.31
engine_control      width[2]                         frame_stripes[16]                        31   -2.89
sad_array           lane_3/sad[1]                    group_result[1]                          43   -2.38
window_fill         write_word[1]                    stripes_filled[3]                        30   -1.87
result_output       res_ready                        spare_data[57]                            9    0.49
window_store        window_bank_5/macro/A_CLK        window_bank_5/rdata[0]                    1    0.61
bound_store         bound_bank_3/macro/A_CLK         bound_bank_3/rdata[0]                     1    0.61
control_registers   u_core_reset/stage[1]            axi_rdata[21]                            10    1.97
==================  ===============================  ==================================  =======  ======

The logic on each of the failing paths is as follows.

- bound_unit: the integral request registers go through the window store's
  same-cycle grant (bank of each slot against the search banks), then the
  free and busy bank beliefs, the bank scores, the first pick over six banks,
  the second pick that excludes the first, and two lookups by the picked
  bank (bank_lane, then lane_row_next) into request_row. The two picks run
  in series behind a combinational grant.
- current_loader: ready_next adds the beat to the 21-bit beat count, adds
  cur_ready again, compares with frame_mbs x 32, and subtracts the retired
  count (itself incremented in the same cycle) before the skid test, all in
  one cycle.
- pruning_array: the mask register is reordered, counted (16-bit
  population count), divided by SAD_LANES for the pass count, added to the
  queue occupancy, compared for room, and the result selects the next
  read_rank (replay, increment or hold).
- engine_control: frame_stripes = height x (width + 4) is a 9 x 8 product
  formed in one cycle at frame start. It is used much later and can take
  two cycles.
- sad_array: the lane SAD registers feed two levels of the compare-select
  (16-bit compare, valid and lowest-lane tie rule) for each group of four
  lanes, with the lane offsets selected from the pass descriptor beside it.
- window_fill: the write request registers go through the window store's
  same-cycle fill grant, and the grant steps the 7-bit word count and the
  17-bit stripes_filled count.

The two SRAM read paths have 0.61 ns of slack with ideal clocks, as the
plan's budget expects.

4. Equivalence and constraints
==============================

``make equivalence`` proved the netlist equal to the RTL in 43 s, with both
clocks, registers free, no input held and no reset assumed. A first job
that took the reference's x as a constraint did not end within 23 minutes,
because of the out-of-range reads named below, so the job takes them as
free values. A job with the registers paired by name stopped at registers
that synthesis had dropped as unread (search_segment[255:248] among them).

The early sign-off run on this netlist passed its constraint checks (sdc,
constrained, exceptions) in both modes, with 50,488 timed endpoints and the
four case analyses as the only exceptions. It passed only with port entries
for the resets, the clocks, the scan ports and the shift mode added to the
sign-off configuration. Without them the run fails on those ports.

5. Notes and what was not checked
=================================

Synthesis also reported three reads that can pass the end of an array:
``window_store.sv`` line 171 (bank_rdata, 0 to 5), ``bound_unit.sv`` line 323
(bank_lane, 5 to 0) and line 326 (lane_row_next, 0 to 9). Simulation gives
x there and the netlist any value, so the equivalence check has to take
these x as any value, and they should be closed in the RTL.

The asynchronous reset nets (core_reset_n reaches thousands of reset pins)
are left unbuffered for the layout, so timing of the netlist as written
shows recovery and reset-to-data paths of over 10 ns. These are not design
faults and are not in the table above.

Hold is not timed in synthesis. The paths were not timed in OpenROAD, and
the numbers above are estimates before placement.

6. After the first path fixes
=============================

The RTL was reworked on the paths above (request and grant logic of the
bound unit, ready logic of the current loader and window fill, narrower
sequencer counters, the pass ready of the pruning array), and commit
e7f9b77 was synthesized the same way. The figures before and after are
compared in the following table.

===========================  ============  ============
Figure                       a7de272       e7f9b77
===========================  ============  ============
Cells                             115,210       118,712
Cells without buffers             108,372       113,141
Registers                          23,760        24,386
Cell area (um2)                 2,037,625     2,079,984
bound_unit cells                   57,807        61,429
Worst slack (ns)                    -3.68         -1.82
Total negative slack (ns)          -3,470        -1,720
===========================  ============  ============

The worst path into each unit now has at most 32 levels:

==================  ===============================  ==============================  =======  ======
Unit                Start                            End                             Levels   Slack
==================  ===============================  ==============================  =======  ======
current_loader      beats_taken[3]                   slot_room[1]                         29   -1.82
sad_array           lane_5/offset[3]                 lane_5/difference[2]                 28   -1.75
pruning_array       mask_strip[1]                    read_rank[0]                         32   -1.53
bound_unit          current_sums[38]                 diff_pairs[128]                      27   -1.51
engine_control      pruning_array search_done        search_y[6]                          19   -0.53
window_fill         sad_array search_row[2]          fifo_count[3]                        23   -0.49
==================  ===============================  ==============================  =======  ======

In the sad_array the lane's 4-bit offset now selects one of 16 pixel
positions from the 32-pixel segment and feeds the absolute difference in the
same cycle. The pruning array still counts the survivors, divides by
SAD_LANES and tests the queue room before it steps read_rank.
