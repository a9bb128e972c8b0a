// ==================================================================
// enc_intake.sv : stream intake, move-to-front and zero-run coder
// ==================================================================

module enc_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [11:0] in_origin,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_table_limit,
  input  logic [8:0]  cfg_threshold,
  output logic        sb_ce,
  output logic [10:0] sb_addr,
  output logic [38:0] sb_wd,
  output logic        sb_bank,
  output logic        framing_error,
  output logic        front_busy,
  output logic [11:0] blk_origin,
  output logic [12:0] blk_symbols,
  output logic        blk_bank,
  output logic        symbol_valid,
  output logic [8:0]  symbol_value,
  output logic [12:0] symbol_position,
  output logic        symbol_last,
  output logic        symbol_abort,
  output logic [2:0]  block_table_limit,
  output logic [8:0]  block_threshold,
  input  logic        front_release
);

  localparam logic [1:0] BEAT_DATA  = 2'd0;
  localparam logic [1:0] BEAT_LAST  = 2'd1;
  localparam logic [1:0] BEAT_ABORT = 2'd2;

  localparam logic [8:0] SYMBOL_EOB = 9'd257;

  // Entries whose index has the given bit set
  function automatic logic [255:0] index_mask(input logic [2:0] bit_index);
    logic [7:0] index;
    for (int entry = 0; entry < 256; entry++) begin
      index             = 8'(entry);
      index_mask[entry] = index[bit_index];
    end
  endfunction

  // Port register
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;
  logic [11:0] port_origin;
  logic        port_sampled;
  logic        port_held;
  logic        port_arrival;
  logic        port_full;
  logic        port_move;
  logic        arrival_delayed;
  logic        ready_next;

  // Framing
  logic [9:0] beat_count;
  logic       count_at_end;
  logic       discard;
  logic       block_start;
  logic       block_start_next;
  logic [1:0] port_kind;
  logic       frame_fault;

  // Configuration
  logic [2:0] pending_limit;
  logic [8:0] pending_threshold;

  // Beat register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [1:0]  beat_kind;
  logic [2:0]  beat_item;
  logic        beat_first;
  logic        beat_final;
  logic        beat_token;
  logic        beat_take;
  logic        beat_free;

  // Byte register and move-to-front
  logic              byte_valid;
  logic [7:0]        byte_value;
  logic              byte_token;
  logic              byte_abort;
  logic              byte_free;
  logic              mtf_go;
  logic [255:0][7:0] recency;
  logic [255:0][7:0] recency_next;
  logic              recency_clock;
  logic              recency_enable;
  logic              recency_init;
  logic [255:0]      match;
  logic [15:1]       block_match;
  logic [15:0]       block_above;
  logic [255:0]      shift_down;
  logic [7:0]        match_index;

  // Index register
  logic       index_valid;
  logic [7:0] index_value;
  logic       index_zero;
  logic       index_token;
  logic       index_abort;
  logic       index_accept;
  logic       index_run;

  // Zero-run coder
  logic [12:0] run_length;
  logic        run_pending;
  logic        segment_valid;
  logic [12:0] segment_run;
  logic        segment_digits;
  logic [8:0]  segment_symbol;
  logic        segment_last;
  logic        segment_load;
  logic        abort_accept;
  logic        emit;
  logic [8:0]  emit_value;
  logic [12:0] digit_next;
  logic        digit_more;
  logic [12:0] symbol_count;

  // Symbol buffer packing
  logic [26:0] pack;
  logic [35:0] word;
  logic        word_done;

  // Block hand-over
  logic wait_release;
  logic block_commit;
  logic bank;

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------

  // The stream inputs go straight into flops enabled by in_ready, so a
  // beat is known to be taken only in the next cycle (port_arrival).
  always_ff @(posedge clk) begin
    if (in_ready) begin
      port_valid  <= in_valid;
      port_data   <= in_data;
      port_last   <= in_last;
      port_origin <= in_origin;
    end
  end

  assign port_arrival = port_sampled & port_valid;
  assign port_full    = port_arrival | port_held;
  assign port_move    = port_full & (discard | beat_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_sampled    <= 1'b0;
      port_held       <= 1'b0;
      arrival_delayed <= 1'b0;
    end else begin
      port_sampled    <= in_ready;
      port_held       <= port_full & ~port_move;
      arrival_delayed <= port_arrival;
    end
  end

  // in_ready is a one-cycle pulse, at least four cycles after the last
  // beat taken, and only into an empty port register. A new block waits
  // for the configuration's enable.
  assign block_start_next = port_move ? port_last : block_start;

  assign ready_next = cfg_valid
                    & ~in_ready
                    & ~port_arrival
                    & ~arrival_delayed
                    & (~port_held | port_move)
                    & (~block_start_next | cfg_enable);

  // in_ready drops on the edge on which the domain reset rises, so no beat
  // is offered to logic in reset. A beat taken on that edge is dropped by
  // the reset in the next cycle.
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------

  assign count_at_end = &beat_count;
  assign frame_fault  = ~discard & (port_last ^ count_at_end);

  always_comb begin
    if (port_last & count_at_end) begin
      port_kind = BEAT_LAST;
    end else if (port_last | count_at_end) begin
      port_kind = BEAT_ABORT;
    end else begin
      port_kind = BEAT_DATA;
    end
  end

  // Every in_last ends a block, a fragment or a discard
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count    <= '0;
      discard       <= 1'b0;
      block_start   <= 1'b1;
      framing_error <= 1'b0;
    end else begin
      framing_error <= port_move & frame_fault;
      block_start   <= block_start_next;
      if (port_move) begin
        if (discard) begin
          discard <= ~port_last;
        end else if (port_kind == BEAT_DATA) begin
          beat_count <= beat_count + 10'd1;
        end else begin
          beat_count <= '0;
          discard    <= ~port_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_move & ~discard & (port_kind == BEAT_LAST)) begin
      blk_origin <= port_origin;
    end
  end

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  // Sampled with every in_ready pulse that may take the first beat of a
  // block, so the value kept is the one of the transfer.
  always_ff @(posedge clk) begin
    if (in_ready & block_start) begin
      pending_threshold <= cfg_threshold;
      case (cfg_table_limit)
        3'd0:    pending_limit <= 3'd1;
        3'd7:    pending_limit <= 3'd6;
        default: pending_limit <= cfg_table_limit;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take & beat_first & (beat_item == 3'd0)) begin
      block_table_limit <= pending_limit;
      block_threshold   <= pending_threshold;
    end
  end

  // ------------------------------------------------------------------
  // Beat register
  // ------------------------------------------------------------------

  // Items of a beat: bytes 0 to 3, then the end-of-block token after the
  // last beat. A dropped fragment leaves only the abort token.
  assign beat_token = (beat_kind == BEAT_ABORT) | beat_item[2];
  assign beat_final = (beat_kind == BEAT_ABORT) | (beat_kind == BEAT_LAST ? beat_item[2] : &beat_item[1:0]);
  assign beat_take  = beat_valid & byte_free & ~wait_release;
  assign beat_free  = ~beat_valid | (beat_take & beat_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (port_move & ~discard) begin
      beat_valid <= 1'b1;
    end else if (beat_take & beat_final) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_move & ~discard) begin
      beat_data  <= port_data;
      beat_kind  <= port_kind;
      beat_first <= block_start;
      beat_item  <= 3'd0;
    end else if (beat_take) begin
      beat_item  <= beat_item + 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Byte register
  // ------------------------------------------------------------------

  assign byte_free = ~byte_valid | mtf_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
    end else if (beat_take) begin
      byte_valid <= 1'b1;
    end else if (mtf_go) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      byte_value <= beat_data[8 * beat_item[1:0] +: 8];
      byte_token <= beat_token;
      byte_abort <= beat_kind == BEAT_ABORT;
    end
  end

  // ------------------------------------------------------------------
  // Move-to-front
  // ------------------------------------------------------------------

  assign mtf_go = byte_valid & (~index_valid | index_accept);

  // Both tokens reload the identity list for the next block
  assign recency_enable = rst | mtf_go;
  assign recency_init   = rst | byte_token;

  enc_clock_gate u_recency_gate (
    .clk       (clk),
    .enable    (recency_enable),
    .scan_mode (scan_mode),
    .gated_clk (recency_clock)
  );

  // Match position
  for (genvar entry = 0; entry < 256; entry++) begin : g_match
    assign match[entry] = recency[entry] == byte_value;
  end

  // Entry i shifts down when the match lies at i or beyond. The OR is
  // split into 16 blocks of 16 entries to keep the loop shallow.
  for (genvar block = 1; block < 16; block++) begin : g_block
    assign block_match[block] = |match[16 * block +: 16];
  end

  for (genvar block = 0; block < 16; block++) begin : g_above
    if (block == 15) begin : g_top
      assign block_above[block] = 1'b0;
    end else begin : g_rest
      assign block_above[block] = |block_match[15:block + 1];
    end
  end

  for (genvar entry = 0; entry < 256; entry++) begin : g_shift
    localparam int OFFSET = entry % 16;
    assign shift_down[entry] = (|match[entry +: 16 - OFFSET]) | block_above[entry / 16];
  end

  // Match index, one OR over the entries of each index bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_index
    assign match_index[bit_index] = |(match & index_mask(3'(bit_index)));
  end

  // List update
  always_comb begin
    recency_next[0] = recency_init ? 8'd0 : byte_value;
    for (int entry = 1; entry < 256; entry++) begin
      if (recency_init) begin
        recency_next[entry] = 8'(entry);
      end else if (shift_down[entry]) begin
        recency_next[entry] = recency[entry - 1];
      end else begin
        recency_next[entry] = recency[entry];
      end
    end
  end

  always_ff @(posedge recency_clock) begin
    recency <= recency_next;
  end

  // ------------------------------------------------------------------
  // Index register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else if (mtf_go) begin
      index_valid <= 1'b1;
    end else if (index_accept) begin
      index_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mtf_go) begin
      index_value <= match_index;
      index_zero  <= match[0];
      index_token <= byte_token;
      index_abort <= byte_abort;
    end
  end

  // ------------------------------------------------------------------
  // Zero-run coder
  // ------------------------------------------------------------------

  // A zero index only counts. A non-zero index or the end-of-block token
  // opens a segment (run digits, then its symbol), which waits while the
  // previous segment still has digits to send.
  assign index_run    = ~index_token & index_zero;
  assign index_accept = index_valid & (index_abort | index_run | ~segment_valid | ~segment_digits);
  assign segment_load = index_accept & ~index_abort & ~index_run;
  assign abort_accept = index_valid & index_abort;

  assign emit       = segment_valid & ~abort_accept;
  assign emit_value = segment_digits ? {8'd0, ~segment_run[0]} : segment_symbol;

  // Bijective base 2: RUNA (k odd) leaves (k-1)/2, RUNB (k even) (k-2)/2
  assign digit_next = segment_run[0] ? {1'b0, segment_run[12:1]} : {1'b0, segment_run[12:1]} - 13'd1;
  assign digit_more = (|segment_run[12:2]) | (&segment_run[1:0]);

  always_ff @(posedge clk) begin
    if (rst | abort_accept) begin
      run_length  <= '0;
      run_pending <= 1'b0;
    end else if (index_accept & index_run) begin
      run_length  <= run_length + 13'd1;
      run_pending <= 1'b1;
    end else if (segment_load) begin
      run_length  <= '0;
      run_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort_accept) begin
      segment_valid <= 1'b0;
    end else if (segment_load) begin
      segment_valid <= 1'b1;
    end else if (segment_valid & ~segment_digits) begin
      segment_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_load) begin
      segment_run    <= run_length;
      segment_digits <= run_pending;
      segment_symbol <= index_token ? SYMBOL_EOB : {1'b0, index_value} + 9'd1;
      segment_last   <= index_token;
    end else if (segment_valid & segment_digits) begin
      segment_run    <= digit_next;
      segment_digits <= digit_more;
    end
  end

  // ------------------------------------------------------------------
  // Symbol register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_abort <= 1'b0;
    end else begin
      symbol_valid <= emit;
      symbol_abort <= abort_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      symbol_value    <= emit_value;
      symbol_last     <= ~segment_digits & segment_last;
      symbol_position <= symbol_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | front_release) begin
      symbol_count <= '0;
    end else if (emit) begin
      symbol_count <= symbol_count + 13'd1;
    end
  end

  assign blk_symbols = symbol_count;

  // ------------------------------------------------------------------
  // Symbol buffer writes
  // ------------------------------------------------------------------

  // Four symbols a word. Slots above the last symbol of a block are zero.
  // Each slot is written at a constant offset, because the netlist form
  // of a variable part-select write is simulated wrongly.
  always_comb begin
    word = {9'd0, pack};
    for (int slot = 0; slot < 4; slot++) begin
      if (symbol_position[1:0] == 2'(slot)) begin
        word[9 * slot +: 9] = symbol_value;
      end
    end
  end

  assign word_done = symbol_valid & (symbol_last | (&symbol_position[1:0]));

  always_ff @(posedge clk) begin
    if (rst | symbol_abort | word_done) begin
      pack <= '0;
    end else if (symbol_valid) begin
      pack <= word[26:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_ce <= 1'b0;
    end else begin
      sb_ce <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      sb_addr <= symbol_position[12:2];
      sb_wd   <= {3'd0, word};
    end
  end

  // ------------------------------------------------------------------
  // Block hand-over
  // ------------------------------------------------------------------

  // After a token the next block waits until the selector has counted
  // the block (or rolled back the fragment). Only a counted block moves
  // the symbol buffer to the other bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_release <= 1'b0;
      block_commit <= 1'b0;
      bank         <= 1'b0;
    end else if (beat_take & beat_token) begin
      wait_release <= 1'b1;
      block_commit <= beat_kind != BEAT_ABORT;
    end else if (front_release) begin
      wait_release <= 1'b0;
      bank         <= bank ^ block_commit;
    end
  end

  assign sb_bank  = bank;
  assign blk_bank = bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_busy <= 1'b0;
    end else begin
      front_busy <= ~block_start_next
                  | port_full
                  | beat_valid
                  | byte_valid
                  | index_valid
                  | segment_valid
                  | wait_release;
    end
  end

endmodule
