..
   ---------------------------------------------------------------------------
   sizing.rst  Setting SAD_LANES from the placed cell count
   ---------------------------------------------------------------------------

==================
Setting SAD_LANES
==================

1. Question
===========

``SAD_LANES`` (6 to 16) was to be set from the first placed run so that the
placed cell count comes nearest 95,000. The first placed run (12 lanes,
commit 5ec6eb8) held 135,014 instances, and by then the bound unit alone was
57,807 cells at synthesis against its estimate of 26,000. The bound unit has
since grown to 74,587 cells (25,233 registers) to hide its start-up, so no
accepted lane count can come near 95,000.

2. Figures
==========

The workload run of the bench was built at each lane count from the RTL of
commit 40a9c42 (bound unit at 512 + 13 cycles per macroblock in steady
state), by changing only the parameter's default in a scratch copy. Each lane
is about 2,950 cells and 36,100 um2 with its share of the spine (synthesis of
commit a7de272).

==========  ===============  ====================  ===============
SAD_LANES   cycles_per_mb    bound cycles per MB   passes (72 MB)
==========  ===============  ====================  ===============
8                 598                 546                1,130
10                585                 545                1,057
12                580                 545                1,029
16                571                 544                  921
==========  ===============  ====================  ===============

3. Decision
===========

``SAD_LANES`` is 10. At 8 lanes the workload keeps only 2 cycles of the 600
limit, less than one pipeline stage added to the lanes costs, while 10 lanes
keep 15 and save about 6,000 cells against 12. The placed count is therefore
not near 95,000, and that miss stands in ``signoff/pending`` with its cause.

The synthesis of commit dc274ee at 10 lanes gives the cells and areas below
(slow library, registers kept, before scan).

=================  ========  ==========  ============
Unit               Cells     Registers   Area (um2)
=================  ========  ==========  ============
bound_unit           74,587      25,233     1,706,837
sad_array            30,055       3,330       421,394
current_loader        6,336       1,641       120,473
window_store          4,611         982        80,240
pruning_array         3,323         400        47,128
bound_store           2,810         791        55,392
window_fill           2,230         657        45,509
engine_control        2,063         399        34,942
result_output           530         131         9,916
control_registers       438          79         7,022
**Total**           127,701      33,647     2,535,041
=================  ========  ==========  ============

The outline in ``flow/settings.tcl`` is derived from the synthesis of
commit fef428f, the first at 10 lanes (2,570,564 um2, 1.4% more than the
table). With every flop swapped for its scan twin (14.5 um2 more each) the
cells take 3.06 mm2, and with the twelve SRAMs (1.033 mm2) at 62% the core is
6.6 mm2, about 2,930 x 2,250 um at 1.3:1. The layout run of the same commit
placed 150,380 instances (12 SRAMs, 33,645 scan flops, 43,240 buffers and
inverters, 2,474 tie cells, 106 clock gates).
