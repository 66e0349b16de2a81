// ----------------------------------------------------------------------------
// window_fill.sv  Window stripe stream into the window ring
// ----------------------------------------------------------------------------
module window_fill (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_clear,
  input  logic [16:0] frame_stripes,

  // fill stream
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,

  // window_store fill port
  output logic        fill_write_valid,
  output logic [4:0]  fill_write_group,
  output logic [5:0]  fill_write_row,
  output logic [63:0] fill_write_data,
  input  logic        fill_write_grant,

  // stripe accounting
  output logic [16:0] stripes_filled,
  input  logic [3:0]  stripes_released
);

  localparam int STRIPE_WORDS = 94;
  localparam int RING_STRIPES = 12;
  localparam int FIFO_DEPTH   = 8;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The fill pins leave only about 2 ns inside the block, so the pins go
  // straight into flops and the handshake is resolved one cycle later.
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        accepted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= fill_valid;
      in_ready <= fill_ready;
    end
  end

  always_ff @(posedge clk)
    in_data <= fill_data;

  assign accepted = in_valid && in_ready && !frame_clear;

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------

  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  logic        pop;

  // The store takes the head word into its write buffer whenever the buffer
  // is not full. The buffer's count is kept here as well, moved by the same
  // pushes and by fill_write_grant, so the pop is a function of registers
  // and the late bank grant reaches no FIFO flop.
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_last;

  assign pop = fill_write_valid && buffer_count != 2'd2;
  assign fifo_count_next = fifo_count + 4'(accepted) - 4'(pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_head  <= 3'd0;
      fifo_tail  <= 3'd0;
      fifo_count <= 4'd0;
    end else if (frame_clear) begin
      fifo_head  <= 3'd0;
      fifo_tail  <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (accepted)
        fifo_tail <= fifo_tail + 3'd1;
      if (pop)
        fifo_head <= fifo_head + 3'd1;
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk)
    if (accepted)
      fifo_data[fifo_tail] <= in_data;

  // --------------------------------------------------------------------------
  // Ring write position
  // --------------------------------------------------------------------------

  logic [6:0] write_word;
  logic [3:0] write_stripe;

  assign fill_write_valid = fifo_count != 4'd0;
  assign fill_write_data  = fifo_data[fifo_head];
  assign fill_write_group = {write_stripe, write_word[0]};
  assign fill_write_row   = write_word[6:1];

  // A stripe is counted once its last word has left the write buffer into
  // its bank, one cycle after the grant, which keeps the adder off it.
  logic stripe_written;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else if (frame_clear) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(pop) - 2'(fill_write_grant);
      if (pop)
        buffer_tail <= !buffer_tail;
      if (fill_write_grant)
        buffer_head <= !buffer_head;
    end
  end

  always_ff @(posedge clk)
    if (pop)
      buffer_last[buffer_tail] <= write_word == 7'(STRIPE_WORDS - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_word     <= 7'd0;
      write_stripe   <= 4'd0;
      stripe_written <= 1'b0;
      stripes_filled <= 17'd0;
    end else if (frame_clear) begin
      write_word     <= 7'd0;
      write_stripe   <= 4'd0;
      stripe_written <= 1'b0;
      stripes_filled <= 17'd0;
    end else begin
      stripe_written <= fill_write_grant && buffer_last[buffer_head];
      if (stripe_written)
        stripes_filled <= stripes_filled + 17'd1;
      if (pop) begin
        if (write_word == 7'(STRIPE_WORDS - 1)) begin
          write_word   <= 7'd0;
          write_stripe <= (write_stripe == 4'(RING_STRIPES - 1)) ? 4'd0 : write_stripe + 4'd1;
        end else begin
          write_word <= write_word + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accept position and ring occupancy
  // --------------------------------------------------------------------------

  // The frame end is tracked by a count of stripes still to come and flags
  // for its last values, so the ready decision needs no wide compare. The
  // flag for two stripes left lags the count by a cycle, which is safe
  // because the count moves once per stripe.
  logic        frame_load;
  logic        frame_open;
  logic [6:0]  accept_word;
  logic [16:0] stripes_left;
  logic        two_left;
  logic        one_left;
  logic        none_left;
  logic [3:0]  ring_count;

  logic        accept_wrap;
  logic [6:0]  accept_word_next;
  logic        one_left_next;
  logic        none_left_next;
  logic [3:0]  ring_count_next;

  assign accept_wrap = accepted && accept_word == 7'(STRIPE_WORDS - 1);

  always_comb begin
    accept_word_next = accept_word;
    if (accepted)
      accept_word_next = accept_wrap ? 7'd0 : accept_word + 7'd1;
    one_left_next   = accept_wrap ? two_left : one_left;
    none_left_next  = accept_wrap ? one_left : none_left;
    ring_count_next = ring_count - stripes_released + 4'(accepted && accept_word == 7'd0);
  end

  // Ready for the next cycle assumes that a word is taken in this cycle
  // whenever ready is high, because the pin is not looked at until the
  // input register holds it. The FIFO keeps room for that word and the
  // one in the input register, which makes it the port's skid buffer.
  // This cycle's pop is left out of the count, so the ready flop does not
  // depend on the store.
  logic next_ready;
  logic spec_wrap;
  logic spec_stripe_start;
  logic spec_frame_end;
  logic ring_full;

  always_comb begin
    spec_wrap         = fill_ready && accept_word_next == 7'(STRIPE_WORDS - 1);
    spec_stripe_start = fill_ready ? spec_wrap : accept_word_next == 7'd0;
    spec_frame_end    = spec_wrap ? one_left_next : none_left_next;
    ring_full         = ring_count_next + 4'(fill_ready && accept_word_next == 7'd0) >= 4'(RING_STRIPES);
    next_ready = frame_open
              && !spec_frame_end
              && !(spec_stripe_start && ring_full)
              && (fifo_count + 4'(accepted) + 4'(fill_ready) < 4'(FIFO_DEPTH));
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_load   <= 1'b0;
      frame_open   <= 1'b0;
      accept_word  <= 7'd0;
      stripes_left <= 17'd0;
      two_left     <= 1'b0;
      one_left     <= 1'b0;
      none_left    <= 1'b1;
      ring_count   <= 4'd0;
      fill_ready   <= 1'b0;
    end else if (frame_clear) begin
      frame_load   <= 1'b1;
      frame_open   <= 1'b0;
      accept_word  <= 7'd0;
      ring_count   <= 4'd0;
      fill_ready   <= 1'b0;
    end else begin
      // The stripe count of the frame is settled during frame_clear and
      // loaded in the cycle after it. A frame has at least five stripes.
      frame_load <= 1'b0;
      if (frame_load) begin
        frame_open   <= 1'b1;
        stripes_left <= frame_stripes;
        two_left     <= 1'b0;
        one_left     <= 1'b0;
        none_left    <= 1'b0;
      end else begin
        if (accept_wrap)
          stripes_left <= stripes_left - 17'd1;
        two_left  <= stripes_left == 17'd2;
        one_left  <= one_left_next;
        none_left <= none_left_next;
      end
      accept_word <= accept_word_next;
      ring_count  <= ring_count_next;
      fill_ready  <= next_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_fifo_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !accepted || fifo_count != 4'(FIFO_DEPTH) || pop);
  a_grant_has_word : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fill_write_grant || buffer_count != 2'd0);
  a_ring_bound : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ring_count <= 4'(RING_STRIPES));
  a_release_legal : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    stripes_released <= ring_count);

endmodule
