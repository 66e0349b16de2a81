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
  // Port register
  // ==========================================================================
  // cur_valid and cur_data land in the port register unconditionally. A beat
  // there is real when cur_ready was 1 in the cycle it was sent, and the row
  // assembly takes it in that cycle. cur_ready is computed one cycle ahead
  // from registers only.

  logic        port_valid;
  logic [63:0] port_data;
  logic        ready_sent;
  logic        port_beat;

  assign port_beat = port_valid && ready_sent;

  always_ff @(posedge clk)
    port_data <= cur_data;

  // ==========================================================================
  // Frame accounting
  // ==========================================================================

  logic        frame_open;
  logic        frame_load;
  logic [4:0]  beat_offset;
  logic [20:0] beats_left;
  logic [2:0]  mbs_held;
  logic [2:0]  mbs_held_next;
  logic        mb_taken;
  logic [2:0]  frame_room;
  logic [2:0]  slot_room;
  logic [2:0]  frame_room_next;
  logic [2:0]  slot_room_next;
  logic [1:0]  beats_ahead;
  logic        ready_next;

  // frame_room[k] and slot_room[k] tell whether the beat k places after the
  // ones taken still belongs to the frame and has a free slot. They are kept
  // one cycle ahead so that cur_ready is a short function of registers.
  // The frame is counted down in beats and the slots by the macroblocks
  // taken whole and not yet retired (at most four), so neither needs a wide
  // adder on the way to its flop. The frame's size is settled during
  // frame_clear, and the count is loaded in the cycle after it, in which no
  // beat can arrive.
  assign mb_taken      = port_beat && beat_offset == 5'd31;
  assign mbs_held_next = mbs_held + 3'(mb_taken) - 3'(mb_retired);
  assign beats_ahead   = 2'(port_beat) + 2'(cur_ready);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic next_mb;
      next_mb = 6'(beat_offset) + 6'(port_beat) + 6'(k) >= 6'd32;
      if (frame_load)
        frame_room_next[k] = 21'(k) < {frame_mbs, 5'd0};
      else
        frame_room_next[k] = port_beat ? beats_left > 21'(k + 1) : beats_left > 21'(k);
      slot_room_next[k]  = mbs_held_next + 3'(next_mb) < 3'd4;
    end
  end

  assign ready_next = frame_open
                   && frame_room[beats_ahead]
                   && slot_room[beats_ahead];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid  <= 1'b0;
      ready_sent  <= 1'b0;
      cur_ready   <= 1'b0;
      frame_open  <= 1'b0;
      frame_load  <= 1'b0;
      beat_offset <= 5'd0;
      beats_left  <= 21'd0;
      mbs_held    <= 3'd0;
      frame_room  <= 3'd0;
      slot_room   <= 3'd0;
    end else if (frame_clear) begin
      port_valid  <= 1'b0;
      ready_sent  <= 1'b0;
      cur_ready   <= 1'b0;
      frame_open  <= 1'b1;
      frame_load  <= 1'b1;
      beat_offset <= 5'd0;
      beats_left  <= 21'd0;
      mbs_held    <= 3'd0;
      for (int k = 0; k < 3; k++) begin
        frame_room[k] <= 21'(k) < {frame_mbs, 5'd0};
        slot_room[k]  <= 1'b1;
      end
    end else begin
      port_valid  <= cur_valid;
      ready_sent  <= cur_ready;
      cur_ready   <= ready_next;
      frame_load  <= 1'b0;
      beat_offset <= beat_offset + 5'(port_beat);
      if (frame_load)
        beats_left <= {frame_mbs, 5'd0};
      else
        beats_left <= beats_left - 21'(port_beat);
      mbs_held    <= mbs_held_next;
      frame_room  <= frame_room_next;
      slot_room   <= slot_room_next;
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
  assign row_push   = port_beat && half;
  assign row_count_next = row_count + {1'b0, row_push} - {1'b0, write_now};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_index  <= 5'd0;
      mbs_entered <= 16'd0;
    end else if (frame_clear) begin
      beat_index  <= 5'd0;
      mbs_entered <= 16'd0;
    end else if (port_beat) begin
      beat_index <= beat_index + 5'd1;
      if (beat_index == 5'd31)
        mbs_entered <= mbs_entered + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_beat && !half)
      left_half <= port_data;
  end

  // block sums of the macroblock being loaded, two cycles behind the beat
  logic                    quad_take;
  logic [63:0]             quad_beat;
  logic                    quad_half;
  logic [3:0]              quad_row;
  logic [1:0]              quad_slot;
  logic                    sum_take;
  logic [1:0][9:0]         sum_quads;
  logic                    sum_half;
  logic [3:0]              sum_row;
  logic [1:0]              sum_slot;
  logic [3:0][11:0]        block_acc;
  logic [1:0][11:0]        block_new;
  logic [3:0][15:0][11:0]  sum_ring;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quad_take <= 1'b0;
      sum_take  <= 1'b0;
    end else if (frame_clear) begin
      quad_take <= 1'b0;
      sum_take  <= 1'b0;
    end else begin
      quad_take <= port_beat;
      sum_take  <= quad_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_beat) begin
      quad_beat <= port_data;
      quad_half <= half;
      quad_row  <= row_index;
      quad_slot <= load_slot;
    end
    if (quad_take) begin
      for (int h = 0; h < 2; h++)
        sum_quads[h] <= (10'(quad_beat[32*h +: 8])      + 10'(quad_beat[32*h + 8 +: 8]))
                      + (10'(quad_beat[32*h + 16 +: 8]) + 10'(quad_beat[32*h + 24 +: 8]));
      sum_half <= quad_half;
      sum_row  <= quad_row;
      sum_slot <= quad_slot;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      block_new[h] = ((sum_row[1:0] == 2'd0) ? 12'd0 : block_acc[2*sum_half + h])
                   + 12'(sum_quads[h]);
  end

  always_ff @(posedge clk) begin
    if (sum_take) begin
      block_acc[2*sum_half]     <= block_new[0];
      block_acc[2*sum_half + 1] <= block_new[1];
    end
  end

  // The ring loads only on the last row of a block row, so its clock is
  // gated by exactly that load condition
  logic ring_load;
  logic ring_clk;

  assign ring_load = sum_take && sum_row[1:0] == 2'd3;

  clock_gate ring_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      sum_ring[sum_slot][4*sum_row[3:2] + 2*sum_half]     <= block_new[0];
      sum_ring[sum_slot][4*sum_row[3:2] + 2*sum_half + 1] <= block_new[1];
    end
  end

  assign bound_block_sums = sum_ring[bound_slot];

  // ==========================================================================
  // Row buffer and banks
  // ==========================================================================
  // Rows wait in a two-row buffer. The banks are written in a cycle announced
  // by current_write_next, which the search must leave free of reads. A
  // macroblock is counted loaded one cycle after its last row is written, by
  // which time its block sums are in the ring.
  // A full buffer always writes in the next cycle, and rows finish at least
  // two cycles apart, so a finished row never finds the buffer full without
  // a write. A beat is therefore always taken in the cycle it arrives.

  logic [127:0] row_data [2];
  logic [5:0]   row_addr [2];
  logic         row_last [2];
  logic         loaded_last;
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
      write_now   <= 1'b0;
      loaded_last <= 1'b0;
      mbs_loaded  <= 16'd0;
    end else if (frame_clear) begin
      row_count   <= 2'd0;
      row_head    <= 1'b0;
      row_tail    <= 1'b0;
      write_now   <= 1'b0;
      loaded_last <= 1'b0;
      mbs_loaded  <= 16'd0;
    end else begin
      row_count <= row_count_next;
      if (row_push)
        row_tail <= !row_tail;
      if (write_now)
        row_head <= !row_head;
      loaded_last <= write_now && row_last[row_head];
      if (loaded_last)
        mbs_loaded <= mbs_loaded + 16'd1;
      write_now <= current_write_next;
    end
  end

  // The row buffer is clocked only when a row is pushed
  logic row_clk;

  clock_gate row_gate (
    .clk         (clk),
    .enable      (row_push),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_push) begin
      row_data[row_tail] <= {port_data, left_half};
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

  // A finished row never meets a full row buffer that does not write
  property p_row_buffer_takes;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      (port_beat && half) |-> (row_count != 2'd2 || write_now);
  endproperty
  assert property (p_row_buffer_takes);

  property p_slots_held;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      mbs_held <= 3'd4 && !(mb_retired && mbs_held == 3'd0 && !mb_taken);
  endproperty
  assert property (p_slots_held);

  property p_frame_not_overrun;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      !(port_beat && (frame_load || beats_left == 21'd0));
  endproperty
  assert property (p_frame_not_overrun);

  property p_write_slot_kept_free;
    @(posedge clk) disable iff (reset_n !== 1'b1)
      write_now |-> !current_read_valid;
  endproperty
  assert property (p_write_slot_kept_free);

endmodule
