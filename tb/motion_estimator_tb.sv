// ----------------------------------------------------------------------------
// motion_estimator_tb.sv  Self-checking testbench of the motion estimator
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module motion_estimator_tb;

  // --------------------------------------------------------------------------
  // Register map and case limits
  // --------------------------------------------------------------------------
  localparam logic [7:0] RegCtrl         = 8'h00;
  localparam logic [7:0] RegFrameSize    = 8'h04;
  localparam logic [7:0] RegCenter       = 8'h08;
  localparam logic [7:0] RegStatus       = 8'h0C;
  localparam logic [7:0] RegId           = 8'h10;
  localparam logic [7:0] RegBoundCycles  = 8'h14;
  localparam logic [7:0] RegSearchCycles = 8'h18;
  localparam logic [7:0] RegPasses       = 8'h1C;
  localparam logic [7:0] RegFrameSad     = 8'h20;

  localparam int         StatusSadReady = 5;
  localparam logic [7:0] Revision       = 8'h01;

  localparam logic [1:0] RespOkay   = 2'd0;
  localparam logic [1:0] RespSlverr = 2'd2;

  localparam int MaxRows         = 256;
  localparam int MaxMacroblocks  = 1024;
  localparam int MaxCurrentBeats = MaxMacroblocks * 32;
  localparam int MaxFillBeats    = 65536;
  localparam int MaxLatencies    = 32;

  // Real-time limit of 1080-line video at 30 frames/s, in core cycles per
  // macroblock, and the search stage budget on top of its passes
  localparam int RealTimeCycles     = 633;
  localparam int SearchIssueCycles  = 128;
  localparam int SearchLatency      = 10;
  localparam int SearchWriteStalls  = 16;

  // Workload figure at 10 lanes, in cycles per macroblock
  localparam int WorkloadLanes       = 10;
  localparam int WorkloadCyclesPerMb = 585;

  // Pass starts are at least one pass length apart
  localparam int PassCycles = 16;

  // Least current port pressure of the current_ahead run
  localparam int MinHeldCycles          = 1000;
  localparam int MinHeldStretches       = 20;
  localparam int MinFirstCycleTransfers = 20;

  // Wait for a late center, several times a macroblock's bound and search
  localparam int CenterWaitCycles = 3000;

  // Orders of the address and data channels of a write
  localparam int Together     = 0;
  localparam int AddressFirst = 1;
  localparam int DataFirst    = 2;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [63:0] fill_data = '0;
  logic        cur_valid = 1'b0;
  logic        cur_ready;
  logic [63:0] cur_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [15:0] scan_out;

  motion_estimator dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_data    (cur_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  string  test_name = "workload";

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, cfg cycle %0d, %0t)", test_name, message,
             core_cycle, cfg_cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks are toggled by one process so that every cfg_clk edge lands
  // in the same time step as a core_clk rising edge.
  real period_ns = 6.45;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  // Each source draws from its own xorshift state, so a seed gives the same
  // stimulus in every simulator and in gate-level runs.
  int unsigned seed = 1;

  function automatic int unsigned scramble(input int unsigned state);
    int unsigned next;
    next = (state == 0) ? 32'h9E3779B9 : state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------
  // Copies of the two-flop reset synchronizers: a domain counts as in reset
  // at an edge when its synchronized reset was asserted through the cycle
  // before it, and nothing is judged before that has happened once.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] cfg_sync = 2'b11;
  bit         core_acted = 1'b0;
  bit         cfg_acted = 1'b0;
  wire        core_in_reset = !core_sync[1];
  wire        cfg_in_reset = !cfg_sync[1];

  always @(posedge core_clk) begin
    core_sync <= {core_sync[0], core_rst_n};
    if (core_in_reset)
      core_acted <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_sync <= {cfg_sync[0], cfg_rst_n};
    if (cfg_in_reset)
      cfg_acted <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Test case
  // --------------------------------------------------------------------------
  logic [31:0] case_config [MaxRows + 1];
  logic [63:0] case_current [MaxCurrentBeats];
  logic [63:0] case_fill [MaxFillBeats];
  logic [63:0] case_result [MaxMacroblocks];
  logic [31:0] case_counters [MaxLatencies + 4];
  logic [31:0] row_center [MaxRows];
  string       case_name = "";
  string       case_root = "tests/cases";
  int          width_mb = 0;
  int          height_mb = 0;
  int          macroblocks = 0;
  int          current_total = 0;
  int          fill_total = 0;
  int          case_rows = 0;
  int          frame_rows = 0;

  // FRAME_SAD of a frame of the case's first macroblocks, from the model's
  // results
  function automatic longint model_frame_sad(input int count);
    longint sum;
    sum = 0;
    for (int index = 0; index < count; index++)
      sum += longint'(case_result[index][15:0]);
    return sum;
  endfunction

  function automatic int frame_sad_word();
    return 4 + int'(case_counters[2]);
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    require_file({folder, "/config.hex"});
    require_file({folder, "/cur.hex"});
    require_file({folder, "/fill.hex"});
    require_file({folder, "/result.hex"});
    require_file({folder, "/counters.hex"});
    $readmemh({folder, "/config.hex"}, case_config);
    width_mb = int'(case_config[0][7:0]);
    height_mb = int'(case_config[0][23:16]);
    macroblocks = width_mb * height_mb;
    current_total = macroblocks * 32;
    fill_total = height_mb * (width_mb + 4) * 94;
    if (macroblocks == 0 || macroblocks > MaxMacroblocks || fill_total > MaxFillBeats)
      fail($sformatf("case %s has an unusable size %0d x %0d", name, width_mb, height_mb));
    $readmemh({folder, "/cur.hex"}, case_current, 0, current_total - 1);
    $readmemh({folder, "/fill.hex"}, case_fill, 0, fill_total - 1);
    $readmemh({folder, "/result.hex"}, case_result, 0, macroblocks - 1);
    $readmemh({folder, "/counters.hex"}, case_counters);
    for (int row = 0; row < height_mb; row++)
      row_center[row] = case_config[row + 1];
    if ($isunknown(case_counters[2]) || case_counters[2] == 0 || case_counters[2] > MaxLatencies ||
        $isunknown(case_counters[3 + case_counters[2]]))
      fail($sformatf("case %s has no usable counters.hex", name));
    if ($isunknown(case_current[current_total - 1]) || $isunknown(case_fill[fill_total - 1]) ||
        $isunknown(case_result[macroblocks - 1]))
      fail($sformatf("case %s is shorter than its frame size", name));
    if ($isunknown(case_counters[frame_sad_word()]))
      fail($sformatf("case %s has no FRAME_SAD word in counters.hex", name));
    if (model_frame_sad(macroblocks) != longint'(case_counters[frame_sad_word()]))
      fail($sformatf("case %s: the SAD fields of result.hex add up to %0d, counters.hex gives FRAME_SAD %0d",
                     name, model_frame_sad(macroblocks), case_counters[frame_sad_word()]));
    case_rows = height_mb;
    frame_rows = height_mb;
    $display("case %s: %0d x %0d macroblocks, %0d fill beats, %0d current beats", name, width_mb,
             height_mb, fill_total, current_total);
  endtask

  // The case sent several times over in one frame, each copy as further
  // rows. Results of a copy move down by the case's height, and the model's
  // counts grow with the copies, since every macroblock starts its search
  // afresh.
  task automatic repeat_case(input int copies);
    int rows;
    int count;
    int current_beats;
    int fill_beats;
    rows = case_rows;
    count = width_mb * rows;
    current_beats = 32 * count;
    fill_beats = rows * (width_mb + 4) * 94;
    if (copies * count > MaxMacroblocks || copies * fill_beats > MaxFillBeats || copies * rows > 255)
      fail($sformatf("case %s cannot be sent %0d times in one frame", case_name, copies));

    for (int copy = 1; copy < copies; copy++) begin
      for (int beat = 0; beat < current_beats; beat++)
        case_current[copy * current_beats + beat] = case_current[beat];
      for (int beat = 0; beat < fill_beats; beat++)
        case_fill[copy * fill_beats + beat] = case_fill[beat];
      for (int index = 0; index < count; index++) begin
        case_result[copy * count + index] = case_result[index];
        case_result[copy * count + index][55:48] = case_result[index][55:48] + 8'(copy * rows);
      end
      for (int row = 0; row < rows; row++) begin
        case_config[1 + copy * rows + row] = case_config[1 + row];
        row_center[copy * rows + row] = row_center[row];
      end
    end

    case_rows = copies * rows;
    frame_rows = case_rows;
    case_config[0][23:16] = 8'(case_rows);
    case_counters[3] = 32'(copies) * case_counters[3];
    for (int index = 0; index < int'(case_counters[2]); index++)
      case_counters[4 + index] = 32'(copies) * case_counters[4 + index];
    case_counters[frame_sad_word()] = 32'(copies) * case_counters[frame_sad_word()];

    // A frame that has run keeps its size in the monitor until the next start
    if (!frame_active) begin
      height_mb = case_rows;
      macroblocks = copies * count;
      current_total = copies * current_beats;
      fill_total = copies * fill_beats;
    end
    $display("case %s sent %0d times: %0d x %0d macroblocks, %0d fill beats, %0d current beats", case_name,
             copies, width_mb, case_rows, copies * fill_beats, copies * current_beats);
  endtask

  // The next frame set up sends the case's first rows alone. Their window
  // and current words come first in the streams, so their results are
  // those of the whole case. The monitor takes the new size at the frame's
  // accepted start.
  task automatic set_frame_rows(input int rows);
    if (rows < 1 || rows > case_rows)
      fail($sformatf("case %s has no frame of %0d rows", case_name, rows));
    frame_rows = rows;
    case_config[0][23:16] = 8'(rows);
  endtask

  // --------------------------------------------------------------------------
  // Traffic settings
  // --------------------------------------------------------------------------
  int fill_idle_percent = 0;
  int current_idle_percent = 0;
  int result_stall_percent = 0;
  int axi_stall_percent = 0;

  // --------------------------------------------------------------------------
  // Frame bookkeeping
  // --------------------------------------------------------------------------
  // starts_requested counts frame starts that the register port accepted
  // and that must be accepted by the core. It is bumped one cfg cycle after
  // the write, which is before the core can raise a ready for the new frame.
  // A start waits while the core is in reset or its frame has results to
  // return, all starts that wait together make one frame, and a register
  // reset drops them.
  int     starts_requested = 0;
  int     starts_handled = 0;
  int     starts_since_reset = 0;
  int     frames_taken = 0;
  bit     frame_active = 1'b0;
  int     frame_number = 0;
  int     fill_taken = 0;
  int     current_taken = 0;
  int     results_seen = 0;
  int     rows_begun = 0;
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  longint last_progress_cycle = 0;

  // --------------------------------------------------------------------------
  // Copy of the frame SAD register
  // --------------------------------------------------------------------------
  // The running sum, FRAME_SAD and SAD_READY as they stand before each
  // core_clk edge. A register read returns them as they were at its
  // transfer edge, so the monitor takes them there and judges the read when
  // its response comes. loaded_model_sad is the model's FRAME_SAD, the sum
  // of the SAD fields of the model's results of the last frame loaded.
  longint      frame_sad_model = 0;
  longint      loaded_model_sad = 0;
  logic [31:0] sum_copy = '0;
  logic [31:0] frame_sad_copy = '0;
  bit          sad_ready_copy = 1'b0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_frame_sad = '0;
  bit          read_sad_ready = 1'b0;
  longint      read_core_cycle = 0;

  // --------------------------------------------------------------------------
  // Core port monitor and result check
  // --------------------------------------------------------------------------
  logic        result_held = 1'b0;
  logic [63:0] result_held_data = '0;

  function automatic string describe_result(input logic [63:0] word);
    return $sformatf("vector (%0d, %0d) SAD %0d mb (%0d, %0d) frame %0d",
                     $signed(word[27:16]), $signed(word[39:28]), word[15:0], word[47:40],
                     word[55:48], word[63:56]);
  endfunction

  // The model's result with the center that the row was given. SAD and
  // offset stay, since the fill carries the same pixels whatever center is
  // written, and the vector moves with the center.
  function automatic logic [63:0] expected_result(input int index);
    logic [63:0] word;
    logic [31:0] given;
    logic [31:0] modelled;
    given = row_center[index / width_mb];
    modelled = case_config[1 + index / width_mb];
    word = case_result[index];
    word[27:16] = word[27:16] + 12'($signed(given[9:0])) - 12'($signed(modelled[9:0]));
    word[39:28] = word[39:28] + 12'($signed(given[25:16])) - 12'($signed(modelled[25:16]));
    word[63:56] = 8'(frame_number);
    return word;
  endfunction

  // Current port pressure
  bit          current_pressing = 1'b0;
  int          held_cycles = 0;
  int          held_stretches = 0;
  int          longest_stretch = 0;
  int          stretch_cycles = 0;
  int          junk_cycles = 0;
  int          first_cycle_transfers = 0;
  bit          was_held = 1'b0;
  logic [63:0] last_current_data = '0;

  // Stripes released once the first searches of a frame have finished
  function automatic int released_stripes(input int searches);
    return (searches / width_mb) * (width_mb + 4) + searches % width_mb;
  endfunction

  always @(posedge core_clk) begin
    bit open_fill;
    bit open_current;
    int finished;
    logic [63:0] expected;
    bit read_clears;
    bit sad_loaded;

    // A core reset clears the frame SAD register
    if (core_in_reset) begin
      sum_copy = '0;
      frame_sad_copy = '0;
      sad_ready_copy = 1'b0;
      loaded_model_sad = 0;
    end

    // Read transfer. Both clocks are set in one time step, so cfg_clk is
    // already 1 here at every cfg_clk edge.
    read_clears = 1'b0;
    sad_loaded = 1'b0;
    if (cfg_clk && axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
      read_frame_sad <= frame_sad_copy;
      read_sad_ready <= sad_ready_copy;
      read_core_cycle <= core_cycle;
      read_clears = axi_araddr[7:2] == RegFrameSad[7:2];
    end

    // Accepted frame start
    if (starts_requested != starts_handled && !core_in_reset && !cfg_in_reset &&
        (!frame_active || results_seen >= macroblocks)) begin
      starts_handled <= starts_requested;
      frames_taken = frames_taken + 1;
      frame_active = 1'b1;
      frame_number = starts_since_reset % 256;
      starts_since_reset = starts_since_reset + 1;
      fill_taken = 0;
      current_taken = 0;
      results_seen = 0;
      rows_begun = 0;
      last_progress_cycle = core_cycle;
      height_mb = frame_rows;
      macroblocks = width_mb * height_mb;
      current_total = 32 * macroblocks;
      fill_total = height_mb * (width_mb + 4) * 94;
      frame_sad_model = model_frame_sad(macroblocks);
      sum_copy = '0;
    end

    // Register reset drops a waiting start
    if (cfg_in_reset)
      starts_handled <= starts_requested;

    // Core reset
    if (core_in_reset) begin
      frame_active = 1'b0;
      starts_since_reset = 0;
      if (fill_ready || cur_ready || res_valid)
        fail($sformatf("core port active in core reset: fill_ready %b cur_ready %b res_valid %b",
                       fill_ready, cur_ready, res_valid));
    end

    if (core_acted || core_in_reset) begin
      if ($isunknown({fill_ready, cur_ready, res_valid, scan_out}))
        fail($sformatf("unknown core output: fill_ready %b cur_ready %b res_valid %b scan_out %h",
                       fill_ready, cur_ready, res_valid, scan_out));
      if (res_valid && $isunknown(res_data))
        fail($sformatf("unknown res_data %h while res_valid", res_data));

      // Stream ports open only inside a frame
      open_fill = frame_active && fill_taken < fill_total;
      open_current = frame_active && current_taken < current_total;
      if (fill_ready && !open_fill)
        fail($sformatf("fill_ready high with no fill beat due (frame active %0d, %0d of %0d beats taken)",
                       frame_active, fill_taken, fill_total));
      if (cur_ready && !open_current)
        fail($sformatf("cur_ready high with no current beat due (frame active %0d, %0d of %0d beats taken)",
                       frame_active, current_taken, current_total));
      // Current port pressure, counted before current_taken moves on
      if (current_pressing && open_current) begin
        if (!cur_valid)
          fail($sformatf("cur_valid 0 with current beat %0d due", current_taken));
        if (!cur_ready) begin
          held_cycles = held_cycles + 1;
          stretch_cycles = stretch_cycles + 1;
          if (!was_held)
            held_stretches = held_stretches + 1;
          if (stretch_cycles > longest_stretch)
            longest_stretch = stretch_cycles;
          if (cur_data !== case_current[current_taken] && cur_data !== last_current_data)
            junk_cycles = junk_cycles + 1;
        end else begin
          stretch_cycles = 0;
          if (was_held)
            first_cycle_transfers = first_cycle_transfers + 1;
        end
        was_held = !cur_ready;
        last_current_data = cur_data;
      end

      // Run-ahead limits: four macroblocks and twelve stripes held
      if (cur_valid && cur_ready) begin
        if (current_taken % 32 == 0 && current_taken / 32 > results_seen + 5)
          fail($sformatf("first word of macroblock %0d taken with only %0d results transferred",
                         current_taken / 32, results_seen));
        current_taken = current_taken + 1;
      end
      if (fill_valid && fill_ready) begin
        finished = results_seen + ((res_valid && res_ready) ? 3 : 2);
        finished = (finished < macroblocks) ? finished : macroblocks;
        if (fill_taken % 94 == 0 && fill_taken / 94 >= 12 + released_stripes(finished))
          fail($sformatf("first word of stripe %0d taken with at most %0d stripes released",
                         fill_taken / 94, released_stripes(finished)));
        fill_taken = fill_taken + 1;
      end

      // Result hold until accepted
      if (result_held && !core_in_reset && core_rst_n) begin
        if (!res_valid)
          fail("res_valid fell before res_ready");
        else if (res_data !== result_held_data)
          fail($sformatf("res_data changed before res_ready: %h then %h", result_held_data, res_data));
      end

      // Result against the model
      if (res_valid && (!frame_active || results_seen >= macroblocks))
        fail($sformatf("res_valid with no result due: %s", describe_result(res_data)));
      if (res_valid && res_ready) begin
        expected = expected_result(results_seen);
        if (res_data !== expected)
          fail($sformatf("result %0d mismatch: expected %s, seen %s", results_seen,
                         describe_result(expected), describe_result(res_data)));
        if (results_seen == 0)
          first_result_cycle = core_cycle;
        last_result_cycle = core_cycle;
        last_progress_cycle = core_cycle;
        if (results_seen % width_mb == 0)
          rows_begun = results_seen / width_mb + 1;
        results_seen = results_seen + 1;

        sum_copy = sum_copy + 32'(res_data[15:0]);
        if (results_seen == macroblocks) begin
          frame_sad_copy = sum_copy;
          sad_ready_copy = 1'b1;
          sad_loaded = 1'b1;
          loaded_model_sad = frame_sad_model;
        end
      end
    end

    // A read of FRAME_SAD in the cycle of a load leaves SAD_READY set
    if (read_clears && !sad_loaded)
      sad_ready_copy = 1'b0;

    result_held <= res_valid && !res_ready && !core_in_reset;
    result_held_data <= res_data;
  end

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------
  bit          aw_fire = 1'b0;
  bit          w_fire = 1'b0;
  bit          b_fire = 1'b0;
  bit          ar_fire = 1'b0;
  bit          r_fire = 1'b0;
  logic [1:0]  b_fire_resp = '0;
  logic [1:0]  r_fire_resp = '0;
  logic [31:0] r_fire_data = '0;
  bit          aw_waiting = 1'b0;
  bit          w_waiting = 1'b0;
  int          b_owed = 0;
  int          r_owed = 0;
  bit          b_due = 1'b0;
  bit          r_due = 1'b0;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  b_held_resp = '0;
  logic [1:0]  r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  int          writes_accepted = 0;
  int          reads_accepted = 0;

  always @(posedge cfg_clk) begin
    bit aw_now;
    bit w_now;
    bit write_done;
    bit read_done;

    aw_now = axi_awvalid && axi_awready;
    w_now = axi_wvalid && axi_wready;
    aw_fire <= aw_now;
    w_fire <= w_now;
    b_fire <= axi_bvalid && axi_bready;
    b_fire_resp <= axi_bresp;
    ar_fire <= axi_arvalid && axi_arready;
    r_fire <= axi_rvalid && axi_rready;
    r_fire_resp <= axi_rresp;
    r_fire_data <= axi_rdata;

    if (cfg_in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_bresp != 2'd0 ||
          axi_rresp != 2'd0)
        fail($sformatf("register port active in cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp));
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      b_owed = 0;
      r_owed = 0;
      b_due = 1'b0;
      r_due = 1'b0;
    end

    if (cfg_acted || cfg_in_reset) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail($sformatf("unknown register port output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if (axi_bvalid && $isunknown(axi_bresp))
        fail("unknown bresp while bvalid");
      if (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))
        fail($sformatf("unknown rdata %h or rresp %b while rvalid", axi_rdata, axi_rresp));

      // Responses held until taken
      if (b_held && !cfg_in_reset && cfg_rst_n && (!axi_bvalid || axi_bresp !== b_held_resp))
        fail($sformatf("write response dropped or changed before bready: bvalid %b bresp %b, was %b",
                       axi_bvalid, axi_bresp, b_held_resp));
      if (r_held && !cfg_in_reset && cfg_rst_n &&
          (!axi_rvalid || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
        fail($sformatf("read response dropped or changed before rready: rvalid %b rdata %h rresp %b, was %h %b",
                       axi_rvalid, axi_rdata, axi_rresp, r_held_data, r_held_resp));

      // One response for each access, in the cycle after its acceptance
      if (b_due && !axi_bvalid)
        fail("no write response in the cycle after the write was accepted");
      if (r_due && !axi_rvalid)
        fail("no read response in the cycle after the read was accepted");
      if (axi_bvalid && b_owed == 0)
        fail("write response with no write accepted");
      if (axi_rvalid && r_owed == 0)
        fail("read response with no read accepted");
      if (axi_bvalid && axi_bready)
        b_owed = b_owed - 1;
      if (axi_rvalid && axi_rready)
        r_owed = r_owed - 1;

      // FRAME_SAD and SAD_READY against the copy at the read's transfer edge
      if (axi_rvalid && axi_rready && !cfg_in_reset) begin
        if (read_address[7:2] == RegFrameSad[7:2] &&
            (axi_rresp !== RespOkay || axi_rdata !== read_frame_sad))
          fail($sformatf("FRAME_SAD read on core cycle %0d returned %0d with response %b, expected %0d",
                         read_core_cycle, axi_rdata, axi_rresp, read_frame_sad));
        if (read_address[7:2] == RegStatus[7:2] && axi_rdata[StatusSadReady] !== read_sad_ready)
          fail($sformatf("STATUS read on core cycle %0d returned %h, SAD_READY expected %b", read_core_cycle,
                         axi_rdata, read_sad_ready));
      end

      // AW and W are taken together, and only while no write response waits
      if (axi_awready !== axi_wready)
        fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awready && !(axi_awvalid && axi_wvalid))
        fail($sformatf("awready with awvalid %b and wvalid %b", axi_awvalid, axi_wvalid));
      if (axi_awready && axi_bvalid)
        fail("awready while a write response waits");
      write_done = 1'b0;
      if (aw_now && aw_waiting)
        fail("second write address accepted before its data");
      if (w_now && w_waiting)
        fail("second write data accepted before its address");
      if (aw_now && (w_now || w_waiting)) begin
        write_done = 1'b1;
        w_waiting = 1'b0;
      end else if (w_now && aw_waiting) begin
        write_done = 1'b1;
        aw_waiting = 1'b0;
      end else begin
        aw_waiting = aw_waiting || aw_now;
        w_waiting = w_waiting || w_now;
      end
      read_done = axi_arvalid && axi_arready;
      if (write_done) begin
        b_owed = b_owed + 1;
        writes_accepted = writes_accepted + 1;
      end
      if (read_done) begin
        r_owed = r_owed + 1;
        reads_accepted = reads_accepted + 1;
      end
      if (b_owed > 1)
        fail("write accepted while its previous response was still waiting");
      if (r_owed > 1)
        fail("read accepted while its previous response was still waiting");
      b_due = write_done;
      r_due = read_done;
    end

    b_held <= axi_bvalid && !axi_bready && !cfg_in_reset;
    b_held_resp <= axi_bresp;
    r_held <= axi_rvalid && !axi_rready && !cfg_in_reset;
    r_held_resp <= axi_rresp;
    r_held_data <= axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Stream sources and result sink
  // --------------------------------------------------------------------------
  // A source offers the next word until it is taken and may then rest for
  // a few cycles. While ready is 0 it may also drop valid, offer noise or
  // stay valid with junk, none of which the block may sample. Past the
  // frame's last word it offers the first word again, as a source already
  // holding the next frame would, and that word must not be taken before
  // the next frame start.
  int          source_epoch = 0;
  int          fill_epoch = 0;
  int          current_epoch = 0;
  bit          sources_on = 1'b0;
  int          noise_percent = 0;
  int          fill_index = 0;
  int          current_index = 0;
  int          fill_rest = 0;
  int          current_rest = 0;
  int          result_limit = MaxMacroblocks;
  int unsigned fill_random = 1;
  int unsigned current_random = 2;
  int unsigned result_random = 3;
  int unsigned axi_random = 4;
  bit          fill_fire = 1'b0;
  bit          current_fire = 1'b0;

  always @(posedge core_clk) begin
    fill_fire <= fill_valid && fill_ready;
    current_fire <= cur_valid && cur_ready;
  end

  always @(negedge core_clk) begin
    if (fill_fire) begin
      fill_index = fill_index + 1;
      fill_random = scramble(fill_random);
      if (fill_random % 100 < fill_idle_percent)
        fill_rest = 1 + int'((fill_random >> 8) % 6);
    end
    if (fill_epoch != source_epoch) begin
      fill_epoch = source_epoch;
      fill_index = 0;
      fill_rest = 0;
    end
    fill_random = scramble(fill_random);
    if (!sources_on) begin
      fill_valid = 1'b0;
    end else if (fill_rest > 0) begin
      fill_rest = fill_rest - 1;
      fill_valid = 1'b0;
    end else if (!fill_ready && fill_random % 100 < noise_percent) begin
      fill_valid = fill_random[20];
      fill_data = {fill_random, ~fill_random};
    end else begin
      fill_valid = 1'b1;
      fill_data = case_fill[(fill_index < fill_total) ? fill_index : 0];
    end
  end

  always @(negedge core_clk) begin
    if (current_fire) begin
      current_index = current_index + 1;
      current_random = scramble(current_random);
      if (current_random % 100 < current_idle_percent)
        current_rest = 1 + int'((current_random >> 8) % 6);
    end
    if (current_epoch != source_epoch) begin
      current_epoch = source_epoch;
      current_index = 0;
      current_rest = 0;
    end
    current_random = scramble(current_random);
    if (!sources_on) begin
      cur_valid = 1'b0;
    end else if (current_rest > 0) begin
      current_rest = current_rest - 1;
      cur_valid = 1'b0;
    end else if (!cur_ready && current_pressing) begin
      // cur_ready comes from a register, so its value at the falling edge
      // is the one that the next rising edge samples. Junk therefore goes
      // out only in cycles that cannot transfer.
      cur_valid = 1'b1;
      cur_data = {~current_random, current_random};
    end else if (!cur_ready && current_random % 100 < noise_percent) begin
      cur_valid = current_random[20];
      cur_data = {~current_random, current_random};
    end else begin
      cur_valid = 1'b1;
      cur_data = case_current[(current_index < current_total) ? current_index : 0];
    end
  end

  // The sink stops once result_limit results of the frame are taken.
  // While release_armed is set it takes the frame's remaining result on
  // the core_clk edge release_offset edges from a read's transfer edge.
  // arready is 1 from the cfg_clk edge before the transfer edge, and
  // ar_fire from the transfer edge on.
  bit release_armed = 1'b0;
  int release_offset = 0;

  always @(negedge core_clk) begin
    result_random = scramble(result_random);
    res_ready = results_seen < result_limit && (result_random % 100) >= result_stall_percent;
    if (release_armed && results_seen < macroblocks &&
        ((release_offset < 0 && cfg_clk && axi_arvalid && axi_arready) ||
         (release_offset == 0 && !cfg_clk && axi_arvalid && axi_arready) ||
         (release_offset > 0 && cfg_clk && ar_fire)))
      res_ready = 1'b1;
  end

  always @(negedge cfg_clk) begin
    axi_random = scramble(axi_random);
    axi_bready = (axi_random % 100) >= axi_stall_percent;
    axi_rready = ((axi_random >> 8) % 100) >= axi_stall_percent;
  end

  task automatic restart_sources();
    source_epoch = source_epoch + 1;
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  // The center writes of a frame run in a process of their own beside the
  // test's accesses, so each channel is claimed for a whole access.
  int unsigned master_random = 5;
  bit          write_channel_claimed = 1'b0;
  bit          read_channel_claimed = 1'b0;

  function automatic int master_delay();
    master_random = scramble(master_random);
    if (master_random % 100 >= axi_stall_percent)
      return 0;
    return 1 + int'((master_random >> 8) % 4);
  endfunction

  task automatic axi_write_full(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int order,
                                input bit starts_frame, output logic [1:0] response,
                                output longint accepted_cycle);
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;

    address_wait = master_delay() + ((order == DataFirst) ? 2 : 0);
    data_wait = master_delay() + ((order == AddressFirst) ? 2 : 0);
    if (order == Together) begin
      address_wait = 0;
      data_wait = 0;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    while (write_channel_claimed)
      @(negedge cfg_clk);
    write_channel_claimed = 1'b1;
    @(negedge cfg_clk);
    while (!(address_done && data_done)) begin
      if (!address_done && address_wait == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (!data_done && data_wait == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      if (address_wait > 0)
        address_wait = address_wait - 1;
      if (data_wait > 0)
        data_wait = data_wait - 1;
      @(negedge cfg_clk);
      if (aw_fire && axi_awvalid) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_fire && axi_wvalid) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    accepted_cycle = cfg_cycle;
    if (starts_frame)
      starts_requested <= starts_requested + 1;
    while (!b_fire)
      @(negedge cfg_clk);
    response = b_fire_resp;
    @(negedge cfg_clk);
    write_channel_claimed = 1'b0;
  endtask

  task automatic axi_read_full(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response, output longint accepted_cycle);
    int address_wait;
    address_wait = master_delay();
    while (read_channel_claimed)
      @(negedge cfg_clk);
    read_channel_claimed = 1'b1;
    @(negedge cfg_clk);
    while (address_wait > 0) begin
      address_wait = address_wait - 1;
      @(negedge cfg_clk);
    end
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do
      @(negedge cfg_clk);
    while (!ar_fire);
    axi_arvalid = 1'b0;
    accepted_cycle = cfg_cycle;
    while (!r_fire)
      @(negedge cfg_clk);
    data = r_fire_data;
    response = r_fire_resp;
    @(negedge cfg_clk);
    read_channel_claimed = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint     accepted;
    axi_write_full(address, data, 4'hF, Together, 1'b0, response, accepted);
    if (response !== RespOkay)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint     accepted;
    axi_read_full(address, data, response, accepted);
    if (response !== RespOkay)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  // SAD_READY is judged on every STATUS read by the register monitor, so a
  // STATUS compare leaves it out.
  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    logic [31:0] care;
    care = (address[7:2] == RegStatus[7:2]) ? ~(32'h1 << StatusSadReady) : '1;
    axi_read(address, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_sad_ready(input bit expected, input string what);
    logic [31:0] data;
    axi_read(RegStatus, data);
    if (data[StatusSadReady] !== expected)
      fail($sformatf("%s: STATUS reads %h, SAD_READY expected %b", what, data, expected));
  endtask

  // FRAME_SAD against the model's sum. The read clears SAD_READY.
  task automatic check_frame_sad(input longint expected, input string what);
    logic [31:0] data;
    axi_read(RegFrameSad, data);
    if (longint'(data) != expected)
      fail($sformatf("%s: FRAME_SAD reads %0d, the model gives %0d", what, data, expected));
    $display("%s: FRAME_SAD %0d", what, data);
  endtask

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  function automatic logic [31:0] center_word(input int x, input int y);
    return {6'd0, 10'(y), 6'd0, 10'(x)};
  endfunction

  task automatic set_up_frame();
    axi_write(RegFrameSize, case_config[0]);
    axi_write(RegCenter, row_center[0]);
    axi_write(RegCtrl, 32'h1);
  endtask

  task automatic start_frame();
    logic [1:0] response;
    longint     accepted;
    set_up_frame();
    axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
    if (response !== RespOkay)
      fail($sformatf("frame start answered %b", response));
  endtask

  // The search center of a row is taken when its first macroblock's search
  // starts, so the next row's center is written once the first result of
  // the current row is out. Started once the frame's start is taken, and
  // ends with the frame.
  task automatic write_centers(input int first_row);
    int frame;
    frame = frames_taken;
    for (int row = first_row; row < height_mb; row++) begin
      while (rows_begun < row) begin
        @(negedge cfg_clk);
        if (frames_taken != frame || core_in_reset)
          return;
      end
      axi_write(RegCenter, row_center[row]);
    end
  endtask

  longint progress_limit = 60000;
  longint cycle_limit = 400000;

  function automatic string progress();
    return $sformatf("%0d of %0d results, %0d of %0d fill beats, %0d of %0d current beats taken",
                     results_seen, macroblocks, fill_taken, fill_total, current_taken, current_total);
  endfunction

  task automatic wait_result_count(input int count);
    while (results_seen < count) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > progress_limit)
        fail($sformatf("watchdog: no result for %0d core cycles, %s", progress_limit, progress()));
    end
  endtask

  task automatic wait_results();
    wait_result_count(macroblocks);
  endtask

  task automatic wait_frame_taken(input int frame);
    for (int cycles = 0; frames_taken < frame; cycles++) begin
      if (cycles > progress_limit)
        fail($sformatf("watchdog: frame start not accepted within %0d core cycles, %s", progress_limit,
                       progress()));
      @(negedge core_clk);
    end
  endtask

  task automatic wait_inputs(input int fill_words, input int current_words);
    for (int cycles = 0; fill_taken < fill_words || current_taken < current_words; cycles++) begin
      if (cycles > progress_limit)
        fail($sformatf("watchdog: %0d fill and %0d current beats not taken within %0d core cycles, %s",
                       fill_words, current_words, progress_limit, progress()));
      @(negedge core_clk);
    end
  endtask

  // STATUS against a value on the bits in care
  task automatic expect_status(input logic [31:0] expected, input logic [31:0] care_bits, input string what);
    logic [31:0] data;
    logic [31:0] care;
    axi_read(RegStatus, data);
    care = care_bits & ~(32'h1 << StatusSadReady);
    if ((data & care) !== (expected & care))
      fail($sformatf("%s: STATUS reads %h, expected %h on bits %h", what, data, expected, care));
  endtask

  // Every frame's sum is read after it, unless read_sum is 0 to leave
  // SAD_READY set for what follows.
  task automatic finish_frame(input bit read_sum = 1'b1);
    wait_results();
    wait_core_cycles(4);
    expect_register(RegStatus, 32'(macroblocks) << 16, "status after the frame");
    expect_sad_ready(1'b1, "SAD_READY after the frame");
    if (read_sum) begin
      check_frame_sad(loaded_model_sad, $sformatf("frame %0d of case %s", frame_number, case_name));
      expect_sad_ready(1'b0, "SAD_READY after the FRAME_SAD read");
    end
    wait_core_cycles(60);
    if (results_seen != macroblocks)
      fail($sformatf("%0d results, expected %0d", results_seen, macroblocks));
  endtask

  task automatic run_frame();
    start_frame();
    fork
      write_centers(1);
    join_none
    finish_frame();
    $display("frame %0d of case %s: %0d results match", frame_number, case_name, results_seen);
  endtask

  function automatic longint rounded_up(input longint numerator, input longint denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  int sad_lanes = 0;

  task automatic read_lanes();
    logic [31:0] id;
    axi_read(RegId, id);
    if (id[31:16] !== 16'h4D45 || id[15:8] !== Revision || id[7:0] < 6 || id[7:0] > 16)
      fail($sformatf("ID reads %h", id));
    sad_lanes = int'(id[7:0]);
  endtask

  // Counters after a frame, read over the register port
  // The pass count is fixed by the bounds and by when each lane minimum
  // reaches the comparators. The model gives the frame's count for every
  // accepted latency, and PASSES must lie between the lowest and the
  // highest of them. The search must
  // last at least until the model's last lane minimum, and at most the
  // stage budget of 128 dispatches, 10 cycles of latency and 16 write stalls
  // per macroblock on top of 16 cycles per pass.
  task automatic report_counters(input bit throughput);
    logic [31:0] bound_cycles;
    logic [31:0] search_cycles;
    logic [31:0] passes;
    longint      search_floor;
    longint      search_ceiling;
    int          first_latency;
    int          latencies;
    longint      fewest;
    longint      most;
    longint      figure;
    string       matched;

    axi_read(RegBoundCycles, bound_cycles);
    axi_read(RegSearchCycles, search_cycles);
    axi_read(RegPasses, passes);
    read_lanes();
    $display("counters: BOUND_CYCLES %0d SEARCH_CYCLES %0d PASSES %0d", bound_cycles, search_cycles, passes);

    // Passes against the model
    if (sad_lanes != int'(case_counters[0]))
      fail($sformatf("case %s holds pass counts for %0d lanes, the design has %0d",
                     case_name, case_counters[0], sad_lanes));
    first_latency = int'(case_counters[1]);
    latencies = int'(case_counters[2]);
    matched = "";
    fewest = case_counters[4];
    most = case_counters[4];
    for (int index = 0; index < latencies; index++) begin
      fewest = (case_counters[4 + index] < fewest) ? case_counters[4 + index] : fewest;
      most = (case_counters[4 + index] > most) ? case_counters[4 + index] : most;
      if (passes == case_counters[4 + index])
        matched = {matched, $sformatf(" %0d", first_latency + index)};
    end
    if (passes < fewest || passes > most)
      fail($sformatf("PASSES %0d outside the model's %0d to %0d for lane-minimum latencies %0d to %0d",
                     passes, fewest, most, first_latency, first_latency + latencies - 1));
    $display("PASSES %0d within the model's %0d to %0d, equal to it at latencies:%s", passes, fewest,
             most, (matched == "") ? " none" : matched);

    // Search cycles
    search_floor = longint'(case_counters[3]);
    search_ceiling = longint'(macroblocks) * (SearchIssueCycles + SearchLatency + SearchWriteStalls) +
                     16 * longint'(passes);
    if (search_cycles < search_floor || search_cycles > search_ceiling)
      fail($sformatf("SEARCH_CYCLES %0d outside %0d (model's last lane minima) to %0d (stage budget with %0d passes)",
                     search_cycles, search_floor, search_ceiling, passes));

    // Bound cycles
    if (bound_cycles < 512 * macroblocks)
      fail($sformatf("BOUND_CYCLES %0d below 512 per macroblock", bound_cycles));
    if (throughput) begin
      if (macroblocks < 2)
        fail("throughput needs two results");
      if (bound_cycles > RealTimeCycles * macroblocks)
        fail($sformatf("BOUND_CYCLES %0d above the real-time limit of %0d per macroblock",
                       bound_cycles, RealTimeCycles));
      figure = rounded_up(last_result_cycle - first_result_cycle, macroblocks - 1);
      $display("first to last result: %0d core cycles over %0d results", last_result_cycle - first_result_cycle,
               macroblocks);
      $display("FIGURE cycles_per_mb %0d", figure);
      if (case_name == "workload" && sad_lanes == WorkloadLanes && figure != WorkloadCyclesPerMb)
        fail($sformatf("workload at %0d lanes gives %0d cycles per macroblock (%0d cycles over %0d results), expected %0d",
                       sad_lanes, figure, last_result_cycle - first_result_cycle, macroblocks,
                       WorkloadCyclesPerMb));
    end
    $display("FIGURE bound_cycles_per_mb %0d", rounded_up(bound_cycles, macroblocks));
    $display("FIGURE search_cycles_per_mb %0d", rounded_up(search_cycles, macroblocks));
    $display("FIGURE passes %0d", passes);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4)
      @(negedge cfg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_plain(input bit throughput, input bit counters);
    sources_on = 1'b1;
    restart_sources();
    run_frame();
    if (counters)
      report_counters(throughput);
  endtask

  // Counters read throughout a frame, each in turn, until its last result
  // is out. A read is never below the read before it. A cycle counter grows
  // by at most the core cycles between the two transfer edges and PASSES by
  // at most one pass per PassCycles of them, with one of slack for the core
  // edge that the register port samples.
  task automatic watch_counters(input int frame);
    logic [7:0]  address [3] = '{RegBoundCycles, RegSearchCycles, RegPasses};
    string       name [3] = '{"BOUND_CYCLES", "SEARCH_CYCLES", "PASSES"};
    longint      last_value [3];
    longint      last_edge [3];
    longint      largest;
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    int          reads;

    wait_frame_taken(frame);
    reads = 0;
    while (results_seen < macroblocks) begin
      for (int counter = 0; counter < 3; counter++) begin
        axi_read_full(address[counter], data, response, accepted);
        if (response !== RespOkay)
          fail($sformatf("read of %s during the frame answered %b", name[counter], response));
        if (reads > 0) begin
          largest = 2 * (accepted - last_edge[counter]) + 1;
          if (counter == 2)
            largest = largest / PassCycles + 1;
          if (longint'(data) < last_value[counter])
            fail($sformatf("%s fell from %0d to %0d during the frame", name[counter], last_value[counter],
                           data));
          if (longint'(data) - last_value[counter] > largest)
            fail($sformatf("%s grew from %0d to %0d in %0d core cycles, at most %0d allowed", name[counter],
                           last_value[counter], data, 2 * (accepted - last_edge[counter]), largest));
        end
        last_value[counter] = longint'(data);
        last_edge[counter] = accepted;
      end
      reads = reads + 1;
      if (core_cycle - last_progress_cycle > progress_limit)
        fail($sformatf("watchdog: no result during the counter reads, %s", progress()));
      wait_core_cycles(64);
    end
    $display("counters read %0d times during the frame, last BOUND_CYCLES %0d SEARCH_CYCLES %0d PASSES %0d",
             reads, last_value[0], last_value[1], last_value[2]);
  endtask

  // Random pixels leave nearly every strip to the SAD array. The case is
  // sent over and over in one frame until the model's lowest PASSES is above
  // 2^15, so that the cycle counters also pass 2^16.
  task automatic test_random();
    longint fewest;
    int     frame;

    fewest = case_counters[4];
    for (int index = 1; index < int'(case_counters[2]); index++)
      fewest = (case_counters[4 + index] < fewest) ? case_counters[4 + index] : fewest;
    repeat_case(int'(32'h8000 / fewest) + 1);
    // The search takes about 4,100 cycles per macroblock here
    cycle_limit = 100000 + 5000 * longint'(macroblocks);

    fill_idle_percent = 10;
    current_idle_percent = 10;
    result_stall_percent = 20;
    sources_on = 1'b1;
    restart_sources();
    frame = frames_taken + 1;
    start_frame();
    fork
      write_centers(1);
    join_none
    watch_counters(frame);
    finish_frame();
    $display("frame %0d of case %s: %0d results match", frame_number, case_name, results_seen);
    report_counters(1'b0);
  endtask

  // A frame run twice: the second carries frame number 1, and the counters
  // start again from 0 at its start.
  task automatic test_ties();
    logic [31:0] first_passes;
    logic [31:0] first_search;
    logic [31:0] passes;
    logic [31:0] search_cycles;

    sources_on = 1'b1;
    restart_sources();
    run_frame();
    axi_read(RegPasses, first_passes);
    axi_read(RegSearchCycles, first_search);
    wait_core_cycles(16);
    restart_sources();
    run_frame();
    if (frame_number != 1)
      fail("second frame did not carry frame number 1");
    axi_read(RegPasses, passes);
    axi_read(RegSearchCycles, search_cycles);
    if (2 * passes > 3 * first_passes || 2 * search_cycles > 3 * first_search)
      fail($sformatf("counters not cleared at the second frame start: PASSES %0d then %0d, SEARCH_CYCLES %0d then %0d",
                     first_passes, passes, first_search, search_cycles));
    report_counters(1'b0);
  endtask

  // With results held back after k of them, the block finishes two searches
  // and takes the current port up to the end of macroblock k + 5.
  task automatic hold_results(input int after);
    int expected;
    result_limit = after;
    while (results_seen < after)
      @(negedge core_clk);
    expected = 32 * (results_seen + 6);
    expected = (expected < current_total) ? expected : current_total;
    for (int cycles = 0; cycles < progress_limit && current_taken < expected; cycles++)
      @(negedge core_clk);
    wait_core_cycles(500);
    if (current_taken != expected || !res_valid)
      fail($sformatf("results held after %0d: %0d current words taken, expected %0d, res_valid %b",
                     results_seen, current_taken, expected, res_valid));
    $display("results held after %0d: %0d current words taken", results_seen, current_taken);
    result_limit = MaxMacroblocks;
  endtask

  // The case and its first row in turn, three frames back to back. Each
  // start is written while the frame before it holds its last result, so
  // the core takes it one cycle after BUSY falls, as when software keeps
  // the next start pending. Each frame's sum is read early in the next
  // frame and again after that frame's first result.
  task automatic test_back_to_back();
    logic [1:0] response;
    longint     accepted;
    longint     previous;
    int         frame;

    sources_on = 1'b1;
    restart_sources();
    start_frame();
    fork
      write_centers(1);
    join_none
    for (int next = 1; next < 3; next++) begin
      result_limit = macroblocks - 1;
      wait_result_count(macroblocks - 1);
      wait_inputs(fill_total, current_total);
      for (int cycles = 0; !res_valid; cycles++) begin
        if (cycles > progress_limit)
          fail($sformatf("watchdog: last result not offered, %s", progress()));
        @(negedge core_clk);
      end
      restart_sources();
      set_frame_rows((next == 1) ? 1 : case_rows);
      axi_write(RegFrameSize, case_config[0]);
      axi_write(RegCenter, row_center[0]);
      frame = frames_taken;
      axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
      if (response !== RespOkay)
        fail($sformatf("frame start answered %b", response));
      expect_register(RegStatus, (32'(macroblocks - 1) << 16) | 32'h19,
                      "next frame start while the last result waits");
      result_limit = MaxMacroblocks;
      wait_frame_taken(frame + 1);
      fork
        write_centers(1);
      join_none

      previous = loaded_model_sad;
      expect_sad_ready(1'b1, $sformatf("SAD_READY once frame %0d has started", next));
      check_frame_sad(previous, $sformatf("frame %0d read at the start of frame %0d", next - 1, next));
      wait_result_count(1);
      check_frame_sad(previous, $sformatf("frame %0d read after the first result of frame %0d", next - 1, next));
      expect_sad_ready(1'b0, $sformatf("SAD_READY once frame %0d's sum is read", next - 1));
    end
    finish_frame();
    report_counters(1'b0);
  endtask

  // The frame's last two results wait together once both searches are
  // done, and then leave one at a time. Only the transfer of the last one
  // may load FRAME_SAD and set SAD_READY, which the register monitor judges
  // on the reads between.
  task automatic step_out_last_two();
    logic [31:0] status;
    result_limit = macroblocks - 2;
    wait_result_count(macroblocks - 2);
    wait_core_cycles(3000);
    axi_read(RegStatus, status);
    check_frame_sad(loaded_model_sad, "FRAME_SAD with the frame's last two results waiting");
    result_limit = macroblocks - 1;
    wait_result_count(macroblocks - 1);
    if (!res_valid || res_data !== expected_result(macroblocks - 1))
      fail($sformatf("last result not waiting behind the one before it: res_valid %b, %s", res_valid,
                     describe_result(res_data)));
    wait_core_cycles(16);
    axi_read(RegStatus, status);
    check_frame_sad(loaded_model_sad, "FRAME_SAD with the frame's last result waiting");
    result_limit = MaxMacroblocks;
  endtask

  // Register traffic competes with the frame while every port rests at random
  task automatic test_backpressure();
    logic [31:0] status;
    fill_idle_percent = 30;
    current_idle_percent = 30;
    result_stall_percent = 50;
    axi_stall_percent = 40;
    noise_percent = 30;
    sources_on = 1'b1;
    restart_sources();
    start_frame();
    fork
      write_centers(1);
      begin
        hold_results(2);
        step_out_last_two();
      end
    join_none
    while (results_seen < macroblocks) begin
      int         seen;
      logic [1:0] response;
      longint     accepted;
      seen = results_seen;
      axi_read(RegStatus, status);
      if (status[0] !== 1'b1 && results_seen < macroblocks)
        fail($sformatf("STATUS %h not busy with %0d of %0d results out", status, results_seen, macroblocks));
      // CENTER_PENDING follows the center writes that run beside these reads
      if (status[3:1] !== 3'b000 || status[15:6] !== '0 || int'(status[31:16]) < seen - 1 ||
          int'(status[31:16]) > results_seen)
        fail($sformatf("STATUS %h with %0d to %0d results out", status, seen, results_seen));
      axi_write_full(RegFrameSize, case_config[0], 4'hF, int'(master_random % 3), 1'b0, response,
                     accepted);
      if (response !== RespOkay)
        fail("write during the frame not answered OKAY");
      if (core_cycle - last_progress_cycle > progress_limit)
        fail("watchdog: no result during register traffic");
    end
    finish_frame();
    report_counters(1'b0);
  endtask

  // The current source stays valid through the frame and sends junk while
  // cur_ready is 0. Slow results and fill keep the search far behind it, so
  // the ring of four macroblocks fills over and over.
  task automatic test_current_ahead();
    current_pressing = 1'b1;
    fill_idle_percent = 20;
    result_stall_percent = 60;
    sources_on = 1'b1;
    restart_sources();
    start_frame();
    fork
      write_centers(1);
      hold_results(24);
    join_none
    finish_frame();
    $display("frame %0d of case %s: %0d results match", frame_number, case_name, results_seen);
    $display("current port held %0d cycles in %0d stretches (longest %0d), junk in %0d of them",
             held_cycles, held_stretches, longest_stretch, junk_cycles);
    $display("current port took %0d words in the first cycle of cur_ready", first_cycle_transfers);

    if (held_cycles < MinHeldCycles)
      fail($sformatf("current port held %0d cycles, at least %0d required", held_cycles, MinHeldCycles));
    if (held_stretches < MinHeldStretches)
      fail($sformatf("current port held in %0d stretches, at least %0d required", held_stretches,
                     MinHeldStretches));
    if (first_cycle_transfers < MinFirstCycleTransfers)
      fail($sformatf("%0d words taken in the first cycle of cur_ready, at least %0d required",
                     first_cycle_transfers, MinFirstCycleTransfers));
    if (junk_cycles != held_cycles)
      fail($sformatf("junk offered in %0d of %0d held cycles", junk_cycles, held_cycles));
    report_counters(1'b0);
  endtask

  // Core reset with checks on both ports while it lasts and after it ends.
  // A start written before the reset or during it waits, and row 0 of its
  // frame takes the center written during the reset.
  task automatic pulse_core_reset(input bit start_before, input bit start_within);
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    longint      release_edge;
    $display("core reset after %0d results of frame %0d, current beat %0d of macroblock %0d, fill beat %0d of stripe %0d",
             results_seen, frame_number, current_taken % 32, current_taken / 32, fill_taken % 94,
             fill_taken / 94);
    core_rst_n = 1'b0;

    // Register port answers while the core is in reset. The cut frame may
    // have left a center pending, so CENTER_PENDING is judged only once
    // row 0's center has been written.
    repeat (4)
      @(negedge cfg_clk);
    expect_status({28'h0, start_before, 3'b010}, 32'hFFFF_FFEF, "status in core reset");
    axi_write(RegCenter, row_center[0]);
    if (start_within) begin
      axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
      if (response !== RespOkay)
        fail($sformatf("frame start in core reset answered %b", response));
    end
    expect_register(RegStatus, 32'h0000_001A, "status in core reset with a start and a center pending");
    expect_register(RegFrameSize, case_config[0], "frame size kept through core reset");
    expect_register(RegBoundCycles, 32'h0, "bound cycles in core reset");
    expect_register(RegSearchCycles, 32'h0, "search cycles in core reset");
    expect_register(RegPasses, 32'h0, "passes in core reset");
    expect_register(RegFrameSad, 32'h0, "FRAME_SAD in core reset");
    expect_register(RegCtrl, 32'h1, "control kept through core reset");

    // Sources restart at the frame start and offer word 0 in the first
    // cycle. STATUS may show the reset only to a read taken on the first
    // cfg_clk edge that samples the reset high. After that the start is
    // either still pending or taken and the frame busy.
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cfg_cycle;
    restart_sources();
    repeat (3) begin
      axi_read_full(RegStatus, data, response, accepted);
      if (response !== RespOkay ||
          !(data === 32'h18 || data === 32'h11 || (data === 32'h1A && accepted <= release_edge + 1)))
        fail($sformatf("STATUS %h taken on cfg edge %0d after the core reset rose before edge %0d, expected 00000018 or 00000011, or 0000001a up to edge %0d",
                       data, accepted, release_edge + 1, release_edge + 1));
    end

    // Row 0 cannot start before its five stripes are in
    wait_core_cycles(40);
    expect_register(RegStatus, 32'h0000_0011, "status once the waiting start is taken");
    expect_register(RegFrameSad, 32'h0, "FRAME_SAD after the core reset");
  endtask

  // Core reset between frames, with a frame start that transfers on the
  // first cfg_clk edge after core_rst_n rises, while the synchronizer still
  // holds the core, and a STATUS read accepted on the edge after it
  task automatic start_at_core_reset_end();
    logic [31:0] data;
    logic [1:0]  write_response;
    bit          write_answered;
    longint      release_edge;
    longint      write_accepted;
    longint      read_accepted;
    $display("core reset between frames, frame start on the first cfg edge after it");
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    expect_register(RegStatus, 32'h0000_0002, "status in core reset with nothing pending");
    expect_register(RegFrameSad, 32'h0, "FRAME_SAD in core reset");
    axi_write(RegCenter, row_center[0]);
    expect_register(RegStatus, 32'h0000_0012, "status in core reset with the center written");

    // AW and W are seen on the last edge before the release, so they
    // transfer on the first edge after it
    while (write_channel_claimed || read_channel_claimed)
      @(negedge cfg_clk);
    write_channel_claimed = 1'b1;
    read_channel_claimed = 1'b1;
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = RegCtrl;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h3;
    axi_wstrb = 4'hF;
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = RegStatus;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cfg_cycle;
    restart_sources();
    @(negedge cfg_clk);
    if (!aw_fire || !w_fire)
      fail("frame start not accepted on the first cfg edge after the core reset rose");
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    write_accepted = cfg_cycle;
    starts_requested <= starts_requested + 1;
    @(negedge cfg_clk);
    if (!ar_fire)
      fail("STATUS read not accepted on the second cfg edge after the core reset rose");
    axi_arvalid = 1'b0;
    read_accepted = cfg_cycle;
    write_answered = b_fire;
    write_response = b_fire_resp;
    while (!r_fire || !write_answered) begin
      @(negedge cfg_clk);
      if (b_fire) begin
        write_answered = 1'b1;
        write_response = b_fire_resp;
      end
    end
    data = r_fire_data;
    @(negedge cfg_clk);
    write_channel_claimed = 1'b0;
    read_channel_claimed = 1'b0;
    $display("frame start accepted on cfg edge %0d and STATUS read on edge %0d, core reset released before edge %0d: STATUS %h",
             write_accepted, read_accepted, release_edge + 1, data);
    if (write_accepted != release_edge + 1 || read_accepted != release_edge + 2)
      fail($sformatf("frame start and STATUS read accepted on cfg edges %0d and %0d, expected %0d and %0d",
                     write_accepted, read_accepted, release_edge + 1, release_edge + 2));
    if (write_response !== RespOkay)
      fail($sformatf("frame start after core reset answered %b", write_response));
    if (data !== 32'h0000_0018)
      fail($sformatf("STATUS %h on the edge after the frame start, expected 00000018 (start and center pending, core out of reset)",
                     data));
    wait_core_cycles(40);
    expect_register(RegStatus, 32'h0000_0011, "status once the start is taken");
    expect_sad_ready(1'b0, "SAD_READY after the core reset");
    expect_register(RegFrameSad, 32'h0, "FRAME_SAD after the core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    int          frame;

    // Frame 0, with the next frame's center and two starts written while
    // its last result waits. The starts make one frame, taken once the
    // result is out.
    sources_on = 1'b1;
    restart_sources();
    start_frame();
    fork
      write_centers(1);
    join_none
    result_limit = macroblocks - 1;
    wait_result_count(macroblocks - 1);
    wait_inputs(fill_total, current_total);
    for (int cycles = 0; !res_valid; cycles++) begin
      if (cycles > progress_limit)
        fail($sformatf("watchdog: last result not offered, %s", progress()));
      @(negedge core_clk);
    end
    wait_core_cycles(8);
    restart_sources();
    axi_write(RegCenter, row_center[0]);
    frame = frames_taken;
    repeat (2) begin
      axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
      if (response !== RespOkay)
        fail($sformatf("frame start answered %b", response));
      expect_register(RegStatus, (32'(macroblocks - 1) << 16) | 32'h19,
                      "frame start while the last result waits");
    end
    result_limit = MaxMacroblocks;
    wait_frame_taken(frame + 1);
    fork
      write_centers(1);
    join_none

    // Frame 0's sum stays readable through frame 1, which the waiting
    // starts began one cycle after BUSY fell
    expect_sad_ready(1'b1, "SAD_READY once frame 1 has started");
    check_frame_sad(loaded_model_sad, "frame 0 read at the start of frame 1");
    wait_result_count(1);
    check_frame_sad(loaded_model_sad, "frame 0 read after the first result of frame 1");
    expect_sad_ready(1'b0, "SAD_READY once frame 0's sum is read");
    finish_frame();
    if (frame_number != 1)
      fail($sformatf("frame of the waiting starts numbered %0d, expected 1", frame_number));
    $display("frame %0d of case %s, from two starts written while frame 0 drained: %0d results match",
             frame_number, case_name, results_seen);
    wait_core_cycles(500);
    expect_register(RegStatus, 32'(macroblocks) << 16, "status long after the frame of two starts");

    // Frame 2 cut by a reset during a search. A start written while it runs
    // waits through the reset.
    restart_sources();
    start_frame();
    fork
      write_centers(1);
    join_none
    wait_result_count(1);
    axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
    expect_status(32'h9, 32'h0000_FFEF, "frame start while busy");

    // Random pixels keep the search busy for thousands of cycles on every
    // macroblock, so the reset lands in the middle of one.
    seed = scramble(seed);
    wait_core_cycles(100 + int'(seed % 2000));
    pulse_core_reset(1'b1, 1'b0);

    // The waiting start runs the frame again, cut part way through a
    // macroblock and a stripe, where resting sources leave both streams.
    // A start written during that reset runs it once more.
    fork
      write_centers(1);
    join_none
    fill_idle_percent = 40;
    current_idle_percent = 40;
    seed = scramble(seed);
    wait_core_cycles(1 + int'(seed % 120));
    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      if (current_taken % 32 > 4 && fill_taken % 94 > 4)
        break;
      @(negedge core_clk);
    end
    pulse_core_reset(1'b0, 1'b1);
    fill_idle_percent = 0;
    current_idle_percent = 0;

    // Frame restarts from its start and numbers from 0 again. Its sum is
    // left unread, so that SAD_READY is set when the next core reset comes.
    fork
      write_centers(1);
    join_none
    finish_frame(1'b0);
    if (frame_number != 0)
      fail($sformatf("frame after core reset numbered %0d", frame_number));
    $display("frame %0d of case %s, from a start written in core reset: %0d results match", frame_number,
             case_name, results_seen);

    wait_core_cycles(8);
    start_at_core_reset_end();
    fork
      write_centers(1);
    join_none
    finish_frame();
    if (frame_number != 0)
      fail($sformatf("frame after core reset numbered %0d", frame_number));
    $display("frame %0d of case %s, from a start written as the core reset ended: %0d results match",
             frame_number, case_name, results_seen);
    report_counters(1'b0);
    wait_core_cycles(500);
    expect_register(RegStatus, 32'(macroblocks) << 16, "status long after the last frame");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    longint      read_accepted;
    longint      write_accepted;
    longint      release_edge;
    logic [31:0] dropped_center;
    longint      row_sum;

    // A frame of row 0 first. Its FRAME_SAD and SAD_READY must stay through
    // the register resets below.
    sources_on = 1'b1;
    restart_sources();
    set_frame_rows(1);
    start_frame();
    finish_frame(1'b0);
    row_sum = loaded_model_sad;
    set_frame_rows(case_rows);

    // Row 1's center is written, and the row is kept from taking it by two
    // results that wait in the block
    restart_sources();
    result_limit = width_mb - 2;
    start_frame();
    wait_result_count(1);
    axi_write(RegCenter, row_center[1]);
    wait_result_count(width_mb - 2);
    expect_register(RegStatus, (32'(width_mb - 2) << 16) | 32'h11, "center of row 1 written, results held");

    // Enable dropped and a start written before the reset, which must not
    // touch the frame. The start waits for the frame's end.
    axi_write(RegCtrl, 32'h2);
    expect_register(RegStatus, (32'(width_mb - 2) << 16) | 32'h19, "frame start written while busy");
    seed = scramble(seed);
    repeat (1 + int'(seed % 5))
      @(negedge cfg_clk);
    $display("cfg reset after %0d results, with a start and the center of row 1 pending", results_seen);
    cfg_rst_n = 1'b0;
    repeat (10)
      @(negedge cfg_clk);

    // CENTER is written, and read, in the first cycle after the reset ends.
    // The read must give the reset value. A second reset drops the value
    // written here.
    dropped_center = center_word(-123, 77);
    cfg_rst_n = 1'b1;
    release_edge = cfg_cycle;
    fork
      begin
        axi_arvalid = 1'b1;
        axi_araddr = RegCenter;
        do
          @(negedge cfg_clk);
        while (!ar_fire);
        axi_arvalid = 1'b0;
        read_accepted = cfg_cycle;
        while (!r_fire)
          @(negedge cfg_clk);
        data = r_fire_data;
        response = r_fire_resp;
      end
      begin
        axi_awvalid = 1'b1;
        axi_awaddr = RegCenter;
        axi_wvalid = 1'b1;
        axi_wdata = dropped_center;
        axi_wstrb = 4'hF;
        do begin
          @(negedge cfg_clk);
          if (aw_fire)
            axi_awvalid = 1'b0;
          if (w_fire)
            axi_wvalid = 1'b0;
        end while (axi_awvalid || axi_wvalid);
        write_accepted = cfg_cycle;
        while (!b_fire)
          @(negedge cfg_clk);
        write_response = b_fire_resp;
      end
    join
    $display("first accesses after cfg reset accepted in cfg cycles %0d (read) and %0d (write)",
             read_accepted, write_accepted);
    if (read_accepted > release_edge + 4 || write_accepted > release_edge + 4)
      fail($sformatf("first accesses after cfg reset taken on edges %0d and %0d, the fourth edge after release is %0d",
                     read_accepted, write_accepted, release_edge + 4));
    if (read_accepted != write_accepted)
      fail("read and write of CENTER after cfg reset not accepted in one cycle");
    if (write_response !== RespOkay)
      fail($sformatf("first write after cfg reset answered %b", write_response));
    if (response !== RespOkay || data !== 32'h0)
      fail($sformatf("first read after cfg reset: CENTER %h response %b, expected the reset value", data, response));

    // Reset values, with the core still in its frame. The start is gone and
    // the new center pending.
    expect_register(RegCtrl, 32'h0, "control after cfg reset");
    expect_register(RegFrameSize, 32'h0, "frame size after cfg reset");
    expect_register(RegCenter, dropped_center, "center written after cfg reset");
    read_lanes();
    expect_register(RegStatus, (32'(width_mb - 2) << 16) | 32'h11, "status after cfg reset and a center write");
    expect_sad_ready(1'b1, "SAD_READY after the cfg reset");
    check_frame_sad(row_sum, "frame of row 0 read after the cfg reset");

    seed = scramble(seed);
    repeat (1 + int'(seed % 5))
      @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (10)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(negedge cfg_clk);
    expect_register(RegCenter, 32'h0, "center after the second cfg reset");
    expect_register(RegStatus, (32'(width_mb - 2) << 16) | 32'h1, "status after the second cfg reset");

    // Row 0's results out, row 1's window and first macroblock in: the row
    // must still wait, then take the center written next
    result_limit = MaxMacroblocks;
    wait_result_count(width_mb);
    wait_inputs(fill_total, 32 * (width_mb + 1));
    wait_core_cycles(CenterWaitCycles);
    if (results_seen != width_mb || res_valid)
      fail($sformatf("row 1 went ahead with no center written since the cfg reset: %0d results out, res_valid %b",
                     results_seen, res_valid));
    expect_register(RegStatus, (32'(width_mb) << 16) | 32'h1, "status while row 1 waits for its center");
    row_center[1] = center_word(45, -19);
    axi_write(RegCenter, row_center[1]);
    finish_frame();
    $display("row 1 took the center written %0d core cycles after its window was in: %0d results match",
             CenterWaitCycles, results_seen);

    // ENABLE is 0 again, so a frame start is ignored
    axi_write(RegCtrl, 32'h2);
    wait_core_cycles(16);
    expect_register(RegStatus, (32'(macroblocks) << 16) | 32'h4, "frame start ignored with ENABLE 0");
    report_counters(1'b0);
  endtask

  // Rows 1 and 2 get their centers late. Row 1's is written only once its
  // window and first macroblock are in and row 0's results are out, and the
  // row must wait for it. Row 2's is written while two results of row 1 wait
  // in the block, so it shows as pending until they are let out.
  task automatic test_centers();
    sources_on = 1'b1;
    restart_sources();
    start_frame();
    wait_result_count(width_mb);
    wait_inputs((width_mb + 9) * 94, 32 * (width_mb + 1));
    wait_core_cycles(CenterWaitCycles);
    if (results_seen != width_mb || res_valid)
      fail($sformatf("row 1 went ahead with no center written: %0d results out, res_valid %b", results_seen,
                     res_valid));
    expect_register(RegStatus, (32'(width_mb) << 16) | 32'h1, "status while row 1 waits for its center");
    axi_write(RegCenter, row_center[1]);

    result_limit = 2 * width_mb - 2;
    wait_result_count(2 * width_mb - 2);
    wait_inputs(fill_total, current_total);
    for (int cycles = 0; !res_valid; cycles++) begin
      if (cycles > progress_limit)
        fail($sformatf("watchdog: no result offered with results held, %s", progress()));
      @(negedge core_clk);
    end
    axi_write(RegCenter, row_center[2]);
    repeat (2) begin
      expect_register(RegStatus, (32'(2 * width_mb - 2) << 16) | 32'h11,
                      "center of row 2 written while two results of row 1 wait");
      wait_core_cycles(500);
    end
    result_limit = MaxMacroblocks;
    wait_result_count(2 * width_mb + 1);
    expect_status(32'h0, 32'h0000_001E, "status once row 2 has begun");
    finish_frame();
    $display("frame of case %s with late centers: %0d results match", case_name, results_seen);
    report_counters(1'b0);
  endtask

  // A frame whose last result is held, then let out so that it transfers
  // offset core_clk edges from the transfer edge of a FRAME_SAD read. A read
  // on the edge of the load or before it returns the old sum, and only a
  // read before the load's edge leaves SAD_READY clear.
  task automatic read_beside_load(input int offset, input int rows);
    logic [31:0] data;
    longint      old_sum;
    longint      expected;
    int          frame;

    old_sum = loaded_model_sad;
    set_frame_rows(rows);
    restart_sources();
    frame = frames_taken;
    start_frame();
    wait_frame_taken(frame + 1);
    fork
      write_centers(1);
    join_none
    result_limit = macroblocks - 1;
    wait_result_count(macroblocks - 1);
    for (int cycles = 0; !res_valid; cycles++) begin
      if (cycles > progress_limit)
        fail($sformatf("watchdog: last result not offered, %s", progress()));
      @(negedge core_clk);
    end

    release_offset = offset;
    release_armed = 1'b1;
    axi_read(RegFrameSad, data);
    release_armed = 1'b0;
    result_limit = MaxMacroblocks;
    if (results_seen != macroblocks || last_result_cycle - read_core_cycle != longint'(offset))
      fail($sformatf("last result transferred on core cycle %0d, FRAME_SAD read on %0d, expected %0d cycles apart",
                     last_result_cycle, read_core_cycle, offset));
    expected = (offset < 0) ? loaded_model_sad : old_sum;
    if (longint'(data) != expected)
      fail($sformatf("FRAME_SAD read %0d core cycles from the load of %0d reads %0d, expected %0d", offset,
                     loaded_model_sad, data, expected));
    $display("FRAME_SAD read %0d core cycles from the load of %0d: %0d", offset, loaded_model_sad, data);
    expect_sad_ready(offset >= 0, $sformatf("SAD_READY after a FRAME_SAD read %0d cycles from the load", offset));
    check_frame_sad(loaded_model_sad, $sformatf("frame %0d of %0d rows", frame_number, rows));
    expect_sad_ready(1'b0, "SAD_READY after the FRAME_SAD read");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    longint      write_accepted;
    longint      read_accepted;
    logic [7:0]  unmapped [11] = '{8'h24, 8'h28, 8'h30, 8'h3C, 8'h40, 8'h60, 8'h80, 8'hA0, 8'hC0, 8'hE0,
                                   8'hFC};
    logic [7:0]  read_only [6] = '{RegStatus, RegId, RegBoundCycles, RegSearchCycles, RegPasses,
                                   RegFrameSad};

    // Reset values
    read_lanes();
    expect_register(RegCtrl, 32'h0, "reset value");
    expect_register(RegFrameSize, 32'h0, "reset value");
    expect_register(RegCenter, 32'h0, "reset value");
    expect_register(RegStatus, 32'h0, "reset value");
    expect_register(RegId, {16'h4D45, Revision, 8'(sad_lanes)}, "reset value");
    expect_register(RegBoundCycles, 32'h0, "reset value");
    expect_register(RegSearchCycles, 32'h0, "reset value");
    expect_register(RegPasses, 32'h0, "reset value");
    expect_register(RegFrameSad, 32'h0, "reset value");

    // RW fields and unused bits
    axi_write(RegFrameSize, 32'hFFFF_FFFF);
    expect_register(RegFrameSize, 32'h00FF_00FF, "FRAME_SIZE all ones");
    axi_write(RegCenter, 32'hFFFF_FFFF);
    expect_register(RegCenter, 32'h03FF_03FF, "CENTER all ones");
    expect_register(RegStatus, 32'h10, "CENTER_PENDING after a CENTER write");
    axi_write(RegCtrl, 32'hFFFF_FFFD);
    expect_register(RegCtrl, 32'h0000_0001, "CTRL all ones but FRAME_START");
    axi_write(RegCtrl, 32'h0);
    axi_write(RegFrameSize, 32'h5A5A_A5A5);
    expect_register(RegFrameSize, 32'h005A_00A5, "FRAME_SIZE pattern");
    axi_write(RegCenter, 32'hA5A5_5A5A);
    expect_register(RegCenter, 32'h01A5_025A, "CENTER pattern");

    // Byte strobes
    axi_write(RegFrameSize, 32'h0);
    axi_write_full(RegFrameSize, 32'hAABB_CCDD, 4'b0001, Together, 1'b0, response, write_accepted);
    expect_register(RegFrameSize, 32'h0000_00DD, "FRAME_SIZE byte 0");
    axi_write_full(RegFrameSize, 32'h1122_3344, 4'b0100, Together, 1'b0, response, write_accepted);
    expect_register(RegFrameSize, 32'h0022_00DD, "FRAME_SIZE byte 2");
    axi_write_full(RegFrameSize, 32'h0000_0000, 4'b1010, Together, 1'b0, response, write_accepted);
    expect_register(RegFrameSize, 32'h0022_00DD, "FRAME_SIZE bytes 1 and 3");
    axi_write_full(RegFrameSize, 32'h0000_0000, 4'b0000, Together, 1'b0, response, write_accepted);
    expect_register(RegFrameSize, 32'h0022_00DD, "FRAME_SIZE no byte");
    axi_write(RegCenter, 32'h0);
    axi_write_full(RegCenter, 32'hFFFF_FFFF, 4'b0010, Together, 1'b0, response, write_accepted);
    expect_register(RegCenter, 32'h0000_0300, "CENTER byte 1");
    axi_write_full(RegCenter, 32'hFFFF_FFFF, 4'b0100, Together, 1'b0, response, write_accepted);
    expect_register(RegCenter, 32'h00FF_0300, "CENTER byte 2");
    axi_write_full(RegCtrl, 32'hFFFF_FFFF, 4'b1110, Together, 1'b0, response, write_accepted);
    expect_register(RegCtrl, 32'h0, "CTRL without byte 0");

    // Address and data in either order
    axi_write_full(RegCenter, 32'h0123_0321, 4'hF, AddressFirst, 1'b0, response, write_accepted);
    if (response !== RespOkay)
      fail("write with address first not OKAY");
    expect_register(RegCenter, 32'h0123_0321, "write with address first");
    axi_write_full(RegCenter, 32'h0321_0123, 4'hF, DataFirst, 1'b0, response, write_accepted);
    if (response !== RespOkay)
      fail("write with data first not OKAY");
    expect_register(RegCenter, 32'h0321_0123, "write with data first");

    // Read-only registers ignore writes
    foreach (read_only[index]) begin
      logic [7:0] address;
      address = read_only[index];
      axi_read(address, old_data);
      axi_write_full(address, 32'hFFFF_FFFF, 4'hF, Together, 1'b0, response, write_accepted);
      if (response !== RespOkay)
        fail($sformatf("write to read-only %h answered %b", address, response));
      expect_register(address, old_data, "read-only after a write");
    end
    axi_write_full(RegPasses, 32'h1234_5678, 4'hF, Together, 1'b0, response, write_accepted);
    expect_register(RegPasses, 32'h0, "PASSES after a write");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      axi_read_full(unmapped[index], data, response, read_accepted);
      if (response !== RespSlverr || data !== 32'h0)
        fail($sformatf("read of unmapped %h: data %h response %b", unmapped[index], data, response));
      axi_write_full(unmapped[index], 32'hFFFF_FFFF, 4'hF, Together, 1'b0, response, write_accepted);
      if (response !== RespSlverr)
        fail($sformatf("write to unmapped %h answered %b", unmapped[index], response));
    end
    expect_register(RegCtrl, 32'h0, "CTRL after unmapped writes");
    expect_register(RegFrameSize, 32'h0022_00DD, "FRAME_SIZE after unmapped writes");
    expect_register(RegCenter, 32'h0321_0123, "CENTER after unmapped writes");

    // Low address bits are ignored
    expect_register(RegFrameSize | 8'h3, 32'h0022_00DD, "FRAME_SIZE at offset 3");
    axi_write(RegCenter | 8'h2, 32'h0002_0001);
    expect_register(RegCenter, 32'h0002_0001, "CENTER written at offset 2");

    // A write and a read of one register in the same cycle: the read sees the old value
    for (int index = 0; index < 3; index++) begin
      logic [7:0]  address;
      logic [31:0] value;
      logic [31:0] old_value;
      address = (index == 0) ? RegFrameSize : (index == 1) ? RegCenter : RegCtrl;
      value = (index == 0) ? 32'h0033_0044 : (index == 1) ? 32'h0155_0266 : 32'h1;
      axi_read(address, old_value);
      fork
        axi_write_full(address, value, 4'hF, Together, 1'b0, response, write_accepted);
        begin
          @(negedge cfg_clk);
          axi_arvalid = 1'b1;
          axi_araddr = address;
          do
            @(negedge cfg_clk);
          while (!ar_fire);
          axi_arvalid = 1'b0;
          read_accepted = cfg_cycle;
          while (!r_fire)
            @(negedge cfg_clk);
          data = r_fire_data;
          read_response = r_fire_resp;
        end
      join
      if (write_accepted != read_accepted)
        fail($sformatf("write and read of %h offered together were accepted in cfg cycles %0d and %0d",
                       address, write_accepted, read_accepted));
      if (data !== old_value || read_response !== RespOkay)
        fail($sformatf("read beside a write of %h returned %h, expected the old %h", address, data, old_value));
      expect_register(address, (index == 2) ? 32'h1 : value, "after the simultaneous write");
    end

    // Frame start with ENABLE = 0 is ignored
    axi_write(RegCtrl, 32'h0);
    axi_write(RegFrameSize, case_config[0]);
    axi_write(RegCtrl, 32'h2);
    wait_core_cycles(16);
    expect_register(RegStatus, 32'h14, "frame start with ENABLE 0");

    // Frame start with a zero width is ignored
    axi_write(RegCtrl, 32'h1);
    axi_write(RegFrameSize, case_config[0] & 32'hFFFF_FF00);
    axi_write(RegCtrl, 32'h3);
    wait_core_cycles(16);
    expect_register(RegStatus, 32'h14, "frame start with zero width");

    // A center written while another is pending replaces it, and row 0
    // takes the second
    row_center[0] = center_word(-300, 200);
    axi_write(RegCenter, center_word(17, -5));
    expect_register(RegStatus, 32'h14, "CENTER_PENDING after two CENTER writes");

    // An accepted start clears the flag. A start while busy waits and is
    // judged when the frame ends, with ENABLE cleared by then.
    sources_on = 1'b1;
    restart_sources();
    result_stall_percent = 100;
    set_up_frame();
    expect_register(RegCenter, row_center[0], "second of two CENTER writes");
    fork
      axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, write_accepted);
      begin
        @(negedge cfg_clk);
        axi_arvalid = 1'b1;
        axi_araddr = RegStatus;
        do
          @(negedge cfg_clk);
        while (!ar_fire);
        axi_arvalid = 1'b0;
        read_accepted = cfg_cycle;
        while (!r_fire)
          @(negedge cfg_clk);
        data = r_fire_data;
      end
    join
    if (write_accepted != read_accepted || data !== 32'h14)
      fail($sformatf("STATUS read beside the frame start: %h in cfg cycle %0d, write in %0d, expected 00000014 in one cycle",
                     data, read_accepted, write_accepted));

    // Row 0 cannot take its center before its five stripes are in, which
    // is hundreds of cycles after these reads.
    wait_core_cycles(16);
    axi_read(RegStatus, data);
    if (data !== 32'h11)
      fail($sformatf("STATUS %h after an accepted frame start, expected busy with the center pending", data));
    axi_write(RegCtrl, 32'h3);
    wait_core_cycles(16);
    expect_register(RegStatus, 32'h19, "frame start while busy");
    axi_write(RegCtrl, 32'h3);
    expect_register(RegStatus, 32'h19, "second frame start while busy");
    axi_write(RegCtrl, 32'h0);
    expect_register(RegStatus, 32'h19, "ENABLE cleared with a start waiting");
    result_stall_percent = 0;
    fork
      write_centers(1);
    join_none
    wait_results();
    wait_core_cycles(64);
    expect_register(RegStatus, (32'(macroblocks) << 16) | 32'h4, "waiting start ignored after the frame");
    if (frame_number != 0)
      fail("ignored frame start counted in the frame number");
    report_counters(1'b0);

    // FRAME_SAD is read-only, and no access but its own read clears
    // SAD_READY. Five of the unmapped offsets differ from 0x20 in one bit.
    expect_sad_ready(1'b1, "SAD_READY after the frame");
    axi_write_full(RegFrameSad, 32'hFFFF_FFFF, 4'hF, Together, 1'b0, response, write_accepted);
    if (response !== RespOkay)
      fail($sformatf("write to FRAME_SAD answered %b", response));
    foreach (unmapped[index]) begin
      axi_read_full(unmapped[index], data, response, read_accepted);
      if (response !== RespSlverr || data !== 32'h0)
        fail($sformatf("read of unmapped %h after the frame: data %h response %b", unmapped[index], data,
                       response));
    end
    expect_sad_ready(1'b1, "SAD_READY after a FRAME_SAD write and reads of unmapped offsets");
    axi_read(RegFrameSad | 8'h3, data);
    if (longint'(data) != loaded_model_sad)
      fail($sformatf("FRAME_SAD at offset 0x23 reads %0d, the model gives %0d", data, loaded_model_sad));
    expect_sad_ready(1'b0, "SAD_READY after FRAME_SAD is read at offset 0x23");

    // Frames of one and two copies of the case in turn, so that the old and
    // the new sum differ, each read beside its load
    repeat_case(2);
    read_beside_load(-1, 2);
    read_beside_load(0, 1);
    read_beside_load(1, 2);
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  always @(posedge core_clk)
    if (core_cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));

  initial begin
    string requested_case;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    fill_random = scramble(seed ^ 32'h1F1F_0001);
    current_random = scramble(seed ^ 32'h2E2E_0002);
    result_random = scramble(seed ^ 32'h3D3D_0003);
    axi_random = scramble(seed ^ 32'h4C4C_0004);
    master_random = scramble(seed ^ 32'h5B5B_0005);

    case (test_name)
      "workload", "random", "ties", "outer", "mixed", "extreme", "centers", "tight":
        requested_case = test_name;
      "backpressure", "cfg_reset": requested_case = "mixed";
      "current_ahead": requested_case = "workload";
      "core_reset": requested_case = "random";
      "registers": requested_case = "extreme";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", requested_case));
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    load_case(requested_case);
    power_on_reset();

    case (test_name)
      "workload": test_plain(1'b1, 1'b1);
      "outer": test_back_to_back();
      "mixed": test_plain(1'b1, 1'b1);
      "random": test_random();
      "ties": test_ties();
      "backpressure": test_backpressure();
      "current_ahead": test_current_ahead();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "centers": test_centers();
      default: test_plain(1'b0, 1'b1);
    endcase

    wait_core_cycles(8);
    $display("BENCH PASS");
    $finish;
  end

endmodule
