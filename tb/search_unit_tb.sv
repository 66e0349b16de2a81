// ----------------------------------------------------------------------------
// search_unit_tb.sv  Unit testbench of the pruning and SAD arrays
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module search_unit_tb #(
  parameter int SAD_LANES = 12
);

  localparam int Macroblocks = 8;
  localparam int CycleLimit  = 40000;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  logic                   frame_clear = 1'b0;
  logic                   search_start = 1'b0;
  logic                   search_region = 1'b0;
  logic [3:0]             search_base_stripe = '0;
  logic [1:0]             search_slot = '0;
  logic                   search_done;
  logic [15:0]            best_sad;
  logic [5:0]             best_dx;
  logic [4:0]             best_dy;
  logic                   prune_read_valid;
  logic [7:0]             prune_read_addr;
  logic [255:0]           prune_read_data = '0;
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
  logic                   search_valid;
  logic [4:0]             search_group;
  logic [5:0]             search_row;
  logic [255:0]           search_segment = '0;
  logic                   current_read_next;
  logic                   current_read_valid;
  logic [5:0]             current_read_addr;
  logic                   current_write_next;
  logic [127:0]           current_read_data = '0;

  pruning_array #(
    .SAD_LANES (SAD_LANES)
  ) u_pruning_array (
    .clk              (clk),
    .reset_n          (reset_n),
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
    .clk                (clk),
    .reset_n            (reset_n),
    .frame_clear        (frame_clear),
    .scan_en            (1'b0),
    .search_base_stripe (search_base_stripe),
    .search_slot        (search_slot),
    .pass_valid         (pass_valid),
    .pass_ready         (pass_ready),
    .pass_strip         (pass_strip),
    .pass_lane_valid    (pass_lane_valid),
    .pass_lane_offset   (pass_lane_offset),
    .pass_start         (pass_start),
    .search_valid       (search_valid),
    .search_group       (search_group),
    .search_row         (search_row),
    .search_segment     (search_segment),
    .current_read_next  (current_read_next),
    .current_read_valid (current_read_valid),
    .current_read_addr  (current_read_addr),
    .current_write_next (current_write_next),
    .current_read_data  (current_read_data),
    .lane_min_valid     (lane_min_valid),
    .lane_min_sad       (lane_min_sad),
    .lane_min_strip     (lane_min_strip),
    .lane_min_offset    (lane_min_offset)
  );

  // --------------------------------------------------------------------------
  // Clock, failure and random numbers
  // --------------------------------------------------------------------------
  real    period_ns = 6.45;
  longint cycle = 0;
  int     failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL search units at %0d lanes: %s (cycle %0d)", SAD_LANES, message, cycle);
    $error("%s", message);
    $finish;
  endtask

  function automatic int unsigned scramble(input int unsigned state);
    int unsigned next;
    next = (state == 0) ? 32'h9E3779B9 : state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  int unsigned seed = 1;
  int unsigned memory_random = 11;
  int unsigned loader_random = 12;

  // --------------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------------
  logic [255:0] case_bounds [Macroblocks * 128];
  logic [63:0]  case_window [Macroblocks * 470];
  logic [127:0] case_current [Macroblocks * 16];
  logic [127:0] case_expected [Macroblocks];
  string        case_folder = "tests/cases/unit_search";

  task automatic load_case();
    int handle;
    foreach (case_expected[index])
      case_expected[index] = 'x;
    handle = $fopen({case_folder, "/expected.hex"}, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s/expected.hex", case_folder));
    $fclose(handle);
    $readmemh({case_folder, "/bounds.hex"}, case_bounds);
    $readmemh({case_folder, "/window.hex"}, case_window);
    $readmemh({case_folder, "/current.hex"}, case_current);
    $readmemh({case_folder, "/expected.hex"}, case_expected);
    if ($isunknown(case_expected[Macroblocks - 1]) || $isunknown(case_bounds[Macroblocks * 128 - 1]) ||
        $isunknown(case_window[Macroblocks * 470 - 1]) || $isunknown(case_current[Macroblocks * 16 - 1]))
      fail("unit case is incomplete");
  endtask

  function automatic int window_pixel(input int mb, input int row, input int column);
    return int'(case_window[mb * 470 + row * 10 + column / 8][8 * (column % 8) +: 8]);
  endfunction

  function automatic int current_pixel(input int mb, input int row, input int column);
    return int'(case_current[mb * 16 + row][8 * column +: 8]);
  endfunction

  function automatic int ideal_passes(input int mb);
    case (SAD_LANES)
      6: return int'(case_expected[mb][63:48]);
      7: return int'(case_expected[mb][79:64]);
      8: return int'(case_expected[mb][95:80]);
      12: return int'(case_expected[mb][111:96]);
      16: return int'(case_expected[mb][127:112]);
      default: return -1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Candidate tables of the macroblock under search
  // --------------------------------------------------------------------------
  // Exact SAD and the case's bound of every candidate, by strip and position
  int  candidate_sad [128][16];
  int  candidate_bound [128][16];
  bit  candidate_seen [128][16];
  int  strip_rank [128];

  `include "strip_order.svh"

  task automatic tabulate(input int mb);
    for (int strip = 0; strip < 128; strip++) begin
      int dy;
      int sx;
      dy = strip / 4 - 16;
      sx = (strip % 4) * 16 - 32;
      for (int position = 0; position < 16; position++) begin
        int sad;
        sad = 0;
        for (int row = 0; row < 16; row++)
          for (int column = 0; column < 16; column++) begin
            int difference;
            difference = window_pixel(mb, dy + 16 + row, sx + position + 32 + column) -
                         current_pixel(mb, row, column);
            sad += (difference < 0) ? -difference : difference;
          end
        candidate_sad[strip][position] = sad;
        candidate_bound[strip][position] = int'(case_bounds[mb * 128 + strip][16 * position +: 16]);
        candidate_seen[strip][position] = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Bound store read port: data in t+2
  // --------------------------------------------------------------------------
  logic [255:0] bound_memory [2][128];
  logic         bound_stage_valid = 1'b0;
  logic [7:0]   bound_stage_addr = '0;

  // Outside the cycle of a read's data the port carries noise, as the bank
  // read registers do after a write.
  always @(posedge clk) begin
    bound_stage_valid <= prune_read_valid;
    bound_stage_addr <= prune_read_addr;
    if (bound_stage_valid) begin
      prune_read_data <= bound_memory[bound_stage_addr[7]][bound_stage_addr[6:0]];
    end else begin
      for (int word = 0; word < 8; word++) begin
        memory_random = scramble(memory_random);
        prune_read_data[32 * word +: 32] <= memory_random;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window store search port: segment in t+3
  // --------------------------------------------------------------------------
  logic [63:0] window_ring [24][47];
  logic [2:0]  window_stage_valid = '0;
  logic [4:0]  window_stage_group [2];
  logic [5:0]  window_stage_row [2];

  always @(posedge clk) begin
    window_stage_valid <= {window_stage_valid[1:0], search_valid};
    window_stage_group[0] <= search_group;
    window_stage_row[0] <= search_row;
    window_stage_group[1] <= window_stage_group[0];
    window_stage_row[1] <= window_stage_row[0];
    if (window_stage_valid[1]) begin
      if (window_stage_group[1] > 23 || window_stage_row[1] > 46)
        fail($sformatf("window search read of group %0d row %0d", window_stage_group[1], window_stage_row[1]));
      for (int part = 0; part < 4; part++)
        search_segment[64 * part +: 64] <= window_ring[(window_stage_group[1] + part) % 24][window_stage_row[1]];
    end else begin
      for (int word = 0; word < 8; word++) begin
        memory_random = scramble(memory_random);
        search_segment[32 * word +: 32] <= memory_random;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current loader read port: data in t+2, with row writes between reads
  // --------------------------------------------------------------------------
  // Rows arrive at random into a two-row buffer. A full buffer, or a waiting
  // row while no read is announced, writes in the next cycle, in which the
  // SAD array must not read.
  logic [127:0] current_ring [4][16];
  logic         current_stage_valid = 1'b0;
  logic [5:0]   current_stage_addr = '0;
  int           buffer_rows = 0;
  int           loader_percent = 50;
  int           next_mb_rows = 16;
  int           searched_mb = 0;
  bit           write_now = 1'b0;
  int           writes_total = 0;
  int           held_reads = 0;

  assign current_write_next = (buffer_rows == 2) || (buffer_rows > 0 && !current_read_next);

  always @(posedge clk) begin
    bit arrive;
    current_stage_valid <= current_read_valid;
    current_stage_addr <= current_read_addr;
    if (current_stage_valid) begin
      current_read_data <= current_ring[current_stage_addr[5:4]][current_stage_addr[3:0]];
    end else begin
      for (int word = 0; word < 4; word++) begin
        memory_random = scramble(memory_random);
        current_read_data[32 * word +: 32] <= memory_random;
      end
    end

    // The write cycle announced in the cycle before
    if (write_now) begin
      if (current_read_valid)
        fail("current read presented in a cycle announced for a row write");
      if (current_read_next)
        held_reads <= held_reads + 1;
      writes_total <= writes_total + 1;
      if (next_mb_rows < 16 && searched_mb + 1 < Macroblocks) begin
        current_ring[(searched_mb + 1) % 4][next_mb_rows] = case_current[(searched_mb + 1) * 16 + next_mb_rows];
        next_mb_rows = next_mb_rows + 1;
      end
    end
    write_now <= current_write_next;

    loader_random = scramble(loader_random);
    arrive = reset_n && (loader_random % 100) < loader_percent && searched_mb + 1 < Macroblocks &&
             next_mb_rows + buffer_rows < 16;
    buffer_rows <= buffer_rows - (current_write_next ? 1 : 0) +
                   ((arrive && buffer_rows - (current_write_next ? 1 : 0) < 2) ? 1 : 0);
  end

  // --------------------------------------------------------------------------
  // Pass and lane minimum checks
  // --------------------------------------------------------------------------
  int passes_issued = 0;
  int passes_counted = 0;
  int passes_started = 0;
  int minima_taken = 0;
  int pass_queue_strip [$];
  int pass_queue_sad [$];
  int pass_queue_offset [$];
  int last_rank = -1;
  int last_strip = -1;
  int last_position = -1;

  always @(posedge clk) begin
    if (reset_n && pass_start)
      passes_started <= passes_started + 1;

    if (reset_n && pass_valid && pass_ready) begin
      int strip;
      int sx;
      int previous;
      int minimum_sad;
      int minimum_offset;
      bit ended;

      strip = int'(pass_strip);
      sx = (strip % 4) * 16 - 32;
      if (strip_rank[strip] < last_rank)
        fail($sformatf("pass of strip %0d (rank %0d) after rank %0d", strip, strip_rank[strip], last_rank));
      previous = (strip == last_strip) ? last_position : -1;
      minimum_sad = 1 << 20;
      minimum_offset = -1;
      ended = 1'b0;
      if (!pass_lane_valid[0])
        fail($sformatf("pass of strip %0d with lane 0 empty", strip));
      for (int lane = 0; lane < SAD_LANES; lane++) begin
        int position;
        int order;
        if (pass_lane_valid[lane]) begin
          if (ended)
            fail($sformatf("pass of strip %0d has a gap before lane %0d", strip, lane));
          position = int'(pass_lane_offset[4 * lane +: 4]);
          order = (sx < 0) ? 15 - position : position;
          if (order <= previous)
            fail($sformatf("strip %0d: position %0d in lane %0d out of center-out order", strip, position, lane));
          previous = order;
          if (candidate_seen[strip][position])
            fail($sformatf("strip %0d position %0d dispatched twice", strip, position));
          candidate_seen[strip][position] = 1'b1;
          if (candidate_sad[strip][position] < minimum_sad) begin
            minimum_sad = candidate_sad[strip][position];
            minimum_offset = position;
          end
        end else begin
          ended = 1'b1;
        end
      end
      last_rank = strip_rank[strip];
      last_strip = strip;
      last_position = previous;
      pass_queue_strip.push_back(strip);
      pass_queue_sad.push_back(minimum_sad);
      pass_queue_offset.push_back(minimum_offset);
      passes_issued <= passes_issued + 1;
    end

    if (frame_clear) begin
      pass_queue_strip.delete();
      pass_queue_sad.delete();
      pass_queue_offset.delete();
    end else if (reset_n && lane_min_valid) begin
      if (pass_queue_strip.size() == 0)
        fail("lane minimum with no pass outstanding");
      if (int'(lane_min_strip) != pass_queue_strip[0] || int'(lane_min_sad) != pass_queue_sad[0] ||
          int'(lane_min_offset) != pass_queue_offset[0])
        fail($sformatf("lane minimum strip %0d SAD %0d offset %0d, expected strip %0d SAD %0d offset %0d",
                       lane_min_strip, lane_min_sad, lane_min_offset, pass_queue_strip[0],
                       pass_queue_sad[0], pass_queue_offset[0]));
      void'(pass_queue_strip.pop_front());
      void'(pass_queue_sad.pop_front());
      void'(pass_queue_offset.pop_front());
      minima_taken <= minima_taken + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Memories as the other units would leave them
  task automatic prepare(input int mb, output int base);
    seed = scramble(seed);
    base = int'(seed % 12);
    tabulate(mb);
    for (int strip = 0; strip < 128; strip++) begin
      bound_memory[mb % 2][strip] = case_bounds[mb * 128 + strip];
      if (mb + 1 < Macroblocks)
        bound_memory[(mb + 1) % 2][strip] = case_bounds[(mb + 1) * 128 + strip];
    end
    for (int group = 0; group < 24; group++)
      for (int row = 0; row < 47; row++) begin
        memory_random = scramble(memory_random);
        window_ring[group][row] = {memory_random, ~memory_random};
      end
    for (int group = 0; group < 10; group++)
      for (int row = 0; row < 47; row++)
        window_ring[(2 * base + group) % 24][row] = case_window[mb * 470 + row * 10 + group];
    for (int row = 0; row < 16; row++)
      current_ring[mb % 4][row] = case_current[mb * 16 + row];
    searched_mb = mb;
    next_mb_rows = 0;
    last_rank = -1;
    last_strip = -1;
  endtask

  // A search cut short by frame_clear leaves both units idle
  int abandoned_issued = 0;
  int abandoned_started = 0;
  int abandoned_minima = 0;

  task automatic abandon_search(input int mb);
    int base;
    int issued_before;
    int started_before;
    int minima_before;
    prepare(mb, base);
    issued_before = passes_issued;
    started_before = passes_started;
    minima_before = minima_taken;
    @(negedge clk);
    search_region = 1'(mb % 2);
    search_base_stripe = 4'(base);
    search_slot = 2'(mb % 4);
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
    seed = scramble(seed);
    repeat (20 + seed % 800)
      @(negedge clk);
    frame_clear = 1'b1;
    @(negedge clk);
    frame_clear = 1'b0;
    repeat (64) begin
      @(negedge clk);
      if (search_done || pass_valid || lane_min_valid || prune_read_valid || search_valid ||
          current_read_valid)
        fail($sformatf("activity after frame_clear: search_done %b pass_valid %b lane_min_valid %b reads %b%b%b",
                       search_done, pass_valid, lane_min_valid, prune_read_valid, search_valid,
                       current_read_valid));
    end
    $display("macroblock %0d: search abandoned by frame_clear after %0d passes", mb,
             passes_issued - passes_counted);
    passes_counted = passes_issued;
    abandoned_issued += passes_issued - issued_before;
    abandoned_started += passes_started - started_before;
    abandoned_minima += minima_taken - minima_before;
  endtask

  task automatic search_macroblock(input int mb);
    int     base;
    longint start_cycle;
    int     expected_sad;
    int     expected_dx;
    int     expected_dy;
    int     final_sad;
    int     ideal;

    prepare(mb, base);

    // Start pulse, inputs steady until done
    @(negedge clk);
    search_region = 1'(mb % 2);
    search_base_stripe = 4'(base);
    search_slot = 2'(mb % 4);
    search_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    search_start = 1'b0;
    while (!search_done) begin
      @(negedge clk);
      if (cycle - start_cycle > CycleLimit)
        fail($sformatf("macroblock %0d: no search_done after %0d cycles", mb, CycleLimit));
    end

    // Result against the model
    expected_sad = int'(case_expected[mb][15:0]);
    expected_dx = int'($signed(case_expected[mb][31:16]));
    expected_dy = int'($signed(case_expected[mb][47:32]));
    if (int'(best_sad) != expected_sad || int'($signed(best_dx)) != expected_dx ||
        int'($signed(best_dy)) != expected_dy)
      fail($sformatf("macroblock %0d: best (%0d, %0d) SAD %0d, expected (%0d, %0d) SAD %0d", mb,
                     $signed(best_dx), $signed(best_dy), best_sad, expected_dx, expected_dy, expected_sad));
    if (pass_queue_strip.size() != 0)
      fail($sformatf("macroblock %0d: search_done with %0d lane minima outstanding", mb, pass_queue_strip.size()));

    // Every candidate whose bound is below the final best must have been matched
    final_sad = int'(best_sad);
    for (int strip = 0; strip < 128; strip++)
      for (int position = 0; position < 16; position++)
        if (candidate_bound[strip][position] < final_sad && !candidate_seen[strip][position])
          fail($sformatf("macroblock %0d: strip %0d position %0d with bound %0d below the best %0d never matched",
                         mb, strip, position, candidate_bound[strip][position], final_sad));

    ideal = ideal_passes(mb);
    if (ideal < 0)
      fail("the case holds no ideal pass count for this lane count");
    $display("macroblock %0d: vector (%0d, %0d) SAD %0d, %0d passes (ideal %0d), %0d cycles, base stripe %0d",
             mb, expected_dx, expected_dy, expected_sad, passes_issued - passes_counted, ideal,
             cycle - start_cycle, base);
    if (passes_issued - passes_counted < ideal)
      fail($sformatf("macroblock %0d: %0d passes, fewer than the ideal %0d", mb,
                     passes_issued - passes_counted, ideal));
    passes_counted = passes_issued;

    // Result held until the next start
    seed = scramble(seed);
    repeat (seed % 4)
      @(negedge clk);
    if (int'(best_sad) != expected_sad || int'($signed(best_dx)) != expected_dx)
      fail($sformatf("macroblock %0d: best changed before the next search_start", mb));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    memory_random = scramble(seed ^ 32'h0BAD_0001);
    loader_random = scramble(seed ^ 32'h0BAD_0002);
    for (int rank = 0; rank < 128; rank++)
      strip_rank[strip_at_rank(7'(rank))] = rank;
    load_case();
    $display("search units at %0d lanes, seed %0d", SAD_LANES, seed);

    reset_n = 1'b0;
    repeat (4)
      @(negedge clk);
    reset_n = 1'b1;
    repeat (2)
      @(negedge clk);
    frame_clear = 1'b1;
    @(negedge clk);
    frame_clear = 1'b0;

    for (int mb = 0; mb < Macroblocks; mb++) begin
      if (mb == 4)
        abandon_search(mb);
      search_macroblock(mb);
    end

    if (passes_started - abandoned_started != passes_issued - abandoned_issued ||
        minima_taken - abandoned_minima != passes_issued - abandoned_issued)
      fail($sformatf("%0d passes dispatched, %0d pass_start pulses, %0d lane minima in completed searches",
                     passes_issued - abandoned_issued, passes_started - abandoned_started,
                     minima_taken - abandoned_minima));
    $display("%0d current row writes, %0d of them holding an announced read", writes_total, held_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
