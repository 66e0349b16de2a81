// ----------------------------------------------------------------------------
// reset_x_tb.sv  No unknown control output once reset has acted
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam int ResetCycles  = 8;
  localparam int ActingCycles = 4;
  localparam int IdleCycles   = 300;
  localparam int TailCycles   = 100;
  localparam int RandomAccesses = 24;

  localparam logic [7:0] RegCtrl      = 8'h00;
  localparam logic [7:0] RegFrameSize = 8'h04;
  localparam logic [7:0] RegCenter    = 8'h08;
  localparam logic [7:0] RegStatus    = 8'h0C;
  localparam logic [7:0] RegId        = 8'h10;
  localparam logic [7:0] RegPasses    = 8'h1C;
  localparam logic [7:0] Unmapped     = 8'h40;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Everything starts unknown, inputs included. A data input is driven
  // unknown whenever its valid is low, since no control output may depend
  // on it then.
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic        cur_valid;
  logic        cur_ready;
  logic [63:0] cur_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // cfg_clk rises on every second rising edge of core_clk.
  real period_ns = 6.45;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Sampled at every falling edge of core_clk, half a period from the edges
  // that change them
  typedef enum int {Off, Reset, Running} phase_t;
  phase_t phase = Off;
  int     core_samples;
  int     unknown_samples;
  int     busy_in_reset;
  int     reports;
  int     unknown_by_output [string];

  function automatic void flag(string name, logic [15:0] value, int width, bit must_be_zero);
    logic [15:0] bits;
    string       shown;
    bits  = value & ((17'd1 << width) - 1);
    shown = $sformatf("%b", bits);
    shown = shown.substr(16 - width, 15);
    if ($isunknown(bits)) begin
      unknown_samples++;
      unknown_by_output[name]++;
      if (reports++ < 20)
        $display("%t %s is %s while %s", $realtime, name, shown,
                 phase == Reset ? "in reset" : "running");
    end else if (must_be_zero && bits != 0) begin
      busy_in_reset++;
      if (reports++ < 20)
        $display("%t %s is %s in reset", $realtime, name, shown);
    end
  endfunction

  always @(negedge core_clk) begin
    if (phase != Off) begin
      bit in_reset;
      in_reset = phase == Reset;
      core_samples++;
      flag("fill_ready",  16'(fill_ready),  1, in_reset);
      flag("cur_ready",   16'(cur_ready),   1, in_reset);
      flag("res_valid",   16'(res_valid),   1, in_reset);
      flag("axi_awready", 16'(axi_awready), 1, in_reset);
      flag("axi_wready",  16'(axi_wready),  1, in_reset);
      flag("axi_bvalid",  16'(axi_bvalid),  1, in_reset);
      flag("axi_bresp",   16'(axi_bresp),   2, 1'b0);
      flag("axi_arready", 16'(axi_arready), 1, in_reset);
      flag("axi_rvalid",  16'(axi_rvalid),  1, in_reset);
      flag("axi_rresp",   16'(axi_rresp),   2, 1'b0);
      flag("scan_out",    scan_out,         16, 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  // Both sources offer words at random and the sink takes at random. No
  // frame is started, so no word may be accepted.
  bit streams_on;

  always @(negedge core_clk) begin
    if (streams_on) begin
      fill_valid = 1'($urandom);
      fill_data  = fill_valid ? {$urandom, $urandom} : 'x;
      cur_valid  = 1'($urandom);
      cur_data   = cur_valid ? {$urandom, $urandom} : 'x;
      res_ready  = 1'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------
  // Address and data go together; each waits at most 32 cycles.
  int axi_timeouts;

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_awaddr  = 'x;
    axi_wvalid  = 1'b0;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 32);
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_awaddr  = 'x;
    axi_wvalid  = 1'b0;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_bready  = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < 32);
    if (waited >= 32)
      axi_timeouts++;
    $display("%t write %h <= %h: response %b", $realtime, address, data, axi_bresp);
    @(negedge cfg_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address);
    int waited;
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 32);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_rready  = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < 32);
    if (waited >= 32)
      axi_timeouts++;
    $display("%t read  %h => %h: response %b", $realtime, address, axi_rdata, axi_rresp);
    @(negedge cfg_clk);
    axi_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The design's assertions see unknown state until reset has acted, so
    // they are held off until then, as a disable on reset would.
    $assertoff(0, dut);

    // Unknown start, then both resets asserted with the clocks running
    repeat (2) @(negedge cfg_clk);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 'x;
    fill_valid = 1'b0;
    cur_valid  = 1'b0;
    res_ready  = 1'b0;
    axi_idle();

    repeat (ActingCycles) @(negedge cfg_clk);
    phase = Reset;
    $asserton(0, dut);
    $display("%t reset has acted; checks start", $realtime);
    repeat (ResetCycles - ActingCycles) @(negedge cfg_clk);

    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    phase      = Running;
    streams_on = 1'b1;
    repeat (IdleCycles) @(negedge core_clk);

    axi_read(RegId);
    axi_read(RegStatus);
    axi_write(RegFrameSize, 32'h0003_0004);
    axi_write(RegCenter, 32'h03F0_0010);
    axi_read(RegFrameSize);
    axi_read(RegCenter);
    axi_write(RegCtrl, 32'h0000_0000);
    axi_read(RegPasses);
    axi_write(Unmapped, 32'hFFFF_FFFF);
    axi_read(Unmapped);

    // Random accesses over the map and past it. A write to CTRL never sets
    // FRAME_START, so the core stays idle.
    repeat (RandomAccesses) begin
      logic [7:0]  address;
      logic [31:0] data;
      address = 8'($urandom_range(0, 9) * 4);
      data    = $urandom;
      if (address == RegCtrl)
        data[1] = 1'b0;
      if ($urandom_range(0, 1))
        axi_write(address, data);
      else
        axi_read(address);
    end
    repeat (TailCycles) @(negedge core_clk);

    foreach (unknown_by_output[name])
      $display("%s unknown in %0d of %0d samples", name, unknown_by_output[name], core_samples);
    if (unknown_samples == 0 && busy_in_reset == 0 && axi_timeouts == 0)
      $display("RESET-X PASS: %0d samples of every control output, none unknown, none busy in reset",
               core_samples);
    else
      $error("RESET-X FAIL: %0d unknown, %0d busy in reset, %0d AXI timeouts in %0d samples",
             unknown_samples, busy_in_reset, axi_timeouts, core_samples);
    $finish;
  end

endmodule
