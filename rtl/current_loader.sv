// ----------------------------------------------------------------------------
// current_loader.sv  Current macroblock ring and its block sums
// ----------------------------------------------------------------------------

module current_loader (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           frame_clear,
  input  logic [15:0]    frame_mbs,
  input  logic           scan_en,

  input  logic           cur_valid,
  output logic           cur_ready,
  input  logic [63:0]    cur_data,

  input  logic [1:0]     bound_slot,
  output logic [191:0]   bound_block_sums,

  output logic [15:0]    mbs_loaded,
  input  logic           mb_retired,

  input  logic           current_read_next,
  input  logic           current_read_valid,
  input  logic [5:0]     current_read_addr,
  output logic           current_write_next,
  output logic [127:0]   current_read_data
);

  // ==========================================================================
  // Port register and skid buffer
  // ==========================================================================
  // cur_valid and cur_data land in the port register unconditionally. A beat
  // there is real when cur_ready was 1 in the cycle it was sent. cur_ready is
  // computed one cycle ahead from registers only, so it assumes that a beat
  // is taken in every cycle in which it is 1.

  logic        port_valid;
  logic [63:0] port_data;
  logic        ready_sent;
  logic        port_beat;
  logic [1:0]  skid_count;
  logic [63:0] skid_data [2];
  logic        head_valid;
  logic [63:0] head_data;
  logic        take;
  logic [1:0]  skid_count_next;

  assign port_beat  = port_valid && ready_sent;
  assign head_valid = skid_count != 2'd0 || port_beat;
  assign head_data  = (skid_count != 2'd0) ? skid_data[0] : port_data;
  assign skid_count_next = skid_count + {1'b0, port_beat} - {1'b0, take};

  always_ff @(posedge clk) begin
    port_data <= cur_data;

    case (skid_count)
      2'd0: if (port_beat && !take) skid_data[0] <= port_data;
      2'd1: begin
        if (take && port_beat)
          skid_data[0] <= port_data;
        else if (!take && port_beat)
          skid_data[1] <= port_data;
      end
      default: begin
        if (take) begin
          skid_data[0] <= skid_data[1];
          if (port_beat)
            skid_data[1] <= port_data;
        end
      end
    endcase
  end

  // ==========================================================================
  // Frame accounting
  // ==========================================================================

  logic        frame_open;
  logic [20:0] beats_taken;
  logic [20:0] beats_next;
  logic [20:0] beats_worst;
  logic [15:0] mbs_retired;
  logic [15:0] mbs_retired_next;
  logic [15:0] worst_mb;
  logic        ready_next;

  assign beats_next       = beats_taken + 21'(port_beat);
  assign beats_worst      = beats_next + 21'(cur_ready);
  assign worst_mb         = beats_worst[20:5];
  assign mbs_retired_next = mbs_retired + 16'(mb_retired);
  assign ready_next       = (frame_open || frame_clear)
                         && beats_worst < {frame_mbs, 5'd0}
                         && (worst_mb - mbs_retired_next) < 16'd4
                         && (skid_count_next + 2'(cur_ready)) <= 2'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid  <= 1'b0;
      ready_sent  <= 1'b0;
      cur_ready   <= 1'b0;
      skid_count  <= 2'd0;
      frame_open  <= 1'b0;
      beats_taken <= 21'd0;
      mbs_retired <= 16'd0;
    end else if (frame_clear) begin
      port_valid  <= 1'b0;
      ready_sent  <= 1'b0;
      cur_ready   <= 1'b0;
      skid_count  <= 2'd0;
      frame_open  <= 1'b1;
      beats_taken <= 21'd0;
      mbs_retired <= 16'd0;
    end else begin
      port_valid  <= cur_valid;
      ready_sent  <= cur_ready;
      cur_ready   <= ready_next;
      skid_count  <= skid_count_next;
      beats_taken <= beats_next;
      mbs_retired <= mbs_retired_next;
    end
  end

  // ==========================================================================
  // Row assembly and block sums
  // ==========================================================================
  // Beat 2r carries pixels 0..7 of row r, beat 2r+1 pixels 8..15. Each beat
  // adds to two block sums of block row r/4.

  logic [15:0] mbs_entered;
  logic [4:0]  beat_index;
  logic [63:0] left_half;
  logic [1:0]  row_count;
  logic        row_head;
  logic        row_tail;
  logic        write_now;
  logic        row_push;
  logic [1:0]  row_count_next;
  logic [3:0]  row_index;
  logic        half;
  logic [1:0]  load_slot;

  assign half       = beat_index[0];
  assign row_index  = beat_index[4:1];
  assign load_slot  = mbs_entered[1:0];
  assign take       = head_valid && (!half || row_count != 2'd2 || write_now);
  assign row_push   = take && half;
  assign row_count_next = row_count + {1'b0, row_push} - {1'b0, write_now};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_index  <= 5'd0;
      mbs_entered <= 16'd0;
    end else if (frame_clear) begin
      beat_index  <= 5'd0;
      mbs_entered <= 16'd0;
    end else if (take) begin
      beat_index <= beat_index + 5'd1;
      if (beat_index == 5'd31)
        mbs_entered <= mbs_entered + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !half)
      left_half <= head_data;
  end

  // block sums of the macroblock being loaded
  logic [3:0][11:0]        block_acc;
  logic [1:0][11:0]        block_new;
  logic [3:0][15:0][11:0]  sum_ring;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [9:0] quad;
      quad = 10'(head_data[32*h +: 8]) + 10'(head_data[32*h + 8 +: 8])
           + 10'(head_data[32*h + 16 +: 8]) + 10'(head_data[32*h + 24 +: 8]);
      block_new[h] = (row_index[1:0] == 2'd0) ? 12'(quad)
                                              : block_acc[2*half + h] + 12'(quad);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_acc[2*half]     <= block_new[0];
      block_acc[2*half + 1] <= block_new[1];
      if (row_index[1:0] == 2'd3) begin
        sum_ring[load_slot][4*row_index[3:2] + 2*half]     <= block_new[0];
        sum_ring[load_slot][4*row_index[3:2] + 2*half + 1] <= block_new[1];
      end
    end
  end

  assign bound_block_sums = sum_ring[bound_slot];

  // ==========================================================================
  // Row buffer and banks
  // ==========================================================================
  // Rows wait in a two-row buffer. The banks are written in a cycle announced
  // by current_write_next, which the search must leave free of reads.

  logic [127:0] row_data [2];
  logic [5:0]   row_addr [2];
  logic         row_last [2];
  logic         bank_enable;
  logic         bank_write;
  logic [5:0]   bank_addr;

  assign current_write_next = row_count_next == 2'd2
                           || (row_count_next != 2'd0 && !current_read_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_count  <= 2'd0;
      row_head   <= 1'b0;
      row_tail   <= 1'b0;
      write_now  <= 1'b0;
      mbs_loaded <= 16'd0;
    end else if (frame_clear) begin
      row_count  <= 2'd0;
      row_head   <= 1'b0;
      row_tail   <= 1'b0;
      write_now  <= 1'b0;
      mbs_loaded <= 16'd0;
    end else begin
      row_count <= row_count_next;
      if (row_push)
        row_tail <= !row_tail;
      if (write_now) begin
        row_head <= !row_head;
        if (row_last[row_head])
          mbs_loaded <= mbs_loaded + 16'd1;
      end
      write_now <= current_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_data[row_tail] <= {head_data, left_half};
      row_addr[row_tail] <= {load_slot, row_index};
      row_last[row_tail] <= row_index == 4'd15;
    end
  end

  assign bank_enable = write_now || current_read_valid;
  assign bank_write  = write_now;
  assign bank_addr   = write_now ? row_addr[row_head] : current_read_addr;

  sram_64x64 current_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (bank_write),
    .addr    (bank_addr),
    .wdata   (row_data[row_head][63:0]),
    .rdata   (current_read_data[63:0])
  );

  sram_64x64 current_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable),
    .write   (bank_write),
    .addr    (bank_addr),
    .wdata   (row_data[row_head][127:64]),
    .rdata   (current_read_data[127:64])
  );

  // ==========================================================================
  // Invariants
  // ==========================================================================

  property p_skid_never_overflows;
    @(posedge clk)
      skid_count == 2'd2 |-> (take || !port_beat);
  endproperty
  assert property (p_skid_never_overflows);

  property p_write_slot_kept_free;
    @(posedge clk)
      write_now |-> !current_read_valid;
  endproperty
  assert property (p_write_slot_kept_free);

endmodule
