// ----------------------------------------------------------------------------
// result_output.sv  Two-entry result buffer and frame SAD sum
// ----------------------------------------------------------------------------
module result_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_transfer,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // frame SAD
  input  logic        frame_clear,
  input  logic        last_searched,
  input  logic        frame_sad_read,
  output logic [31:0] frame_sad,
  output logic        sad_ready
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        load_output;

  // The output register takes a new word when it is empty or being taken
  assign load_output = !res_valid || res_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid       <= 1'b0;
      spare_valid     <= 1'b0;
      result_transfer <= 1'b0;
    end else begin
      result_transfer <= res_valid && res_ready;
      if (load_output) begin
        res_valid   <= spare_valid || result_valid;
        spare_valid <= spare_valid && result_valid;
      end else if (result_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // The spare register takes every new result. Whenever that overwrites
  // it, its old word is moving to the output in the same cycle or it holds
  // nothing, so res_ready reaches only the output register's enable.
  always_ff @(posedge clk) begin
    if (load_output)
      res_data <= spare_valid ? spare_data : result_data;
    if (result_valid)
      spare_data <= result_data;
  end

  // --------------------------------------------------------------------------
  // Frame SAD
  // --------------------------------------------------------------------------

  // The sum takes the SAD field of the word on the port at its transfer
  // edge. A word is the frame's last when the last search is done and
  // neither the spare register nor the word coming from engine_control
  // holds another result, which is one edge before busy falls.
  logic        port_transfer;
  logic        frame_last_transfer;
  logic        frame_sad_read_clear;
  logic        frame_sad_read_seen;
  logic [31:0] running_sum;
  logic [31:0] running_sum_next;

  assign port_transfer       = res_valid && res_ready;
  assign frame_last_transfer = port_transfer && last_searched && !spare_valid && !result_valid;
  assign running_sum_next    = running_sum + 32'(res_data[15:0]);

  // frame_sad_read comes from a cfg_clk register and is high through the
  // cfg_clk cycle that ends with the read's transfer, so it is seen at two
  // core_clk edges. Only the second of them is the transfer edge, where the
  // read samples frame_sad, and SAD_READY is cleared there alone. A sum
  // loaded at that edge was not seen by the read, so the load wins.
  assign frame_sad_read_clear = frame_sad_read && frame_sad_read_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_sum         <= 32'd0;
      frame_sad           <= 32'd0;
      sad_ready           <= 1'b0;
      frame_sad_read_seen <= 1'b0;
    end else begin
      frame_sad_read_seen <= frame_sad_read;

      if (frame_clear)
        running_sum <= 32'd0;
      else if (port_transfer)
        running_sum <= running_sum_next;

      if (frame_last_transfer) begin
        frame_sad <= running_sum_next;
        sad_ready <= 1'b1;
      end else if (frame_sad_read_clear) begin
        sad_ready <= 1'b0;
      end
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !result_valid || !spare_valid || load_output);

endmodule
