// ==================================================================
// enc_selector.sv : online table selection and table count pass
// ==================================================================

module enc_selector #(
  parameter int MERGE_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         update_valid,
  input  logic [8:0]   update_symbol,
  input  logic         update_parity,
  input  logic [4:0]   update_group,
  input  logic         update_first,
  input  logic         update_end,
  input  logic         update_last,
  input  logic         update_abort,
  input  logic [7:0]   update_count,
  input  logic         row_valid0,
  input  logic         row_valid1,
  input  logic [255:0] hist0_rd,
  input  logic [255:0] hist1_rd,
  output logic         pass_read,
  output logic [7:0]   pass_row,
  input  logic [2:0]   block_table_limit,
  input  logic [8:0]   block_threshold,
  output logic         tf_ce,
  output logic         tf_we,
  output logic [8:0]   tf_addr,
  output logic [127:0] tf_wd,
  input  logic         table_free,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [5:0]   blk_groups,
  output logic [2:0]   blk_tables,
  output logic [95:0]  blk_select,
  output logic         front_release
);

  localparam int TABLES = 6;

  // Largest distinct-symbol count that allows six, five, four, three and
  // two tables, from the sort budget of the width in use. A larger count
  // allows one table.
  localparam logic [8:0] LIMIT_SIX   = (MERGE_WIDTH == 16) ? 9'd1   : 9'd80;
  localparam logic [8:0] LIMIT_FIVE  = (MERGE_WIDTH == 16) ? 9'd1   : 9'd121;
  localparam logic [8:0] LIMIT_FOUR  = (MERGE_WIDTH == 16) ? 9'd9   : 9'd173;
  localparam logic [8:0] LIMIT_THREE = (MERGE_WIDTH == 16) ? 9'd65  : 9'd258;
  localparam logic [8:0] LIMIT_TWO   = (MERGE_WIDTH == 16) ? 9'd203 : 9'd258;

  if (MERGE_WIDTH != 8 && MERGE_WIDTH != 16) begin : g_width_check
    $fatal(1, "enc_selector: no sort budget for MERGE_WIDTH %0d, only 8 and 16", MERGE_WIDTH);
  end

  typedef enum logic [1:0] {
    PHASE_COLLECT,
    PHASE_COUNTED,
    PHASE_PASS,
    PHASE_OFFER
  } phase_t;

  phase_t phase;

  // Carry-save tree of 3:2 compressors over 32 masked eight-bit values,
  // then one adder. The sum never exceeds 4,097, so 13 bits hold it.
  // Each level turns every three operands into two: 32, 22, 15, 10, 7,
  // 5, 4, 3 and 2.
  localparam int LEVELS = 8;

  function automatic logic [12:0] masked_sum(input logic [255:0] values, input logic [31:0] mask);
    logic [12:0] operand [LEVELS + 1][32];
    int          count;
    int          triples;
    for (int level = 0; level <= LEVELS; level++) begin
      for (int k = 0; k < 32; k++) begin
        operand[level][k] = '0;
      end
    end
    for (int g = 0; g < 32; g++) begin
      operand[0][g] = mask[g] ? {5'd0, values[8 * g +: 8]} : 13'd0;
    end
    count = 32;
    for (int level = 0; level < LEVELS; level++) begin
      triples = count / 3;
      for (int k = 0; k < triples; k++) begin
        operand[level + 1][2 * k]     = operand[level][3 * k] ^ operand[level][3 * k + 1] ^ operand[level][3 * k + 2];
        operand[level + 1][2 * k + 1] = ((operand[level][3 * k] & operand[level][3 * k + 1])
                                       | (operand[level][3 * k] & operand[level][3 * k + 2])
                                       | (operand[level][3 * k + 1] & operand[level][3 * k + 2])) << 1;
      end
      for (int k = 3 * triples; k < count; k++) begin
        operand[level + 1][k - triples] = operand[level][k];
      end
      count = count - triples;
    end
    return operand[LEVELS][0] + operand[LEVELS][1];
  endfunction

  // Table t of six folded into one of allowed tables, t mod allowed
  function automatic logic [2:0] fold_table(input logic [2:0] table_index, input logic [2:0] allowed);
    if (allowed == 3'd1) begin
      return 3'd0;
    end else if (allowed == 3'd2) begin
      return {2'd0, table_index[0]};
    end else if (table_index >= allowed) begin
      return table_index - allowed;
    end else begin
      return table_index;
    end
  endfunction

  // Tables
  logic [2:0]  table_count;
  logic [5:0]  table_active;
  logic [4:0]  leader_group [TABLES];
  logic [6:0]  row256_leader [TABLES][2];
  logic [12:0] row256_total [TABLES];
  logic [2:0]  eob_table;
  logic        block_reset;

  // Compare stage
  logic [255:0]      update_row;
  logic              row_valid;
  logic [31:0]       lane_below;
  logic [4:0]        previous_group;
  logic [4:0]        leader_lane [TABLES];
  logic [6:0]        reference256 [TABLES];
  logic [TABLES-1:0] below;
  logic [6:0]        row256_current [2];
  logic [6:0]        row256_previous [2];
  logic              update_row256;

  // Distance stage
  logic              stage2_valid;
  logic [TABLES-1:0] stage2_below;
  logic              stage2_first;
  logic              stage2_end;
  logic              stage2_last;
  logic [4:0]        stage2_group;
  logic              stage2_abort;
  logic [8:0]        distance [TABLES];
  logic [6:0]        row256_done [2];

  // Decision stage
  logic              stage3_decide;
  logic [4:0]        stage3_group;
  logic              stage3_last;
  logic              stage3_abort;
  logic [TABLES-1:0] over;
  logic              found;
  logic [9:0]        key [TABLES];
  logic              pick01;
  logic              pick23;
  logic              pick45;
  logic              pick03;
  logic              pick05;
  logic [9:0]        key01;
  logic [9:0]        key23;
  logic [9:0]        key45;
  logic [9:0]        key03;
  logic [2:0]        index01;
  logic [2:0]        index23;
  logic [2:0]        index45;
  logic [2:0]        index03;
  logic [2:0]        nearest;
  logic [2:0]        choice;

  // Total stage
  logic       stage4_apply;
  logic [2:0] stage4_choice;
  logic [7:0] stage4_sum;
  logic       stage4_last;
  logic       stage4_abort;

  // Distinct symbols and table fold
  logic       clear_distinct;
  logic       last_row_valid;
  logic [7:0] last_row;
  logic       row_seen;
  logic       seen256;
  logic       new_symbol;
  logic [8:0] distinct;
  logic [2:0] tables_allowed;
  logic       fold;
  logic [2:0] fold_source;
  logic [2:0] fold_target;

  // Count pass
  logic [8:0]   issue_row;
  logic         pass1_valid;
  logic [8:0]   pass1_row;
  logic         pass2_valid;
  logic [8:0]   pass2_row;
  logic [255:0] group_sum;
  logic         sum_clock;
  logic         sum_enable;
  logic [255:0] pass_sum;
  logic [31:0]  table_groups [TABLES];
  logic [12:0]  table_sum [TABLES];
  logic [77:0]  pass_word;

  // ------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------

  // Each table gets one bit, set when the current group holds fewer of
  // this symbol at this parity than the table's leader. A table not yet
  // founded compares against the previous group, so the table that group
  // may found at its decision is tracked from the next group's first
  // symbol on.
  assign update_row     = update_parity ? hist1_rd : hist0_rd;
  assign row_valid      = update_parity ? row_valid1 : row_valid0;
  assign previous_group = update_group - 5'd1;
  assign update_row256  = update_valid & (update_symbol == 9'd256);

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign lane_below[lane] = update_count < update_row[8 * lane +: 8];
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_compare
    assign leader_lane[t]  = table_active[t] ? leader_group[t] : previous_group;
    assign reference256[t] = table_active[t] ? row256_leader[t][update_parity] : row256_previous[update_parity];
    always_comb begin
      if (update_symbol[8] & update_symbol[0]) begin
        below[t] = 1'b0;
      end else if (update_symbol[8]) begin
        below[t] = row256_current[update_parity] < reference256[t];
      end else begin
        below[t] = row_valid & lane_below[leader_lane[t]];
      end
    end
  end

  // Row 256 of the current and previous group, per parity
  always_ff @(posedge clk) begin
    if (rst | block_reset) begin
      row256_current[0]  <= '0;
      row256_current[1]  <= '0;
      row256_previous[0] <= '0;
      row256_previous[1] <= '0;
    end else if (update_valid & update_end) begin
      row256_previous[0] <= row256_current[0] + {6'd0, update_row256 & ~update_parity};
      row256_previous[1] <= row256_current[1] + {6'd0, update_row256 & update_parity};
      row256_current[0]  <= '0;
      row256_current[1]  <= '0;
    end else if (update_row256) begin
      row256_current[update_parity] <= row256_current[update_parity] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_abort <= 1'b0;
    end else begin
      stage2_valid <= update_valid;
      stage2_abort <= update_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      stage2_below <= below;
      stage2_first <= update_first;
      stage2_end   <= update_end;
      stage2_last  <= update_last;
      stage2_group <= update_group;
    end
  end

  // ------------------------------------------------------------------
  // Distance stage
  // ------------------------------------------------------------------

  // Each distance starts at the leader's size, 128
  for (genvar t = 0; t < TABLES; t++) begin : g_distance
    always_ff @(posedge clk) begin
      if (stage2_valid) begin
        if (stage2_first) begin
          distance[t] <= stage2_below[t] ? 9'd127 : 9'd129;
        end else if (stage2_below[t]) begin
          distance[t] <= distance[t] - 9'd1;
        end else begin
          distance[t] <= distance[t] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid & stage2_end) begin
      row256_done[0] <= row256_previous[0];
      row256_done[1] <= row256_previous[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_decide <= 1'b0;
      stage3_abort  <= 1'b0;
    end else begin
      stage3_decide <= stage2_valid & stage2_end;
      stage3_abort  <= stage2_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid & stage2_end) begin
      stage3_group <= stage2_group;
      stage3_last  <= stage2_last;
    end
  end

  // ------------------------------------------------------------------
  // Decision stage
  // ------------------------------------------------------------------

  // A group founds a table when every table is further than the
  // threshold and the limit allows one more. Group 0 always founds.
  for (genvar t = 0; t < TABLES; t++) begin : g_key
    assign over[t] = distance[t] > block_threshold;
    assign key[t]  = {~table_active[t], distance[t]};
  end

  assign found = (table_count < block_table_limit) & (&(over | ~table_active));

  // Nearest table, the lowest index on a tie
  assign pick01  = key[1] < key[0];
  assign pick23  = key[3] < key[2];
  assign pick45  = key[5] < key[4];
  assign key01   = pick01 ? key[1] : key[0];
  assign key23   = pick23 ? key[3] : key[2];
  assign key45   = pick45 ? key[5] : key[4];
  assign index01 = pick01 ? 3'd1 : 3'd0;
  assign index23 = pick23 ? 3'd3 : 3'd2;
  assign index45 = pick45 ? 3'd5 : 3'd4;
  assign pick03  = key23 < key01;
  assign key03   = pick03 ? key23 : key01;
  assign index03 = pick03 ? index23 : index01;
  assign pick05  = key45 < key03;
  assign nearest = pick05 ? index45 : index03;

  assign choice = found ? table_count : nearest;

  always_ff @(posedge clk) begin
    if (rst | block_reset) begin
      table_count  <= '0;
      table_active <= '0;
      blk_select   <= '0;
    end else if (stage3_decide) begin
      // Constant offsets only: a write at a variable part-select offset
      // simulates wrongly once converted to a netlist.
      for (int g = 0; g < 32; g++) begin
        if (stage3_group == 5'(g)) begin
          blk_select[3 * g +: 3] <= choice;
        end
      end
      if (found) begin
        table_count               <= table_count + 3'd1;
        table_active[table_count] <= 1'b1;
      end
    end else if (fold) begin
      for (int g = 0; g < 32; g++) begin
        if (blk_select[3 * g +: 3] == fold_source) begin
          blk_select[3 * g +: 3] <= fold_target;
        end
      end
      table_count <= fold_source;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_decide & found) begin
      leader_group[table_count]     <= stage3_group;
      row256_leader[table_count][0] <= row256_done[0];
      row256_leader[table_count][1] <= row256_done[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_decide & stage3_last) begin
      blk_groups <= {1'b0, stage3_group} + 6'd1;
    end
  end

  assign blk_tables = table_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_apply <= 1'b0;
      stage4_abort <= 1'b0;
    end else begin
      stage4_apply <= stage3_decide;
      stage4_abort <= stage3_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_decide) begin
      stage4_choice <= choice;
      stage4_sum    <= {1'b0, row256_done[0]} + {1'b0, row256_done[1]};
      stage4_last   <= stage3_last;
    end
  end

  // ------------------------------------------------------------------
  // Total stage
  // ------------------------------------------------------------------

  // Row 256 is summed per table as each group is decided. Row 257 holds
  // the single end-of-block symbol, in the last group's table.
  always_ff @(posedge clk) begin
    if (rst | block_reset) begin
      for (int t = 0; t < TABLES; t++) begin
        row256_total[t] <= '0;
      end
    end else if (stage4_apply) begin
      row256_total[stage4_choice] <= row256_total[stage4_choice] + {5'd0, stage4_sum};
    end else if (fold) begin
      for (int t = 0; t < TABLES; t++) begin
        if (fold_target == 3'(t)) begin
          row256_total[t] <= row256_total[t] + row256_total[fold_source];
        end else if (fold_source == 3'(t)) begin
          row256_total[t] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_apply & stage4_last) begin
      eob_table <= stage4_choice;
    end else if (fold & (eob_table == fold_source)) begin
      eob_table <= fold_target;
    end
  end

  // ------------------------------------------------------------------
  // Distinct symbols
  // ------------------------------------------------------------------

  // The row-valid flags come from the read stage, so they miss a write of
  // the same row by the update one cycle earlier. The last row updated
  // closes that gap. The count starts at 1 for EOB and is cleared where the
  // counter clears its flags, after the fold has used it.
  assign clear_distinct = rst | update_abort | (pass_read & (&pass_row));

  assign row_seen   = row_valid0 | row_valid1 | (last_row_valid & (last_row == update_symbol[7:0]));
  assign new_symbol = update_valid & (update_symbol[8] ? (update_row256 & ~seen256) : ~row_seen);

  always_ff @(posedge clk) begin
    if (clear_distinct) begin
      distinct       <= 9'd1;
      seen256        <= 1'b0;
      last_row_valid <= 1'b0;
    end else if (update_valid) begin
      if (new_symbol) begin
        distinct <= distinct + 9'd1;
      end
      if (update_row256) begin
        seen256 <= 1'b1;
      end
      if (~update_symbol[8]) begin
        last_row_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid & ~update_symbol[8]) begin
      last_row <= update_symbol[7:0];
    end
  end

  // ------------------------------------------------------------------
  // Table fold
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (distinct <= LIMIT_SIX) begin
      tables_allowed <= 3'd6;
    end else if (distinct <= LIMIT_FIVE) begin
      tables_allowed <= 3'd5;
    end else if (distinct <= LIMIT_FOUR) begin
      tables_allowed <= 3'd4;
    end else if (distinct <= LIMIT_THREE) begin
      tables_allowed <= 3'd3;
    end else if (distinct <= LIMIT_TWO) begin
      tables_allowed <= 3'd2;
    end else begin
      tables_allowed <= 3'd1;
    end
  end

  // One table a cycle, the highest into its remainder, so that the cycle
  // holds one adder. The target is below the allowance and never moves
  // again. The count pass waits until the last table has moved.
  assign fold        = (phase == PHASE_COUNTED) & (table_count > tables_allowed);
  assign fold_source = table_count - 3'd1;
  assign fold_target = fold_table(fold_source, tables_allowed);

  // ------------------------------------------------------------------
  // Block phase
  // ------------------------------------------------------------------

  // Handing the block over, or rolling back a dropped fragment in stage
  // 4 behind its last symbol, clears the tables for the next block
  assign block_reset = ((phase == PHASE_OFFER) & blk_ready) | stage4_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_COLLECT;
    end else begin
      case (phase)
        PHASE_COLLECT: begin
          if (stage4_apply & stage4_last) begin
            phase <= PHASE_COUNTED;
          end
        end
        PHASE_COUNTED: begin
          if (table_free & ~fold) begin
            phase <= PHASE_PASS;
          end
        end
        PHASE_PASS: begin
          if (tf_ce & (tf_addr == 9'd257)) begin
            phase <= PHASE_OFFER;
          end
        end
        PHASE_OFFER: begin
          if (blk_ready) begin
            phase <= PHASE_COLLECT;
          end
        end
        default: begin
          phase <= PHASE_COLLECT;
        end
      endcase
    end
  end

  assign blk_valid = phase == PHASE_OFFER;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_release <= 1'b0;
    end else begin
      front_release <= block_reset;
    end
  end

  // ------------------------------------------------------------------
  // Count pass
  // ------------------------------------------------------------------

  // Rows 0 to 257 are issued one a cycle. Memory rows are read in the
  // issue cycle, summed per group in the next, summed per table in the
  // one after, and written to the table store in the fourth.
  always_ff @(posedge clk) begin
    if (phase != PHASE_PASS) begin
      issue_row <= '0;
    end else if (issue_row != 9'd258) begin
      issue_row <= issue_row + 9'd1;
    end
  end

  assign pass_read = (phase == PHASE_PASS) & ~issue_row[8];
  assign pass_row  = issue_row[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass1_valid <= 1'b0;
      pass2_valid <= 1'b0;
      tf_ce       <= 1'b0;
    end else begin
      pass1_valid <= (phase == PHASE_PASS) & (issue_row != 9'd258);
      pass2_valid <= pass1_valid;
      tf_ce       <= pass2_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass1_row <= issue_row;
    pass2_row <= pass1_row;
  end

  // Per group, both parities. A group holds at most 129 symbols, so the
  // sum fits eight bits.
  for (genvar g = 0; g < 32; g++) begin : g_group_sum
    assign group_sum[8 * g +: 8] = (hist0_rd[8 * g +: 8] & {8{row_valid0}}) + (hist1_rd[8 * g +: 8] & {8{row_valid1}});
  end

  assign sum_enable = pass1_valid & ~pass1_row[8];

  enc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_mode (scan_mode),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    pass_sum <= group_sum;
  end

  // Per table, the sum over the groups it selected
  for (genvar t = 0; t < TABLES; t++) begin : g_table_sum
    for (genvar g = 0; g < 32; g++) begin : g_group
      assign table_groups[t][g] = blk_select[3 * g +: 3] == 3'(t);
    end
    assign table_sum[t] = masked_sum(pass_sum, table_groups[t]);
  end

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      if (pass2_row == 9'd256) begin
        pass_word[13 * t +: 13] = row256_total[t];
      end else if (pass2_row == 9'd257) begin
        pass_word[13 * t +: 13] = 13'(eob_table == 3'(t));
      end else begin
        pass_word[13 * t +: 13] = table_sum[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    tf_addr <= pass2_row;
    tf_wd   <= {50'd0, pass_word};
  end

  assign tf_we = tf_ce;

endmodule
