// ----------------------------------------------------------------------------
// sad_array.sv  SAD lanes with row fetch and lane minimum
// ----------------------------------------------------------------------------
module sad_array #(
  parameter int SAD_LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   frame_clear,
  input  logic                   scan_en,

  input  logic [3:0]             search_base_stripe,
  input  logic [1:0]             search_slot,

  input  logic                   pass_valid,
  output logic                   pass_ready,
  input  logic [6:0]             pass_strip,
  input  logic [SAD_LANES-1:0]   pass_lane_valid,
  input  logic [SAD_LANES*4-1:0] pass_lane_offset,
  output logic                   pass_start,

  output logic                   search_valid,
  output logic [4:0]             search_group,
  output logic [5:0]             search_row,
  output logic [5:0]             search_banks_next,
  // Pixel 31 of the segment is never selected
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]           search_segment,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   current_read_next,
  output logic                   current_read_valid,
  output logic [5:0]             current_read_addr,
  input  logic                   current_write_next,
  input  logic [127:0]           current_read_data,

  output logic                   lane_min_valid,
  output logic [15:0]            lane_min_sad,
  output logic [6:0]             lane_min_strip,
  output logic [3:0]             lane_min_offset
);

  localparam int GROUPS = (SAD_LANES + 3) / 4;

  // --------------------------------------------------------------------------
  // Pass descriptors
  // --------------------------------------------------------------------------
  // Two passes can be in flight between acceptance and the lane minimum,
  // because a pass holds the row reads for at least 16 cycles and its
  // minimum leaves 27 cycles after acceptance.
  typedef struct packed {
    logic [6:0]             strip;
    logic [SAD_LANES-1:0]   lane_valid;
    logic [SAD_LANES*4-1:0] lane_offset;
  } pass_t;

  pass_t [1:0] descriptor;
  logic        write_pointer;
  logic        load_pointer;
  logic        result_pointer;
  logic        accept;

  assign accept = pass_valid && pass_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      descriptor[write_pointer] <= '{strip: pass_strip, lane_valid: pass_lane_valid,
                                     lane_offset: pass_lane_offset};
    end
  end

  // --------------------------------------------------------------------------
  // Row sequencer
  // --------------------------------------------------------------------------
  // The pending row is announced on current_read_next one cycle before its
  // read. A write announced by the current ring holds it for that cycle.
  logic       pending_valid;
  logic [3:0] pending_row;
  logic [4:0] pending_group;
  logic [4:0] pending_base_row;
  logic       advance;
  logic [3:0] stripe_sum;
  logic [3:0] stripe;

  assign advance    = pending_valid && !current_write_next;
  assign pass_ready = !pending_valid || (pending_row == 4'd15 && !current_write_next);

  assign stripe_sum = search_base_stripe + {2'b00, pass_strip[1:0]};
  assign stripe     = stripe_sum >= 4'd12 ? stripe_sum - 4'd12 : stripe_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_row   <= '0;
      write_pointer <= 1'b0;
      pass_start    <= 1'b0;
    end else if (frame_clear) begin
      pending_valid <= 1'b0;
      pending_row   <= '0;
      write_pointer <= 1'b0;
      pass_start    <= 1'b0;
    end else begin
      pass_start <= accept;
      if (accept) begin
        pending_valid <= 1'b1;
        pending_row   <= '0;
        write_pointer <= !write_pointer;
      end else if (advance) begin
        pending_valid <= pending_row != 4'd15;
        pending_row   <= pending_row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_group    <= {stripe, 1'b0};
      pending_base_row <= pass_strip[6:2];
    end
  end

  assign current_read_next = pending_valid;

  // Row reads
  logic read_first;
  logic read_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_valid <= 1'b0;
    end else if (frame_clear) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      search_group      <= pending_group;
      search_row        <= 6'(pending_base_row) + 6'(pending_row);
      current_read_addr <= {search_slot, pending_row};
      read_first        <= pending_row == 4'd0;
      read_last         <= pending_row == 4'd15;
    end
  end

  assign current_read_valid = search_valid;

  // Banks of the next row read
  // Group g of row r lies in window bank (g + r) mod 6, and a row read takes
  // four banks from its first group's. The set is given a cycle ahead, so
  // that the bound unit can resolve its own requests against the search.
  always_comb begin
    logic [6:0] position;
    logic [2:0] first_bank;
    position   = 7'(pending_group) + 7'(pending_base_row) + 7'(pending_row);
    first_bank = 3'(position % 7'd6);
    search_banks_next = '0;
    if (advance && !frame_clear)
      for (int k = 0; k < 4; k++)
        search_banks_next[(32'(first_bank) + k) % 6] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Row pipeline control
  // --------------------------------------------------------------------------
  // Stage n holds the row read n cycles earlier. The current row arrives in
  // stage 2 and the segment in stage 3. The segment enters the spine at the
  // end of stage 3 and the lanes select in stage 4. The current row waits a
  // cycle more and meets the selected pixels in stage 5, where the lanes
  // subtract. The lanes add quads in stage 6, add the row in stage 7 and
  // accumulate in stage 8, and stage 9 reads the finished sums.
  logic [9:1] row_valid;
  logic [8:1] row_first;
  logic [9:1] row_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= '0;
    end else if (frame_clear) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[8:1], search_valid};
    end
  end

  always_ff @(posedge clk) begin
    row_first <= {row_first[7:1], read_first};
    row_last  <= {row_last[8:1], read_last};
  end

  // --------------------------------------------------------------------------
  // Segment and current row spine
  // --------------------------------------------------------------------------
  // One copy of the spine feeds each half of the lanes. The copies must stay
  // separate registers, so they are kept through synthesis.
  logic [127:0]                  current_aligned;
  logic [127:0]                  current_delayed;
  (* keep *) logic [1:0][247:0]  spine_segment;
  (* keep *) logic [1:0][127:0]  spine_current;
  logic [SAD_LANES-1:0][247:0]   lane_segment;
  logic [SAD_LANES-1:0][127:0]   lane_current;

  always_ff @(posedge clk) begin
    current_aligned <= current_read_data;
    current_delayed <= current_aligned;
    for (int h = 0; h < 2; h++) begin
      spine_segment[h] <= search_segment[247:0];
      spine_current[h] <= current_delayed;
    end
  end

  always_comb begin
    for (int l = 0; l < SAD_LANES; l++) begin
      lane_segment[l] = spine_segment[l >= SAD_LANES / 2];
      lane_current[l] = spine_current[l >= SAD_LANES / 2];
    end
  end

  // --------------------------------------------------------------------------
  // Lane control and clock enables
  // --------------------------------------------------------------------------
  // A lane's clock runs only while one of its stages takes a row of a pass in
  // which the lane holds a candidate.
  logic                        load_offset;
  logic                        accumulate;
  logic                        first_row;
  logic [SAD_LANES-1:0]        lane_holds;
  logic [SAD_LANES-1:0]        lane_select;
  logic [SAD_LANES-1:0]        lane_subtract;
  logic [SAD_LANES-1:0]        lane_quad;
  logic [SAD_LANES-1:0]        lane_add;
  logic [SAD_LANES-1:0]        lane_accumulate;
  logic [SAD_LANES-1:0]        lane_done;
  logic [SAD_LANES-1:0]        lane_enable;
  logic [SAD_LANES-1:0][3:0]   lane_offset_in;
  logic [SAD_LANES-1:0][15:0]  lane_sad;

  assign load_offset = row_valid[3] && row_first[3];
  assign accumulate  = row_valid[8];
  assign first_row   = row_first[8];

  always_comb begin
    for (int l = 0; l < SAD_LANES; l++) begin
      lane_offset_in[l] = descriptor[load_pointer].lane_offset[4*l +: 4];
      lane_select[l]    = row_valid[4] && lane_holds[l];
      lane_enable[l]    = (load_offset && descriptor[load_pointer].lane_valid[l])
                        || lane_select[l] || lane_subtract[l] || lane_quad[l] || lane_add[l]
                        || lane_accumulate[l];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_pointer    <= 1'b0;
      lane_holds      <= '0;
      lane_subtract   <= '0;
      lane_quad       <= '0;
      lane_add        <= '0;
      lane_accumulate <= '0;
      lane_done       <= '0;
    end else if (frame_clear) begin
      load_pointer    <= 1'b0;
      lane_holds      <= '0;
      lane_subtract   <= '0;
      lane_quad       <= '0;
      lane_add        <= '0;
      lane_accumulate <= '0;
      lane_done       <= '0;
    end else begin
      if (load_offset) begin
        load_pointer <= !load_pointer;
        lane_holds   <= descriptor[load_pointer].lane_valid;
      end
      lane_subtract   <= lane_select;
      lane_quad       <= lane_subtract;
      lane_add        <= lane_quad;
      lane_accumulate <= lane_add;
      lane_done       <= lane_accumulate;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  sad_lane lane_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[0]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[0]),
    .segment     (lane_segment[0]),
    .current     (lane_current[0]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[0])
  );

  sad_lane lane_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[1]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[1]),
    .segment     (lane_segment[1]),
    .current     (lane_current[1]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[1])
  );

  sad_lane lane_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[2]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[2]),
    .segment     (lane_segment[2]),
    .current     (lane_current[2]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[2])
  );

  sad_lane lane_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[3]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[3]),
    .segment     (lane_segment[3]),
    .current     (lane_current[3]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[3])
  );

  sad_lane lane_4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[4]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[4]),
    .segment     (lane_segment[4]),
    .current     (lane_current[4]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[4])
  );

  sad_lane lane_5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_enable[5]),
    .load_offset (load_offset),
    .offset_in   (lane_offset_in[5]),
    .segment     (lane_segment[5]),
    .current     (lane_current[5]),
    .accumulate  (accumulate),
    .first_row   (first_row),
    .sad         (lane_sad[5])
  );

  if (SAD_LANES > 6) begin : with_lane_6
    sad_lane lane_6 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[6]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[6]),
      .segment     (lane_segment[6]),
      .current     (lane_current[6]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[6])
    );
  end

  if (SAD_LANES > 7) begin : with_lane_7
    sad_lane lane_7 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[7]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[7]),
      .segment     (lane_segment[7]),
      .current     (lane_current[7]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[7])
    );
  end

  if (SAD_LANES > 8) begin : with_lane_8
    sad_lane lane_8 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[8]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[8]),
      .segment     (lane_segment[8]),
      .current     (lane_current[8]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[8])
    );
  end

  if (SAD_LANES > 9) begin : with_lane_9
    sad_lane lane_9 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[9]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[9]),
      .segment     (lane_segment[9]),
      .current     (lane_current[9]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[9])
    );
  end

  if (SAD_LANES > 10) begin : with_lane_10
    sad_lane lane_10 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[10]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[10]),
      .segment     (lane_segment[10]),
      .current     (lane_current[10]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[10])
    );
  end

  if (SAD_LANES > 11) begin : with_lane_11
    sad_lane lane_11 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[11]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[11]),
      .segment     (lane_segment[11]),
      .current     (lane_current[11]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[11])
    );
  end

  if (SAD_LANES > 12) begin : with_lane_12
    sad_lane lane_12 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[12]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[12]),
      .segment     (lane_segment[12]),
      .current     (lane_current[12]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[12])
    );
  end

  if (SAD_LANES > 13) begin : with_lane_13
    sad_lane lane_13 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[13]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[13]),
      .segment     (lane_segment[13]),
      .current     (lane_current[13]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[13])
    );
  end

  if (SAD_LANES > 14) begin : with_lane_14
    sad_lane lane_14 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[14]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[14]),
      .segment     (lane_segment[14]),
      .current     (lane_current[14]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[14])
    );
  end

  if (SAD_LANES > 15) begin : with_lane_15
    sad_lane lane_15 (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable[15]),
      .load_offset (load_offset),
      .offset_in   (lane_offset_in[15]),
      .segment     (lane_segment[15]),
      .current     (lane_current[15]),
      .accumulate  (accumulate),
      .first_row   (first_row),
      .sad         (lane_sad[15])
    );
  end

  // --------------------------------------------------------------------------
  // Lane minimum
  // --------------------------------------------------------------------------
  // Two levels of compare-select per stage: groups of four lanes, then the
  // groups. A later lane wins only when strictly smaller, which keeps the
  // lowest lane on ties.
  typedef struct packed {
    logic        valid;
    logic [15:0] sad;
    logic [3:0]  offset;
  } candidate_t;

  function automatic candidate_t better(candidate_t low, candidate_t high);
    if (high.valid && (!low.valid || high.sad < low.sad)) begin
      return high;
    end
    return low;
  endfunction

  candidate_t [GROUPS*4-1:0] lane_result;
  candidate_t [GROUPS-1:0]   group_best;
  candidate_t [GROUPS-1:0]   group_result;
  candidate_t                array_best;
  logic                      group_valid;

  always_comb begin
    for (int l = 0; l < GROUPS * 4; l++) begin
      if (l < SAD_LANES) begin
        lane_result[l].valid  = lane_done[l];
        lane_result[l].sad    = lane_sad[l];
        lane_result[l].offset = descriptor[result_pointer].lane_offset[4*l +: 4];
      end else begin
        lane_result[l] = '0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_best[g] = better(better(lane_result[4*g],     lane_result[4*g + 1]),
                             better(lane_result[4*g + 2], lane_result[4*g + 3]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else if (frame_clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= row_valid[9] && row_last[9];
    end
  end

  always_ff @(posedge clk) begin
    group_result <= group_best;
  end

  always_comb begin
    array_best = group_result[0];
    for (int g = 1; g < GROUPS; g++) begin
      array_best = better(array_best, group_result[g]);
    end
  end

  // The last compare-select feeds the lane-minimum register of the pruning
  // array, which sits beside the comparators it drives.
  assign lane_min_valid  = group_valid;
  assign lane_min_sad    = array_best.sad;
  assign lane_min_offset = array_best.offset;
  assign lane_min_strip  = descriptor[result_pointer].strip;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_pointer <= 1'b0;
    end else if (frame_clear) begin
      result_pointer <= 1'b0;
    end else if (group_valid) begin
      result_pointer <= !result_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // bank set given a cycle ahead against the read it announced
  logic [5:0] search_banks_check;

  always_comb begin
    search_banks_check = '0;
    if (search_valid)
      for (int k = 0; k < 4; k++)
        search_banks_check[(32'(search_group) + 32'(search_row) + k) % 6] = 1'b1;
  end

  a_search_banks_ahead : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    search_banks_check == $past(search_banks_next));
  a_pass_has_lane_0 : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !accept || pass_lane_valid[0]);
  a_lane_0_finishes : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(row_valid[9] && row_last[9]) || lane_done[0]);
  a_minimum_found : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !group_valid || array_best.valid);
  a_read_after_write_slot : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !$past(current_write_next) || !current_read_valid);

endmodule
