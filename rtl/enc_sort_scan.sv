// ==================================================================
// enc_sort_scan.sv : table count scan, leaf runs and code lengths
// ==================================================================

module enc_sort_scan (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   table_index,
  input  logic         gather,
  input  logic         lengths,
  input  logic         first_lengths,
  input  logic [12:0]  limit_count [15],
  input  logic [8:0]   limit_equal [15],
  input  logic [14:0]  limit_on,
  output logic         busy,
  output logic [8:0]   leaves,
  output logic         table_read,
  output logic [8:0]   table_address,
  input  logic [127:0] table_data,
  output logic         run_write,
  output logic [5:0]   run_address,
  output logic [255:0] run_data,
  output logic         length_read,
  output logic         length_write,
  output logic [5:0]   length_address,
  output logic [255:0] length_data,
  input  logic [255:0] leaf_data
);

  localparam logic [5:0] LENGTH_BASE = 6'd38;
  localparam logic [8:0] LAST_ROW    = 9'd257;

  // ------------------------------------------------------------------
  // Row reads
  // ------------------------------------------------------------------

  logic [8:0] row;
  logic       reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      row     <= 9'd0;
    end else if (start) begin
      reading <= 1'b1;
      row     <= 9'd0;
    end else if (reading) begin
      reading <= row != LAST_ROW;
      row     <= row + 9'd1;
    end
  end

  assign table_read    = reading;
  assign table_address = row;

  // ------------------------------------------------------------------
  // Count fields
  // ------------------------------------------------------------------

  logic        data_valid;
  logic [8:0]  data_row;
  logic        count_valid;
  logic [8:0]  count_row;
  logic [12:0] count_current;
  logic [12:0] count_previous;
  logic        count_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid  <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      data_valid  <= reading;
      count_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= row;
    if (data_valid) begin
      count_row      <= data_row;
      count_current  <= table_data[13*table_index +: 13];
      count_previous <= table_data[13*3'(table_index-3'd1) +: 13];
    end
  end

  assign count_last = count_valid && count_row == LAST_ROW;

  // ------------------------------------------------------------------
  // Count runs
  // ------------------------------------------------------------------

  logic             insert;
  logic [16*13-1:0] entries;
  logic [16*13-1:0] next_entries;
  logic [4:0]       size;
  logic [4:0]       next_size;
  logic             closing;
  logic             full_dump;
  logic             final_dump;
  logic [16*13-1:0] dump_entries;
  logic [4:0]       runs;

  assign insert = count_valid && gather && count_current != 13'd0;

  enc_sort_insert u_insert (
    .clk          (clk),
    .rst          (rst),
    .clear        (start),
    .insert       (insert),
    .count        (count_current),
    .entries      (entries),
    .next_entries (next_entries),
    .size         (size),
    .next_size    (next_size)
  );

  // Each run of sixteen counts fills one word, and a partial run is written
  // on the cycle after the last row
  assign full_dump    = insert && next_size == 5'd16;
  assign final_dump   = closing && size != 5'd0;
  assign dump_entries = full_dump ? next_entries : entries;

  always_comb begin
    run_write   = full_dump || final_dump;
    run_address = {1'b0, runs};
    for (int i = 0; i < 16; i++) begin
      run_data[16*i +: 16] = {3'd0, dump_entries[13*i +: 13]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      closing <= 1'b0;
      runs    <= 5'd0;
      leaves  <= 9'd0;
    end else begin
      closing <= count_last && gather;
      if (full_dump || final_dump) begin
        runs <= runs + 5'd1;
      end
      if (insert) begin
        leaves <= leaves + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Code lengths of the previous table
  // ------------------------------------------------------------------

  logic [14:0] covered;
  logic [14:0] equal;
  logic [8:0]  seen [15];
  logic        level_valid;
  logic        level_last;
  logic [14:0] level_bits;

  // A symbol is in list l when its count is below the count of the last
  // leaf chosen there, or equal to it and among the first symbols of that
  // count in symbol order, which is the order of the sorted leaves
  always_comb begin
    for (int l = 0; l < 15; l++) begin
      equal[l]   = limit_on[l] && count_previous != 13'd0 && count_previous == limit_count[l];
      covered[l] = limit_on[l] && count_previous != 13'd0 && count_previous < limit_count[l];
      if (equal[l] && seen[l] < limit_equal[l]) begin
        covered[l] = 1'b1;
      end
    end
  end

  // Symbols of the limit count so far
  always_ff @(posedge clk) begin
    for (int l = 0; l < 15; l++) begin
      if (start) begin
        seen[l] <= 9'd0;
      end else if (count_valid && lengths && equal[l]) begin
        seen[l] <= seen[l] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      level_last  <= 1'b0;
    end else begin
      level_valid <= count_valid && lengths;
      level_last  <= count_last && lengths;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      level_bits <= covered;
    end
  end

  // ------------------------------------------------------------------
  // Lengths by symbol, ten rows of six tables a word
  // ------------------------------------------------------------------

  // The word of the next ten rows is read while the current one fills, and
  // the port holds it until the first of those rows arrives.
  logic [3:0]   length;
  logic [3:0]   row_in_word;
  logic [4:0]   word;
  logic [239:0] assembly;
  logic [239:0] assembly_base;
  logic [239:0] assembly_next;
  logic [5:0]   nibble;
  logic         fetch_first;

  // Lists holding the symbol
  always_comb begin
    length = 4'd0;
    for (int l = 0; l < 15; l++) begin
      length = length + {3'd0, level_bits[l]};
    end
  end

  always_comb begin
    if (row_in_word != 4'd0) begin
      assembly_base = assembly;
    end else if (first_lengths) begin
      assembly_base = '0;
    end else begin
      assembly_base = leaf_data[239:0];
    end
    nibble        = 6'(6 * row_in_word) + 6'(table_index - 3'd1);
    assembly_next = assembly_base;
    // Each nibble is written at a constant offset, because the netlist
    // form of a variable part-select write is simulated wrongly.
    for (int n = 0; n < 60; n++) begin
      if (nibble == 6'(n)) begin
        assembly_next[4*n +: 4] = length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      assembly <= assembly_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_first <= 1'b0;
    end else begin
      fetch_first <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row_in_word <= 4'd0;
      word        <= 5'd0;
    end else begin
      if (level_valid) begin
        if (row_in_word == 4'd9) begin
          row_in_word <= 4'd0;
          word        <= word + 5'd1;
        end else begin
          row_in_word <= row_in_word + 4'd1;
        end
      end
    end
  end

  assign length_write   = level_valid && (row_in_word == 4'd9 || level_last);
  assign length_data    = {16'd0, assembly_next};
  assign length_read    = !first_lengths && lengths && (fetch_first || level_valid && row_in_word == 4'd2 && word != 5'd25);
  assign length_address = LENGTH_BASE + {1'b0, word} + ((fetch_first || length_write) ? 6'd0 : 6'd1);

  assign busy = reading || data_valid || count_valid || closing || level_valid;

endmodule
