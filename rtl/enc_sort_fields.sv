// ==================================================================
// enc_sort_fields.sv : packs 16-bit fields into 256-bit memory words
// ==================================================================

module enc_sort_fields #(
  parameter int INPUTS = 16,
  parameter int UNIT   = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 append,
  input  logic                 last,
  input  logic [4:0]           number,
  input  logic [INPUTS*16-1:0] fields,
  output logic                 emit,
  output logic [5:0]           address,
  output logic [255:0]         word,
  output logic                 busy
);

  // Fill levels stay multiples of UNIT, which keeps the append shifter to
  // 16 / UNIT positions
  localparam int HELD = 16 - UNIT + INPUTS;
  localparam int SIZE = (HELD > 16) ? HELD : 16;

  logic [15:0] field   [SIZE];
  logic [15:0] shifted [SIZE];
  logic [15:0] next    [SIZE];
  logic [5:0]  fill;
  logic [5:0]  kept;
  logic [5:0]  next_fill;
  logic        flush;

  // Full word, or the rest after the last append
  assign emit = fill >= 6'd16 || (flush && fill != 6'd0);

  always_comb begin
    kept = fill;
    for (int i = 0; i < SIZE; i++) begin
      shifted[i] = field[i];
    end
    if (emit) begin
      kept = (fill >= 6'd16) ? fill - 6'd16 : 6'd0;
      for (int i = 0; i < SIZE; i++) begin
        shifted[i] = (i + 16 < SIZE) ? field[(i + 16 < SIZE) ? i + 16 : 0] : 16'd0;
      end
    end
    for (int i = 0; i < SIZE; i++) begin
      next[i] = shifted[i];
    end
    next_fill = kept;
    if (append) begin
      for (int u = 0; u * UNIT < 16; u++) begin
        if (kept == 6'(u * UNIT)) begin
          for (int i = 0; i < INPUTS; i++) begin
            if (u * UNIT + i < SIZE) begin
              next[u*UNIT+i] = fields[16*i +: 16];
            end
          end
        end
      end
      next_fill = kept + {1'b0, number};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIZE; i++) begin
      field[i] <= next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill    <= 6'd0;
      flush   <= 1'b0;
      address <= 6'd0;
    end else begin
      fill <= next_fill;
      if (append && last) begin
        flush <= 1'b1;
      end
      if (emit) begin
        address <= address + 6'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word[16*i +: 16] = field[i];
    end
  end

  assign busy = emit;

endmodule
