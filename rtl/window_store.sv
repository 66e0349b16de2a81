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
  // The residues are small lookup functions rather than dividers, because
  // the bank decode sits between the requesting registers and the macro
  // pins and also feeds the same-cycle grants.
  function automatic logic [2:0] group_residue(input logic [4:0] group);
    group_residue = 3'd0;
    for (int v = 0; v < 32; v++)
      if (group == 5'(v))
        group_residue = 3'(v % 6);
  endfunction

  function automatic logic [1:0] group_block(input logic [4:0] group);
    group_block = 2'd0;
    for (int v = 0; v < 24; v++)
      if (group == 5'(v))
        group_block = 2'(v / 6);
  endfunction

  function automatic logic [2:0] row_residue(input logic [5:0] row);
    row_residue = 3'd0;
    for (int v = 0; v < 64; v++)
      if (row == 6'(v))
        row_residue = 3'(v % 6);
  endfunction

  function automatic logic [2:0] residue_sum(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] sum;
    sum = 4'(first) + 4'(second);
    residue_sum = (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // One-hot residues, so that a bank is picked by AND-OR terms
  function automatic logic [BANKS-1:0] group_phase(input logic [4:0] group);
    group_phase = '0;
    for (int v = 0; v < 32; v++)
      if (group == 5'(v))
        group_phase = BANKS'(1) << (v % BANKS);
  endfunction

  function automatic logic [BANKS-1:0] row_phase(input logic [5:0] row);
    row_phase = '0;
    for (int v = 0; v < 64; v++)
      if (row == 6'(v))
        row_phase = BANKS'(1) << (v % BANKS);
  endfunction

  function automatic logic [BANKS-1:0] rotate_sum(input logic [BANKS-1:0] first,
                                                 input logic [BANKS-1:0] second);
    for (int k = 0; k < BANKS; k++) begin
      rotate_sum[k] = 1'b0;
      for (int i = 0; i < BANKS; i++)
        rotate_sum[k] = rotate_sum[k] | (first[i] & second[(k + BANKS - i) % BANKS]);
    end
  endfunction

  function automatic logic [BANKS-1:0] bank_select(input logic [4:0] group, input logic [5:0] row);
    bank_select = rotate_sum(group_phase(group), row_phase(row));
  endfunction

  // --------------------------------------------------------------------------
  // Search request: four consecutive banks from the first group's bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] search_group_phase;
  logic [BANKS-1:0] search_row_phase;
  logic [BANKS-1:0] search_first_bank;
  logic [BANKS-1:0] search_group_above;
  logic [2:0]       search_bank;
  logic [1:0]       search_block;
  logic [BANKS-1:0] search_use;
  logic [7:0]       search_address [BANKS];

  assign search_group_phase = group_phase(search_group);
  assign search_row_phase   = row_phase(search_row);
  assign search_first_bank  = rotate_sum(search_group_phase, search_row_phase);
  assign search_bank        = residue_sum(group_residue(search_group), row_residue(search_row));
  assign search_block       = group_block(search_group);

  // search_group_above[t] is 1 when the first group's residue is above t
  always_comb begin
    for (int t = 0; t < BANKS; t++) begin
      search_group_above[t] = 1'b0;
      for (int j = t + 1; j < BANKS; j++)
        search_group_above[t] = search_group_above[t] | search_group_phase[j];
    end
  end

  // Bank k is used when the first bank is k, k-1, k-2 or k-3. It holds the
  // group of residue t = k - row (mod 6) among the four, which lies in the
  // next block of six when t is below the first group's residue.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic carry;
      carry = 1'b0;
      for (int t = 0; t < BANKS; t++)
        carry = carry | (search_row_phase[(k + BANKS - t) % BANKS] & search_group_above[t]);
      search_use[k] = search_valid
                   && (search_first_bank[k]
                       || search_first_bank[(k + BANKS - 1) % BANKS]
                       || search_first_bank[(k + BANKS - 2) % BANKS]
                       || search_first_bank[(k + BANKS - 3) % BANKS]);
      search_address[k] = {search_block + 2'(carry), search_row};
    end
  end

  // --------------------------------------------------------------------------
  // Fill write buffer
  // --------------------------------------------------------------------------
  // Fill words wait in a two-word buffer with the bank already decoded. It
  // takes a word whenever it is not full, so window_fill pops on registered
  // state alone. The buffer is kept once for each SRAM stack (banks 0..2 west,
  // 3..5 east), and each copy resolves the grant on its own. The write enable
  // and data of a bank then come from flops of its own stack, and the grant
  // only loads the head and count of each copy.
  localparam int STACKS      = 2;
  localparam int STACK_BANKS = BANKS / STACKS;

  logic [BANKS-1:0] fill_select;
  logic [7:0]       fill_address;

  assign fill_select  = bank_select(fill_write_group, fill_write_row);
  assign fill_address = {group_block(fill_write_group), fill_write_row};

  logic [STACKS-1:0]            buffer_taken;
  logic [STACKS-1:0][BANKS-1:0] head_want;
  logic [STACKS-1:0][7:0]       head_address;
  logic [STACKS-1:0][63:0]      head_data;

  // --------------------------------------------------------------------------
  // Integral grants and fill writes
  // --------------------------------------------------------------------------

  logic [1:0][BANKS-1:0] integral_select;
  logic [BANKS-1:0]      slot0_use;
  logic [BANKS-1:0]      slot1_use;
  logic [BANKS-1:0]      fill_use;
  logic [BANKS-1:0]      fill_want;
  logic [BANKS-1:0]      bank_free;
  logic [1:0][7:0]       integral_address;

  assign integral_select[0] = bank_select(integral_group[0], integral_row[0]);
  assign integral_select[1] = bank_select(integral_group[1], integral_row[1]);

  assign integral_address[0] = {group_block(integral_group[0]), integral_row[0]};
  assign integral_address[1] = {group_block(integral_group[1]), integral_row[1]};

  // Each bank resolves its own requests, so the address and enable of a
  // bank never wait for a grant formed across all banks.
  logic [BANKS-1:0] slot0_want;
  logic [BANKS-1:0] slot1_want;

  assign slot0_want = integral_valid[0] ? integral_select[0] : '0;
  assign slot1_want = integral_valid[1] ? integral_select[1] : '0;

  assign slot0_use = slot0_want & ~search_use;
  assign slot1_use = slot1_want & ~search_use & ~slot0_want;
  assign bank_free = ~search_use & ~slot0_want & ~slot1_want;

  always_comb begin
    for (int k = 0; k < BANKS; k++)
      fill_want[k] = head_want[k / STACK_BANKS][k];
  end

  assign fill_use = fill_want & bank_free;

  assign integral_grant[0] = |slot0_use;
  assign integral_grant[1] = |slot1_use;

  // The fill port reports each word written, from the west copy.
  assign fill_write_grant = buffer_taken[0];

  for (genvar s = 0; s < STACKS; s++) begin : stack
    logic [1:0]       count;
    logic             head;
    logic             tail;
    logic             push;
    logic [BANKS-1:0] bank    [2];
    logic [7:0]       address [2];
    logic [63:0]      data    [2];

    assign push            = fill_write_valid && count != 2'd2;
    assign head_want[s]    = (count != 2'd0) ? bank[head] : '0;
    assign head_address[s] = address[head];
    assign head_data[s]    = data[head];
    assign buffer_taken[s] = |(head_want[s] & bank_free);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        count <= 2'd0;
        head  <= 1'b0;
        tail  <= 1'b0;
      end else if (frame_clear) begin
        count <= 2'd0;
        head  <= 1'b0;
        tail  <= 1'b0;
      end else begin
        count <= count + 2'(push) - 2'(buffer_taken[s]);
        if (push)
          tail <= !tail;
        if (buffer_taken[s])
          head <= !head;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        bank[tail]    <= fill_select;
        address[tail] <= fill_address;
        data[tail]    <= fill_write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0]      bank_rdata [BANKS];
  logic [BANKS-1:0] bank_enable;
  logic [7:0]       bank_address [BANKS];
  logic [63:0]      bank_wdata [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_enable[k] = search_use[k] || slot0_want[k] || slot1_want[k] || fill_want[k];
      bank_wdata[k]  = head_data[k / STACK_BANKS];
      if (search_use[k])
        bank_address[k] = search_address[k];
      else if (slot0_want[k])
        bank_address[k] = integral_address[0];
      else if (slot1_want[k])
        bank_address[k] = integral_address[1];
      else
        bank_address[k] = head_address[k / STACK_BANKS];
    end
  end

  sram_256x64 window_bank_0 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[0]), .write(fill_use[0]),
                             .addr(bank_address[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_256x64 window_bank_1 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[1]), .write(fill_use[1]),
                             .addr(bank_address[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_256x64 window_bank_2 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[2]), .write(fill_use[2]),
                             .addr(bank_address[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_256x64 window_bank_3 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[3]), .write(fill_use[3]),
                             .addr(bank_address[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_256x64 window_bank_4 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[4]), .write(fill_use[4]),
                             .addr(bank_address[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_256x64 window_bank_5 (.clk(clk), .scan_en(scan_en), .enable(bank_enable[5]), .write(fill_use[5]),
                             .addr(bank_address[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));

  // --------------------------------------------------------------------------
  // Read routing, two cycles behind the request
  // --------------------------------------------------------------------------

  logic [2:0]            search_bank_d1;
  logic [2:0]            search_bank_d2;
  logic [1:0][BANKS-1:0] integral_select_d1;
  logic [1:0][BANKS-1:0] integral_select_d2;
  logic [1:0]            integral_grant_d1;

  always_ff @(posedge clk) begin
    search_bank_d1     <= search_bank;
    search_bank_d2     <= search_bank_d1;
    integral_select_d1 <= integral_select;
    integral_select_d2 <= integral_select_d1;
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

  // Integral words, one-hot bank select
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      integral_data[slot] = '0;
      for (int k = 0; k < BANKS; k++)
        if (integral_select_d2[slot][k])
          integral_data[slot] = integral_data[slot] | bank_rdata[k];
    end
  end

  // Segment assembly
  // The bank number is decoded against the six banks, so that no read falls
  // past the end of the array.
  function automatic logic [63:0] bank_word(input logic [2:0] bank);
    bank_word = '0;
    for (int k = 0; k < BANKS; k++)
      if (bank == 3'(k))
        bank_word = bank_rdata[k];
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      search_segment[64*i +: 64] <= bank_word(residue_sum(search_bank_d2, 3'(i)));
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_search_group_range : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !search_valid || (search_group < 5'd24 && search_row < 6'd47));
  a_fill_group_range : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fill_write_valid || (fill_write_group < 5'd24 && fill_write_row < 6'd47));
  a_buffer_copies_agree : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    stack[0].count == stack[1].count && stack[0].head == stack[1].head
    && buffer_taken[0] == buffer_taken[1]);

endmodule
