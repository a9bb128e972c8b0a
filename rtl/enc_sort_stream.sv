// ==================================================================
// enc_sort_stream.sv : merge input stream with window and prefetch
// ==================================================================

module enc_sort_stream #(
  parameter int WIDTH = 16,
  parameter int SLOTS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                active,
  input  logic                sort_mode,
  input  logic [2:0]          level,
  input  logic                odd,
  input  logic [9:0]          length,
  input  logic                grant,
  output logic                request,
  output logic [5:0]          address,
  output logic                holding,
  output logic [2:0]          queued,
  input  logic [255:0]        read_data,
  input  logic [WIDTH:0]      shift,
  input  logic [4:0]          shift_count,
  output logic [WIDTH*20-1:0] window,
  output logic                window_full,
  output logic                fill_ready,
  output logic                have_width
);

  // An item is a 16-bit key behind a 4-bit segment, which is the run pair
  // of a sort pass. Pads are all ones and follow every real item.
  localparam logic [15:0] PAD_KEY = '1;
  localparam int          INDEX   = (SLOTS > 4) ? 3 : 2;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic [19:0]      window_item [WIDTH];
  logic             full;
  logic [15:0]      slot_key    [SLOTS][8];
  logic [3:0]       slot_segment [SLOTS];
  logic [INDEX-1:0] head;
  logic [2:0]       count;
  logic [2:0]       offset;
  logic [6:0]       word;
  logic             pending;
  logic             pending_pad;
  logic [4:0]       pending_valid;
  logic [3:0]       pending_segment;

  // ------------------------------------------------------------------
  // Next word
  // ------------------------------------------------------------------

  // Even runs in stream A, odd runs in stream B
  logic [6:0]  pair;
  logic [6:0]  run_offset;
  logic [7:0]  global_word;
  logic [11:0] first_item;
  logic [11:0] items_left;
  logic        next_real;
  logic [4:0]  next_valid;

  always_comb begin
    pair       = word >> level;
    run_offset = word & ((7'd1 << level) - 7'd1);
    if (sort_mode) begin
      global_word = ({1'b0, pair} << (level + 3'd1)) | ({7'd0, odd} << level) | {1'b0, run_offset};
    end else begin
      global_word = {1'b0, word};
    end
    first_item = {global_word, 4'd0};
    next_real  = first_item < {2'd0, length};
    items_left = {2'd0, length} - first_item;
    if (!next_real) begin
      next_valid = 5'd0;
    end else if (items_left >= 12'd16) begin
      next_valid = 5'd16;
    end else begin
      next_valid = items_left[4:0];
    end
  end

  assign address = global_word[5:0];

  // ------------------------------------------------------------------
  // Prefetch
  // ------------------------------------------------------------------

  // One word is outstanding at most. In a merge it may wait on the port
  // until two half slots are free. In a sort pass both runs share one
  // memory, so a word is only read when it can land at once.
  logic capture;
  logic room;
  logic issue_ok;
  logic issue;

  assign capture  = pending && ({1'b0, count} + 4'd2 <= 4'(SLOTS));
  assign room     = !sort_mode || ({1'b0, count} + 4'd2 + {2'd0, pending, 1'b0} <= 4'(SLOTS));
  assign issue_ok = active && room && (!pending || capture);
  assign request  = issue_ok && next_real;
  assign issue    = issue_ok && (!next_real || grant);
  assign holding  = pending && !pending_pad && !capture;
  assign queued   = count;

  // ------------------------------------------------------------------
  // Landing
  // ------------------------------------------------------------------

  logic [15:0]      land_key [2][8];
  logic [3:0]       land_segment;
  logic [INDEX-1:0] tail_low;
  logic [INDEX-1:0] tail_high;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 8; i++) begin
        land_key[h][i] = read_data[128*h+16*i +: 16];
        if (5'(8 * h + i) >= pending_valid) begin
          land_key[h][i] = PAD_KEY;
        end
      end
    end
    land_segment = pending_pad ? 4'hf : pending_segment;
    tail_low     = INDEX'((32'(head) + 32'(count)) % SLOTS);
    tail_high    = INDEX'((32'(head) + 32'(count) + 1) % SLOTS);
  end

  // ------------------------------------------------------------------
  // Items beyond the window
  // ------------------------------------------------------------------

  logic [19:0]      span_item [24];
  logic [19:0]      span_four [WIDTH+3];
  logic [19:0]      span_two  [WIDTH+1];
  logic [19:0]      extension [WIDTH];
  logic [INDEX-1:0] span_slot [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      span_slot[s] = INDEX'((32'(head) + s) % SLOTS);
      for (int i = 0; i < 8; i++) begin
        span_item[8*s+i] = {slot_segment[span_slot[s]], slot_key[span_slot[s]][i]};
      end
    end
  end

  // Offset into the head half slot, shifted by 4, 2 and 1
  always_comb begin
    for (int i = 0; i < WIDTH + 3; i++) begin
      span_four[i] = offset[2] ? span_item[i+4] : span_item[i];
    end
    for (int i = 0; i < WIDTH + 1; i++) begin
      span_two[i] = offset[1] ? span_four[i+2] : span_four[i];
    end
    for (int i = 0; i < WIDTH; i++) begin
      extension[i] = offset[0] ? span_two[i+1] : span_two[i];
    end
  end

  logic [5:0] available;

  assign available  = {count, 3'd0} - {3'd0, offset};
  assign have_width = available >= 6'(WIDTH);
  assign fill_ready = !full && have_width;

  // ------------------------------------------------------------------
  // Window shift
  // ------------------------------------------------------------------

  logic [19:0] joined    [2*WIDTH];
  logic [19:0] by_eight  [WIDTH+7];
  logic [19:0] by_four   [WIDTH+3];
  logic [19:0] by_two    [WIDTH+1];
  logic [19:0] by_one    [WIDTH];
  logic [19:0] next_item [WIDTH];

  // Shift by 8, 4, 2 and 1, or take the extension whole
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      joined[i]       = window_item[i];
      joined[WIDTH+i] = extension[i];
    end
    for (int j = 0; j < WIDTH + 7; j++) begin
      by_eight[j] = (shift_count[3] && j + 8 < 2 * WIDTH) ? joined[j+8] : joined[j];
    end
    for (int j = 0; j < WIDTH + 3; j++) begin
      by_four[j] = shift_count[2] ? by_eight[j+4] : by_eight[j];
    end
    for (int j = 0; j < WIDTH + 1; j++) begin
      by_two[j] = shift_count[1] ? by_four[j+2] : by_four[j];
    end
    for (int j = 0; j < WIDTH; j++) begin
      by_one[j] = shift_count[0] ? by_two[j+1] : by_two[j];
    end
    for (int j = 0; j < WIDTH; j++) begin
      next_item[j] = (shift_count[4] && WIDTH == 16) ? extension[j] : by_one[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WIDTH; j++) begin
      window_item[j] <= next_item[j];
    end
  end

  // ------------------------------------------------------------------
  // Queue pointers
  // ------------------------------------------------------------------

  // The pointers after each possible shift are formed from registers while
  // the merge path compares, and the one-hot shift only selects among them
  logic [2:0]       offset_after [WIDTH+1];
  logic [2:0]       pops_after   [WIDTH+1];
  logic [2:0]       next_offset;
  logic [2:0]       pops;
  logic [INDEX-1:0] head_after [3];
  logic [2:0]       count_after  [3];
  logic [INDEX-1:0] next_head;
  logic [2:0]       next_count;
  logic [5:0]       consumed;

  always_comb begin
    for (int s = 0; s <= WIDTH; s++) begin
      consumed        = {3'd0, offset} + 6'(s);
      offset_after[s] = consumed[2:0];
      pops_after[s]   = 3'b001 << consumed[4:3];
    end
    next_offset = 3'd0;
    pops        = 3'd0;
    for (int s = 0; s <= WIDTH; s++) begin
      next_offset = next_offset | ({3{shift[s]}} & offset_after[s]);
      pops        = pops | ({3{shift[s]}} & pops_after[s]);
    end
    for (int p = 0; p < 3; p++) begin
      head_after[p]  = INDEX'((32'(head) + p) % SLOTS);
      count_after[p] = count + (capture ? 3'd2 : 3'd0) - 3'(p);
    end
    next_head  = '0;
    next_count = 3'd0;
    for (int p = 0; p < 3; p++) begin
      next_head  = next_head | ({INDEX{pops[p]}} & head_after[p]);
      next_count = next_count | ({3{pops[p]}} & count_after[p]);
    end
  end

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      window[20*j +: 20] = window_item[j];
    end
  end

  assign window_full = full;

  // ------------------------------------------------------------------
  // Half slots
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture) begin
      slot_key[tail_low]      <= land_key[0];
      slot_key[tail_high]     <= land_key[1];
      slot_segment[tail_low]  <= land_segment;
      slot_segment[tail_high] <= land_segment;
    end
    if (issue) begin
      pending_pad     <= !next_real;
      pending_valid   <= next_valid;
      pending_segment <= sort_mode ? pair[3:0] : 4'd0;
    end
  end

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || start) begin
      full    <= 1'b0;
      head    <= '0;
      count   <= 3'd0;
      offset  <= 3'd0;
      word    <= 7'd0;
      pending <= 1'b0;
    end else begin
      if (!shift[0]) begin
        full <= 1'b1;
      end
      head    <= next_head;
      count   <= next_count;
      offset  <= next_offset;
      pending <= issue || (pending && !capture);
      if (issue && next_real) begin
        word <= word + 7'd1;
      end
    end
  end

endmodule
