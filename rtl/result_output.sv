// ----------------------------------------------------------------------------
// result_output.sv  Two-entry result buffer to the result port
// ----------------------------------------------------------------------------
module result_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_transfer,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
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

  a_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !result_valid || !spare_valid || load_output);

endmodule
