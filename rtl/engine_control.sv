// ----------------------------------------------------------------------------
// engine_control.sv  Frame and macroblock sequencing of the engine
// ----------------------------------------------------------------------------
module engine_control (
  input  logic        clk,
  input  logic        reset_n,

  // configuration, read straight from the register interface
  input  logic        cfg_reset_active,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [9:0]  cfg_center_x,
  input  logic [9:0]  cfg_center_y,
  input  logic        cfg_frame_toggle,

  // frame
  output logic        frame_clear,
  output logic [16:0] frame_stripes,
  output logic [15:0] frame_mbs,

  // window and current rings
  input  logic [16:0] stripes_filled,
  output logic [3:0]  stripes_released,
  input  logic [15:0] mbs_loaded,
  output logic        mb_retired,

  // bound stage
  output logic        bound_start,
  output logic [3:0]  bound_base_stripe,
  output logic        bound_region,
  output logic [1:0]  bound_mb_slot,
  input  logic        bound_ready,
  input  logic        bound_done,

  // search stage
  output logic        search_start,
  output logic        search_region,
  output logic [3:0]  search_base_stripe,
  output logic [1:0]  search_slot,
  input  logic        search_done,
  input  logic [15:0] best_sad,
  input  logic [5:0]  best_dx,
  input  logic [4:0]  best_dy,
  input  logic        pass_start,

  // result
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_transfer,

  // status and counters
  output logic        busy,
  output logic        start_ignored,
  output logic [15:0] mb_done,
  output logic [31:0] bound_cycles,
  output logic [31:0] search_cycles,
  output logic [31:0] pass_count
);

  localparam int RING_STRIPES = 12;

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  // The copy of the toggle has no reset on purpose: it follows the register
  // interface through either reset, so no start is seen when a reset ends.
  logic toggle_copy;
  logic toggle_change;
  logic start_accept;

  always_ff @(posedge clk)
    toggle_copy <= cfg_frame_toggle;

  assign toggle_change = (toggle_copy != cfg_frame_toggle) && !cfg_reset_active;
  assign start_accept  = toggle_change
                      && cfg_enable
                      && !busy
                      && cfg_width != 8'd0
                      && cfg_height != 8'd0;

  logic [7:0] width;
  logic [7:0] height;
  logic [7:0] frame_number;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_clear   <= 1'b0;
      start_ignored <= 1'b0;
      width         <= 8'd0;
      height        <= 8'd0;
      frame_number  <= 8'hff;
      frame_stripes <= 17'd0;
      frame_mbs     <= 16'd0;
    end else begin
      frame_clear <= start_accept;
      if (start_accept) begin
        start_ignored <= 1'b0;
        width         <= cfg_width;
        height        <= cfg_height;
        frame_number  <= frame_number + 8'd1;
      end else if (toggle_change) begin
        start_ignored <= 1'b1;
      end

      // Sizes are formed from the held copies during frame_clear, before
      // any unit looks at them.
      if (frame_clear) begin
        frame_stripes <= 17'(height) * 17'(10'(width) + 10'd4);
        frame_mbs     <= 16'(width) * 16'(height);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bound stage pointer
  // --------------------------------------------------------------------------

  // The bound unit can take the next macroblock while it finishes the one
  // before, so starts and completions are counted apart.
  logic [15:0] bound_mb;
  logic [15:0] bounds_done;
  logic [7:0]  bound_x;
  logic [16:0] bound_stripes_needed;
  logic        bound_go;
  logic        bound_busy;

  logic        search_busy;
  logic [15:0] search_mb;
  logic [7:0]  search_x;
  logic [7:0]  search_y;
  logic        search_go;
  logic [1:0]  results_pending;

  assign bound_region  = bound_mb[0];
  assign bound_mb_slot = bound_mb[1:0];
  assign bound_busy    = bound_mb != bounds_done;

  // Macroblock m needs its pixels, the last stripe of its window, room in
  // the bound unit and the bound region of m-2 searched.
  assign bound_go = busy
                 && !frame_clear
                 && !bound_start
                 && bound_ready
                 && bound_mb < frame_mbs
                 && mbs_loaded > bound_mb
                 && stripes_filled >= bound_stripes_needed
                 && search_mb + 16'd1 >= bound_mb;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bound_start          <= 1'b0;
      bound_mb             <= 16'd0;
      bounds_done          <= 16'd0;
      bound_x              <= 8'd0;
      bound_stripes_needed <= 17'd5;
      bound_base_stripe    <= 4'd0;
    end else if (frame_clear) begin
      bound_start          <= 1'b0;
      bound_mb             <= 16'd0;
      bounds_done          <= 16'd0;
      bound_x              <= 8'd0;
      bound_stripes_needed <= 17'd5;
      bound_base_stripe    <= 4'd0;
    end else begin
      bound_start <= bound_go;
      if (bound_done)
        bounds_done <= bounds_done + 16'd1;

      // The window moves on by one stripe, or by five to the next row.
      if (bound_start) begin
        bound_mb <= bound_mb + 16'd1;
        if (bound_x == width - 8'd1) begin
          bound_x              <= 8'd0;
          bound_stripes_needed <= bound_stripes_needed + 17'd5;
          bound_base_stripe    <= ring_step(bound_base_stripe, 4'd5);
        end else begin
          bound_x              <= bound_x + 8'd1;
          bound_stripes_needed <= bound_stripes_needed + 17'd1;
          bound_base_stripe    <= ring_step(bound_base_stripe, 4'd1);
        end
      end
    end
  end

  function automatic logic [3:0] ring_step(input logic [3:0] stripe, input logic [3:0] step);
    logic [4:0] sum;
    sum = 5'(stripe) + 5'(step);
    ring_step = (sum >= 5'(RING_STRIPES)) ? 4'(sum - 5'(RING_STRIPES)) : sum[3:0];
  endfunction

  // --------------------------------------------------------------------------
  // Search stage pointer
  // --------------------------------------------------------------------------

  logic signed [9:0] center_x;
  logic signed [9:0] center_y;

  assign search_region = search_mb[0];
  assign search_slot   = search_mb[1:0];

  assign search_go = busy
                  && !frame_clear
                  && !search_busy
                  && !search_start
                  && bounds_done > search_mb
                  && results_pending < 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_start       <= 1'b0;
      search_busy        <= 1'b0;
      search_mb          <= 16'd0;
      search_x           <= 8'd0;
      search_y           <= 8'd0;
      search_base_stripe <= 4'd0;
      mb_retired         <= 1'b0;
      stripes_released   <= 4'd0;
    end else if (frame_clear) begin
      search_start       <= 1'b0;
      search_busy        <= 1'b0;
      search_mb          <= 16'd0;
      search_x           <= 8'd0;
      search_y           <= 8'd0;
      search_base_stripe <= 4'd0;
      mb_retired         <= 1'b0;
      stripes_released   <= 4'd0;
    end else begin
      search_start <= search_go;
      if (search_go)
        search_busy <= 1'b1;
      else if (search_done)
        search_busy <= 1'b0;

      // A finished macroblock frees its current slot and its first stripe,
      // or all five stripes at the end of a row.
      mb_retired       <= search_done;
      stripes_released <= 4'd0;
      if (search_done) begin
        search_mb <= search_mb + 16'd1;
        if (search_x == width - 8'd1) begin
          search_x           <= 8'd0;
          search_y           <= search_y + 8'd1;
          search_base_stripe <= ring_step(search_base_stripe, 4'd5);
          stripes_released   <= 4'd5;
        end else begin
          search_x           <= search_x + 8'd1;
          search_base_stripe <= ring_step(search_base_stripe, 4'd1);
          stripes_released   <= 4'd1;
        end
      end
    end
  end

  // Center of the row, taken as its first search starts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      center_x <= 10'sd0;
      center_y <= 10'sd0;
    end else if (search_go && search_x == 8'd0 && !cfg_reset_active) begin
      center_x <= cfg_center_x;
      center_y <= cfg_center_y;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [11:0] vector_x;
  logic [11:0] vector_y;

  assign vector_x = 12'(center_x) + 12'($signed(best_dx));
  assign vector_y = 12'(center_y) + 12'($signed(best_dy));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= search_done && !frame_clear;
  end

  always_ff @(posedge clk)
    if (search_done)
      result_data <= {frame_number, search_y, search_x, vector_y, vector_x, best_sad};

  // Results held downstream; a transfer is reported one cycle late, so the
  // count never falls short of what result_output holds.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      results_pending <= 2'd0;
    else if (frame_clear)
      results_pending <= 2'd0;
    else
      results_pending <= results_pending + 2'(search_done) - 2'(result_transfer);
  end

  // --------------------------------------------------------------------------
  // Frame progress
  // --------------------------------------------------------------------------

  logic [15:0] mb_done_next;

  assign mb_done_next = mb_done + 16'(result_transfer);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      mb_done <= 16'd0;
    end else if (start_accept) begin
      busy    <= 1'b1;
      mb_done <= 16'd0;
    end else begin
      mb_done <= mb_done_next;
      if (busy && !frame_clear && result_transfer && mb_done_next == frame_mbs)
        busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Throughput counters
  // --------------------------------------------------------------------------

  function automatic logic [31:0] saturating_step(input logic [31:0] count, input logic step);
    saturating_step = (step && count != 32'hffff_ffff) ? count + 32'd1 : count;
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bound_cycles  <= 32'd0;
      search_cycles <= 32'd0;
      pass_count    <= 32'd0;
    end else if (start_accept) begin
      bound_cycles  <= 32'd0;
      search_cycles <= 32'd0;
      pass_count    <= 32'd0;
    end else begin
      bound_cycles  <= saturating_step(bound_cycles, bound_busy || bound_start);
      search_cycles <= saturating_step(search_cycles, search_busy);
      pass_count    <= saturating_step(pass_count, pass_start);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_bound_done_when_busy : assert property (@(posedge clk)
    !bound_done || bound_busy);
  a_bound_start_when_ready : assert property (@(posedge clk)
    !bound_start || bound_ready);
  a_search_done_when_busy : assert property (@(posedge clk)
    !search_done || search_busy);
  a_result_room : assert property (@(posedge clk)
    !search_done || results_pending < 2'd2);
  a_bound_lead : assert property (@(posedge clk)
    !busy || bound_mb <= search_mb + 16'd2);

endmodule
