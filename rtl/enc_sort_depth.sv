// ==================================================================
// enc_sort_depth.sv : leaves chosen per list from merge decisions
// ==================================================================

module enc_sort_depth (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [8:0]  leaves,
  output logic        busy,
  output logic [8:0]  chosen [16],
  output logic        decision_read,
  output logic [6:0]  decision_address,
  input  logic [63:0] decision_data
);

  // ------------------------------------------------------------------
  // Level sequence
  // ------------------------------------------------------------------

  logic       active;
  logic       issuing;
  logic [3:0] level;
  logic [9:0] taken;
  logic [3:0] word;
  logic [3:0] words;
  logic [9:0] total;
  logic [6:0] level_offset;
  logic [6:0] level_base;
  logic       last_word;

  assign words      = 4'((taken + 10'd63) >> 6);
  assign last_word  = word == words - 4'd1;
  assign level_offset = {3'd0, level} - 7'd2;
  assign level_base   = {level_offset[3:0], 3'd0} + level_offset;

  assign decision_read    = issuing;
  assign decision_address = level_base + {3'd0, word};

  // ------------------------------------------------------------------
  // Masked population count
  // ------------------------------------------------------------------

  logic       read_valid;
  logic       read_last;
  logic [6:0] read_bits;
  logic [6:0] part;
  logic       part_valid;
  logic       part_last;
  logic [9:0] remaining;

  assign remaining = taken - {word, 6'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      read_valid <= issuing;
      part_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= last_word;
    read_bits <= (remaining >= 10'd64) ? 7'd64 : remaining[6:0];
    part_last <= read_last;
  end

  logic [6:0] ones;

  always_comb begin
    ones = 7'd0;
    for (int i = 0; i < 64; i++) begin
      ones = ones + {6'd0, 7'(i) < read_bits && decision_data[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      part <= ones;
    end
  end

  // ------------------------------------------------------------------
  // Chosen leaves
  // ------------------------------------------------------------------

  logic [9:0] sum;
  logic [9:0] next_taken;

  // Taken items of the next list

  assign sum        = total + {3'd0, part};
  assign next_taken = (taken - sum) << 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active  <= 1'b0;
      issuing <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      issuing <= 1'b1;
      level   <= 4'd15;
      taken   <= {leaves, 1'b0} - 10'd2;
      word    <= 4'd0;
      total   <= 10'd0;
      for (int l = 0; l < 16; l++) begin
        chosen[l] <= 9'd0;
      end
      // Single leaf
      if (leaves == 9'd1) begin
        active     <= 1'b0;
        issuing    <= 1'b0;
        chosen[15] <= 9'd1;
      end
    end else if (active) begin
      if (issuing) begin
        word <= word + 4'd1;
        if (last_word) begin
          issuing <= 1'b0;
        end
      end
      if (part_valid) begin
        total <= sum;
        if (part_last) begin
          chosen[level] <= sum[8:0];
          taken         <= next_taken;
          total         <= 10'd0;
          word          <= 4'd0;
          level         <= level - 4'd1;
          if (level == 4'd2) begin
            chosen[1] <= next_taken[8:0];
            active    <= 1'b0;
          end else if (next_taken == 10'd0) begin
            active <= 1'b0;
          end else begin
            issuing <= 1'b1;
          end
        end
      end
    end
  end

  assign busy = active;

endmodule
