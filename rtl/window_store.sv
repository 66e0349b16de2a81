// ----------------------------------------------------------------------------
// window_store.sv  Window ring banks with search, integral and fill ports
// ----------------------------------------------------------------------------
module window_store (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             frame_clear,

  // search port
  input  logic             search_valid,
  input  logic [4:0]       search_group,
  input  logic [5:0]       search_row,
  output logic [255:0]     search_segment,

  // integral port, two slots
  input  logic [1:0]       integral_valid,
  input  logic [1:0][4:0]  integral_group,
  input  logic [1:0][5:0]  integral_row,
  output logic [1:0]       integral_grant,
  output logic [1:0][63:0] integral_data,
  output logic [1:0]       integral_data_valid,

  // fill port
  input  logic             fill_write_valid,
  input  logic [4:0]       fill_write_group,
  input  logic [5:0]       fill_write_row,
  input  logic [63:0]      fill_write_data,
  output logic             fill_write_grant
);

  localparam int BANKS = 6;

  // --------------------------------------------------------------------------
  // Ring mapping
  // --------------------------------------------------------------------------

  // Group g of row r sits in bank (g + r) mod 6 at address (g div 6) * 64 + r.
  function automatic logic [2:0] bank_of(input logic [4:0] group, input logic [5:0] row);
    logic [6:0] sum;
    sum = 7'(group) + 7'(row);
    bank_of = 3'(sum % 7'd6);
  endfunction

  function automatic logic [7:0] address_of(input logic [4:0] group, input logic [5:0] row);
    logic [1:0] block;
    block = 2'(group / 5'd6);
    address_of = {block, row};
  endfunction

  // --------------------------------------------------------------------------
  // Search request: four consecutive banks from the first group's bank
  // --------------------------------------------------------------------------

  logic [2:0]       search_bank;
  logic [BANKS-1:0] search_use;
  logic [7:0]       search_address [BANKS];

  assign search_bank = bank_of(search_group, search_row);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [2:0] offset;
      logic [5:0] group_sum;
      logic [4:0] group;
      offset = 3'((k + BANKS - int'(search_bank)) % BANKS);
      group_sum = 6'(search_group) + 6'(offset);
      group = (group_sum >= 6'd24) ? 5'(group_sum - 6'd24) : group_sum[4:0];
      search_use[k] = search_valid && (offset < 3'd4);
      search_address[k] = address_of(group, search_row);
    end
  end

  // --------------------------------------------------------------------------
  // Integral and fill grants
  // --------------------------------------------------------------------------

  logic [1:0][2:0] integral_bank;
  logic [2:0]      fill_bank;

  assign integral_bank[0] = bank_of(integral_group[0], integral_row[0]);
  assign integral_bank[1] = bank_of(integral_group[1], integral_row[1]);
  assign fill_bank        = bank_of(fill_write_group, fill_write_row);

  assign integral_grant[0] = integral_valid[0]
                           && !search_use[integral_bank[0]];
  assign integral_grant[1] = integral_valid[1]
                           && !search_use[integral_bank[1]]
                           && !(integral_grant[0] && integral_bank[0] == integral_bank[1]);
  assign fill_write_grant  = fill_write_valid
                           && !search_use[fill_bank]
                           && !(integral_grant[0] && integral_bank[0] == fill_bank)
                           && !(integral_grant[1] && integral_bank[1] == fill_bank);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0] bank_rdata [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic        slot0_use;
    logic        slot1_use;
    logic        fill_use;

    assign slot0_use = integral_grant[0] && integral_bank[0] == 3'(k);
    assign slot1_use = integral_grant[1] && integral_bank[1] == 3'(k);
    assign fill_use  = fill_write_grant && fill_bank == 3'(k);

    assign enable = search_use[k] || slot0_use || slot1_use || fill_use;
    assign write  = fill_use;

    always_comb begin
      if (search_use[k])
        address = search_address[k];
      else if (slot0_use)
        address = address_of(integral_group[0], integral_row[0]);
      else if (slot1_use)
        address = address_of(integral_group[1], integral_row[1]);
      else
        address = address_of(fill_write_group, fill_write_row);
    end
  end

  sram_256x64 window_bank_0 (.clk(clk), .scan_en(scan_en), .enable(g_bank[0].enable), .write(g_bank[0].write),
                             .addr(g_bank[0].address), .wdata(fill_write_data), .rdata(bank_rdata[0]));
  sram_256x64 window_bank_1 (.clk(clk), .scan_en(scan_en), .enable(g_bank[1].enable), .write(g_bank[1].write),
                             .addr(g_bank[1].address), .wdata(fill_write_data), .rdata(bank_rdata[1]));
  sram_256x64 window_bank_2 (.clk(clk), .scan_en(scan_en), .enable(g_bank[2].enable), .write(g_bank[2].write),
                             .addr(g_bank[2].address), .wdata(fill_write_data), .rdata(bank_rdata[2]));
  sram_256x64 window_bank_3 (.clk(clk), .scan_en(scan_en), .enable(g_bank[3].enable), .write(g_bank[3].write),
                             .addr(g_bank[3].address), .wdata(fill_write_data), .rdata(bank_rdata[3]));
  sram_256x64 window_bank_4 (.clk(clk), .scan_en(scan_en), .enable(g_bank[4].enable), .write(g_bank[4].write),
                             .addr(g_bank[4].address), .wdata(fill_write_data), .rdata(bank_rdata[4]));
  sram_256x64 window_bank_5 (.clk(clk), .scan_en(scan_en), .enable(g_bank[5].enable), .write(g_bank[5].write),
                             .addr(g_bank[5].address), .wdata(fill_write_data), .rdata(bank_rdata[5]));

  // --------------------------------------------------------------------------
  // Read routing, two cycles behind the request
  // --------------------------------------------------------------------------

  logic [2:0]      search_bank_d1;
  logic [2:0]      search_bank_d2;
  logic [1:0][2:0] integral_bank_d1;
  logic [1:0][2:0] integral_bank_d2;
  logic [1:0]      integral_grant_d1;

  always_ff @(posedge clk) begin
    search_bank_d1   <= search_bank;
    search_bank_d2   <= search_bank_d1;
    integral_bank_d1 <= integral_bank;
    integral_bank_d2 <= integral_bank_d1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      integral_grant_d1   <= 2'b00;
      integral_data_valid <= 2'b00;
    end else if (frame_clear) begin
      integral_grant_d1   <= 2'b00;
      integral_data_valid <= 2'b00;
    end else begin
      integral_grant_d1   <= integral_grant;
      integral_data_valid <= integral_grant_d1;
    end
  end

  assign integral_data[0] = bank_rdata[integral_bank_d2[0]];
  assign integral_data[1] = bank_rdata[integral_bank_d2[1]];

  // Segment assembly
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] bank;
      bank = 3'((int'(search_bank_d2) + i) % BANKS);
      search_segment[64*i +: 64] <= bank_rdata[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_search_group_range : assert property (@(posedge clk)
    !search_valid || (search_group < 5'd24 && search_row < 6'd47));
  a_fill_group_range : assert property (@(posedge clk)
    !fill_write_valid || (fill_write_group < 5'd24 && fill_write_row < 6'd47));

endmodule
