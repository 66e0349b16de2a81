// ----------------------------------------------------------------------------
// bound_unit.sv  Candidate bounds from reference box sums
// ----------------------------------------------------------------------------

module bound_unit (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             frame_clear,
  input  logic             scan_en,

  input  logic             bound_start,
  input  logic [3:0]       bound_base_stripe,
  input  logic             bound_region,
  input  logic [1:0]       bound_mb_slot,
  output logic             bound_ready,
  output logic             bound_done,

  output logic [1:0]       bound_slot,
  input  logic [191:0]     bound_block_sums,

  output logic [1:0]       integral_valid,
  output logic [1:0][4:0]  integral_group,
  output logic [1:0][5:0]  integral_row,
  input  logic [1:0]       integral_grant,
  input  logic [5:0]       search_banks_next,
  input  logic [1:0][63:0] integral_data,
  input  logic [1:0]       integral_data_valid,

  output logic             bound_write_valid,
  output logic [7:0]       bound_write_addr,
  output logic [255:0]     bound_write_data,
  output logic             bound_write_last,
  input  logic             bound_write_ready,
  input  logic             bound_write_done
);

  localparam int GROUPS    = 10;
  localparam int COLUMNS   = 80;
  localparam int ROWS      = 13;
  localparam int LAST_ROW  = 46;
  localparam int TAP_WIDTH = 19;
  // A continuing lane can have four rows in flight when it requests the next,
  // and each of the five needs its own slot, so SLOTS must be at least 5.
  localparam int SLOTS     = 6;
  localparam int SLOT_BITS = $clog2(SLOTS);
  // Rows that wait complete between the slots and the vertical-sum rows.
  // With the slots they hold the next macroblock's first 13 box rows.
  localparam int READY_ROWS = 7;
  // A lane may run at most this many pixel rows ahead of the slowest lane.
  localparam int LANE_AHEAD = 3;

  // ==========================================================================
  // Macroblock queue
  // ==========================================================================

  logic       start;
  logic       mb_end;
  logic [1:0] in_flight;
  logic       front_region;
  logic [1:0] front_slot;
  logic       back_region;
  logic [1:0] back_slot;
  logic       integral_busy;
  logic [3:0] integral_base;
  logic       lanes_done;

  assign start       = bound_start && bound_ready;
  assign bound_ready = !integral_busy && (in_flight != 2'd2);
  assign bound_slot  = front_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_flight     <= 2'd0;
      integral_busy <= 1'b0;
      integral_base <= 4'd0;
      front_region  <= 1'b0;
      front_slot    <= 2'd0;
      back_region   <= 1'b0;
      back_slot     <= 2'd0;
    end else if (frame_clear) begin
      in_flight     <= 2'd0;
      integral_busy <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, start} - {1'b0, mb_end};

      if (mb_end) begin
        front_region <= back_region;
        front_slot   <= back_slot;
      end
      if (start) begin
        if (in_flight == 2'd0 || (in_flight == 2'd1 && mb_end)) begin
          front_region <= bound_region;
          front_slot   <= bound_mb_slot;
        end else begin
          back_region <= bound_region;
          back_slot   <= bound_mb_slot;
        end
      end

      if (start) begin
        integral_busy <= 1'b1;
        integral_base <= bound_base_stripe;
      end else if (lanes_done) begin
        integral_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Integral lanes
  // ==========================================================================
  // Lane i owns window group i. It reads pixel rows 0..46 of its group in
  // order, keeps three partial column sums and hands the 4-row vertical sum
  // of box row r-3 to the staging row when pixel row r arrives.

  logic [5:0]  lane_row    [GROUPS];
  logic [5:0]  lane_arrive [GROUPS];
  logic [2:0]  lane_bank   [GROUPS];
  logic [5:0]  lane_row_next    [GROUPS];
  logic [5:0]  lane_arrive_next [GROUPS];
  logic [2:0]  lane_bank_next   [GROUPS];
  logic [GROUPS-1:0] lane_granted;
  logic [GROUPS-1:0] lane_arrival;
  logic [GROUPS-1:0] lane_upper;
  logic [GROUPS-1:0] lane_writes;
  logic [GROUPS-1:0] lane_eligible;
  logic [SLOT_BITS-1:0] lane_write_slot   [GROUPS];
  logic [SLOT_BITS-1:0] lane_request_slot [GROUPS];
  logic [SLOTS-1:0][GROUPS-1:0] slot_valid;
  logic [SLOTS-1:0][GROUPS-1:0] slot_valid_next;
  logic [SLOT_BITS-1:0] slot_front;
  logic              slot_complete;
  logic              slot_take;
  logic              shift;

  logic [1:0]       request_valid;
  logic [1:0][3:0]  request_lane;
  logic [1:0][GROUPS-1:0] request_lanes;
  logic [1:0][5:0]  request_select;
  logic [5:0]       search_banks;
  logic [5:0]       slot0_want;
  logic [5:0]       slot1_want;
  logic [1:0][4:0]  request_group;
  logic [1:0][5:0]  request_row;
  logic [1:0]       granted;
  logic [1:0]       return_valid_1;
  logic [1:0][3:0]  return_lane_1;
  logic [1:0]       return_valid_2;
  logic [1:0][3:0]  return_lane_2;
  logic [1:0]       return_valid_3;

  // Local grant
  // The grant is formed here by the window store's own rule, from this
  // unit's copy of the search's bank set and the requests' one-hot banks.
  // Waiting for the window store's answer put a round trip across the die
  // into the request loop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      search_banks <= '0;
    else
      search_banks <= search_banks_next;
  end

  assign slot0_want = request_valid[0] ? request_select[0] : '0;
  assign slot1_want = request_valid[1] ? request_select[1] : '0;
  assign granted[0] = |(slot0_want & ~search_banks);
  assign granted[1] = |(slot1_want & ~search_banks & ~slot0_want);
  assign integral_valid = request_valid;
  assign integral_group = request_group;
  assign integral_row   = request_row;
  assign slot_complete  = &slot_valid[slot_front];

  function automatic logic [2:0] next6(input logic [2:0] value);
    return (value == 3'd5) ? 3'd0 : value + 3'd1;
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] value);
    return (value == SLOT_BITS'(SLOTS - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [2:0] mod6(input logic [4:0] value);
    logic [4:0] reduced;
    reduced = value;
    if (reduced >= 5'd24) reduced = reduced - 5'd24;
    if (reduced >= 5'd12) reduced = reduced - 5'd12;
    if (reduced >= 5'd6)  reduced = reduced - 5'd6;
    return reduced[2:0];
  endfunction

  function automatic logic [4:0] ring_group(input logic [3:0] base, input logic [3:0] lane);
    logic [5:0] sum;
    sum = {1'b0, base, 1'b0} + 6'(lane);
    if (sum >= 6'd24) sum = sum - 6'd24;
    return sum[4:0];
  endfunction

  // lane progress
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      lane_granted[i] = 1'b0;
      for (int k = 0; k < 2; k++)
        if (granted[k] && request_lanes[k][i])
          lane_granted[i] = 1'b1;
      lane_writes[i] = lane_arrival[i] && (lane_arrive[i] >= 6'd3);

      if (start) begin
        lane_row_next[i]    = 6'd0;
        lane_arrive_next[i] = 6'd0;
        lane_bank_next[i]   = mod6(5'({bound_base_stripe, 1'b0}) + 5'(i));
      end else begin
        lane_row_next[i]    = lane_row[i] + 6'(lane_granted[i]);
        lane_arrive_next[i] = lane_arrive[i] + 6'(lane_arrival[i]);
        lane_bank_next[i]   = lane_granted[i] ? next6(lane_bank[i]) : lane_bank[i];
      end

      for (int h = 0; h < SLOTS; h++)
        slot_valid_next[h][i] = (slot_valid[h][i] && !(slot_take && slot_front == SLOT_BITS'(h)))
                             || (lane_writes[i] && lane_write_slot[i] == SLOT_BITS'(h));
    end
  end

  // Every lane past its last row, registered from the lanes' next state
  // because it gates every lane's eligibility
  logic lanes_done_next;

  always_comb begin
    lanes_done_next = 1'b1;
    for (int i = 0; i < GROUPS; i++)
      if (lane_arrive_next[i] != 6'(LAST_ROW + 1))
        lanes_done_next = 1'b0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      lanes_done <= 1'b1;
    else if (frame_clear)
      lanes_done <= 1'b1;
    else
      lanes_done <= lanes_done_next;
  end

  // slowest lane, two cycles late
  // The lag only lets a lane run a row or two further ahead for a moment.
  // The minimum is split over two register stages to keep it short.
  logic [3:0][5:0] slowest_quarter;
  logic [5:0]      slowest_row;
  logic [5:0]      slowest_row_next;
  logic [6:0]      ahead_limit;

  always_ff @(posedge clk) begin
    logic [15:0][5:0] level;
    level = '1;
    for (int i = 0; i < GROUPS; i++)
      level[i] = lane_row[i];
    for (int width = 8; width >= 4; width = width / 2)
      for (int i = 0; i < width; i++)
        level[i] = (level[2*i + 1] < level[2*i]) ? level[2*i + 1] : level[2*i];
    slowest_quarter <= level[3:0];
  end

  always_comb begin
    logic [5:0] lower;
    logic [5:0] upper;
    lower = (slowest_quarter[1] < slowest_quarter[0]) ? slowest_quarter[1] : slowest_quarter[0];
    upper = (slowest_quarter[3] < slowest_quarter[2]) ? slowest_quarter[3] : slowest_quarter[2];
    slowest_row_next = (upper < lower) ? upper : lower;
  end

  always_ff @(posedge clk)
    slowest_row <= slowest_row_next;

  assign ahead_limit = 7'(slowest_row) + 7'(LANE_AHEAD);

  // request eligibility, a cycle ahead
  // A lane requested in this cycle is left out of the next choice, so that
  // the same-cycle grant never reaches it. The rest of the lane's test is
  // taken a cycle ahead from its next state into lane_ready, so the choice
  // starts at flops. A lane on a request in that cycle is tested both as
  // granted and as refused, and its grant only picks the result. The
  // macroblock's busy and done gate the choice directly, because their next
  // values span every lane.
  // A box row is complete only when every lane has read its last pixel row,
  // so a lane that follows the free banks alone is held near the slowest.
  logic [GROUPS-1:0] lane_requested;
  logic [GROUPS-1:0] lane_ready;
  logic [GROUPS-1:0] lane_ready_next;

  function automatic logic lane_can_ask(input logic [5:0] row, input logic [5:0] arrive,
                                        input logic slot_held, input logic [6:0] limit);
    logic [5:0] in_transit;
    in_transit = row - arrive;
    if (row > 6'(LAST_ROW) || 7'(row) >= limit)
      return 1'b0;
    else
      return in_transit < 6'd3 && (row < 6'd3 || !slot_held);
  endfunction

  always_comb begin
    logic [6:0] limit_next;
    logic [5:0] held_row;
    logic [5:0] moved_row;
    logic [SLOT_BITS-1:0] moved_slot;
    logic       held_kept;
    logic       moved_kept;
    logic       held_ok;
    logic       moved_ok;

    limit_next = 7'(slowest_row_next) + 7'(LANE_AHEAD);

    for (int i = 0; i < GROUPS; i++) begin
      lane_requested[i] = 1'b0;
      for (int k = 0; k < 2; k++)
        if (request_valid[k] && request_lanes[k][i])
          lane_requested[i] = 1'b1;

      // The slot test takes the front slot's release last, because it comes
      // from the ready-row chain.
      held_row   = start ? 6'd0 : lane_row[i];
      moved_row  = start ? 6'd0 : lane_row[i] + 6'd1;
      moved_slot = (lane_row[i] >= 6'd3) ? next_slot(lane_request_slot[i]) : lane_request_slot[i];
      held_kept  = slot_valid[lane_request_slot[i]][i]
                && !(slot_take && slot_front == lane_request_slot[i]);
      moved_kept = slot_valid[moved_slot][i] && !(slot_take && slot_front == moved_slot);
      held_ok    = lane_can_ask(held_row, lane_arrive_next[i],
                                held_kept || (lane_writes[i] && lane_write_slot[i] == lane_request_slot[i]),
                                limit_next);
      moved_ok   = lane_can_ask(moved_row, lane_arrive_next[i],
                                moved_kept || (lane_writes[i] && lane_write_slot[i] == moved_slot),
                                limit_next);
      lane_ready_next[i] = lane_granted[i] ? moved_ok : held_ok;
      lane_eligible[i]   = lane_ready[i] && integral_busy && !lanes_done && !lane_requested[i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      lane_ready <= '0;
    else if (frame_clear)
      lane_ready <= '0;
    else
      lane_ready <= lane_ready_next;
  end

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------
  // In a pass the search holds four adjacent banks, so the free banks are a
  // pair {h, h+1} and h moves up by one every cycle. pair_start holds the
  // values of h that the grants seen so far allow for the current cycle. A
  // granted bank q allows h = q-1 or q, a refused one rules both out. When
  // nothing is left (no search, or a new pass) the set starts afresh.

  logic [5:0] pair_start;
  logic [5:0] pair_allowed;
  logic [5:0] pair_seen;
  logic [5:0] pair_kept;
  logic [5:0] pair_guess;
  logic [5:0] bank_possible;
  logic [5:0] bank_certain;

  function automatic logic [5:0] pair_mask(input logic [2:0] bank);
    logic [5:0] mask;
    mask = '0;
    mask[bank] = 1'b1;
    mask[(bank == 3'd0) ? 3'd5 : bank - 3'd1] = 1'b1;
    return mask;
  endfunction

  // pair_mask of a one-hot bank
  function automatic logic [5:0] pair_span(input logic [5:0] select);
    return select | {select[0], select[5:1]};
  endfunction

  always_comb begin
    pair_seen = 6'b111111;
    for (int k = 0; k < 2; k++) begin
      if (granted[k])
        pair_seen = pair_seen & pair_span(request_select[k]);
      else if (request_valid[k])
        pair_seen = pair_seen & ~pair_span(request_select[k]);
    end
    pair_allowed = pair_start & pair_seen;
    if (pair_allowed != '0)
      pair_kept = pair_allowed;
    else if (pair_seen != '0)
      pair_kept = pair_seen;
    else
      pair_kept = 6'b111111;
  end

  // expectation for the next cycle, from the grants of earlier cycles
  always_comb begin
    pair_guess = {pair_start[4:0], pair_start[5]};
    for (int q = 0; q < 6; q++) begin
      bank_possible[q] = (pair_guess & pair_mask(3'(q))) != '0;
      bank_certain[q]  = (pair_guess & ~pair_mask(3'(q))) == '0;
    end
  end

  // Banks are ranked by score, then by number. The wanted banks are laid out
  // in that order and the first two set bits are the picks. Each bank's
  // candidate lane, with its row and group, is looked up beside the ranking,
  // so the picks only choose among six prepared candidates.
  logic [5:0]             bank_wanted;
  logic [5:0][GROUPS-1:0] bank_lanes;
  logic [5:0][3:0]        bank_lane;
  logic [5:0][5:0]        bank_row;
  logic [5:0][4:0]        bank_group;
  logic [17:0]            pick_order;
  logic [17:0]            pick_first;
  logic [17:0]            pick_second;
  logic [5:0]             pick_onehot_0;
  logic [5:0]             pick_onehot_1;
  logic                   pick_valid_0;
  logic                   pick_valid_1;
  logic [4:0]             lane_group [GROUPS];

  function automatic logic [GROUPS-1:0] first_set_lane(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] first;
    for (int j = 0; j < GROUPS; j++)
      first[j] = value[j] && (j == 0 || (value & ((GROUPS'(1) << j) - GROUPS'(1))) == '0);
    return first;
  endfunction

  // First and second set bits of the ranked banks, side by side. A prefix
  // scan counts the set bits below each position as none, one, or two or
  // more, in five levels.
  always_comb begin
    logic [17:0] one_or_more;
    logic [17:0] two_or_more;
    logic [17:0] below_one;
    logic [17:0] below_two;

    pick_order  = {bank_wanted & ~bank_possible & ~bank_certain,
                   bank_wanted & bank_possible & ~bank_certain,
                   bank_wanted & bank_certain};
    one_or_more = pick_order;
    two_or_more = '0;
    for (int span = 1; span < 18; span = span * 2)
      for (int j = 17; j >= span; j--) begin
        two_or_more[j] = two_or_more[j] | two_or_more[j - span]
                       | (one_or_more[j] & one_or_more[j - span]);
        one_or_more[j] = one_or_more[j] | one_or_more[j - span];
      end
    below_one = {one_or_more[16:0], 1'b0};
    below_two = {two_or_more[16:0], 1'b0};

    pick_first    = pick_order & ~below_one;
    pick_second   = pick_order & below_one & ~below_two;
    pick_onehot_0 = pick_first[5:0] | pick_first[11:6] | pick_first[17:12];
    pick_onehot_1 = pick_second[5:0] | pick_second[11:6] | pick_second[17:12];
    pick_valid_0  = one_or_more[17];
    pick_valid_1  = two_or_more[17];
  end

  // lowest eligible lane on each bank, with its request
  always_comb begin
    for (int i = 0; i < GROUPS; i++)
      lane_group[i] = ring_group(integral_base, 4'(i));

    for (int q = 0; q < 6; q++) begin
      logic [GROUPS-1:0] on_bank;
      for (int i = 0; i < GROUPS; i++)
        on_bank[i] = lane_eligible[i] && lane_bank[i] == 3'(q);
      bank_wanted[q] = on_bank != '0;
      bank_lanes[q]  = first_set_lane(on_bank);

      bank_lane[q]  = '0;
      bank_row[q]   = '0;
      bank_group[q] = '0;
      for (int i = 0; i < GROUPS; i++)
        if (bank_lanes[q][i]) begin
          bank_lane[q]  = bank_lane[q] | 4'(i);
          bank_row[q]   = bank_row[q] | lane_row[i];
          bank_group[q] = bank_group[q] | lane_group[i];
        end
    end
  end

  // the picked requests
  logic [3:0] pick_lane_0;
  logic [3:0] pick_lane_1;
  logic [GROUPS-1:0] pick_lanes_0;
  logic [GROUPS-1:0] pick_lanes_1;
  logic [5:0] pick_row_0;
  logic [5:0] pick_row_1;
  logic [4:0] pick_group_0;
  logic [4:0] pick_group_1;

  always_comb begin
    pick_lane_0  = '0;
    pick_lane_1  = '0;
    pick_lanes_0 = '0;
    pick_lanes_1 = '0;
    pick_row_0   = '0;
    pick_row_1   = '0;
    pick_group_0 = '0;
    pick_group_1 = '0;
    for (int q = 0; q < 6; q++) begin
      if (pick_onehot_0[q]) begin
        pick_lane_0  = pick_lane_0 | bank_lane[q];
        pick_lanes_0 = pick_lanes_0 | bank_lanes[q];
        pick_row_0   = pick_row_0 | bank_row[q];
        pick_group_0 = pick_group_0 | bank_group[q];
      end
      if (pick_onehot_1[q]) begin
        pick_lane_1  = pick_lane_1 | bank_lane[q];
        pick_lanes_1 = pick_lanes_1 | bank_lanes[q];
        pick_row_1   = pick_row_1 | bank_row[q];
        pick_group_1 = pick_group_1 | bank_group[q];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Continuation
  // --------------------------------------------------------------------------
  // A lane granted bank q wants bank q+1 next, which is where the free pair
  // of a pass moves, so a granted lane keeps its request slot with its next
  // row. Both outcomes are prepared from registers and the grant picks one.
  // A continuing lane may have four reads in flight, so that it can follow
  // the free pair for as long as the pass lasts.

  // A request's row is always its lane's current row, so whether each lane
  // could continue is worked out for every lane beside the request, and
  // the request's one-hot lane only selects it.
  logic [GROUPS-1:0] lane_continues;
  logic [1:0]        continue_ok;
  logic [1:0][5:0]   continue_row;
  logic [1:0][5:0]   continue_select;

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      logic [5:0] in_transit;
      logic [5:0] next_row;
      logic [SLOT_BITS-1:0] slot;
      in_transit = lane_row[i] - lane_arrive[i];
      next_row   = lane_row[i] + 6'd1;
      slot       = (lane_row[i] >= 6'd3) ? next_slot(lane_request_slot[i]) : lane_request_slot[i];
      lane_continues[i] = lane_row[i] < 6'(LAST_ROW)
                       && in_transit < 6'd4
                       && 7'(next_row) < ahead_limit
                       && (next_row < 6'd3 || !slot_valid[slot][i]);
    end

    for (int k = 0; k < 2; k++) begin
      continue_row[k]    = request_row[k] + 6'd1;
      continue_select[k] = {request_select[k][4:0], request_select[k][5]};
      continue_ok[k]     = request_valid[k] && (request_lanes[k] & lane_continues) != '0;
    end
  end

  // fresh picks that do not clash with a continuing slot
  // Slot k alone continues: the other slot takes the first pick unless it
  // lies on slot k's next bank, and the second pick otherwise.
  logic [1:0] fresh_second;
  logic       fresh_valid_0;
  logic       fresh_valid_1;
  logic [5:0] fresh_select_0;
  logic [5:0] fresh_select_1;
  logic [3:0] fresh_lane_0;
  logic [GROUPS-1:0] fresh_lanes_0;
  logic [GROUPS-1:0] fresh_lanes_1;
  logic [3:0] fresh_lane_1;
  logic [5:0] fresh_row_0;
  logic [5:0] fresh_row_1;
  logic [4:0] fresh_group_0;
  logic [4:0] fresh_group_1;

  always_comb begin
    fresh_second[1] = !(pick_valid_0 && (pick_onehot_0 & continue_select[0]) == '0);
    fresh_second[0] = !(pick_valid_0 && (pick_onehot_0 & continue_select[1]) == '0);

    fresh_valid_1  = fresh_second[1] ? pick_valid_1  : pick_valid_0;
    fresh_select_1 = fresh_second[1] ? pick_onehot_1 : pick_onehot_0;
    fresh_lane_1   = fresh_second[1] ? pick_lane_1   : pick_lane_0;
    fresh_lanes_1  = fresh_second[1] ? pick_lanes_1  : pick_lanes_0;
    fresh_row_1    = fresh_second[1] ? pick_row_1    : pick_row_0;
    fresh_group_1  = fresh_second[1] ? pick_group_1  : pick_group_0;
    fresh_valid_0  = fresh_second[0] ? pick_valid_1  : pick_valid_0;
    fresh_select_0 = fresh_second[0] ? pick_onehot_1 : pick_onehot_0;
    fresh_lane_0   = fresh_second[0] ? pick_lane_1   : pick_lane_0;
    fresh_lanes_0  = fresh_second[0] ? pick_lanes_1  : pick_lanes_0;
    fresh_row_0    = fresh_second[0] ? pick_row_1    : pick_row_0;
    fresh_group_0  = fresh_second[0] ? pick_group_1  : pick_group_0;
  end

  // request and return registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid  <= '0;
      request_lane   <= '0;
      request_lanes  <= '0;
      request_select <= '0;
      request_group  <= '0;
      request_row    <= '0;
      return_valid_1 <= '0;
      return_lane_1  <= '0;
      return_valid_2 <= '0;
      return_lane_2  <= '0;
      return_valid_3 <= '0;
      lane_arrival   <= '0;
      lane_upper     <= '0;
      pair_start     <= 6'b111111;
      slot_valid     <= '0;
      slot_front     <= '0;
      for (int i = 0; i < GROUPS; i++) begin
        lane_row[i]          <= 6'(LAST_ROW + 1);
        lane_arrive[i]       <= 6'(LAST_ROW + 1);
        lane_bank[i]         <= 3'd0;
        lane_write_slot[i]   <= '0;
        lane_request_slot[i] <= '0;
      end
    end else if (frame_clear) begin
      request_valid  <= '0;
      return_valid_1 <= '0;
      return_valid_2 <= '0;
      return_valid_3 <= '0;
      lane_arrival   <= '0;
      pair_start     <= 6'b111111;
      slot_valid     <= '0;
      slot_front     <= '0;
      for (int i = 0; i < GROUPS; i++) begin
        lane_row[i]          <= 6'(LAST_ROW + 1);
        lane_arrive[i]       <= 6'(LAST_ROW + 1);
        lane_write_slot[i]   <= '0;
        lane_request_slot[i] <= '0;
      end
    end else begin
      case ({granted[1] && continue_ok[1], granted[0] && continue_ok[0]})
        2'b11: begin
          request_valid <= 2'b11;
          request_select <= continue_select;
          request_lane  <= request_lane;
          request_lanes <= request_lanes;
          request_group <= request_group;
          request_row   <= continue_row;
        end
        2'b01: begin
          request_valid <= {fresh_valid_1, 1'b1};
          request_select <= {fresh_select_1, continue_select[0]};
          request_lane  <= {fresh_lane_1, request_lane[0]};
          request_lanes <= {fresh_lanes_1, request_lanes[0]};
          request_group <= {fresh_group_1, request_group[0]};
          request_row   <= {fresh_row_1, continue_row[0]};
        end
        2'b10: begin
          request_valid <= {1'b1, fresh_valid_0};
          request_select <= {continue_select[1], fresh_select_0};
          request_lane  <= {request_lane[1], fresh_lane_0};
          request_lanes <= {request_lanes[1], fresh_lanes_0};
          request_group <= {request_group[1], fresh_group_0};
          request_row   <= {continue_row[1], fresh_row_0};
        end
        default: begin
          request_valid <= {pick_valid_1, pick_valid_0};
          request_select <= {pick_onehot_1, pick_onehot_0};
          request_lane  <= {pick_lane_1, pick_lane_0};
          request_lanes <= {pick_lanes_1, pick_lanes_0};
          request_group <= {pick_group_1, pick_group_0};
          request_row   <= {pick_row_1, pick_row_0};
        end
      endcase

      return_valid_1 <= granted;
      return_lane_1  <= request_lane;
      return_valid_2 <= return_valid_1;
      return_lane_2  <= return_lane_1;
      return_valid_3 <= return_valid_2;
      for (int i = 0; i < GROUPS; i++) begin
        lane_arrival[i] <= (return_valid_2[0] && return_lane_2[0] == 4'(i))
                        || (return_valid_2[1] && return_lane_2[1] == 4'(i));
        lane_upper[i]   <= return_valid_2[1] && return_lane_2[1] == 4'(i);
      end

      pair_start    <= {pair_kept[4:0], pair_kept[5]};
      slot_valid    <= slot_valid_next;
      if (slot_take)
        slot_front <= next_slot(slot_front);
      for (int i = 0; i < GROUPS; i++) begin
        lane_row[i]    <= lane_row_next[i];
        lane_arrive[i] <= lane_arrive_next[i];
        lane_bank[i]   <= lane_bank_next[i];
        if (lane_granted[i] && lane_row[i] >= 6'd3)
          lane_request_slot[i] <= next_slot(lane_request_slot[i]);
        if (lane_writes[i])
          lane_write_slot[i] <= next_slot(lane_write_slot[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column sums and assembly slots
  // --------------------------------------------------------------------------
  // A box row is assembled group by group in one of SLOTS slots. The lanes
  // can be a few rows apart, which keeps words in many banks wanted, and
  // near the end of a macroblock the next one's first rows form here and in
  // the ready rows before its fill starts.

  logic [SLOTS-1:0][GROUPS-1:0][7:0][9:0] slot_sums;

  // Returned words are registered once before the lanes, because the banks
  // sit in two stacks far apart and far from the lanes.
  logic [1:0][63:0] integral_word;
  logic [1:0]       integral_word_valid;

  for (genvar k = 0; k < 2; k++) begin : g_word
    logic returned_clk;

    clock_gate returned_gate (
      .clk         (clk),
      .enable      (integral_data_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (returned_clk)
    );

    always_ff @(posedge returned_clk)
      integral_word[k] <= integral_data[k];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      integral_word_valid <= 2'b00;
    else
      integral_word_valid <= integral_data_valid;
  end

  for (genvar i = 0; i < GROUPS; i++) begin : g_lane
    logic            lane_clk;
    logic [63:0]     pixels;
    logic [7:0][7:0] one_row;
    logic [7:0][8:0] two_rows;
    logic [7:0][9:0] three_rows;

    assign pixels = lane_upper[i] ? integral_word[1] : integral_word[0];

    clock_gate lane_gate (
      .clk         (clk),
      .enable      (lane_arrival[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int c = 0; c < 8; c++) begin
        one_row[c]    <= pixels[8*c +: 8];
        two_rows[c]   <= 9'(one_row[c]) + 9'(pixels[8*c +: 8]);
        three_rows[c] <= 10'(two_rows[c]) + 10'(pixels[8*c +: 8]);
      end
    end

    // assembly slots, box row k in slot k mod SLOTS counted over the frame
    for (genvar h = 0; h < SLOTS; h++) begin : g_slot
      logic            slot_clk;
      logic [7:0][9:0] four_rows;

      clock_gate slot_gate (
        .clk         (clk),
        .enable      (lane_writes[i] && lane_write_slot[i] == SLOT_BITS'(h)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        for (int c = 0; c < 8; c++)
          four_rows[c] <= three_rows[c] + 10'(pixels[8*c +: 8]);
      end

      assign slot_sums[h][i] = four_rows;
    end
  end

  // ==========================================================================
  // Vertical-sum rows
  // ==========================================================================
  // Position p holds box row y+p while candidate row y is computed. Rows move
  // down one position per shift, the front ready row enters at the top. The
  // taps (positions 0, 4, 8, 12) turn left by four columns after each of
  // steps 0..14, so that the datapath always reads columns 0..18. A tap
  // leaving at the end of a candidate row is fifteen turns out and goes down
  // turned five more; during a fill it has not turned and goes down as it is.

  logic [COLUMNS-1:0][9:0] vertical_rows [ROWS];
  logic [COLUMNS-1:0][9:0] slot_row;
  logic                    tap_turn;
  logic                    turned_shift;

  assign slot_row = slot_sums[slot_front];

  // --------------------------------------------------------------------------
  // Ready rows
  // --------------------------------------------------------------------------
  // A complete front slot moves into a queue of READY_ROWS rows, which feeds
  // the top vertical-sum row. A row moves down when the row below is empty or
  // leaves in the same cycle, so a full queue gives one row a cycle, and the
  // 13 rows of a macroblock's start go in on 13 consecutive cycles.

  logic [READY_ROWS-1:0]   ready_valid;
  logic [READY_ROWS-1:0]   ready_load;
  logic [READY_ROWS-1:0]   ready_leave;
  // Packed, so that each queued row stays a set of plain registers on its
  // own gated clock rather than a memory.
  logic [READY_ROWS-1:0][COLUMNS-1:0][9:0] ready_rows;

  always_comb begin
    ready_load  = '0;
    ready_leave = '0;
    for (int q = 0; q < READY_ROWS; q++) begin
      ready_leave[q] = (q == 0) ? shift : ready_load[(q + READY_ROWS - 1) % READY_ROWS];
      ready_load[q]  = ((q == READY_ROWS - 1) ? slot_complete : ready_valid[(q + 1) % READY_ROWS])
                    && (!ready_valid[q] || ready_leave[q]);
    end
  end

  assign slot_take = ready_load[READY_ROWS - 1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      ready_valid <= '0;
    else if (frame_clear)
      ready_valid <= '0;
    else
      ready_valid <= ready_load | (ready_valid & ~ready_leave);
  end

  for (genvar q = 0; q < READY_ROWS; q++) begin : g_ready
    logic ready_clk;

    clock_gate ready_gate (
      .clk         (clk),
      .enable      (ready_load[q]),
      .test_enable (scan_en),
      .gated_clk   (ready_clk)
    );

    if (q == READY_ROWS - 1) begin : g_entry
      always_ff @(posedge ready_clk)
        ready_rows[q] <= slot_row;
    end else begin : g_inner
      always_ff @(posedge ready_clk)
        ready_rows[q] <= ready_rows[q + 1];
    end
  end

  for (genvar p = 0; p < ROWS; p++) begin : g_row
    logic                    row_clk;
    logic [COLUMNS-1:0][9:0] sums;
    logic [COLUMNS-1:0][9:0] above;

    if (p == ROWS - 1) begin : g_top
      assign above = ready_rows[0];
    end else if (p % 4 == 3) begin : g_under_tap
      assign above = turned_shift ? {vertical_rows[p + 1][19:0], vertical_rows[p + 1][79:20]}
                                  : vertical_rows[p + 1];
    end else begin : g_plain
      assign above = vertical_rows[p + 1];
    end

    if (p % 4 == 0) begin : g_tap
      clock_gate row_gate (
        .clk         (clk),
        .enable      (shift || tap_turn),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk)
        sums <= shift ? above : {sums[3:0], sums[79:4]};
    end else begin : g_store
      clock_gate row_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk)
        sums <= above;
    end

    assign vertical_rows[p] = sums;
  end

  // ==========================================================================
  // Candidate sequencing
  // ==========================================================================

  logic       run;
  logic [3:0] rows_filled;
  logic [4:0] cand_row;
  logic [3:0] cand_step;
  logic       need_shift;
  logic       advance;
  logic       stepping;
  logic       row_end;

  assign stepping     = run && !need_shift && advance;
  assign tap_turn     = stepping && cand_step != 4'd15;
  assign turned_shift = run;
  assign row_end      = stepping && cand_step == 4'd15;
  assign mb_end       = row_end && cand_row == 5'd31;
  assign shift        = ready_valid[0]
                     && ((in_flight != 2'd0 && !run)
                      || (run && (need_shift || (row_end && cand_row != 5'd31))));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run         <= 1'b0;
      rows_filled <= 4'd0;
      cand_row    <= 5'd0;
      cand_step   <= 4'd0;
      need_shift  <= 1'b0;
    end else if (frame_clear) begin
      run         <= 1'b0;
      rows_filled <= 4'd0;
      cand_row    <= 5'd0;
      cand_step   <= 4'd0;
      need_shift  <= 1'b0;
    end else begin
      if (!run) begin
        if (shift) begin
          if (rows_filled == 4'(ROWS - 1)) begin
            run         <= 1'b1;
            rows_filled <= 4'd0;
            cand_row    <= 5'd0;
            cand_step   <= 4'd0;
          end else begin
            rows_filled <= rows_filled + 4'd1;
          end
        end
      end else begin
        if (stepping) begin
          cand_step <= cand_step + 4'd1;
          if (cand_step == 4'd15)
            cand_row <= cand_row + 5'd1;
        end
        if (mb_end)
          run <= 1'b0;
        if (row_end && cand_row != 5'd31 && !shift)
          need_shift <= 1'b1;
        else if (shift)
          need_shift <= 1'b0;
      end
    end
  end

  // current block sums of the macroblock in the datapath
  logic [15:0][11:0] current_sums;
  logic              current_clk;

  clock_gate current_gate (
    .clk         (clk),
    .enable      (stepping && cand_row == 5'd0 && cand_step == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk)
    current_sums <= bound_block_sums;

  // ==========================================================================
  // Bound datapath, four candidates per step
  // ==========================================================================
  // Step j of candidate row y computes dx + 32 = 4j + m, m = 0..3. Block
  // (bi, bj) of candidate m is box column 4j + m + 4bi of tap bj, which the
  // turned tap holds as the sum of its columns m + 4bi .. m + 4bi + 3.

  logic [3:0][TAP_WIDTH-1:0][9:0] taps;

  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int x = 0; x < TAP_WIDTH; x++)
        taps[b][x] = vertical_rows[4*b][x];
  end

  // stage 0: box sums
  logic                      box_valid;
  logic [4:0]                box_row;
  logic [3:0]                box_step;
  logic                      box_region;
  logic [3:0][15:0][11:0]    box_sums;
  logic                      box_clk;

  clock_gate box_gate (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_row    <= cand_row;
    box_step   <= cand_step;
    box_region <= front_region;
    for (int b = 0; b < 4; b++)
      for (int x = 0; x < 16; x++)
        box_sums[b][x] <= (12'(taps[b][x])     + 12'(taps[b][x + 1]))
                        + (12'(taps[b][x + 2]) + 12'(taps[b][x + 3]));
  end

  // stage 1: absolute differences
  // A negative difference is only inverted, and its +1 joins the quad sum.
  logic                      diff_valid;
  logic [4:0]                diff_row;
  logic [3:0]                diff_step;
  logic                      diff_region;
  logic [3:0][15:0][11:0]    diff_magnitude;
  logic [3:0][15:0]          diff_negative;
  logic                      diff_clk;

  clock_gate diff_gate (
    .clk         (clk),
    .enable      (advance && box_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_row    <= box_row;
    diff_step   <= box_step;
    diff_region <= box_region;
    for (int m = 0; m < 4; m++)
      for (int block = 0; block < 16; block++) begin
        logic [12:0] delta;
        delta = {1'b0, box_sums[block / 4][m + 4*(block % 4)]} - {1'b0, current_sums[block]};
        diff_magnitude[m][block] <= delta[11:0] ^ {12{delta[12]}};
        diff_negative[m][block]  <= delta[12];
      end
  end

  // stage 2: quad sums, block row by block row
  logic                      part_valid;
  logic [4:0]                part_row;
  logic [3:0]                part_step;
  logic                      part_region;
  logic [3:0][3:0][13:0]     partial;
  logic                      part_clk;

  clock_gate part_gate (
    .clk         (clk),
    .enable      (advance && diff_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_row    <= diff_row;
    part_step   <= diff_step;
    part_region <= diff_region;
    for (int m = 0; m < 4; m++)
      for (int quad = 0; quad < 4; quad++)
        partial[m][quad] <= (14'(diff_magnitude[m][4*quad])     + 14'(diff_magnitude[m][4*quad + 1]))
                          + (14'(diff_magnitude[m][4*quad + 2]) + 14'(diff_magnitude[m][4*quad + 3]))
                          + 14'($countones(diff_negative[m][4*quad +: 4]));
  end

  // stage 3: bounds
  logic                      sum_valid;
  logic [4:0]                sum_row;
  logic [3:0]                sum_step;
  logic                      sum_region;
  logic [3:0][15:0]          bounds;
  logic                      sum_clk;

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (advance && part_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_row    <= part_row;
    sum_step   <= part_step;
    sum_region <= part_region;
    for (int m = 0; m < 4; m++)
      bounds[m] <= (16'(partial[m][0]) + 16'(partial[m][1]))
                 + (16'(partial[m][2]) + 16'(partial[m][3]));
  end

  // stage 4: strip word, four steps per word, one bank word per step
  logic         word_valid;
  logic [255:0] word_data;
  logic [7:0]   word_addr;
  logic         word_last;
  logic         word_clk;

  assign advance = !(word_valid && !bound_write_ready);

  clock_gate word_gate (
    .clk         (clk),
    .enable      (advance && sum_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    // One constant slice for each step: a part-select at a variable base came
    // back from synthesis's Verilog writer as a negative offset, which one
    // simulator places at bit 0.
    for (int q = 0; q < 4; q++)
      if (sum_step[1:0] == 2'(q))
        word_data[64*q +: 64] <= bounds;
    word_addr <= {sum_region, sum_row, sum_step[3:2]};
    word_last <= sum_row == 5'd31 && sum_step == 4'd15;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      box_valid  <= 1'b0;
      diff_valid <= 1'b0;
      part_valid <= 1'b0;
      sum_valid  <= 1'b0;
      word_valid <= 1'b0;
      bound_done <= 1'b0;
    end else if (frame_clear) begin
      box_valid  <= 1'b0;
      diff_valid <= 1'b0;
      part_valid <= 1'b0;
      sum_valid  <= 1'b0;
      word_valid <= 1'b0;
      bound_done <= 1'b0;
    end else begin
      if (advance) begin
        box_valid  <= stepping;
        diff_valid <= box_valid;
        part_valid <= diff_valid;
        sum_valid  <= part_valid;
        if (sum_valid && sum_step[1:0] == 2'd3)
          word_valid <= 1'b1;
        else if (word_valid)
          word_valid <= 1'b0;
      end
      bound_done <= bound_write_done;
    end
  end

  assign bound_write_valid = word_valid;
  assign bound_write_addr  = word_addr;
  assign bound_write_data  = word_data;
  assign bound_write_last  = word_last;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // the local grant against the window store's own
  property p_grant_matches_store;
    @(posedge clk) disable iff (reset_n !== 1'b1) granted == integral_grant;
  endproperty
  assert property (p_grant_matches_store);

  // banks against the ring mapping, bank (g + r) mod 6
  logic [GROUPS-1:0] lane_bank_check;
  logic [1:0]        request_select_check;

  always_comb begin
    for (int i = 0; i < GROUPS; i++)
      lane_bank_check[i] = !lane_eligible[i]
                        || 32'(lane_bank[i]) == (32'(lane_group[i]) + 32'(lane_row[i])) % 6;
    for (int k = 0; k < 2; k++)
      request_select_check[k] = !request_valid[k]
                             || request_select[k] == 6'(1 << ((32'(request_group[k]) + 32'(request_row[k])) % 6));
  end

  property p_banks_follow_rows;
    @(posedge clk) disable iff (reset_n !== 1'b1) &lane_bank_check && &request_select_check;
  endproperty
  assert property (p_banks_follow_rows);

  // second pick against the first set bit left after the first
  logic [17:0] second_check;

  always_comb begin
    logic [17:0] rest;
    rest         = pick_order & ~pick_first;
    second_check = '0;
    for (int j = 17; j >= 0; j--)
      if (rest[j])
        second_check = 18'(1) << j;
  end

  // a request's row and one-hot lane against its lane
  logic [1:0] request_lane_check;

  always_comb begin
    for (int k = 0; k < 2; k++)
      request_lane_check[k] = !request_valid[k]
                           || (request_lanes[k] == GROUPS'(1) << request_lane[k]
                               && request_row[k] == lane_row[request_lane[k]]);
  end

  property p_request_follows_lane;
    @(posedge clk) disable iff (reset_n !== 1'b1) &request_lane_check;
  endproperty
  assert property (p_request_follows_lane);

  property p_second_pick;
    @(posedge clk) disable iff (reset_n !== 1'b1) pick_second == second_check;
  endproperty
  assert property (p_second_pick);

  property p_data_returns;
    @(posedge clk) disable iff (reset_n !== 1'b1) (return_valid_3 & ~integral_word_valid) == 2'b00;
  endproperty
  assert property (p_data_returns);

  // registered eligibility against the lane state it is taken from
  logic [GROUPS-1:0] lane_ready_check;

  always_comb begin
    for (int i = 0; i < GROUPS; i++)
      lane_ready_check[i] = lane_can_ask(lane_row[i], lane_arrive[i],
                                         slot_valid[lane_request_slot[i]][i], ahead_limit);
  end

  property p_ready_matches_lanes;
    @(posedge clk) disable iff (reset_n !== 1'b1) lane_ready == lane_ready_check;
  endproperty
  assert property (p_ready_matches_lanes);

  logic [GROUPS-1:0] front_writes;

  always_comb begin
    for (int i = 0; i < GROUPS; i++)
      front_writes[i] = lane_writes[i] && lane_write_slot[i] == slot_front;
  end

  property p_shift_never_drops_row;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      slot_take |-> (front_writes == '0);
  endproperty
  assert property (p_shift_never_drops_row);

  property p_start_only_when_ready;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      bound_start |-> bound_ready;
  endproperty
  assert property (p_start_only_when_ready);

endmodule
