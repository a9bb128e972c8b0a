// ==================================================================
// enc_sort_limit.sv : per-list count limits from the sorted weights
// ==================================================================

module enc_sort_limit (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [8:0]   chosen [16],
  output logic         busy,
  output logic [12:0]  limit_count [15],
  output logic [8:0]   limit_equal [15],
  output logic [14:0]  limit_on,
  output logic         leaf_read,
  output logic [5:0]   leaf_address,
  input  logic [255:0] leaf_data
);

  // List l holds the leaves below rank chosen[l]. With c the weight at rank
  // chosen[l] - 1 and less the number of weights below c, a symbol of count
  // c is in the list when fewer than chosen[l] - less symbols of count c
  // come before it. Levels are visited from 15 down, so the last limit
  // found always belongs to the nearest list above with a limit.
  typedef enum logic [2:0] {
    IDLE,
    NEXT,
    VALUE,
    COMPARE,
    DECIDE
  } state_t;

  state_t      state;
  logic [3:0]  level;
  logic [3:0]  above;
  logic [8:0]  rank;
  logic [4:0]  search;
  logic [12:0] value;
  logic [12:0] value_above;
  logic [8:0]  less_above;
  logic [4:0]  below;
  logic        first_below;
  logic [8:0]  less;

  // Rank of the last chosen leaf
  assign busy  = state != IDLE;
  assign above = (level == 4'd15) ? 4'd15 : level + 4'd1;
  assign rank  = chosen[level] - 9'd1;
  assign less  = {search, 4'd0} + {4'd0, below};

  // ------------------------------------------------------------------
  // Weight word reads
  // ------------------------------------------------------------------

  always_comb begin
    leaf_read    = 1'b0;
    leaf_address = {1'b0, search};
    if (state == NEXT && chosen[level] != 9'd0 && !(level != 4'd15 && chosen[level] == chosen[above])) begin
      leaf_read    = 1'b1;
      leaf_address = {1'b0, rank[8:4]};
    end
    if (state == DECIDE && !first_below && search != 5'd0) begin
      leaf_read    = 1'b1;
      leaf_address = {1'b0, search - 5'd1};
    end
  end

  // ------------------------------------------------------------------
  // Weights below the limit in the word held on the port
  // ------------------------------------------------------------------

  // Ranks past chosen[l] - 1 in its own word are masked, since the fields
  // beyond the last leaf are not written
  logic [4:0] count_below;
  logic       lowest_below;

  always_comb begin
    count_below = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if ((search != rank[8:4] || 4'(k) <= rank[3:0]) && leaf_data[16*k +: 13] < value) begin
        count_below = count_below + 5'd1;
      end
    end
    lowest_below = leaf_data[12:0] < value;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            level <= 4'd15;
            state <= NEXT;
          end
        end

        NEXT: begin
          if (chosen[level] == 9'd0) begin
            limit_on[level-4'd1] <= 1'b0;
            level                <= level - 4'd1;
          end else if (level != 4'd15 && chosen[level] == chosen[above]) begin
            limit_on[level-4'd1]    <= 1'b1;
            limit_count[level-4'd1] <= value_above;
            limit_equal[level-4'd1] <= chosen[level] - less_above;
            level                   <= level - 4'd1;
          end else begin
            search <= rank[8:4];
            state  <= VALUE;
          end
          if (level == 4'd1 && (chosen[level] == 9'd0 || level != 4'd15 && chosen[level] == chosen[above])) begin
            state <= IDLE;
          end
        end

        VALUE: begin
          value <= leaf_data[16*rank[3:0] +: 13];
          if (level != 4'd15 && leaf_data[16*rank[3:0] +: 13] == value_above) begin
            limit_on[level-4'd1]    <= 1'b1;
            limit_count[level-4'd1] <= value_above;
            limit_equal[level-4'd1] <= chosen[level] - less_above;
            level                   <= level - 4'd1;
            state                   <= (level == 4'd1) ? IDLE : NEXT;
          end else begin
            state <= COMPARE;
          end
        end

        COMPARE: begin
          below       <= count_below;
          first_below <= lowest_below;
          state       <= DECIDE;
        end

        DECIDE: begin
          if (first_below || search == 5'd0) begin
            limit_on[level-4'd1]    <= 1'b1;
            limit_count[level-4'd1] <= value;
            limit_equal[level-4'd1] <= chosen[level] - less;
            value_above             <= value;
            less_above              <= less;
            level                   <= level - 4'd1;
            state                   <= (level == 4'd1) ? IDLE : NEXT;
          end else begin
            search <= search - 5'd1;
            state  <= COMPARE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
