// ----------------------------------------------------------------------------
// control_registers.sv  AXI4-Lite register interface on cfg_clk
// ----------------------------------------------------------------------------
module control_registers #(
  parameter int SAD_LANES = 12
) (
  input  logic        clk,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // configuration to the core
  output logic        cfg_enable,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [9:0]  cfg_center_x,
  output logic [9:0]  cfg_center_y,
  output logic        cfg_start_request,
  output logic        cfg_center_request,

  // requests taken by the core
  input  logic        start_ack,
  input  logic        start_take,
  input  logic        center_ack,
  input  logic        center_take,

  // status from the core
  input  logic        core_reset_active,
  input  logic        busy,
  input  logic        start_ignored,
  input  logic [15:0] mb_done,
  input  logic [31:0] bound_cycles,
  input  logic [31:0] search_cycles,
  input  logic [31:0] pass_count,

  // frame SAD in the core
  input  logic [31:0] frame_sad,
  input  logic        sad_ready,
  output logic        frame_sad_read
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register offsets, as word indices
  localparam logic [5:0] REG_CTRL          = 6'h00;
  localparam logic [5:0] REG_FRAME_SIZE    = 6'h01;
  localparam logic [5:0] REG_CENTER        = 6'h02;
  localparam logic [5:0] REG_STATUS        = 6'h03;
  localparam logic [5:0] REG_ID            = 6'h04;
  localparam logic [5:0] REG_BOUND_CYCLES  = 6'h05;
  localparam logic [5:0] REG_SEARCH_CYCLES = 6'h06;
  localparam logic [5:0] REG_PASSES        = 6'h07;
  localparam logic [5:0] REG_FRAME_SAD     = 6'h08;

  localparam logic [7:0] REVISION = 8'd1;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together. The ready pair rises one cycle after both
  // valids are seen, so the two channels always transfer on the same edge.
  logic        write_fire;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        response_waiting;

  assign write_fire       = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
  assign write_index      = axi_awaddr[7:2];
  assign write_data       = axi_wdata;
  assign write_strobe     = axi_wstrb;
  assign response_waiting = write_fire || (axi_bvalid && !axi_bready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      axi_awready <= axi_awvalid && axi_wvalid && !response_waiting;
      axi_wready  <= axi_awvalid && axi_wvalid && !response_waiting;
      axi_bvalid  <= response_waiting;
      if (write_fire)
        axi_bresp <= (write_index <= REG_FRAME_SAD) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value,
                                               input logic [31:0] new_value,
                                               input logic [3:0]  strobe);
    for (int b = 0; b < 4; b++)
      strobe_merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
  endfunction

  logic [31:0] frame_size_word;
  logic [31:0] center_word;
  logic [31:0] frame_size_next;
  logic [31:0] center_next;

  assign frame_size_word = {8'd0, cfg_height, 8'd0, cfg_width};
  assign center_word     = {6'd0, cfg_center_y, 6'd0, cfg_center_x};
  assign frame_size_next = strobe_merge(frame_size_word, write_data, write_strobe);
  assign center_next     = strobe_merge(center_word, write_data, write_strobe);

  // Byte-offset address bits and the unused field bits
  logic unused_bits;

  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0],
                         frame_size_next[31:24], frame_size_next[15:8],
                         center_next[31:26], center_next[15:10]};

  // Pending requests
  // A request is pending while it differs from the core's acknowledge. A
  // write sets it against the acknowledge's next value, because the core
  // can take the previous request on the same edge, and the new one must
  // then stay pending.
  logic start_pending;
  logic center_pending;
  logic start_ack_next;
  logic center_ack_next;

  assign start_pending   = cfg_start_request != start_ack;
  assign center_pending  = cfg_center_request != center_ack;
  assign start_ack_next  = start_take ? cfg_start_request : start_ack;
  assign center_ack_next = center_take ? cfg_center_request : center_ack;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable         <= 1'b0;
      cfg_start_request  <= 1'b0;
      cfg_center_request <= 1'b0;
      cfg_width          <= 8'd0;
      cfg_height         <= 8'd0;
      cfg_center_x       <= 10'd0;
      cfg_center_y       <= 10'd0;
    end else if (write_fire) begin
      case (write_index)
        REG_CTRL: begin
          if (write_strobe[0]) begin
            cfg_enable <= write_data[0];
            if (write_data[1])
              cfg_start_request <= !start_ack_next;
          end
        end
        REG_FRAME_SIZE: begin
          cfg_width  <= frame_size_next[7:0];
          cfg_height <= frame_size_next[23:16];
        end
        REG_CENTER: begin
          cfg_center_x       <= center_next[9:0];
          cfg_center_y       <= center_next[25:16];
          cfg_center_request <= !center_ack_next;
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        read_mapped;
  logic        read_take;

  // While the core is in reset only CORE_RESET and the pending flags show
  assign status_word = core_reset_active ? {27'd0, center_pending, start_pending, 3'b010}
                                         : {mb_done, 10'd0, sad_ready, center_pending,
                                            start_pending, start_ignored, 1'b0, busy};

  always_comb begin
    read_mapped = 1'b1;
    case (axi_araddr[7:2])
      REG_CTRL:          read_word = {31'd0, cfg_enable};
      REG_FRAME_SIZE:    read_word = frame_size_word;
      REG_CENTER:        read_word = center_word;
      REG_STATUS:        read_word = status_word;
      REG_ID:            read_word = {16'h4d45, REVISION, 8'(SAD_LANES)};
      REG_BOUND_CYCLES:  read_word = bound_cycles;
      REG_SEARCH_CYCLES: read_word = search_cycles;
      REG_PASSES:        read_word = pass_count;
      REG_FRAME_SAD:     read_word = core_reset_active ? 32'd0 : frame_sad;
      default: begin
        read_word   = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // arready rises one cycle after arvalid, as the write readies do, so a
  // read and a write offered together are accepted on the same edge.
  logic read_ready_next;

  // frame_sad_read is high with arready for a read of FRAME_SAD, and AXI
  // holds arvalid and araddr until the transfer at the next edge. It is a
  // register because the address inputs arrive too late in the cfg_clk
  // cycle for the core_clk edge in its middle.

  assign read_take       = axi_arvalid && axi_arready;
  assign read_ready_next = axi_arvalid && !(read_take || (axi_rvalid && !axi_rready));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_arready    <= 1'b0;
      axi_rvalid     <= 1'b0;
      axi_rresp      <= RESP_OKAY;
      frame_sad_read <= 1'b0;
    end else begin
      if (read_take) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
      axi_arready    <= read_ready_next;
      frame_sad_read <= read_ready_next && axi_araddr[7:2] == REG_FRAME_SAD;
    end
  end

  always_ff @(posedge clk)
    if (read_take)
      axi_rdata <= read_word;

endmodule
