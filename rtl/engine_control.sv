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
  input  logic        cfg_start_request,
  input  logic        cfg_center_request,

  // requests taken
  output logic        start_ack,
  output logic        start_take,
  output logic        center_ack,
  output logic        center_take,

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
  output logic        last_searched,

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

  // The acknowledges have no reset on purpose. They copy the requests while
  // the register interface is in reset, which drops a pending request, and
  // they hold through a core reset, which keeps it.
  logic running;
  logic start_pending;
  logic start_accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assign start_pending = (cfg_start_request != start_ack) && !cfg_reset_active;
  assign start_take    = start_pending && running && !busy;
  assign start_accept  = start_take
                      && cfg_enable
                      && cfg_width != 8'd0
                      && cfg_height != 8'd0;

  always_ff @(posedge clk)
    if (cfg_reset_active || start_take)
      start_ack <= cfg_start_request;

  logic [7:0]  width_last;
  logic [7:0]  height_last;
  logic [7:0]  frame_number;
  logic [3:0]  sizing;
  logic [7:0]  size_width;
  logic [15:0] size_mbs;
  logic [16:0] size_stripes;

  // W x H and (W + 4) x H are formed by shift and add over eight cycles
  // after the start is accepted, one narrow add a cycle, because one-cycle
  // multipliers miss the clock. The height enters the low half of each
  // product register and is shifted out as the sum grows into the high
  // half. frame_clear follows.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_clear   <= 1'b0;
      start_ignored <= 1'b0;
      width_last    <= 8'd0;
      height_last   <= 8'd0;
      frame_number  <= 8'hff;
      sizing        <= 4'd0;
      size_width    <= 8'd0;
      size_mbs      <= 16'd0;
      size_stripes  <= 17'd0;
      frame_stripes <= 17'd0;
      frame_mbs     <= 16'd0;
    end else begin
      if (start_accept) begin
        start_ignored <= 1'b0;
        width_last    <= cfg_width - 8'd1;
        height_last   <= cfg_height - 8'd1;
        frame_number  <= frame_number + 8'd1;
      end else if (start_take) begin
        start_ignored <= 1'b1;
      end

      if (start_accept) begin
        sizing       <= 4'd8;
        size_width   <= cfg_width;
        size_mbs     <= {8'd0, cfg_height};
        size_stripes <= {9'd0, cfg_height};
      end else if (sizing != 4'd0) begin
        logic [8:0] mbs_upper;
        logic [9:0] stripes_upper;
        mbs_upper     = 9'(size_mbs[15:8]);
        stripes_upper = 10'(size_stripes[16:8]);
        if (size_mbs[0])
          mbs_upper = mbs_upper + 9'(size_width);
        if (size_stripes[0])
          stripes_upper = stripes_upper + 10'(size_width) + 10'd4;
        sizing       <= sizing - 4'd1;
        size_mbs     <= {mbs_upper, size_mbs[7:1]};
        size_stripes <= {stripes_upper, size_stripes[7:1]};
      end

      frame_clear <= sizing == 4'd1;
      if (frame_clear) begin
        frame_mbs     <= size_mbs;
        frame_stripes <= size_stripes;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bound stage pointer
  // --------------------------------------------------------------------------

  // The bound unit can take the next macroblock while it finishes the one
  // before, so starts and completions are counted apart.
  logic [15:0] bound_mb;
  logic [7:0]  bound_x;
  logic [16:0] bound_stripes_needed;
  logic [1:0]  bound_in_flight;
  logic [1:0]  bound_ahead;
  logic [1:0]  bounds_waiting;
  logic        bound_go;
  logic        bound_busy;

  logic        search_busy;
  logic [1:0]  search_count;
  logic [7:0]  search_x;
  logic [7:0]  search_y;
  logic        search_go;
  logic [1:0]  results_pending;

  assign bound_region  = bound_mb[0];
  assign bound_mb_slot = bound_mb[1:0];
  assign bound_busy    = bound_in_flight != 2'd0;

  // Macroblock m needs its pixels, the last stripe of its window, room in
  // the bound unit and the bound region of m-2 searched. The stage distances
  // are kept as small counters: bound_ahead is bound starts less searches
  // done (at most 2), bounds_waiting is bounds done less searches started.
  assign bound_go = busy
                 && sizing == 4'd0
                 && !frame_clear
                 && !bound_start
                 && bound_ready
                 && bound_mb != frame_mbs
                 && mbs_loaded != bound_mb
                 && stripes_filled >= bound_stripes_needed
                 && bound_ahead != 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bound_start          <= 1'b0;
      bound_mb             <= 16'd0;
      bound_x              <= 8'd0;
      bound_stripes_needed <= 17'd5;
      bound_base_stripe    <= 4'd0;
      bound_in_flight      <= 2'd0;
      bound_ahead           <= 2'd0;
      bounds_waiting       <= 2'd0;
    end else if (frame_clear) begin
      bound_start          <= 1'b0;
      bound_mb             <= 16'd0;
      bound_x              <= 8'd0;
      bound_stripes_needed <= 17'd5;
      bound_base_stripe    <= 4'd0;
      bound_in_flight      <= 2'd0;
      bound_ahead           <= 2'd0;
      bounds_waiting       <= 2'd0;
    end else begin
      bound_start     <= bound_go;
      bound_in_flight <= bound_in_flight + 2'(bound_start) - 2'(bound_done);
      bound_ahead      <= bound_ahead + 2'(bound_start) - 2'(search_done);
      bounds_waiting  <= bounds_waiting + 2'(bound_done) - 2'(search_start);

      // The window moves on by one stripe, or by five to the next row.
      if (bound_start) begin
        bound_mb <= bound_mb + 16'd1;
        if (bound_x == width_last) begin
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
  logic              center_pending;

  assign center_pending = (cfg_center_request != center_ack) && !cfg_reset_active;

  assign search_region = search_count[0];
  assign search_slot   = search_count;

  assign search_go = busy
                  && sizing == 4'd0
                  && !frame_clear
                  && !search_busy
                  && !search_start
                  && bounds_waiting != 2'd0
                  && results_pending < 2'd2
                  && (search_x != 8'd0 || center_pending);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_start       <= 1'b0;
      search_busy        <= 1'b0;
      search_count       <= 2'd0;
      search_x           <= 8'd0;
      search_y           <= 8'd0;
      search_base_stripe <= 4'd0;
      mb_retired         <= 1'b0;
      stripes_released   <= 4'd0;
    end else if (frame_clear) begin
      search_start       <= 1'b0;
      search_busy        <= 1'b0;
      search_count       <= 2'd0;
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
        search_count <= search_count + 2'd1;
        if (search_x == width_last) begin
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
  assign center_take = search_go && search_x == 8'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      center_x <= 10'sd0;
      center_y <= 10'sd0;
    end else if (center_take) begin
      center_x <= cfg_center_x;
      center_y <= cfg_center_y;
    end
  end

  always_ff @(posedge clk)
    if (cfg_reset_active || center_take)
      center_ack <= cfg_center_request;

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

  // The frame ends with the transfer of the last waiting result after the
  // last search.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      last_searched <= 1'b0;
    else if (frame_clear)
      last_searched <= 1'b0;
    else if (search_done && search_x == width_last && search_y == height_last)
      last_searched <= 1'b1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      mb_done <= 16'd0;
    end else if (start_accept) begin
      busy    <= 1'b1;
      mb_done <= 16'd0;
    end else begin
      mb_done <= mb_done + 16'(result_transfer);
      if (busy && last_searched && result_transfer && results_pending == 2'd1)
        busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Throughput counters
  // --------------------------------------------------------------------------

  // Each counter steps in four bytes. A flag per byte, kept one cycle ahead,
  // says the byte is all ones, so the carries are a short AND chain rather
  // than a 32-bit ripple, and the count stops at all ones.
  logic [2:0]       count_step;
  logic [2:0][31:0] count_value;
  logic [2:0][3:0]  count_full;

  assign count_step = {pass_start, search_busy, bound_busy || bound_start};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_value <= '0;
      count_full  <= '0;
    end else if (start_accept) begin
      count_value <= '0;
      count_full  <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [3:0] carry;
        carry[0] = count_step[c] && count_full[c] != 4'hf;
        for (int b = 1; b < 4; b++)
          carry[b] = carry[b-1] && count_full[c][b-1];
        for (int b = 0; b < 4; b++) begin
          if (carry[b]) begin
            count_value[c][8*b +: 8] <= count_value[c][8*b +: 8] + 8'd1;
            count_full[c][b]         <= count_value[c][8*b +: 8] == 8'hfe;
          end
        end
      end
    end
  end

  assign bound_cycles  = count_value[0];
  assign search_cycles = count_value[1];
  assign pass_count    = count_value[2];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_bound_done_when_busy : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !bound_done || bound_busy);
  a_bound_start_when_ready : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !bound_start || bound_ready);
  a_search_done_when_busy : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !search_done || search_busy);
  a_result_room : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !search_done || results_pending < 2'd2);
  a_stage_distance : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    bound_ahead != 2'd3 && bound_in_flight != 2'd3);

endmodule
