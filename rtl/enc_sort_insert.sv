// ==================================================================
// enc_sort_insert.sv : sixteen-entry insertion sorter for count runs
// ==================================================================

module enc_sort_insert (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             insert,
  input  logic [12:0]      count,
  output logic [16*13-1:0] entries,
  output logic [16*13-1:0] next_entries,
  output logic [4:0]       size,
  output logic [4:0]       next_size
);

  logic [12:0] entry      [16];
  logic [12:0] entry_next [16];
  logic [4:0]  filled;
  logic [15:0] ahead;

  // Unfilled entries rank last
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ahead[i] = (5'(i) < filled) && (entry[i] <= count);
    end
    entry_next[0] = ahead[0] ? entry[0] : count;
    for (int i = 1; i < 16; i++) begin
      if (ahead[i]) begin
        entry_next[i] = entry[i];
      end else if (ahead[i-1]) begin
        entry_next[i] = count;
      end else begin
        entry_next[i] = entry[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < 16; i++) begin
        entry[i] <= entry_next[i];
      end
    end
  end

  // Empty after the sixteenth count
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      filled <= 5'd0;
    end else if (insert) begin
      filled <= (filled == 5'd15) ? 5'd0 : filled + 5'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entries[13*i +: 13]      = entry[i];
      next_entries[13*i +: 13] = entry_next[i];
    end
  end

  assign size      = filled;
  assign next_size = filled + 5'd1;

endmodule
