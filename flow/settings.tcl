# ----------------------------------------------------------------------------
# settings.tcl  Layout numbers of motion_estimator by flow stage
# ----------------------------------------------------------------------------
# Plain Tcl only: the layout stages and the floorplan check both source it.

set flow_threads 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site_name   CoreSite
set site_width  0.48
set row_height  3.78
set sram_large  RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_small  RM_IHPSG13_1P_64x64_c2_bm_bist

# LEF views: the kit's as the open flow's IHP platform holds them, which is
# what sign-off reads. The kit's own technology LEF names the Metal5 to
# TopMetal1 via rule differently, and a DEF written against it cannot be
# read back there.
set lef_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set layout_lefs [list $lef_dir/sg13g2_tech.lef $lef_dir/sg13g2_stdcell.lef \
                      $lef_dir/$sram_large.lef $lef_dir/$sram_small.lef]

# Macro sizes from the kit's LEF (um); the floorplan stops if they differ
set macro_size($sram_large) {784.48 118.78}
set macro_size($sram_small) {784.48  64.36}

# Signal routing stays at or below Metal5; TopMetal2 belongs to the chip
set signal_layers     {Metal2 Metal5}
set supply_top_layer  TopMetal1

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
# Cells and macros fill the target share of the core at the start. The cell
# area is that of the netlist frozen at commit 1923282 as the floorplan
# check counts it, with every flop already swapped for its scan twin and
# the tie cells in (129,095 cells). The outline stays fixed through later
# changes of the RTL.
set cell_area_um2     3158522.0
set target_util       0.62
set aspect_ratio      1.3

proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_near {value step} { return [expr {round($value / $step) * $step}] }

set macro_area_um2 [expr {
    10 * [lindex $macro_size($sram_large) 0] * [lindex $macro_size($sram_large) 1] +
     2 * [lindex $macro_size($sram_small) 0] * [lindex $macro_size($sram_small) 1]}]
set core_area_um2  [expr {($cell_area_um2 + $macro_area_um2) / $target_util}]

# Core on whole sites and rows; margins keep the pins clear of the rows
set core_width   [snap_near [expr {sqrt($core_area_um2 * $aspect_ratio)}] $site_width]
set core_height  [snap_near [expr {$core_width / $aspect_ratio}] $row_height]
set margin_x     [expr {32 * $site_width}]
set margin_y     [expr { 3 * $row_height}]
set die_width    [expr {$core_width  + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

# Snapping to whole sites and rows moves the share and the aspect by at
# most half a site and half a row; the check allows exactly that
set util_tolerance    [expr {$target_util * (0.5 * $site_width / $core_width + 0.5 * $row_height / $core_height)}]
set aspect_tolerance  [expr {$aspect_ratio * (0.5 * $site_width / $core_width + 0.5 * $row_height / $core_height)}]

# ----------------------------------------------------------------------------
# Floorplan: macro stacks
# ----------------------------------------------------------------------------
# Listed from the north core edge down. The signal pins lie on the macro's
# bottom edge, so R0 faces them south and MX north. The gap is the space
# above each macro: a logic channel between facing pin edges, or a narrow
# slot between back-to-back macros.
set channel_height  150.0
set abut_gap          5.0

#   instance        orient  gap above
set west_stack {
    window_bank_0   R0      0
    window_bank_1   MX      channel
    window_bank_2   R0      abut
    bound_bank_0    MX      channel
    bound_bank_1    R0      abut
    current_bank_0  MX      channel
    current_bank_1  R0      abut
}
set east_stack {
    window_bank_3   R0      0
    window_bank_4   MX      channel
    window_bank_5   R0      abut
    bound_bank_2    MX      channel
    bound_bank_3    R0      abut
}

# Keep-out ring around every macro; it also covers the back-to-back slots
set macro_halo  10.0

# Channel mouths: the last stretch of each channel toward the center column
# takes no cells, because every wire of the channel leaves through it
set mouth_depth  40.0

# Least free space in front of a pin edge, for the check
set pin_edge_clearance  80.0

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_size_vertical     {0.20 0.72}
set pin_size_horizontal   {0.72 0.20}

# Edge of each port group, by name prefix
set pin_edges {
    fill_       north
    cur_        west
    res_        east
    axi_        south
    core_clk    south
    cfg_clk     south
    core_rst_n  south
    cfg_rst_n   south
    scan_       south
}

# Spans (um) over which each edge's pins are spread evenly. North pins sit
# over the middle of the center column; west and east pins start just below
# the stacks, next to the current banks and the result logic.
set north_pin_span  600.0
set side_pin_span   400.0
set south_pin_span  900.0

# ----------------------------------------------------------------------------
# Floorplan: scan
# ----------------------------------------------------------------------------
# Non-scan flop and its scan twin; every kit flop has a reset pin
set scan_twin(sg13g2_dfrbp_1)   sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)   sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1)  sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2)  sg13g2_sdfrbpq_2

# Reset inputs whose synchronizer first stages stay out of the chains
set sync_reset_ports  {core_rst_n cfg_rst_n}
set scan_enable_port  scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal1 stripes over the whole core are the block's supply pins.
# Metal5 stripes cross every SRAM's Metal4 supply pins: VDD! covers only
# the lowest 39 um of the macro and VDDARRAY! the rest, so the pitch keeps
# both nets' stripes over each of those bands.
set rail_width        0.44
set top_stripe_width  2.20
set top_stripe_pitch  75.60
set top_stripe_offset 13.60
set sram_stripe_width  2.00
set sram_stripe_pitch  10.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
set place_timing_driven 1
# Setup uncertainty (ns) before the tree: the constraints' 0.20 and 0.40 for
# the skew that the tree brings. The tree cost runs 19 and 20 0.38 and 0.42
# ns of setup slack against the ideal clocks of their placements.
set place_setup_uncertainty  0.60

# Setup margin (ns) that repair keeps at placement, against the wires to come
set place_setup_margin  0.05

# Integral lane regions (um): each lane's 54,000 um2 of cells at about 62%
# in 296 um of width, above a strip left along the south edge for the
# ports
set lane_band_gap      40.0
set lane_band_height  300.0
set lane_region_type  INCLUSIVE

# Scan chains by clock, numbered from scan_in[0] in this order
set scan_chains {
    core_clk  15
    cfg_clk    1
}
set scan_balance_tolerance  0.10
# Height (um) of the bands that a chain sweeps across its column
set scan_band_height  20.0
# Largest rise (ns) in clock arrival at the fast corner from a scan flop to
# the next one on another leaf: half of the 0.20 ns that a bare hop has to
# spare there, the rest left for the spread that routing adds
set scan_reorder_window  0.10

# Registers that start the running-best loop, for the timing report
set running_best_registers {*pruning_array*held_sad* *pruning_array*minimum_sad*}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement is judged at the slow corner alone. From the tree on, hold is
# repaired and reported at the fast corner too, and slew and capacitance
# limits are kept at all three.
#   corner  cells              SRAMs
set corners {
    slow    slow_1p08V_125C    slow_1p08V_125C
    typ     typ_1p20V_25C      typ_1p20V_25C
    fast    fast_1p32V_m40C    fast_1p32V_m55C
}

# The extraction rules hold one, nominal, model. Each corner is timed on the
# extracted capacitance times its factor, as sign-off times them: the slow
# corner at 1.12, the fast at 0.88.
set extraction_scale {
    slow  1.12
    typ   1.00
    fast  0.88
}

# Share of each slew and capacitance limit (percent) that electrical repair
# keeps in hand. Without it, routed nets driven by the smallest cells ended
# at slews of 2 to 5 ns, over the 2.5 ns limit, once extracted at the slow
# corner's capacitance (runs/flow-7.rst).
set repair_slew_margin  20
set repair_cap_margin   20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaves of 8 at most, the kit's fanout limit, which binds clocks too.
# Every buffer size is offered, and the tree aims at 0.18 ns at the
# registers at the slow corner instead of the libraries' 0.0925 ns. That
# keeps the clock pins under 0.12 ns at the typical corner, within the
# 0.15 ns limit, and the tree's own cells drew 25% less power in the trial
# on the placement of commit 589205e (runs/flow-13.rst).
set clock_buffers          {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_max_skew         0.15
set clock_max_slew         0.18

# cfg_clk is delayed at its root to core_clk's mean arrival, within the
# tolerance (ns); the mean of the large tree is taken from a sample
set balance_clock        cfg_clk
set balance_reference    core_clk
set balance_buffer       sg13g2_buf_4
set balance_tolerance    0.05
set balance_sample       20
set balance_chain_limit  40

# SRAM clock pins may be clocked up to this much (ns) ahead of the registers,
# each from a buffer of its own on a net of the tree driven within the reach
# (um) of the pin, where the net's other loads slow by no more than the
# slowdown (ns). Within 250 um the SRAMs' branches gave 0.04 to 0.39 ns and
# left the read path of window_bank_5 0.067 ns short after routing; within
# 500 um, with a buffer strong enough for that wire, they give 0.03 to 0.36
# (runs/flow-7.rst).
set sram_clock_advance      0.40
set sram_clock_reach     500.0
set sram_clock_slowdown  0.02
set sram_clock_buffer    sg13g2_buf_8
set sram_clock_buffer_delay  0.25
set clock_fanout_limit   8

# A clock with this many registers or fewer may be left without a tree, which
# sign-off fails
set clock_small_tree  10

# Hold margins (ns). The SRAM inputs take 0.10 beyond the constraints' 0.05
# of uncertainty. The repair aims at the margins through the uncertainty
# and at a slack just under zero itself, so that it pads no end beyond them.
set constraint_hold_uncertainty  0.05
set hold_margin                  0.03
set sram_hold_uncertainty        0.15
set hold_repair_target          -0.001

# Port groups for the timing reports
set port_groups {
    fill  fill_*
    cur   cur_*
    res   res_*
    axi   axi_*
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals may use Metal1 to Metal5 here. The channels between the SRAMs
# carry the SRAM pins' wires and the logic placed in them out through their
# mouths, and with less than the full capacity of every layer they overflow
# (runs/groute-1.rst), so no layer is adjusted.
set route_layers  {Metal1 Metal5}
set route_adjustments {
    Metal1  0.0
    Metal2  0.0
    Metal3  0.0
    Metal4  0.0
    Metal5  0.0
}

# Rounds of repair on the global routes, each with an incremental route.
# With 100 um channels every round left the west window channel a few
# tracks over (runs/groute-2.rst). With the 150 um channels one round runs:
# the repair on the routed wires only resizes a few cells, and without a
# round here the bound unit's request paths reached the routed, scaled
# extraction 0.55 ns short (runs/flow-7.rst).
set route_repair_rounds  1

# Setup margin (ns) of that round against the routed extraction, which at
# the slow corner's 1.12 times the capacitance read the request paths about
# 0.3 ns worse than the global routes did
set route_setup_margin  0.30

# Antenna diodes, with a margin below the allowed ratios (percent)
set antenna_diode         sg13g2_antennanp
set antenna_ratio_margin  30

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Cell area that one percent of the period is worth in the repair on the
# extracted wires (percent). With the repair's own price it stopped at
# -0.55 ns with over half the core free, as its log said (runs/flow-7.rst).
set route_area_per_period  20

# Rounds of that repair at most, and the setup margin (ns) of the rounds
# after the first, which meet the wires that the first one added
set route_eco_rounds  3
set route_eco_margin  0.05

# Area recovery on the routed wires gives the slack beyond this margin (ns)
# of every path to smaller cells and fewer buffers. In run 31 it sized
# 3,861 cells down for about 12,000 um2, and the route after it left the
# slow corner at +0.061 ns, from +0.091 ns (runs/flow-13.rst).
set recovery_share         100
set recovery_setup_margin  0.10

# Nets listed by the length that the route added to their span
set detour_count  25

# Fill cells only: the kit's decap cells break rule M1.b
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction rules of the kit's own flow, under libs.tech. The kit's other
# rules files there, made from Magic's, give about twice the wire
# capacitance (0.226 pF against 0.110 on the core_clk root net).
set extraction_rules  librelane/openrcx/IHP_rcx_patterns.rules
