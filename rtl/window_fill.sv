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

  assign pop = fill_write_valid && fill_write_grant;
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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_word     <= 7'd0;
      write_stripe   <= 4'd0;
      stripes_filled <= 17'd0;
    end else if (frame_clear) begin
      write_word     <= 7'd0;
      write_stripe   <= 4'd0;
      stripes_filled <= 17'd0;
    end else if (pop) begin
      if (write_word == 7'(STRIPE_WORDS - 1)) begin
        write_word     <= 7'd0;
        write_stripe   <= (write_stripe == 4'(RING_STRIPES - 1)) ? 4'd0 : write_stripe + 4'd1;
        stripes_filled <= stripes_filled + 17'd1;
      end else begin
        write_word <= write_word + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accept position and ring occupancy
  // --------------------------------------------------------------------------

  logic        frame_open;
  logic [6:0]  accept_word;
  logic [16:0] accept_stripe;
  logic [3:0]  ring_count;
  logic [6:0]  accept_word_next;
  logic [16:0] accept_stripe_next;
  logic [3:0]  ring_count_next;

  always_comb begin
    accept_word_next   = accept_word;
    accept_stripe_next = accept_stripe;
    ring_count_next    = ring_count - stripes_released;
    if (accepted) begin
      if (accept_word == 7'd0)
        ring_count_next = ring_count_next + 4'd1;
      if (accept_word == 7'(STRIPE_WORDS - 1)) begin
        accept_word_next   = 7'd0;
        accept_stripe_next = accept_stripe + 17'd1;
      end else begin
        accept_word_next = accept_word + 7'd1;
      end
    end
  end

  // Ready for the next cycle assumes that a word is taken in this cycle
  // whenever ready is high, because the pin is not looked at until the
  // input register holds it. The FIFO keeps room for that word and the
  // one in the input register, which makes it the port's skid buffer.
  logic        next_ready;
  logic [6:0]  spec_word;
  logic [16:0] spec_stripe;
  logic [3:0]  spec_ring;

  always_comb begin
    spec_word   = accept_word_next;
    spec_stripe = accept_stripe_next;
    spec_ring   = ring_count_next;
    if (fill_ready) begin
      if (accept_word_next == 7'd0)
        spec_ring = ring_count_next + 4'd1;
      if (accept_word_next == 7'(STRIPE_WORDS - 1)) begin
        spec_word   = 7'd0;
        spec_stripe = accept_stripe_next + 17'd1;
      end else begin
        spec_word = accept_word_next + 7'd1;
      end
    end
    next_ready = frame_open
              && spec_stripe < frame_stripes
              && (spec_word != 7'd0 || spec_ring < 4'(RING_STRIPES))
              && (fifo_count_next + 4'(fill_ready) < 4'(FIFO_DEPTH));
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_open    <= 1'b0;
      accept_word   <= 7'd0;
      accept_stripe <= 17'd0;
      ring_count    <= 4'd0;
      fill_ready    <= 1'b0;
    end else if (frame_clear) begin
      frame_open    <= 1'b1;
      accept_word   <= 7'd0;
      accept_stripe <= 17'd0;
      ring_count    <= 4'd0;
      fill_ready    <= 1'b0;
    end else begin
      accept_word   <= accept_word_next;
      accept_stripe <= accept_stripe_next;
      ring_count    <= ring_count_next;
      fill_ready    <= next_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_fifo_no_overflow : assert property (@(posedge clk)
    !accepted || fifo_count != 4'(FIFO_DEPTH) || pop);
  a_ring_bound : assert property (@(posedge clk)
    ring_count <= 4'(RING_STRIPES));
  a_release_legal : assert property (@(posedge clk)
    stripes_released <= ring_count);

endmodule
