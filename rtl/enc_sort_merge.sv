// ==================================================================
// enc_sort_merge.sv : merge-path engine of MERGE_WIDTH items a cycle
// ==================================================================

module enc_sort_merge #(
  parameter int MERGE_WIDTH = 16,
  parameter int LANES       = (MERGE_WIDTH > 8) ? 16 : 8,
  parameter int LANE_BITS   = (16 % MERGE_WIDTH == 0) ? 17 : 21
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       start,
  input  logic                       sort_mode,
  input  logic [2:0]                 level,
  input  logic [9:0]                 length_a,
  input  logic [9:0]                 length_b,
  input  logic [9:0]                 items,
  output logic                       busy,
  output logic                       a_read,
  output logic [5:0]                 a_address,
  input  logic [255:0]               a_data,
  output logic                       b_read,
  output logic [5:0]                 b_address,
  input  logic [255:0]               b_data,
  output logic                       out_valid,
  output logic                       out_last,
  output logic [LANES*LANE_BITS-1:0] out_items
);

  localparam int W     = MERGE_WIDTH;
  localparam int SLOTS = 2 * ((W + 7) / 8) + 2;
  localparam int GAP   = LANES - W;

  // ------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------

  logic [9:0] left;
  logic       remaining;
  logic       final_step;
  logic       running;
  logic       last_step;
  logic       step;
  logic       fill_a;
  logic       fill_b;
  logic       a_full;
  logic       b_full;
  logic       a_fill_ready;
  logic       b_fill_ready;
  logic       a_have_width;
  logic       b_have_width;

  // The step flags are formed one step ahead, so the step decision only
  // sees registers
  assign running   = !start && remaining;
  assign last_step = final_step;
  assign fill_a    = running && a_fill_ready;
  assign fill_b    = running && b_fill_ready;
  assign step      = running && a_full && b_full && a_have_width && b_have_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      left       <= 10'd0;
      remaining  <= 1'b0;
      final_step <= 1'b0;
    end else if (start) begin
      left       <= items;
      remaining  <= items != 10'd0;
      final_step <= items <= 10'(W);
    end else if (step) begin
      left       <= left - 10'(W);
      remaining  <= left > 10'(W);
      final_step <= left <= 10'(2 * W);
    end
  end

  // ------------------------------------------------------------------
  // Read arbitration
  // ------------------------------------------------------------------

  // Shared run memory in a sort pass
  logic       a_request;
  logic       b_request;
  logic       a_grant;
  logic       b_grant;
  logic       a_holding;
  logic       b_holding;
  logic [2:0] a_queued;
  logic [2:0] b_queued;
  logic       prefer_a;

  assign prefer_a = a_queued <= b_queued;

  always_comb begin
    if (sort_mode) begin
      a_grant = !b_holding && (!b_request || prefer_a);
      b_grant = !a_holding && (!a_request || !prefer_a);
    end else begin
      a_grant = 1'b1;
      b_grant = 1'b1;
    end
  end

  assign a_read = a_request && a_grant;
  assign b_read = b_request && b_grant;

  // ------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------

  logic [W:0]      a_shift;
  logic [W:0]      b_shift;
  logic [4:0]      a_count;
  logic [4:0]      b_count;
  logic [W*20-1:0] a_window;
  logic [W*20-1:0] b_window;

  enc_sort_stream #(
    .WIDTH (W),
    .SLOTS (SLOTS)
  ) u_stream_a (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .active      (running),
    .sort_mode   (sort_mode),
    .level       (level),
    .odd         (1'b0),
    .length      (length_a),
    .grant       (a_grant),
    .request     (a_request),
    .address     (a_address),
    .holding     (a_holding),
    .queued      (a_queued),
    .read_data   (a_data),
    .shift       (a_shift),
    .shift_count (a_count),
    .window      (a_window),
    .window_full (a_full),
    .fill_ready  (a_fill_ready),
    .have_width  (a_have_width)
  );

  enc_sort_stream #(
    .WIDTH (W),
    .SLOTS (SLOTS)
  ) u_stream_b (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .active      (running),
    .sort_mode   (sort_mode),
    .level       (level),
    .odd         (1'b1),
    .length      (length_b),
    .grant       (b_grant),
    .request     (b_request),
    .address     (b_address),
    .holding     (b_holding),
    .queued      (b_queued),
    .read_data   (b_data),
    .shift       (b_shift),
    .shift_count (b_count),
    .window      (b_window),
    .window_full (b_full),
    .fill_ready  (b_fill_ready),
    .have_width  (b_have_width)
  );

  // ------------------------------------------------------------------
  // Merge path
  // ------------------------------------------------------------------

  // Comparing a[i] with b[W-1-i] gives a thermometer whose length is the
  // number of A items among the next W. A wins a tie, so a leaf goes ahead
  // of a package of equal weight.
  logic [19:0]  a_item [W];
  logic [19:0]  b_item [W];
  logic [W-1:0] take;
  logic [W:0]   take_one;
  logic [W:0]   left_one;
  logic [4:0]   take_count;
  logic [4:0]   left_count;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      a_item[i] = a_window[20*i +: 20];
      b_item[i] = b_window[20*i +: 20];
    end
    for (int i = 0; i < W; i++) begin
      take[i] = a_item[i] <= b_item[W-1-i];
    end
  end

  always_comb begin
    take_one[0] = !take[0];
    for (int s = 1; s < W; s++) begin
      take_one[s] = take[s-1] && !take[s];
    end
    take_one[W] = take[W-1];
    for (int s = 0; s <= W; s++) begin
      left_one[s] = take_one[W-s];
    end
    take_count  = '0;
    left_count  = '0;
    for (int s = 1; s <= W; s++) begin
      take_count = take_count | ({5{take_one[s]}} & 5'(s));
      left_count = left_count | ({5{take_one[W-s]}} & 5'(s));
    end
  end

  always_comb begin
    a_shift = (W+1)'(1);
    b_shift = (W+1)'(1);
    a_count = 5'd0;
    b_count = 5'd0;
    if (step) begin
      a_shift = take_one;
      b_shift = left_one;
      a_count = take_count;
      b_count = left_count;
    end
    if (fill_a) begin
      a_shift = (W+1)'(1) << W;
      a_count = 5'(W);
    end
    if (fill_b) begin
      b_shift = (W+1)'(1) << W;
      b_count = 5'(W);
    end
  end

  // ------------------------------------------------------------------
  // Taken items as a bitonic sequence
  // ------------------------------------------------------------------

  // Taken A items ascend and taken B items descend, with pads between them
  // when W is below the lane count. The B flag is the lowest key bit, so an
  // A item goes first on equal keys. The segment is only kept when a step
  // can span two run pairs, which needs W not dividing 16.
  logic [LANE_BITS-1:0] lane   [LANES];
  logic [LANE_BITS-1:0] lane_q [LANES];
  logic                 lane_valid;
  logic                 lane_last;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane[p] = '1;
      if (p < W && take[(p < W) ? p : 0]) begin
        lane[p] = LANE_BITS'({a_item[(p < W) ? p : 0], 1'b0});
      end else if (p >= GAP && !take[(p >= GAP) ? p - GAP : 0]) begin
        lane[p] = LANE_BITS'({b_item[(p >= GAP) ? LANES - 1 - p : 0], 1'b1});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int p = 0; p < LANES; p++) begin
        lane_q[p] <= lane[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_last  <= 1'b0;
    end else begin
      lane_valid <= step;
      lane_last  <= step && last_step;
    end
  end

  // ------------------------------------------------------------------
  // Ordering network
  // ------------------------------------------------------------------

  logic [LANES*LANE_BITS-1:0] lane_flat;
  logic                       network_busy;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_flat[LANE_BITS*p +: LANE_BITS] = lane_q[p];
    end
  end

  enc_sort_network #(
    .LANES (LANES),
    .BITS  (LANE_BITS)
  ) u_network (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (lane_valid),
    .in_last   (lane_last),
    .in_items  (lane_flat),
    .busy      (network_busy),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_items (out_items)
  );

  assign busy = running || lane_valid || network_busy;

endmodule
