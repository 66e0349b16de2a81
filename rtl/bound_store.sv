// ----------------------------------------------------------------------------
// bound_store.sv  Bound banks with pruning-read priority
// ----------------------------------------------------------------------------

module bound_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         frame_clear,
  input  logic         scan_en,

  input  logic         bound_write_valid,
  input  logic [7:0]   bound_write_addr,
  input  logic [255:0] bound_write_data,
  input  logic         bound_write_last,
  output logic         bound_write_ready,
  output logic         bound_write_done,

  input  logic         prune_read_valid,
  input  logic [7:0]   prune_read_addr,
  output logic [255:0] prune_read_data
);

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [1:0]   queue_count;
  logic         queue_head;
  logic         queue_tail;
  logic [255:0] queue_data [2];
  logic [7:0]   queue_addr [2];
  logic         queue_last [2];
  logic         push;
  logic         write_now;

  assign bound_write_ready = queue_count != 2'd2;
  assign push              = bound_write_valid && bound_write_ready;
  assign write_now         = queue_count != 2'd0 && !prune_read_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count      <= 2'd0;
      queue_head       <= 1'b0;
      queue_tail       <= 1'b0;
      bound_write_done <= 1'b0;
    end else if (frame_clear) begin
      queue_count      <= 2'd0;
      queue_head       <= 1'b0;
      queue_tail       <= 1'b0;
      bound_write_done <= 1'b0;
    end else begin
      queue_count      <= queue_count + {1'b0, push} - {1'b0, write_now};
      if (push)
        queue_tail <= !queue_tail;
      if (write_now)
        queue_head <= !queue_head;
      bound_write_done <= write_now && queue_last[queue_head];
    end
  end

  // The queue is clocked only when a word is pushed
  logic queue_clk;

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_data[queue_tail] <= bound_write_data;
      queue_addr[queue_tail] <= bound_write_addr;
      queue_last[queue_tail] <= bound_write_last;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Bank k holds bits 64k+63..64k of every strip word.

  logic       bank_enable;
  logic [7:0] bank_addr;

  assign bank_enable = prune_read_valid || write_now;
  assign bank_addr   = prune_read_valid ? prune_read_addr : queue_addr[queue_head];

  sram_256x64 bound_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (write_now),
    .addr    (bank_addr),
    .wdata   (queue_data[queue_head][63:0]),
    .rdata   (prune_read_data[63:0])
  );

  sram_256x64 bound_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (write_now),
    .addr    (bank_addr),
    .wdata   (queue_data[queue_head][127:64]),
    .rdata   (prune_read_data[127:64])
  );

  sram_256x64 bound_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (write_now),
    .addr    (bank_addr),
    .wdata   (queue_data[queue_head][191:128]),
    .rdata   (prune_read_data[191:128])
  );

  sram_256x64 bound_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (write_now),
    .addr    (bank_addr),
    .wdata   (queue_data[queue_head][255:192]),
    .rdata   (prune_read_data[255:192])
  );

  // ==========================================================================
  // Invariants
  // ==========================================================================

  property p_queue_bounded;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      queue_count <= 2'd2;
  endproperty
  assert property (p_queue_bounded);

endmodule
