// ==================================================================
// enc_sort_code.sv : canonical code bases and the code pass
// ==================================================================

module enc_sort_code (
  input  logic         clk,
  input  logic         rst,
  input  logic         base_start,
  input  logic [2:0]   base_table,
  input  logic [8:0]   chosen [16],
  output logic         base_busy,
  input  logic         pass_start,
  input  logic [2:0]   tables,
  output logic         pass_done,
  output logic         leaf_read,
  output logic [5:0]   leaf_address,
  input  logic [255:0] leaf_data,
  output logic         table_write,
  output logic [8:0]   table_address,
  output logic [127:0] table_data,
  output logic         len_valid,
  input  logic         len_ready,
  output logic [23:0]  len_data
);

  localparam logic [5:0] LENGTH_BASE = 6'd38;

  // Next code per table and length
  logic [14:0] next_code [6][16];
  logic [14:0] code_after [6];
  logic [3:0]  length [6];

  // ------------------------------------------------------------------
  // Code bases
  // ------------------------------------------------------------------

  // Lengths follow from the chosen leaf counts, so the number of codes of
  // length L is chosen[16-L] - chosen[15-L].
  logic [3:0]  base_length;
  logic [15:0] base_code;
  logic [15:0] base_next;
  logic [8:0]  length_count;
  logic [3:0]  shorter;

  assign base_busy = base_length != 4'd0;
  assign shorter   = base_length - 4'd1;

  always_comb begin
    if (shorter == 4'd0) begin
      length_count = 9'd0;
    end else begin
      length_count = chosen[4'd0-shorter] - chosen[4'd15-shorter];
    end
    base_next = (base_code + {7'd0, length_count}) << 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_length <= 4'd0;
    end else if (base_start) begin
      base_length <= 4'd1;
    end else if (base_busy) begin
      base_length <= (base_length == 4'd15) ? 4'd0 : base_length + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (base_start) begin
      base_code <= 16'd0;
    end else if (base_busy) begin
      base_code <= base_next;
    end
  end

  // ------------------------------------------------------------------
  // Row sequence
  // ------------------------------------------------------------------

  logic         pass_busy;
  logic         loading;
  logic         first_word;
  logic         running;
  logic [8:0]   row;
  logic [3:0]   row_in_word;
  logic [4:0]   word;
  logic [239:0] rows;
  logic         advance;
  logic         finished;

  assign advance  = running && (!len_valid || len_ready);
  assign finished = !running && !loading && !first_word && pass_busy && (!len_valid || len_ready);

  always_comb begin
    leaf_read    = loading || first_word || (advance && row_in_word == 4'd9 && word < 5'd24);
    leaf_address = LENGTH_BASE + (loading ? 6'd0 : (first_word ? 6'd1 : 6'({1'b0, word} + 5'd2)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_busy  <= 1'b0;
      loading    <= 1'b0;
      first_word <= 1'b0;
      running    <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        pass_busy <= 1'b1;
        loading   <= 1'b1;
      end
      if (loading) begin
        loading    <= 1'b0;
        first_word <= 1'b1;
      end
      if (first_word) begin
        first_word <= 1'b0;
        running    <= 1'b1;
      end
      if (advance && row == 9'd257) begin
        running <= 1'b0;
      end
      if (finished) begin
        pass_busy <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row         <= 9'd0;
      row_in_word <= 4'd0;
      word        <= 5'd0;
    end else if (advance) begin
      row <= row + 9'd1;
      if (row_in_word == 4'd9) begin
        row_in_word <= 4'd0;
        word        <= word + 5'd1;
      end else begin
        row_in_word <= row_in_word + 4'd1;
      end
    end
  end

  // The port holds the next word until the tenth row of this one leaves
  always_ff @(posedge clk) begin
    if (first_word) begin
      rows <= leaf_data[239:0];
    end else if (advance) begin
      if (row_in_word == 4'd9) begin
        rows <= leaf_data[239:0];
      end else begin
        rows <= rows >> 24;
      end
    end
  end

  // ------------------------------------------------------------------
  // Codes of one row
  // ------------------------------------------------------------------

  logic [14:0]  code   [6];
  logic [127:0] row_data;
  logic [23:0]  row_lengths;

  always_comb begin
    row_data    = '0;
    row_lengths = '0;
    for (int t = 0; t < 6; t++) begin
      length[t] = (3'(t) < tables) ? rows[4*t +: 4] : 4'd0;
      code[t]   = 15'd0;
      for (int l = 1; l < 16; l++) begin
        if (length[t] == 4'(l)) begin
          code[t] = next_code[t][l];
        end
      end
      row_data[15*t +: 15]   = code[t];
      row_data[90+4*t +: 4]  = length[t];
      row_lengths[4*t +: 4]  = length[t];
    end
  end

  // Next code registers
  always_comb begin
    for (int t = 0; t < 6; t++) begin
      code_after[t] = code[t] + 15'd1;
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_table
    assign next_code[t][0] = 15'd0;
    for (genvar l = 1; l < 16; l++) begin : g_length
      logic [l-1:0] value;

      always_ff @(posedge clk) begin
        if (base_busy && base_table == 3'(t) && base_length == 4'(l)) begin
          value <= base_next[l-1:0];
        end else if (advance && length[t] == 4'(l)) begin
          value <= code_after[t][l-1:0];
        end
      end

      assign next_code[t][l] = 15'(value);
    end
  end

  // Row write and length stream
  assign table_write   = advance;
  assign table_address = row;
  assign table_data    = row_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      len_valid <= 1'b0;
    end else if (advance) begin
      len_valid <= 1'b1;
    end else if (len_ready) begin
      len_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      len_data <= row_lengths;
    end
  end

endmodule
