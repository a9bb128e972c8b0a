// ==================================================================
// enc_counter.sv : group histogram updates in two memories
// ==================================================================

module enc_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         symbol_valid,
  input  logic [8:0]   symbol_value,
  input  logic [12:0]  symbol_position,
  input  logic         symbol_last,
  input  logic         symbol_abort,
  output logic         hist0_ce,
  output logic         hist0_we,
  output logic [7:0]   hist0_addr,
  output logic [255:0] hist0_wd,
  input  logic [255:0] hist0_rd,
  output logic         hist1_ce,
  output logic         hist1_we,
  output logic [7:0]   hist1_addr,
  output logic [255:0] hist1_wd,
  input  logic [255:0] hist1_rd,
  input  logic         pass_read,
  input  logic [7:0]   pass_row,
  output logic         row_valid0,
  output logic         row_valid1,
  output logic         update_valid,
  output logic [8:0]   update_symbol,
  output logic         update_parity,
  output logic [4:0]   update_group,
  output logic         update_first,
  output logic         update_end,
  output logic         update_last,
  output logic         update_abort,
  output logic [7:0]   update_count
);

  // Read stage
  logic        read_row;
  logic        read0;
  logic        read1;
  logic [7:0]  lookup_row;
  logic [4:0]  symbol_group;
  logic        group_first;
  logic        group_end;
  logic [31:0] update_lane;

  // Write stage
  logic             write0;
  logic             write1;
  logic [255:0]     current0;
  logic [255:0]     current1;
  logic [7:0]       count0;
  logic [7:0]       count1;
  logic [7:0]       increment0;
  logic [7:0]       increment1;
  logic [255:0]     lane_mask;
  logic [7:0][31:0] column0;
  logic [7:0][31:0] column1;

  // Row-valid flags
  logic [255:0] written0;
  logic [255:0] written1;
  logic [255:0] written_row;
  logic         clear_flags;
  logic         flags0_clock;
  logic         flags1_clock;

  // ------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------

  // Symbols 256 and 257 have no memory row
  assign read_row = symbol_valid & ~symbol_value[8];
  assign read0    = read_row & ~symbol_position[0];
  assign read1    = read_row & symbol_position[0];

  assign lookup_row = pass_read ? pass_row : symbol_value[7:0];

  // Group min(p >> 7, 31), where only p = 4096 reaches bit 12
  assign symbol_group = symbol_position[12] ? 5'd31 : symbol_position[11:7];
  assign group_first  = ~symbol_position[12] & ~(|symbol_position[6:0]);
  assign group_end    = symbol_last | (~symbol_position[12] & ~(&symbol_position[11:7]) & (&symbol_position[6:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_abort <= 1'b0;
    end else begin
      update_valid <= symbol_valid;
      update_abort <= symbol_abort;
    end
  end

  // The lane is also kept one-hot, so the lane selection in the write
  // stage does not wait for a decoder with a fan-out of 512.
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      update_symbol <= symbol_value;
      update_parity <= symbol_position[0];
      update_group  <= symbol_group;
      update_lane   <= 32'd1 << symbol_group;
      update_first  <= group_first;
      update_end    <= group_end;
      update_last   <= symbol_last;
    end
  end

  // Flags of the row read in this cycle, for both memories
  always_ff @(posedge clk) begin
    row_valid0 <= written0[lookup_row];
    row_valid1 <= written1[lookup_row];
  end

  // ------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------

  // The read data of the previous cycle comes back with one lane
  // incremented. A row not yet written in this block reads as zero. This
  // is the macro-to-macro loop and has no pipeline register.
  assign write0 = update_valid & ~update_symbol[8] & ~update_parity;
  assign write1 = update_valid & ~update_symbol[8] & update_parity;

  assign current0 = hist0_rd & {256{row_valid0}};
  assign current1 = hist1_rd & {256{row_valid1}};

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_mask
    assign lane_mask[8 * lane +: 8] = {8{update_lane[lane]}};
  end

  // Lane selection as one OR per count bit over the 32 lanes
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_count
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign column0[bit_index][lane] = current0[8 * lane + bit_index];
      assign column1[bit_index][lane] = current1[8 * lane + bit_index];
    end
    assign count0[bit_index] = |(column0[bit_index] & update_lane);
    assign count1[bit_index] = |(column1[bit_index] & update_lane);
  end

  assign increment0 = count0 + 8'd1;
  assign increment1 = count1 + 8'd1;

  assign hist0_wd = (current0 & ~lane_mask) | ({32{increment0}} & lane_mask);
  assign hist1_wd = (current1 & ~lane_mask) | ({32{increment1}} & lane_mask);

  assign update_count = update_parity ? count1 : count0;

  // ------------------------------------------------------------------
  // Memory ports
  // ------------------------------------------------------------------

  // Alternate positions go to alternate memories, so a memory never sees
  // a read and a write in one cycle.
  assign hist0_ce   = read0 | write0 | pass_read;
  assign hist0_we   = write0;
  assign hist0_addr = write0 ? update_symbol[7:0] : lookup_row;

  assign hist1_ce   = read1 | write1 | pass_read;
  assign hist1_we   = write1;
  assign hist1_addr = write1 ? update_symbol[7:0] : lookup_row;

  // ------------------------------------------------------------------
  // Row-valid flags
  // ------------------------------------------------------------------

  // Cleared by a dropped fragment and by the count pass once it has read
  // the last row
  assign clear_flags = rst | update_abort | (pass_read & (&pass_row));
  assign written_row = 256'd1 << update_symbol[7:0];

  enc_clock_gate u_flags0_gate (
    .clk       (clk),
    .enable    (write0 | clear_flags),
    .scan_mode (scan_mode),
    .gated_clk (flags0_clock)
  );

  enc_clock_gate u_flags1_gate (
    .clk       (clk),
    .enable    (write1 | clear_flags),
    .scan_mode (scan_mode),
    .gated_clk (flags1_clock)
  );

  always_ff @(posedge flags0_clock) begin
    if (clear_flags) begin
      written0 <= '0;
    end else begin
      written0 <= written0 | written_row;
    end
  end

  always_ff @(posedge flags1_clock) begin
    if (clear_flags) begin
      written1 <= '0;
    end else begin
      written1 <= written1 | written_row;
    end
  end

endmodule
