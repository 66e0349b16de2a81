// ----------------------------------------------------------------------------
// motion_estimator.sv  Successive-elimination motion estimator top level
// ----------------------------------------------------------------------------
module motion_estimator #(
  parameter int SAD_LANES = 10
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // window fill stream
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,

  // current macroblock stream
  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [63:0] cur_data,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // register interface
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (cfg_reset_n)
  );

  // The chains are stitched after placement
  logic unused_scan;

  assign scan_out    = 16'd0;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Nets between the units
  // --------------------------------------------------------------------------

  // configuration and status
  logic        cfg_enable;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [9:0]  cfg_center_x;
  logic [9:0]  cfg_center_y;
  logic        cfg_start_request;
  logic        cfg_center_request;
  logic        start_ack;
  logic        start_take;
  logic        center_ack;
  logic        center_take;
  logic        busy;
  logic        start_ignored;
  logic [15:0] mb_done;
  logic [31:0] bound_cycles;
  logic [31:0] search_cycles;
  logic [31:0] pass_count;
  logic [31:0] frame_sad;
  logic        sad_ready;
  logic        frame_sad_read;

  // frame
  logic        frame_clear;
  logic [16:0] frame_stripes;
  logic [15:0] frame_mbs;
  logic [16:0] stripes_filled;
  logic [3:0]  stripes_released;
  logic [15:0] mbs_loaded;
  logic        mb_retired;

  // window store ports
  logic             search_valid;
  logic [4:0]       search_group;
  logic [5:0]       search_row;
  logic [5:0]       search_banks_next;
  logic [255:0]     search_segment;
  logic [1:0]       integral_valid;
  logic [1:0][4:0]  integral_group;
  logic [1:0][5:0]  integral_row;
  logic [1:0]       integral_grant;
  logic [1:0][63:0] integral_data;
  logic [1:0]       integral_data_valid;
  logic             fill_write_valid;
  logic [4:0]       fill_write_group;
  logic [5:0]       fill_write_row;
  logic [63:0]      fill_write_data;
  logic             fill_write_grant;

  // current ring
  logic [1:0]   bound_slot;
  logic [191:0] bound_block_sums;
  logic         current_read_next;
  logic         current_read_valid;
  logic [5:0]   current_read_addr;
  logic         current_write_next;
  logic [127:0] current_read_data;

  // bound stage
  logic         bound_start;
  logic [3:0]   bound_base_stripe;
  logic         bound_region;
  logic [1:0]   bound_mb_slot;
  logic         bound_ready;
  logic         bound_done;
  logic         bound_write_valid;
  logic [7:0]   bound_write_addr;
  logic [255:0] bound_write_data;
  logic         bound_write_last;
  logic         bound_write_ready;
  logic         bound_write_done;
  logic         prune_read_valid;
  logic [7:0]   prune_read_addr;
  logic [255:0] prune_read_data;

  // search stage
  logic                   search_start;
  logic                   search_region;
  logic [3:0]             search_base_stripe;
  logic [1:0]             search_slot;
  logic                   search_done;
  logic [15:0]            best_sad;
  logic [5:0]             best_dx;
  logic [4:0]             best_dy;
  logic                   pass_valid;
  logic                   pass_ready;
  logic [6:0]             pass_strip;
  logic [SAD_LANES-1:0]   pass_lane_valid;
  logic [SAD_LANES*4-1:0] pass_lane_offset;
  logic                   pass_start;
  logic                   lane_min_valid;
  logic [15:0]            lane_min_sad;
  logic [6:0]             lane_min_strip;
  logic [3:0]             lane_min_offset;

  // result
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_transfer;
  logic        last_searched;

  // --------------------------------------------------------------------------
  // Register interface
  // --------------------------------------------------------------------------

  control_registers #(
    .SAD_LANES (SAD_LANES)
  ) u_control_registers (
    .clk               (cfg_clk),
    .reset_n           (cfg_reset_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_center_x      (cfg_center_x),
    .cfg_center_y      (cfg_center_y),
    .cfg_start_request (cfg_start_request),
    .cfg_center_request(cfg_center_request),
    .start_ack         (start_ack),
    .start_take        (start_take),
    .center_ack        (center_ack),
    .center_take       (center_take),
    .core_reset_active (!core_reset_n),
    .busy              (busy),
    .start_ignored     (start_ignored),
    .mb_done           (mb_done),
    .bound_cycles      (bound_cycles),
    .search_cycles     (search_cycles),
    .pass_count        (pass_count),
    .frame_sad         (frame_sad),
    .sad_ready         (sad_ready),
    .frame_sad_read    (frame_sad_read)
  );

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  engine_control u_engine_control (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .cfg_reset_active   (!cfg_reset_n),
    .cfg_enable         (cfg_enable),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_center_x       (cfg_center_x),
    .cfg_center_y       (cfg_center_y),
    .cfg_start_request  (cfg_start_request),
    .cfg_center_request (cfg_center_request),
    .start_ack          (start_ack),
    .start_take         (start_take),
    .center_ack         (center_ack),
    .center_take        (center_take),
    .frame_clear        (frame_clear),
    .frame_stripes      (frame_stripes),
    .frame_mbs          (frame_mbs),
    .stripes_filled     (stripes_filled),
    .stripes_released   (stripes_released),
    .mbs_loaded         (mbs_loaded),
    .mb_retired         (mb_retired),
    .bound_start        (bound_start),
    .bound_base_stripe  (bound_base_stripe),
    .bound_region       (bound_region),
    .bound_mb_slot      (bound_mb_slot),
    .bound_ready        (bound_ready),
    .bound_done         (bound_done),
    .search_start       (search_start),
    .search_region      (search_region),
    .search_base_stripe (search_base_stripe),
    .search_slot        (search_slot),
    .search_done        (search_done),
    .best_sad           (best_sad),
    .best_dx            (best_dx),
    .best_dy            (best_dy),
    .pass_start         (pass_start),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_transfer    (result_transfer),
    .last_searched      (last_searched),
    .busy               (busy),
    .start_ignored      (start_ignored),
    .mb_done            (mb_done),
    .bound_cycles       (bound_cycles),
    .search_cycles      (search_cycles),
    .pass_count         (pass_count)
  );

  // --------------------------------------------------------------------------
  // Window ring
  // --------------------------------------------------------------------------

  window_fill u_window_fill (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .frame_clear      (frame_clear),
    .frame_stripes    (frame_stripes),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_write_valid (fill_write_valid),
    .fill_write_group (fill_write_group),
    .fill_write_row   (fill_write_row),
    .fill_write_data  (fill_write_data),
    .fill_write_grant (fill_write_grant),
    .stripes_filled   (stripes_filled),
    .stripes_released (stripes_released)
  );

  window_store u_window_store (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .frame_clear         (frame_clear),
    .search_valid        (search_valid),
    .search_group        (search_group),
    .search_row          (search_row),
    .search_segment      (search_segment),
    .integral_valid      (integral_valid),
    .integral_group      (integral_group),
    .integral_row        (integral_row),
    .integral_grant      (integral_grant),
    .integral_data       (integral_data),
    .integral_data_valid (integral_data_valid),
    .fill_write_valid    (fill_write_valid),
    .fill_write_group    (fill_write_group),
    .fill_write_row      (fill_write_row),
    .fill_write_data     (fill_write_data),
    .fill_write_grant    (fill_write_grant)
  );

  // --------------------------------------------------------------------------
  // Current ring
  // --------------------------------------------------------------------------

  current_loader u_current_loader (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .frame_clear        (frame_clear),
    .frame_mbs          (frame_mbs),
    .scan_en            (scan_en),
    .cur_valid          (cur_valid),
    .cur_ready          (cur_ready),
    .cur_data           (cur_data),
    .bound_slot         (bound_slot),
    .bound_block_sums   (bound_block_sums),
    .mbs_loaded         (mbs_loaded),
    .mb_retired         (mb_retired),
    .current_read_next  (current_read_next),
    .current_read_valid (current_read_valid),
    .current_read_addr  (current_read_addr),
    .current_write_next (current_write_next),
    .current_read_data  (current_read_data)
  );

  // --------------------------------------------------------------------------
  // Bound stage
  // --------------------------------------------------------------------------

  bound_unit u_bound_unit (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .frame_clear         (frame_clear),
    .scan_en             (scan_en),
    .bound_start         (bound_start),
    .bound_base_stripe   (bound_base_stripe),
    .bound_region        (bound_region),
    .bound_mb_slot       (bound_mb_slot),
    .bound_ready         (bound_ready),
    .bound_done          (bound_done),
    .bound_slot          (bound_slot),
    .bound_block_sums    (bound_block_sums),
    .integral_valid      (integral_valid),
    .integral_group      (integral_group),
    .integral_row        (integral_row),
    .integral_grant      (integral_grant),
    .search_banks_next   (search_banks_next),
    .integral_data       (integral_data),
    .integral_data_valid (integral_data_valid),
    .bound_write_valid   (bound_write_valid),
    .bound_write_addr    (bound_write_addr),
    .bound_write_data    (bound_write_data),
    .bound_write_last    (bound_write_last),
    .bound_write_ready   (bound_write_ready),
    .bound_write_done    (bound_write_done)
  );

  bound_store u_bound_store (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .frame_clear       (frame_clear),
    .scan_en           (scan_en),
    .bound_write_valid (bound_write_valid),
    .bound_write_addr  (bound_write_addr),
    .bound_write_data  (bound_write_data),
    .bound_write_last  (bound_write_last),
    .bound_write_ready (bound_write_ready),
    .bound_write_done  (bound_write_done),
    .prune_read_valid  (prune_read_valid),
    .prune_read_addr   (prune_read_addr),
    .prune_read_data   (prune_read_data)
  );

  // --------------------------------------------------------------------------
  // Search stage
  // --------------------------------------------------------------------------

  pruning_array #(
    .SAD_LANES (SAD_LANES)
  ) u_pruning_array (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .frame_clear      (frame_clear),
    .search_start     (search_start),
    .search_region    (search_region),
    .search_done      (search_done),
    .best_sad         (best_sad),
    .best_dx          (best_dx),
    .best_dy          (best_dy),
    .prune_read_valid (prune_read_valid),
    .prune_read_addr  (prune_read_addr),
    .prune_read_data  (prune_read_data),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_strip       (pass_strip),
    .pass_lane_valid  (pass_lane_valid),
    .pass_lane_offset (pass_lane_offset),
    .lane_min_valid   (lane_min_valid),
    .lane_min_sad     (lane_min_sad),
    .lane_min_strip   (lane_min_strip),
    .lane_min_offset  (lane_min_offset)
  );

  sad_array #(
    .SAD_LANES (SAD_LANES)
  ) u_sad_array (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .frame_clear        (frame_clear),
    .scan_en            (scan_en),
    .search_base_stripe (search_base_stripe),
    .search_slot        (search_slot),
    .search_valid       (search_valid),
    .search_group       (search_group),
    .search_row         (search_row),
    .search_banks_next  (search_banks_next),
    .search_segment     (search_segment),
    .current_read_next  (current_read_next),
    .current_read_valid (current_read_valid),
    .current_read_addr  (current_read_addr),
    .current_write_next (current_write_next),
    .current_read_data  (current_read_data),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .pass_strip         (pass_strip),
    .pass_lane_valid    (pass_lane_valid),
    .pass_lane_offset   (pass_lane_offset),
    .pass_start         (pass_start),
    .lane_min_valid     (lane_min_valid),
    .lane_min_sad       (lane_min_sad),
    .lane_min_strip     (lane_min_strip),
    .lane_min_offset    (lane_min_offset)
  );

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  result_output u_result_output (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_transfer (result_transfer),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .frame_clear     (frame_clear),
    .last_searched   (last_searched),
    .frame_sad_read  (frame_sad_read),
    .frame_sad       (frame_sad),
    .sad_ready       (sad_ready)
  );

endmodule
