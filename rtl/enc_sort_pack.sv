// ==================================================================
// enc_sort_pack.sv : packs merged items into memory words
// ==================================================================

module enc_sort_pack #(
  parameter int MERGE_WIDTH = 16,
  parameter int LANES       = (MERGE_WIDTH > 8) ? 16 : 8,
  parameter int LANE_BITS   = (16 % MERGE_WIDTH == 0) ? 17 : 21
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       start,
  input  logic                       sort_mode,
  input  logic                       final_pass,
  input  logic                       write_pairs,
  input  logic                       write_decisions,
  input  logic [6:0]                 decision_base,
  input  logic                       in_valid,
  input  logic                       in_last,
  input  logic [LANES*LANE_BITS-1:0] in_items,
  output logic                       busy,
  output logic                       package_write,
  output logic [5:0]                 package_address,
  output logic [255:0]               package_data,
  output logic                       leaf_write,
  output logic [5:0]                 leaf_address,
  output logic [255:0]               leaf_data,
  output logic                       decision_write,
  output logic [6:0]                 decision_address,
  output logic [63:0]                decision_data
);

  localparam int W = MERGE_WIDTH;

  function automatic int gcd(input int a, input int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  localparam int PAIRS         = (W + 1) / 2;
  localparam int ITEM_UNIT     = gcd(W, 16);
  localparam int PAIR_UNIT     = (W % 2 == 1) ? 1 : gcd(W / 2, 16);
  localparam int DECISION_UNIT = gcd(W, 64);

  // ------------------------------------------------------------------
  // Items
  // ------------------------------------------------------------------

  logic [15:0] weight [W];
  logic        leaf   [W];

  always_comb begin
    for (int p = 0; p < W; p++) begin
      weight[p] = in_items[LANE_BITS*p+1 +: 16];
      leaf[p]   = !in_items[LANE_BITS*p];
    end
  end

  // ------------------------------------------------------------------
  // Sorted counts
  // ------------------------------------------------------------------

  // Runs, or the leaf weights in the last pass
  logic [W*16-1:0] item_fields;
  logic            item_emit;
  logic [5:0]      item_address;
  logic [255:0]    item_word;
  logic            item_busy;

  always_comb begin
    for (int p = 0; p < W; p++) begin
      item_fields[16*p +: 16] = weight[p];
    end
  end

  enc_sort_fields #(
    .INPUTS (W),
    .UNIT   (ITEM_UNIT)
  ) u_items (
    .clk     (clk),
    .rst     (rst),
    .start   (start),
    .append  (in_valid && sort_mode),
    .last    (in_last),
    .number  (5'(W)),
    .fields  (item_fields),
    .emit    (item_emit),
    .address (item_address),
    .word    (item_word),
    .busy    (item_busy)
  );

  // ------------------------------------------------------------------
  // Pair sums
  // ------------------------------------------------------------------

  // Pairs are consecutive list positions. With W odd one item is carried
  // into the next step.
  logic [15:0]         carry_weight;
  logic                carry_valid;
  logic [15:0]         sequence_weight [W+1];
  logic [PAIRS*16-1:0] pair_fields;
  logic [4:0]          pair_number;
  logic                next_carry_valid;
  logic                pair_emit;
  logic [5:0]          pair_address;
  logic [255:0]        pair_word;
  logic                pair_busy;

  always_comb begin
    sequence_weight[0] = carry_weight;
    for (int i = 0; i < W; i++) begin
      sequence_weight[i+1] = weight[i];
    end
    pair_fields = '0;
    if (carry_valid) begin
      for (int i = 0; i < PAIRS; i++) begin
        if (2 * i + 1 <= W) begin
          pair_fields[16*i +: 16] = sequence_weight[2*i] + sequence_weight[2*i+1];
        end
      end
      pair_number      = 5'((W + 1) / 2);
      next_carry_valid = (W % 2) == 0;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        if (2 * i + 2 <= W) begin
          pair_fields[16*i +: 16] = sequence_weight[2*i+1] + sequence_weight[2*i+2];
        end
      end
      pair_number      = 5'(W / 2);
      next_carry_valid = (W % 2) == 1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      carry_weight <= weight[W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      carry_valid <= 1'b0;
    end else if (in_valid) begin
      carry_valid <= next_carry_valid;
    end
  end

  enc_sort_fields #(
    .INPUTS (PAIRS),
    .UNIT   (PAIR_UNIT)
  ) u_pairs (
    .clk     (clk),
    .rst     (rst),
    .start   (start),
    .append  (in_valid && write_pairs),
    .last    (in_last),
    .number  (pair_number),
    .fields  (pair_fields),
    .emit    (pair_emit),
    .address (pair_address),
    .word    (pair_word),
    .busy    (pair_busy)
  );

  // ------------------------------------------------------------------
  // Decisions
  // ------------------------------------------------------------------

  localparam int DECISION_BITS = 64 - DECISION_UNIT + W;

  logic [DECISION_BITS-1:0] decision_field;
  logic [DECISION_BITS-1:0] decision_next;
  logic [6:0]               decision_fill;
  logic [6:0]               decision_kept;
  logic [6:0]               decision_next_fill;
  logic                     decision_flush;
  logic [3:0]               decision_word;
  logic                     decision_emit;
  logic                     decision_append;

  assign decision_append = in_valid && write_decisions;
  assign decision_emit   = decision_fill >= 7'd64 || (decision_flush && decision_fill != 7'd0);

  always_comb begin
    decision_kept = decision_fill;
    decision_next = decision_field;
    if (decision_emit) begin
      decision_kept = (decision_fill >= 7'd64) ? decision_fill - 7'd64 : 7'd0;
      for (int i = 0; i < DECISION_BITS; i++) begin
        decision_next[i] = (i + 64 < DECISION_BITS) ? decision_field[(i + 64 < DECISION_BITS) ? i + 64 : 0] : 1'b0;
      end
    end
    decision_next_fill = decision_kept;
    if (decision_append) begin
      for (int u = 0; u * DECISION_UNIT < 64; u++) begin
        if (decision_kept == 7'(u * DECISION_UNIT)) begin
          for (int i = 0; i < W; i++) begin
            decision_next[u*DECISION_UNIT+i] = leaf[i];
          end
        end
      end
      decision_next_fill = decision_kept + 7'(W);
    end
  end

  always_ff @(posedge clk) begin
    decision_field <= decision_next;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      decision_fill  <= 7'd0;
      decision_flush <= 1'b0;
      decision_word  <= 4'd0;
    end else begin
      decision_fill <= decision_next_fill;
      if (decision_append && in_last) begin
        decision_flush <= 1'b1;
      end
      if (decision_emit) begin
        decision_word <= decision_word + 4'd1;
      end
    end
  end

  assign decision_write   = decision_emit;
  assign decision_address = decision_base + {3'd0, decision_word};
  assign decision_data    = decision_field[63:0];

  // ------------------------------------------------------------------
  // Write requests
  // ------------------------------------------------------------------

  assign package_write   = pair_emit || (item_emit && !final_pass);
  assign package_address = pair_emit ? pair_address : item_address;
  assign package_data    = pair_emit ? pair_word : item_word;
  assign leaf_write      = item_emit && final_pass;
  assign leaf_address    = item_address;
  assign leaf_data       = item_word;

  assign busy = item_busy || pair_busy || decision_emit;

endmodule
