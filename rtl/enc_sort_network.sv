// ==================================================================
// enc_sort_network.sv : pipelined bitonic merge of the taken items
// ==================================================================

module enc_sort_network #(
  parameter int LANES = 16,
  parameter int BITS  = 21
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [LANES*BITS-1:0] in_items,
  output logic                  busy,
  output logic                  out_valid,
  output logic                  out_last,
  output logic [LANES*BITS-1:0] out_items
);

  localparam int STAGES = $clog2(LANES);

  logic [BITS-1:0] stage_in  [STAGES][LANES];
  logic [BITS-1:0] stage_out [STAGES][LANES];
  logic [BITS-1:0] stage_q   [STAGES][LANES];
  logic            valid_q   [STAGES];
  logic            last_q    [STAGES];

  // Two compare-exchange levels a cycle
  function automatic logic registered(input int s);
    return (s % 2 == 1) || (s == STAGES - 1);
  endfunction

  function automatic int previous(input int s);
    int found;
    found = -1;
    for (int r = 0; r < s; r++) begin
      if (registered(r)) begin
        found = r;
      end
    end
    return found;
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DISTANCE = LANES >> (s + 1);

    // Stage input
    if (s == 0) begin : g_first
      always_comb begin
        for (int p = 0; p < LANES; p++) begin
          stage_in[s][p] = in_items[BITS*p +: BITS];
        end
      end
    end else if (registered(s - 1)) begin : g_after_register
      always_comb begin
        stage_in[s] = stage_q[s-1];
      end
    end else begin : g_chained
      always_comb begin
        stage_in[s] = stage_out[s-1];
      end
    end

    // Half cleaner
    always_comb begin
      for (int p = 0; p < LANES; p++) begin
        if ((p & DISTANCE) == 0) begin
          if (stage_in[s][p] > stage_in[s][p+DISTANCE]) begin
            stage_out[s][p]          = stage_in[s][p+DISTANCE];
            stage_out[s][p+DISTANCE] = stage_in[s][p];
          end else begin
            stage_out[s][p]          = stage_in[s][p];
            stage_out[s][p+DISTANCE] = stage_in[s][p+DISTANCE];
          end
        end
      end
    end

    // Stage register
    if (registered(s)) begin : g_register
      logic stage_valid;
      logic stage_last;

      if (previous(s) < 0) begin : g_from_input
        assign stage_valid = in_valid;
        assign stage_last  = in_last;
      end else begin : g_from_stage
        assign stage_valid = valid_q[previous(s)];
        assign stage_last  = last_q[previous(s)];
      end

      always_ff @(posedge clk) begin
        if (stage_valid) begin
          stage_q[s] <= stage_out[s];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q[s] <= 1'b0;
          last_q[s]  <= 1'b0;
        end else begin
          valid_q[s] <= stage_valid;
          last_q[s]  <= stage_last;
        end
      end
    end else begin : g_no_register
      assign valid_q[s] = 1'b0;
      assign last_q[s]  = 1'b0;
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      out_items[BITS*p +: BITS] = stage_q[STAGES-1][p];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_last  = last_q[STAGES-1];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy || valid_q[s];
    end
  end

endmodule
