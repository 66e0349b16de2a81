// ----------------------------------------------------------------------------
// pruning_array.sv  Strip pruning against the running best
// ----------------------------------------------------------------------------
module pruning_array #(
  parameter int SAD_LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   frame_clear,

  input  logic                   search_start,
  input  logic                   search_region,
  output logic                   search_done,
  output logic [15:0]            best_sad,
  output logic [5:0]             best_dx,
  output logic [4:0]             best_dy,

  output logic                   prune_read_valid,
  output logic [7:0]             prune_read_addr,
  input  logic [255:0]           prune_read_data,

  output logic                   pass_valid,
  input  logic                   pass_ready,
  output logic [6:0]             pass_strip,
  output logic [SAD_LANES-1:0]   pass_lane_valid,
  output logic [SAD_LANES*4-1:0] pass_lane_offset,

  input  logic                   lane_min_valid,
  input  logic [15:0]            lane_min_sad,
  input  logic [6:0]             lane_min_strip,
  input  logic [3:0]             lane_min_offset
);

  `include "strip_order.svh"

  localparam int STRIP_PASSES = (16 + SAD_LANES - 1) / SAD_LANES;
  localparam int QUEUE_PASSES = STRIP_PASSES + 1;

  // --------------------------------------------------------------------------
  // Bound prefetch and strip dispatch
  // --------------------------------------------------------------------------
  // Bound words are read ahead in rank order. A strip dispatches when its word
  // reaches the comparators and the queue, counting the strips dispatched before
  // it at their real pass counts, can take its worst case. A strip that
  // cannot dispatch is read again, and so are the strips read behind it.
  logic       busy;
  logic       region;
  logic [7:0] read_rank;
  logic [6:0] prune_read_rank;
  logic       read;
  logic       read_burst;

  logic       fetch_valid_1;
  logic       fetch_valid_2;
  logic [6:0] fetch_rank_1;
  logic [6:0] fetch_rank_2;
  logic [6:0] fetch_strip_1;
  logic [6:0] fetch_strip_2;

  logic       dispatch;
  logic       replay;
  logic       room;
  logic [2:0] occupancy;
  logic [2:0] occupied;
  logic [2:0] mask_passes;
  logic       dequeue;

  logic        mask_valid;
  logic [6:0]  mask_strip;
  logic [15:0] mask;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy   <= 1'b0;
      region <= 1'b0;
    end else if (frame_clear) begin
      busy   <= 1'b0;
    end else if (search_start) begin
      busy   <= 1'b1;
      region <= search_region;
    end else if (search_done) begin
      busy   <= 1'b0;
    end
  end

  // Occupancy counts the passes of the strips past the mask register, in the
  // packing register and in the queue. A pass taken this cycle frees its room
  // only in the next, which keeps the ready out of the dispatch logic.
  // The queue holds one pass more than a strip's worst case, so there is room
  // while at most one pass is counted. The mask's share is judged from its
  // population directly, because the pass count behind it is too slow for
  // the read address.
  logic mask_empty;
  logic mask_one_pass;

  assign occupied      = occupancy + (mask_valid ? mask_passes : 3'd0);
  assign mask_empty    = !mask_valid || mask == '0;
  assign mask_one_pass = !mask_valid || $countones(mask) <= SAD_LANES;
  assign room          = (occupancy == 3'd0 && mask_one_pass) || (occupancy == 3'd1 && mask_empty);
  assign dispatch = fetch_valid_2 && room;
  assign replay   = fetch_valid_2 && !room;

  // At most three reads go out in any four cycles, so that bound writes,
  // which come at most one in four cycles, always find a free cycle.
  assign read_burst = prune_read_valid && fetch_valid_1 && fetch_valid_2;
  assign read       = busy && !read_rank[7] && room && !replay && !read_burst;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_rank        <= '0;
      prune_read_valid <= 1'b0;
      fetch_valid_1    <= 1'b0;
      fetch_valid_2    <= 1'b0;
      occupancy        <= '0;
    end else if (frame_clear) begin
      read_rank        <= '0;
      prune_read_valid <= 1'b0;
      fetch_valid_1    <= 1'b0;
      fetch_valid_2    <= 1'b0;
      occupancy        <= '0;
    end else begin
      if (search_start) begin
        read_rank <= '0;
      end else if (replay) begin
        read_rank <= {1'b0, fetch_rank_2};
      end else if (read) begin
        read_rank <= read_rank + 8'd1;
      end
      prune_read_valid <= read;
      fetch_valid_1    <= prune_read_valid && !replay;
      fetch_valid_2    <= fetch_valid_1 && !replay;
      occupancy        <= occupied - (dequeue ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      prune_read_addr <= {region, strip_at_rank(read_rank[6:0])};
      prune_read_rank <= read_rank[6:0];
    end
    fetch_rank_1  <= prune_read_rank;
    fetch_strip_1 <= prune_read_addr[6:0];
    fetch_rank_2  <= fetch_rank_1;
    fetch_strip_2 <= fetch_strip_1;
  end

  // --------------------------------------------------------------------------
  // Running best and bound comparators
  // --------------------------------------------------------------------------
  // The lane minimum, the held best and the sixteen comparators form the
  // single-cycle loop. Every bound is compared with both values at once and
  // the result is picked late by whether the lane minimum wins.
  logic        minimum_valid;
  logic [15:0] minimum_sad;
  logic [6:0]  minimum_strip;
  logic [3:0]  minimum_offset;
  logic [15:0] held_sad;
  logic [6:0]  held_strip;
  logic [3:0]  held_offset;
  logic        minimum_wins;
  logic [15:0] survivor;

  // Kept so that synthesis does not fold the two comparator banks back into
  // one behind a select, which saves area but puts the select in the loop.
  (* keep *) logic [15:0] below_held;
  (* keep *) logic [15:0] below_minimum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      minimum_valid <= 1'b0;
    end else if (frame_clear) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= lane_min_valid;
    end
  end

  always_ff @(posedge clk) begin
    minimum_sad    <= lane_min_sad;
    minimum_strip  <= lane_min_strip;
    minimum_offset <= lane_min_offset;
  end

  assign minimum_wins = minimum_valid && (minimum_sad < held_sad);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      below_held[p]    = prune_read_data[16*p +: 16] < held_sad;
      below_minimum[p] = prune_read_data[16*p +: 16] < minimum_sad;
    end
    survivor = minimum_wins ? below_minimum : below_held;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_sad    <= 16'hFFFF;
      held_strip  <= '0;
      held_offset <= '0;
    end else if (frame_clear || search_start) begin
      held_sad    <= 16'hFFFF;
      held_strip  <= '0;
      held_offset <= '0;
    end else if (minimum_wins) begin
      held_sad    <= minimum_sad;
      held_strip  <= minimum_strip;
      held_offset <= minimum_offset;
    end
  end

  // Survivor mask register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mask_valid <= 1'b0;
    end else if (frame_clear) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    mask_strip <= fetch_strip_2;
    mask       <= survivor;
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  // Candidates are taken nearest the center first: positions ascending for
  // sx >= 0 and descending for sx < 0. sx < 0 is sx_index 0 or 1.
  logic        descending;
  logic [15:0] ordered;
  logic [4:0]  survivors;
  logic [15:0][3:0] slot;

  assign descending = !mask_strip[1];

  always_comb begin
    logic [4:0] rank;
    for (int j = 0; j < 16; j++) begin
      ordered[j] = descending ? mask[15-j] : mask[j];
    end
    rank = '0;
    slot = '0;
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s < 16; s++) begin
        if (ordered[j] && rank == 5'(s)) begin
          slot[s] = slot[s] | (descending ? 4'(15 - j) : 4'(j));
        end
      end
      rank = rank + 5'(ordered[j]);
    end
    survivors = rank;
  end

  assign mask_passes = 3'((survivors + 5'(SAD_LANES - 1)) / 5'(SAD_LANES));

  logic             packed_valid;
  logic [6:0]       packed_strip;
  logic [4:0]       packed_survivors;
  logic [2:0]       packed_passes;
  logic [15:0][3:0] packed_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packed_valid <= 1'b0;
    end else if (frame_clear) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    packed_strip     <= mask_strip;
    packed_survivors <= survivors;
    packed_passes    <= mask_passes;
    packed_slot      <= slot;
  end

  // --------------------------------------------------------------------------
  // Pass queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]             strip;
    logic [SAD_LANES-1:0]   lane_valid;
    logic [SAD_LANES*4-1:0] lane_offset;
  } pass_t;

  pass_t [STRIP_PASSES-1:0] new_pass;
  logic  [2:0]              new_count;
  pass_t [QUEUE_PASSES-1:0] queue;
  logic  [2:0]              queue_count;
  logic  [1:0]              queue_head;
  logic  [1:0]              queue_tail;

  function automatic logic [1:0] queue_step(logic [1:0] entry, int step);
    int next;
    next = int'(entry) + step;
    return 2'(next >= QUEUE_PASSES ? next - QUEUE_PASSES : next);
  endfunction

  always_comb begin
    for (int k = 0; k < STRIP_PASSES; k++) begin
      new_pass[k].strip = packed_strip;
      for (int l = 0; l < SAD_LANES; l++) begin
        if (k * SAD_LANES + l < 16) begin
          new_pass[k].lane_valid[l]        = 5'(k * SAD_LANES + l) < packed_survivors;
          new_pass[k].lane_offset[4*l +: 4] = packed_slot[k * SAD_LANES + l];
        end else begin
          new_pass[k].lane_valid[l]        = 1'b0;
          new_pass[k].lane_offset[4*l +: 4] = 4'd0;
        end
      end
    end
    new_count = packed_valid ? packed_passes : 3'd0;
  end

  // The ready only moves the head, so it reaches no wide register. The head
  // is decoded against the entries that exist, so no read falls past the end
  // of the queue.
  pass_t head_pass;

  always_comb begin
    head_pass = '0;
    for (int e = 0; e < QUEUE_PASSES; e++) begin
      if (queue_head == 2'(e)) begin
        head_pass = queue[e];
      end
    end
  end

  assign pass_valid       = queue_count != 3'd0;
  assign dequeue          = pass_valid && pass_ready;
  assign pass_strip       = head_pass.strip;
  assign pass_lane_valid  = head_pass.lane_valid;
  assign pass_lane_offset = head_pass.lane_offset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else if (frame_clear) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + new_count - (dequeue ? 3'd1 : 3'd0);
      queue_tail  <= queue_step(queue_tail, int'(new_count));
      if (dequeue) begin
        queue_head <= queue_step(queue_head, 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STRIP_PASSES; k++) begin
      for (int e = 0; e < QUEUE_PASSES; e++) begin
        if (3'(k) < new_count && queue_step(queue_tail, k) == 2'(e)) begin
          queue[e] <= new_pass[k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  logic [2:0] passes_out;
  logic       drained;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      passes_out <= '0;
    end else if (frame_clear) begin
      passes_out <= '0;
    end else begin
      passes_out <= passes_out + (dequeue ? 3'd1 : 3'd0) - (lane_min_valid ? 3'd1 : 3'd0);
    end
  end

  // The last lane minimum reaches the held best on the same edge that raises
  // search_done.
  assign drained = read_rank[7] && !prune_read_valid && !fetch_valid_1 && !fetch_valid_2
                && !mask_valid && !packed_valid && queue_count == 3'd0
                && passes_out == 3'd0 && !lane_min_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_done <= 1'b0;
    end else if (frame_clear) begin
      search_done <= 1'b0;
    end else begin
      search_done <= busy && drained && !search_done;
    end
  end

  // Result, as signed offsets
  assign best_sad = held_sad;
  assign best_dx  = {!held_strip[1], held_strip[0], held_offset};
  assign best_dy  = {!held_strip[6], held_strip[5:2]};

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  a_occupancy_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    occupied <= 3'(QUEUE_PASSES));
  a_room_exact : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    room == (occupied + 3'(STRIP_PASSES) <= 3'(QUEUE_PASSES)));
  a_occupancy_exact : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    occupancy == queue_count + new_count);
  a_queue_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    queue_count + new_count <= 3'(QUEUE_PASSES));
  a_pass_has_lane_0 : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !pass_valid || pass_lane_valid[0]);
  a_start_when_idle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(search_start && busy));
  a_minimum_expected : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(lane_min_valid && passes_out == 3'd0));
  a_best_never_rises : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !$past(busy && !frame_clear) || held_sad <= $past(held_sad));
  a_done_has_best : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !search_done || held_sad != 16'hFFFF);

endmodule
