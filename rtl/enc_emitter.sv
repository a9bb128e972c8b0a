// ==================================================================
// enc_emitter.sv : block header and symbol code emitter
// ==================================================================

module enc_emitter (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_mode,
  input  logic         blk_valid,
  input  logic         blk_ready,
  input  logic [11:0]  blk_origin,
  input  logic [12:0]  blk_symbols,
  input  logic [5:0]   blk_groups,
  input  logic [2:0]   blk_tables,
  input  logic [95:0]  blk_select,
  input  logic         blk_bank,
  input  logic         len_valid,
  output logic         len_ready,
  input  logic [23:0]  len_data,
  input  logic         codes_done,
  output logic         sr_ce,
  output logic [10:0]  sr_addr,
  output logic         sr_bank,
  input  logic [38:0]  sr_rd,
  output logic         te_ce,
  output logic [8:0]   te_addr,
  input  logic [127:0] table_rd,
  output logic         table_release,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         block_done,
  output logic [15:0]  block_beats,
  output logic         emitter_busy
);

  localparam int QUEUE_DEPTH  = 8;
  localparam int LENGTH_ROWS  = 258;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LENGTHS,
    SYMBOLS,
    DRAIN
  } state_t;

  state_t state;

  // Block metadata
  logic        block_accept;
  logic        meta_valid;
  logic [11:0] meta_origin;
  logic [12:0] meta_symbols;
  logic [5:0]  meta_groups;
  logic [2:0]  meta_tables;
  logic [95:0] meta_select;
  logic        meta_bank;
  logic        codes_seen;

  // Sequencer
  logic [129:0] header_fields;
  logic [2:0]   header_index;
  logic [7:0]   header_remaining;
  logic         header_final;
  logic [4:0]   header_length;
  logic [23:0]  header_data;
  logic [4:0]   field_length;
  logic [8:0]   length_count;
  logic [12:0]  position;
  logic         final_symbol;
  logic [4:0]   group;
  logic [3:0]   reserved;
  logic         credit;
  logic         issue_header;
  logic         issue_length;
  logic         issue_symbol;
  logic         issue_end;
  logic         issue_direct;
  logic         issue;
  logic         symbols_in_flight;
  logic [4:0]   direct_length;
  logic [23:0]  direct_data;
  logic [23:0]  direct_mask;

  // Request stage
  logic        request_symbol;
  logic        request_direct;
  logic        request_fetch;
  logic [1:0]  request_lane;
  logic [2:0]  request_table;
  logic        request_last;
  logic [23:0] request_data;
  logic [4:0]  request_length;
  logic        request_end;

  // Word stage
  logic        word_valid;
  logic        word_fetch;
  logic [1:0]  word_lane;
  logic [2:0]  word_table;
  logic        word_last;

  // Pick stage
  logic        pick_valid;
  logic [1:0]  pick_lane;
  logic [2:0]  pick_table;
  logic        pick_last;
  logic [35:0] symbol_word;
  logic [8:0]  symbol;

  // Lookup stage
  logic        lookup_valid;
  logic [2:0]  lookup_table;
  logic        lookup_last;

  // Code stage
  logic        code_valid;
  logic [2:0]  code_table;
  logic [14:0] table_code;
  logic [3:0]  table_length;

  // Select stage
  logic        select_valid;
  logic [14:0] select_code;
  logic [3:0]  select_length;
  logic [14:0] reversed_code;
  logic [14:0] aligned_code;

  // Chunk to the packer
  logic        chunk_valid;
  logic [23:0] chunk_data;
  logic [4:0]  chunk_length;
  logic        chunk_end;
  logic        chunk_taken;
  logic        packer_busy;

  // ------------------------------------------------------------------
  // Block metadata
  // ------------------------------------------------------------------

  assign block_accept = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
    end else if (block_accept) begin
      meta_valid <= 1'b1;
    end else if (issue_symbol && final_symbol) begin
      meta_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_accept) begin
      meta_origin  <= blk_origin;
      meta_symbols <= blk_symbols;
      meta_groups  <= blk_groups;
      meta_tables  <= blk_tables;
      meta_select  <= blk_select;
      meta_bank    <= blk_bank;
    end
  end

  // The pulse can come before the last length field has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      codes_seen <= 1'b0;
    end else if (codes_done) begin
      codes_seen <= 1'b1;
    end else if (issue_symbol && final_symbol) begin
      codes_seen <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  // Every item holds a queue entry from issue until the packer takes it
  assign credit = reserved < 4'(QUEUE_DEPTH);

  assign header_fields = {meta_select, meta_tables, meta_groups, meta_symbols, meta_origin};
  assign header_final  = header_remaining <= 8'd24;
  assign header_length = header_final ? header_remaining[4:0] : 5'd24;

  always_comb begin
    case (header_index)
      3'd0:    header_data = header_fields[23:0];
      3'd1:    header_data = header_fields[47:24];
      3'd2:    header_data = header_fields[71:48];
      3'd3:    header_data = header_fields[95:72];
      3'd4:    header_data = header_fields[119:96];
      default: header_data = {14'd0, header_fields[129:120]};
    endcase
  end

  assign field_length = {meta_tables, 2'b00};

  assign symbols_in_flight = (request_symbol | word_valid | pick_valid | lookup_valid | code_valid | select_valid);

  assign len_ready    = (state == LENGTHS) & credit;
  assign issue_header = (state == HEADER) & credit;
  assign issue_length = len_valid & len_ready;
  assign issue_symbol = (state == SYMBOLS) & codes_seen & credit;
  assign issue_end    = (state == DRAIN) & credit & ~symbols_in_flight;
  assign issue_direct = issue_header | issue_length | issue_end;
  assign issue        = issue_direct | issue_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (meta_valid) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (issue_header && header_final) begin
            state <= LENGTHS;
          end
        end
        LENGTHS: begin
          if (issue_length && length_count == 9'(LENGTH_ROWS - 1)) begin
            state <= SYMBOLS;
          end
        end
        SYMBOLS: begin
          if (issue_symbol && final_symbol) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (issue_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Header slices of 24 bits
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      header_index     <= '0;
      header_remaining <= 8'd34 + 8'(meta_groups) + 8'(meta_groups) + 8'(meta_groups);
    end else if (issue_header) begin
      header_index     <= header_index + 3'd1;
      header_remaining <= header_remaining - 8'd24;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      length_count <= '0;
    end else if (issue_length) begin
      length_count <= length_count + 9'd1;
    end
  end

  assign final_symbol = (position == meta_symbols - 13'd1);

  // Symbol position and its group, the last group taking the remainder
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      position <= '0;
      group    <= '0;
    end else if (issue_symbol) begin
      position <= position + 13'd1;
      if (position[6:0] == 7'h7f && group != 5'd31) begin
        group <= group + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(chunk_taken);
    end
  end

  // Direct items carry no bits beyond their length
  always_comb begin
    if (issue_header) begin
      direct_length = header_length;
      direct_data   = header_data;
    end else if (issue_length) begin
      direct_length = field_length;
      direct_data   = len_data;
    end else begin
      direct_length = 5'd0;
      direct_data   = 24'd0;
    end
  end

  assign direct_mask = ~(24'hff_ffff << direct_length);

  // ------------------------------------------------------------------
  // Request stage: symbol buffer read, one word for four symbols
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      request_symbol <= 1'b0;
      request_direct <= 1'b0;
      request_fetch  <= 1'b0;
    end else begin
      request_symbol <= issue_symbol;
      request_direct <= issue_direct;
      request_fetch  <= issue_symbol & (position[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_symbol) begin
      request_lane  <= position[1:0];
      request_table <= meta_select[3 * group +: 3];
      request_last  <= final_symbol;
      sr_addr       <= position[12:2];
      sr_bank       <= meta_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_direct) begin
      request_data   <= direct_data & direct_mask;
      request_length <= direct_length;
      request_end    <= issue_end;
    end
  end

  assign sr_ce = request_fetch;

  // ------------------------------------------------------------------
  // Word and pick stages: symbol out of the buffer word
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      word_valid <= request_symbol;
      pick_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_symbol) begin
      word_fetch <= request_fetch;
      word_lane  <= request_lane;
      word_table <= request_table;
      word_last  <= request_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pick_lane  <= word_lane;
      pick_table <= word_table;
      pick_last  <= word_last;
    end
    if (word_valid && word_fetch) begin
      symbol_word <= sr_rd[35:0];
    end
  end

  always_comb begin
    case (pick_lane)
      2'd0:    symbol = symbol_word[8:0];
      2'd1:    symbol = symbol_word[17:9];
      2'd2:    symbol = symbol_word[26:18];
      default: symbol = symbol_word[35:27];
    endcase
  end

  // ------------------------------------------------------------------
  // Lookup stage: table store read of the symbol's row
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      te_addr      <= symbol;
      lookup_table <= pick_table;
      lookup_last  <= pick_last;
    end
  end

  assign te_ce = lookup_valid;

  // The table store goes back to the front end after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      table_release <= 1'b0;
    end else begin
      table_release <= lookup_valid & lookup_last;
    end
  end

  // ------------------------------------------------------------------
  // Code stage: code and length of the group's table
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      code_table <= lookup_table;
    end
  end

  always_comb begin
    case (code_table)
      3'd0:    table_code = table_rd[14:0];
      3'd1:    table_code = table_rd[29:15];
      3'd2:    table_code = table_rd[44:30];
      3'd3:    table_code = table_rd[59:45];
      3'd4:    table_code = table_rd[74:60];
      3'd5:    table_code = table_rd[89:75];
      default: table_code = '0;
    endcase
  end

  always_comb begin
    case (code_table)
      3'd0:    table_length = table_rd[93:90];
      3'd1:    table_length = table_rd[97:94];
      3'd2:    table_length = table_rd[101:98];
      3'd3:    table_length = table_rd[105:102];
      3'd4:    table_length = table_rd[109:106];
      3'd5:    table_length = table_rd[113:110];
      default: table_length = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      select_code   <= table_code;
      select_length <= table_length;
    end
  end

  // ------------------------------------------------------------------
  // Select stage: code reversed, first code bit in bit 0
  // ------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      reversed_code[i] = select_code[14 - i];
    end
  end

  assign aligned_code = reversed_code >> (4'd15 - select_length);

  // ------------------------------------------------------------------
  // Chunk to the packer
  // ------------------------------------------------------------------

  // Direct items never meet a symbol here, because a header or length
  // item is issued only while no symbol is in flight.
  assign chunk_valid  = select_valid | request_direct;
  assign chunk_data   = select_valid ? {9'd0, aligned_code} : request_data;
  assign chunk_length = select_valid ? {1'b0, select_length} : request_length;
  assign chunk_end    = ~select_valid & request_end;

  enc_packer #(
    .DEPTH (QUEUE_DEPTH)
  ) u_packer (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_length (chunk_length),
    .chunk_end    (chunk_end),
    .chunk_taken  (chunk_taken),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .block_done   (block_done),
    .block_beats  (block_beats),
    .packer_busy  (packer_busy)
  );

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      emitter_busy <= 1'b0;
    end else begin
      emitter_busy <= (state != IDLE) | meta_valid | (reserved != '0) | packer_busy;
    end
  end

endmodule
