// ----------------------------------------------------------------------------
// sad_lane.sv  One candidate's row SAD and accumulator
// ----------------------------------------------------------------------------
module sad_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         load_offset,
  input  logic [3:0]   offset_in,
  input  logic [247:0] segment,
  input  logic [127:0] current,
  input  logic         accumulate,
  input  logic         first_row,
  output logic [15:0]  sad
);

  logic lane_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Offset of this lane's candidate
  logic [3:0] offset;

  always_ff @(posedge lane_clk) begin
    if (load_offset) begin
      offset <= offset_in;
    end
  end

  // Reference pixel selection
  // A logarithmic shifter (8, 4, 2, 1 pixels) costs about a third of sixteen
  // separate 16:1 pixel muxes.
  logic [183:0] shift_8;
  logic [151:0] shift_4;
  logic [135:0] shift_2;
  logic [127:0] selected;
  logic [127:0] reference;

  assign shift_8  = offset[3] ? segment[247:64] : segment[183:0];
  assign shift_4  = offset[2] ? shift_8[183:32] : shift_8[151:0];
  assign shift_2  = offset[1] ? shift_4[151:16] : shift_4[135:0];
  assign selected = offset[0] ? shift_2[135:8]  : shift_2[127:0];

  // The selected pixels are registered before the subtraction, which keeps
  // the offset's fan-out and the difference in separate cycles. The array
  // delays the current row by the same cycle.
  always_ff @(posedge lane_clk) begin
    reference <= selected;
  end

  // Pixel differences
  // Each magnitude is kept as the difference XOR its sign, and the sign is
  // added back as a carry in the quad sum, so no lane needs an incrementer.
  logic [15:0][8:0] delta;
  logic [15:0][7:0] difference;
  logic [15:0]      negative;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      delta[i] = {1'b0, current[8*i +: 8]} - {1'b0, reference[8*i +: 8]};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < 16; i++) begin
      negative[i]   <= delta[i][8];
      difference[i] <= delta[i][7:0] ^ {8{delta[i][8]}};
    end
  end

  // Quad sums
  // A magnitude is at most 255, so four of them fit in ten bits.
  logic [3:0][9:0] quad_total;
  logic [3:0][9:0] quad_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quad_total[i] = 10'(difference[4*i])     + 10'(difference[4*i + 1])
                    + 10'(difference[4*i + 2]) + 10'(difference[4*i + 3])
                    + 10'(negative[4*i])       + 10'(negative[4*i + 1])
                    + 10'(negative[4*i + 2])   + 10'(negative[4*i + 3]);
    end
  end

  always_ff @(posedge lane_clk) begin
    quad_sum <= quad_total;
  end

  // Row sum
  logic [11:0] row_sum;

  always_ff @(posedge lane_clk) begin
    row_sum <= 12'(quad_sum[0]) + 12'(quad_sum[1]) + 12'(quad_sum[2]) + 12'(quad_sum[3]);
  end

  // Accumulator over the pass
  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      sad <= first_row ? 16'(row_sum) : sad + 16'(row_sum);
    end
  end

endmodule
