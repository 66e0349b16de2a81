diff -ruN a/tb/motion_estimator_tb.sv b/tb/motion_estimator_tb.sv
--- a/tb/motion_estimator_tb.sv
+++ b/tb/motion_estimator_tb.sv
@@ -16,6 +16,10 @@
   localparam logic [7:0] RegBoundCycles  = 8'h14;
   localparam logic [7:0] RegSearchCycles = 8'h18;
   localparam logic [7:0] RegPasses       = 8'h1C;
+  localparam logic [7:0] RegFrameSad     = 8'h20;
+
+  localparam int         StatusSadReady = 5;
+  localparam logic [7:0] Revision       = 8'h01;
 
   localparam logic [1:0] RespOkay   = 2'd0;
   localparam logic [1:0] RespSlverr = 2'd2;
@@ -225,6 +229,22 @@
   int          macroblocks = 0;
   int          current_total = 0;
   int          fill_total = 0;
+  int          case_rows = 0;
+  int          frame_rows = 0;
+
+  // FRAME_SAD of a frame of the case's first macroblocks, from the model's
+  // results
+  function automatic longint model_frame_sad(input int count);
+    longint sum;
+    sum = 0;
+    for (int index = 0; index < count; index++)
+      sum += longint'(case_result[index][15:0]);
+    return sum;
+  endfunction
+
+  function automatic int frame_sad_word();
+    return 4 + int'(case_counters[2]);
+  endfunction
 
   task automatic require_file(input string path);
     int handle;
@@ -263,6 +283,13 @@
     if ($isunknown(case_current[current_total - 1]) || $isunknown(case_fill[fill_total - 1]) ||
         $isunknown(case_result[macroblocks - 1]))
       fail($sformatf("case %s is shorter than its frame size", name));
+    if ($isunknown(case_counters[frame_sad_word()]))
+      fail($sformatf("case %s has no FRAME_SAD word in counters.hex", name));
+    if (model_frame_sad(macroblocks) != longint'(case_counters[frame_sad_word()]))
+      fail($sformatf("case %s: the SAD fields of result.hex add up to %0d, counters.hex gives FRAME_SAD %0d",
+                     name, model_frame_sad(macroblocks), case_counters[frame_sad_word()]));
+    case_rows = height_mb;
+    frame_rows = height_mb;
     $display("case %s: %0d x %0d macroblocks, %0d fill beats, %0d current beats", name, width_mb,
              height_mb, fill_total, current_total);
   endtask
@@ -273,19 +300,24 @@
   // afresh.
   task automatic repeat_case(input int copies);
     int rows;
-    rows = height_mb;
-    if (copies * macroblocks > MaxMacroblocks || copies * fill_total > MaxFillBeats ||
-        copies * rows > 255)
+    int count;
+    int current_beats;
+    int fill_beats;
+    rows = case_rows;
+    count = width_mb * rows;
+    current_beats = 32 * count;
+    fill_beats = rows * (width_mb + 4) * 94;
+    if (copies * count > MaxMacroblocks || copies * fill_beats > MaxFillBeats || copies * rows > 255)
       fail($sformatf("case %s cannot be sent %0d times in one frame", case_name, copies));
 
     for (int copy = 1; copy < copies; copy++) begin
-      for (int beat = 0; beat < current_total; beat++)
-        case_current[copy * current_total + beat] = case_current[beat];
-      for (int beat = 0; beat < fill_total; beat++)
-        case_fill[copy * fill_total + beat] = case_fill[beat];
-      for (int index = 0; index < macroblocks; index++) begin
-        case_result[copy * macroblocks + index] = case_result[index];
-        case_result[copy * macroblocks + index][55:48] = case_result[index][55:48] + 8'(copy * rows);
+      for (int beat = 0; beat < current_beats; beat++)
+        case_current[copy * current_beats + beat] = case_current[beat];
+      for (int beat = 0; beat < fill_beats; beat++)
+        case_fill[copy * fill_beats + beat] = case_fill[beat];
+      for (int index = 0; index < count; index++) begin
+        case_result[copy * count + index] = case_result[index];
+        case_result[copy * count + index][55:48] = case_result[index][55:48] + 8'(copy * rows);
       end
       for (int row = 0; row < rows; row++) begin
         case_config[1 + copy * rows + row] = case_config[1 + row];
@@ -293,16 +325,34 @@
       end
     end
 
-    height_mb = copies * rows;
-    macroblocks = copies * macroblocks;
-    current_total = copies * current_total;
-    fill_total = copies * fill_total;
-    case_config[0][23:16] = 8'(height_mb);
+    case_rows = copies * rows;
+    frame_rows = case_rows;
+    case_config[0][23:16] = 8'(case_rows);
     case_counters[3] = 32'(copies) * case_counters[3];
     for (int index = 0; index < int'(case_counters[2]); index++)
       case_counters[4 + index] = 32'(copies) * case_counters[4 + index];
+    case_counters[frame_sad_word()] = 32'(copies) * case_counters[frame_sad_word()];
+
+    // A frame that has run keeps its size in the monitor until the next start
+    if (!frame_active) begin
+      height_mb = case_rows;
+      macroblocks = copies * count;
+      current_total = copies * current_beats;
+      fill_total = copies * fill_beats;
+    end
     $display("case %s sent %0d times: %0d x %0d macroblocks, %0d fill beats, %0d current beats", case_name,
-             copies, width_mb, height_mb, fill_total, current_total);
+             copies, width_mb, case_rows, copies * fill_beats, copies * current_beats);
+  endtask
+
+  // The next frame set up sends the case's first rows alone. Their window
+  // and current words come first in the streams, so their results are
+  // those of the whole case. The monitor takes the new size at the frame's
+  // accepted start.
+  task automatic set_frame_rows(input int rows);
+    if (rows < 1 || rows > case_rows)
+      fail($sformatf("case %s has no frame of %0d rows", case_name, rows));
+    frame_rows = rows;
+    case_config[0][23:16] = 8'(rows);
   endtask
 
   // --------------------------------------------------------------------------
@@ -337,6 +387,24 @@
   longint last_progress_cycle = 0;
 
   // --------------------------------------------------------------------------
+  // Copy of the frame SAD register
+  // --------------------------------------------------------------------------
+  // The running sum, FRAME_SAD and SAD_READY as they stand before each
+  // core_clk edge. A register read returns them as they were at its
+  // transfer edge, so the monitor takes them there and judges the read when
+  // its response comes. loaded_model_sad is the model's FRAME_SAD, the sum
+  // of the SAD fields of the model's results of the last frame loaded.
+  longint      frame_sad_model = 0;
+  longint      loaded_model_sad = 0;
+  logic [31:0] sum_copy = '0;
+  logic [31:0] frame_sad_copy = '0;
+  bit          sad_ready_copy = 1'b0;
+  logic [7:0]  read_address = '0;
+  logic [31:0] read_frame_sad = '0;
+  bit          read_sad_ready = 1'b0;
+  longint      read_core_cycle = 0;
+
+  // --------------------------------------------------------------------------
   // Core port monitor and result check
   // --------------------------------------------------------------------------
   logic        result_held = 1'b0;
@@ -385,6 +453,28 @@
     bit open_current;
     int finished;
     logic [63:0] expected;
+    bit read_clears;
+    bit sad_loaded;
+
+    // A core reset clears the frame SAD register
+    if (core_in_reset) begin
+      sum_copy = '0;
+      frame_sad_copy = '0;
+      sad_ready_copy = 1'b0;
+      loaded_model_sad = 0;
+    end
+
+    // Read transfer. Both clocks are set in one time step, so cfg_clk is
+    // already 1 here at every cfg_clk edge.
+    read_clears = 1'b0;
+    sad_loaded = 1'b0;
+    if (cfg_clk && axi_arvalid && axi_arready) begin
+      read_address <= axi_araddr;
+      read_frame_sad <= frame_sad_copy;
+      read_sad_ready <= sad_ready_copy;
+      read_core_cycle <= core_cycle;
+      read_clears = axi_araddr[7:2] == RegFrameSad[7:2];
+    end
 
     // Accepted frame start
     if (starts_requested != starts_handled && !core_in_reset && !cfg_in_reset &&
@@ -399,6 +489,12 @@
       results_seen = 0;
       rows_begun = 0;
       last_progress_cycle = core_cycle;
+      height_mb = frame_rows;
+      macroblocks = width_mb * height_mb;
+      current_total = 32 * macroblocks;
+      fill_total = height_mb * (width_mb + 4) * 94;
+      frame_sad_model = model_frame_sad(macroblocks);
+      sum_copy = '0;
     end
 
     // Register reset drops a waiting start
@@ -491,9 +587,21 @@
         if (results_seen % width_mb == 0)
           rows_begun = results_seen / width_mb + 1;
         results_seen = results_seen + 1;
+
+        sum_copy = sum_copy + 32'(res_data[15:0]);
+        if (results_seen == macroblocks) begin
+          frame_sad_copy = sum_copy;
+          sad_ready_copy = 1'b1;
+          sad_loaded = 1'b1;
+          loaded_model_sad = frame_sad_model;
+        end
       end
     end
 
+    // A read of FRAME_SAD in the cycle of a load leaves SAD_READY set
+    if (read_clears && !sad_loaded)
+      sad_ready_copy = 1'b0;
+
     result_held <= res_valid && !res_ready && !core_in_reset;
     result_held_data <= res_data;
   end
@@ -585,6 +693,17 @@
       if (axi_rvalid && axi_rready)
         r_owed = r_owed - 1;
 
+      // FRAME_SAD and SAD_READY against the copy at the read's transfer edge
+      if (axi_rvalid && axi_rready && !cfg_in_reset) begin
+        if (read_address[7:2] == RegFrameSad[7:2] &&
+            (axi_rresp !== RespOkay || axi_rdata !== read_frame_sad))
+          fail($sformatf("FRAME_SAD read on core cycle %0d returned %0d with response %b, expected %0d",
+                         read_core_cycle, axi_rdata, axi_rresp, read_frame_sad));
+        if (read_address[7:2] == RegStatus[7:2] && axi_rdata[StatusSadReady] !== read_sad_ready)
+          fail($sformatf("STATUS read on core cycle %0d returned %h, SAD_READY expected %b", read_core_cycle,
+                         axi_rdata, read_sad_ready));
+      end
+
       // AW and W are taken together, and only while no write response waits
       if (axi_awready !== axi_wready)
         fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
@@ -722,10 +841,22 @@
     end
   end
 
-  // The sink stops once result_limit results of the frame are taken
+  // The sink stops once result_limit results of the frame are taken.
+  // While release_armed is set it takes the frame's remaining result on
+  // the core_clk edge release_offset edges from a read's transfer edge.
+  // arready is 1 from the cfg_clk edge before the transfer edge, and
+  // ar_fire from the transfer edge on.
+  bit release_armed = 1'b0;
+  int release_offset = 0;
+
   always @(negedge core_clk) begin
     result_random = scramble(result_random);
     res_ready = results_seen < result_limit && (result_random % 100) >= result_stall_percent;
+    if (release_armed && results_seen < macroblocks &&
+        ((release_offset < 0 && cfg_clk && axi_arvalid && axi_arready) ||
+         (release_offset == 0 && !cfg_clk && axi_arvalid && axi_arready) ||
+         (release_offset > 0 && cfg_clk && ar_fire)))
+      res_ready = 1'b1;
   end
 
   always @(negedge cfg_clk) begin
@@ -852,14 +983,34 @@
       fail($sformatf("read of %h answered %b", address, response));
   endtask
 
+  // SAD_READY is judged on every STATUS read by the register monitor, so a
+  // STATUS compare leaves it out.
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                  input string what);
     logic [31:0] data;
+    logic [31:0] care;
+    care = (address[7:2] == RegStatus[7:2]) ? ~(32'h1 << StatusSadReady) : '1;
     axi_read(address, data);
-    if (data !== expected)
+    if ((data & care) !== (expected & care))
       fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
   endtask
 
+  task automatic expect_sad_ready(input bit expected, input string what);
+    logic [31:0] data;
+    axi_read(RegStatus, data);
+    if (data[StatusSadReady] !== expected)
+      fail($sformatf("%s: STATUS reads %h, SAD_READY expected %b", what, data, expected));
+  endtask
+
+  // FRAME_SAD against the model's sum. The read clears SAD_READY.
+  task automatic check_frame_sad(input longint expected, input string what);
+    logic [31:0] data;
+    axi_read(RegFrameSad, data);
+    if (longint'(data) != expected)
+      fail($sformatf("%s: FRAME_SAD reads %0d, the model gives %0d", what, data, expected));
+    $display("%s: FRAME_SAD %0d", what, data);
+  endtask
+
   // --------------------------------------------------------------------------
   // Frame control
   // --------------------------------------------------------------------------
@@ -943,17 +1094,26 @@
   endtask
 
   // STATUS against a value on the bits in care
-  task automatic expect_status(input logic [31:0] expected, input logic [31:0] care, input string what);
+  task automatic expect_status(input logic [31:0] expected, input logic [31:0] care_bits, input string what);
     logic [31:0] data;
+    logic [31:0] care;
     axi_read(RegStatus, data);
+    care = care_bits & ~(32'h1 << StatusSadReady);
     if ((data & care) !== (expected & care))
       fail($sformatf("%s: STATUS reads %h, expected %h on bits %h", what, data, expected, care));
   endtask
 
-  task automatic finish_frame();
+  // Every frame's sum is read after it, unless read_sum is 0 to leave
+  // SAD_READY set for what follows.
+  task automatic finish_frame(input bit read_sum = 1'b1);
     wait_results();
     wait_core_cycles(4);
     expect_register(RegStatus, 32'(macroblocks) << 16, "status after the frame");
+    expect_sad_ready(1'b1, "SAD_READY after the frame");
+    if (read_sum) begin
+      check_frame_sad(loaded_model_sad, $sformatf("frame %0d of case %s", frame_number, case_name));
+      expect_sad_ready(1'b0, "SAD_READY after the FRAME_SAD read");
+    end
     wait_core_cycles(60);
     if (results_seen != macroblocks)
       fail($sformatf("%0d results, expected %0d", results_seen, macroblocks));
@@ -977,7 +1137,7 @@
   task automatic read_lanes();
     logic [31:0] id;
     axi_read(RegId, id);
-    if (id[31:16] !== 16'h4D45 || id[15:8] !== 8'h00 || id[7:0] < 6 || id[7:0] > 16)
+    if (id[31:16] !== 16'h4D45 || id[15:8] !== Revision || id[7:0] < 6 || id[7:0] > 16)
       fail($sformatf("ID reads %h", id));
     sad_lanes = int'(id[7:0]);
   endtask
@@ -1207,6 +1367,81 @@
     result_limit = MaxMacroblocks;
   endtask
 
+  // The case and its first row in turn, three frames back to back. Each
+  // start is written while the frame before it holds its last result, so
+  // the core takes it one cycle after BUSY falls, as when software keeps
+  // the next start pending. Each frame's sum is read early in the next
+  // frame and again after that frame's first result.
+  task automatic test_back_to_back();
+    logic [1:0] response;
+    longint     accepted;
+    longint     previous;
+    int         frame;
+
+    sources_on = 1'b1;
+    restart_sources();
+    start_frame();
+    fork
+      write_centers(1);
+    join_none
+    for (int next = 1; next < 3; next++) begin
+      result_limit = macroblocks - 1;
+      wait_result_count(macroblocks - 1);
+      wait_inputs(fill_total, current_total);
+      for (int cycles = 0; !res_valid; cycles++) begin
+        if (cycles > progress_limit)
+          fail($sformatf("watchdog: last result not offered, %s", progress()));
+        @(negedge core_clk);
+      end
+      restart_sources();
+      set_frame_rows((next == 1) ? 1 : case_rows);
+      axi_write(RegFrameSize, case_config[0]);
+      axi_write(RegCenter, row_center[0]);
+      frame = frames_taken;
+      axi_write_full(RegCtrl, 32'h3, 4'hF, Together, 1'b1, response, accepted);
+      if (response !== RespOkay)
+        fail($sformatf("frame start answered %b", response));
+      expect_register(RegStatus, (32'(macroblocks - 1) << 16) | 32'h19,
+                      "next frame start while the last result waits");
+      result_limit = MaxMacroblocks;
+      wait_frame_taken(frame + 1);
+      fork
+        write_centers(1);
+      join_none
+
+      previous = loaded_model_sad;
+      expect_sad_ready(1'b1, $sformatf("SAD_READY once frame %0d has started", next));
+      check_frame_sad(previous, $sformatf("frame %0d read at the start of frame %0d", next - 1, next));
+      wait_result_count(1);
+      check_frame_sad(previous, $sformatf("frame %0d read after the first result of frame %0d", next - 1, next));
+      expect_sad_ready(1'b0, $sformatf("SAD_READY once frame %0d's sum is read", next - 1));
+    end
+    finish_frame();
+    report_counters(1'b0);
+  endtask
+
+  // The frame's last two results wait together once both searches are
+  // done, and then leave one at a time. Only the transfer of the last one
+  // may load FRAME_SAD and set SAD_READY, which the register monitor judges
+  // on the reads between.
+  task automatic step_out_last_two();
+    logic [31:0] status;
+    result_limit = macroblocks - 2;
+    wait_result_count(macroblocks - 2);
+    wait_core_cycles(3000);
+    axi_read(RegStatus, status);
+    check_frame_sad(loaded_model_sad, "FRAME_SAD with the frame's last two results waiting");
+    result_limit = macroblocks - 1;
+    wait_result_count(macroblocks - 1);
+    if (!res_valid || res_data !== expected_result(macroblocks - 1))
+      fail($sformatf("last result not waiting behind the one before it: res_valid %b, %s", res_valid,
+                     describe_result(res_data)));
+    wait_core_cycles(16);
+    axi_read(RegStatus, status);
+    check_frame_sad(loaded_model_sad, "FRAME_SAD with the frame's last result waiting");
+    result_limit = MaxMacroblocks;
+  endtask
+
   // Register traffic competes with the frame while every port rests at random
   task automatic test_backpressure();
     logic [31:0] status;
@@ -1220,7 +1455,10 @@
     start_frame();
     fork
       write_centers(1);
-      hold_results(2);
+      begin
+        hold_results(2);
+        step_out_last_two();
+      end
     join_none
     while (results_seen < macroblocks) begin
       int         seen;
@@ -1231,7 +1469,7 @@
       if (status[0] !== 1'b1 && results_seen < macroblocks)
         fail($sformatf("STATUS %h not busy with %0d of %0d results out", status, results_seen, macroblocks));
       // CENTER_PENDING follows the center writes that run beside these reads
-      if (status[3:1] !== 3'b000 || status[15:5] !== '0 || int'(status[31:16]) < seen - 1 ||
+      if (status[3:1] !== 3'b000 || status[15:6] !== '0 || int'(status[31:16]) < seen - 1 ||
           int'(status[31:16]) > results_seen)
         fail($sformatf("STATUS %h with %0d to %0d results out", status, seen, results_seen));
       axi_write_full(RegFrameSize, case_config[0], 4'hF, int'(master_random % 3), 1'b0, response,
@@ -1308,6 +1546,7 @@
     expect_register(RegBoundCycles, 32'h0, "bound cycles in core reset");
     expect_register(RegSearchCycles, 32'h0, "search cycles in core reset");
     expect_register(RegPasses, 32'h0, "passes in core reset");
+    expect_register(RegFrameSad, 32'h0, "FRAME_SAD in core reset");
     expect_register(RegCtrl, 32'h1, "control kept through core reset");
 
     // Sources restart at the frame start and offer word 0 in the first
@@ -1329,6 +1568,7 @@
     // Row 0 cannot start before its five stripes are in
     wait_core_cycles(40);
     expect_register(RegStatus, 32'h0000_0011, "status once the waiting start is taken");
+    expect_register(RegFrameSad, 32'h0, "FRAME_SAD after the core reset");
   endtask
 
   // Core reset between frames, with a frame start that transfers on the
@@ -1346,6 +1586,7 @@
     repeat (4)
       @(negedge cfg_clk);
     expect_register(RegStatus, 32'h0000_0002, "status in core reset with nothing pending");
+    expect_register(RegFrameSad, 32'h0, "FRAME_SAD in core reset");
     axi_write(RegCenter, row_center[0]);
     expect_register(RegStatus, 32'h0000_0012, "status in core reset with the center written");
 
@@ -1405,6 +1646,8 @@
                      data));
     wait_core_cycles(40);
     expect_register(RegStatus, 32'h0000_0011, "status once the start is taken");
+    expect_sad_ready(1'b0, "SAD_READY after the core reset");
+    expect_register(RegFrameSad, 32'h0, "FRAME_SAD after the core reset");
   endtask
 
   task automatic test_core_reset();
@@ -1446,6 +1689,14 @@
     fork
       write_centers(1);
     join_none
+
+    // Frame 0's sum stays readable through frame 1, which the waiting
+    // starts began one cycle after BUSY fell
+    expect_sad_ready(1'b1, "SAD_READY once frame 1 has started");
+    check_frame_sad(loaded_model_sad, "frame 0 read at the start of frame 1");
+    wait_result_count(1);
+    check_frame_sad(loaded_model_sad, "frame 0 read after the first result of frame 1");
+    expect_sad_ready(1'b0, "SAD_READY once frame 0's sum is read");
     finish_frame();
     if (frame_number != 1)
       fail($sformatf("frame of the waiting starts numbered %0d, expected 1", frame_number));
@@ -1490,11 +1741,12 @@
     fill_idle_percent = 0;
     current_idle_percent = 0;
 
-    // Frame restarts from its start and numbers from 0 again
+    // Frame restarts from its start and numbers from 0 again. Its sum is
+    // left unread, so that SAD_READY is set when the next core reset comes.
     fork
       write_centers(1);
     join_none
-    finish_frame();
+    finish_frame(1'b0);
     if (frame_number != 0)
       fail($sformatf("frame after core reset numbered %0d", frame_number));
     $display("frame %0d of case %s, from a start written in core reset: %0d results match", frame_number,
@@ -1523,10 +1775,20 @@
     longint      write_accepted;
     longint      release_edge;
     logic [31:0] dropped_center;
+    longint      row_sum;
+
+    // A frame of row 0 first. Its FRAME_SAD and SAD_READY must stay through
+    // the register resets below.
+    sources_on = 1'b1;
+    restart_sources();
+    set_frame_rows(1);
+    start_frame();
+    finish_frame(1'b0);
+    row_sum = loaded_model_sad;
+    set_frame_rows(case_rows);
 
     // Row 1's center is written, and the row is kept from taking it by two
     // results that wait in the block
-    sources_on = 1'b1;
     restart_sources();
     result_limit = width_mb - 2;
     start_frame();
@@ -1605,6 +1867,8 @@
     expect_register(RegCenter, dropped_center, "center written after cfg reset");
     read_lanes();
     expect_register(RegStatus, (32'(width_mb - 2) << 16) | 32'h11, "status after cfg reset and a center write");
+    expect_sad_ready(1'b1, "SAD_READY after the cfg reset");
+    check_frame_sad(row_sum, "frame of row 0 read after the cfg reset");
 
     seed = scramble(seed);
     repeat (1 + int'(seed % 5))
@@ -1680,6 +1944,51 @@
     report_counters(1'b0);
   endtask
 
+  // A frame whose last result is held, then let out so that it transfers
+  // offset core_clk edges from the transfer edge of a FRAME_SAD read. A read
+  // on the edge of the load or before it returns the old sum, and only a
+  // read before the load's edge leaves SAD_READY clear.
+  task automatic read_beside_load(input int offset, input int rows);
+    logic [31:0] data;
+    longint      old_sum;
+    longint      expected;
+    int          frame;
+
+    old_sum = loaded_model_sad;
+    set_frame_rows(rows);
+    restart_sources();
+    frame = frames_taken;
+    start_frame();
+    wait_frame_taken(frame + 1);
+    fork
+      write_centers(1);
+    join_none
+    result_limit = macroblocks - 1;
+    wait_result_count(macroblocks - 1);
+    for (int cycles = 0; !res_valid; cycles++) begin
+      if (cycles > progress_limit)
+        fail($sformatf("watchdog: last result not offered, %s", progress()));
+      @(negedge core_clk);
+    end
+
+    release_offset = offset;
+    release_armed = 1'b1;
+    axi_read(RegFrameSad, data);
+    release_armed = 1'b0;
+    result_limit = MaxMacroblocks;
+    if (results_seen != macroblocks || last_result_cycle - read_core_cycle != longint'(offset))
+      fail($sformatf("last result transferred on core cycle %0d, FRAME_SAD read on %0d, expected %0d cycles apart",
+                     last_result_cycle, read_core_cycle, offset));
+    expected = (offset < 0) ? loaded_model_sad : old_sum;
+    if (longint'(data) != expected)
+      fail($sformatf("FRAME_SAD read %0d core cycles from the load of %0d reads %0d, expected %0d", offset,
+                     loaded_model_sad, data, expected));
+    $display("FRAME_SAD read %0d core cycles from the load of %0d: %0d", offset, loaded_model_sad, data);
+    expect_sad_ready(offset >= 0, $sformatf("SAD_READY after a FRAME_SAD read %0d cycles from the load", offset));
+    check_frame_sad(loaded_model_sad, $sformatf("frame %0d of %0d rows", frame_number, rows));
+    expect_sad_ready(1'b0, "SAD_READY after the FRAME_SAD read");
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] old_data;
@@ -1687,8 +1996,10 @@
     logic [1:0]  read_response;
     longint      write_accepted;
     longint      read_accepted;
-    logic [7:0]  unmapped [6] = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hC0, 8'hFC};
-    logic [7:0]  read_only [5] = '{RegStatus, RegId, RegBoundCycles, RegSearchCycles, RegPasses};
+    logic [7:0]  unmapped [11] = '{8'h24, 8'h28, 8'h30, 8'h3C, 8'h40, 8'h60, 8'h80, 8'hA0, 8'hC0, 8'hE0,
+                                   8'hFC};
+    logic [7:0]  read_only [6] = '{RegStatus, RegId, RegBoundCycles, RegSearchCycles, RegPasses,
+                                   RegFrameSad};
 
     // Reset values
     read_lanes();
@@ -1696,10 +2007,11 @@
     expect_register(RegFrameSize, 32'h0, "reset value");
     expect_register(RegCenter, 32'h0, "reset value");
     expect_register(RegStatus, 32'h0, "reset value");
-    expect_register(RegId, {16'h4D45, 8'h00, 8'(sad_lanes)}, "reset value");
+    expect_register(RegId, {16'h4D45, Revision, 8'(sad_lanes)}, "reset value");
     expect_register(RegBoundCycles, 32'h0, "reset value");
     expect_register(RegSearchCycles, 32'h0, "reset value");
     expect_register(RegPasses, 32'h0, "reset value");
+    expect_register(RegFrameSad, 32'h0, "reset value");
 
     // RW fields and unused bits
     axi_write(RegFrameSize, 32'hFFFF_FFFF);
@@ -1877,6 +2189,31 @@
     if (frame_number != 0)
       fail("ignored frame start counted in the frame number");
     report_counters(1'b0);
+
+    // FRAME_SAD is read-only, and no access but its own read clears
+    // SAD_READY. Five of the unmapped offsets differ from 0x20 in one bit.
+    expect_sad_ready(1'b1, "SAD_READY after the frame");
+    axi_write_full(RegFrameSad, 32'hFFFF_FFFF, 4'hF, Together, 1'b0, response, write_accepted);
+    if (response !== RespOkay)
+      fail($sformatf("write to FRAME_SAD answered %b", response));
+    foreach (unmapped[index]) begin
+      axi_read_full(unmapped[index], data, response, read_accepted);
+      if (response !== RespSlverr || data !== 32'h0)
+        fail($sformatf("read of unmapped %h after the frame: data %h response %b", unmapped[index], data,
+                       response));
+    end
+    expect_sad_ready(1'b1, "SAD_READY after a FRAME_SAD write and reads of unmapped offsets");
+    axi_read(RegFrameSad | 8'h3, data);
+    if (longint'(data) != loaded_model_sad)
+      fail($sformatf("FRAME_SAD at offset 0x23 reads %0d, the model gives %0d", data, loaded_model_sad));
+    expect_sad_ready(1'b0, "SAD_READY after FRAME_SAD is read at offset 0x23");
+
+    // Frames of one and two copies of the case in turn, so that the old and
+    // the new sum differ, each read beside its load
+    repeat_case(2);
+    read_beside_load(-1, 2);
+    read_beside_load(0, 1);
+    read_beside_load(1, 2);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1913,7 +2250,7 @@
 
     case (test_name)
       "workload": test_plain(1'b1, 1'b1);
-      "outer": test_plain(1'b0, 1'b1);
+      "outer": test_back_to_back();
       "mixed": test_plain(1'b1, 1'b1);
       "random": test_random();
       "ties": test_ties();
