// ==================================================================
// enc_ring.sv : ring segment and configuration and status crossings
// ==================================================================

module enc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [2:0]  cfg_table_limit,
  output logic [8:0]  cfg_threshold,
  input  logic        block_done,
  input  logic [15:0] block_beats,
  input  logic        framing_error,
  input  logic        busy
);

  // Configuration is {threshold, table_limit, enable}
  localparam logic [12:0] DEFAULT_CONFIG = {9'd128, 3'd6, 1'b1};

  // Ring domain
  logic [63:0] segment;
  logic [63:0] status_fields;
  logic [12:0] holding_config;
  logic        holding_valid;
  logic        resend;
  logic [12:0] shadow_config;
  logic        config_request;
  logic        config_ack_sync;
  logic        config_idle;
  logic        config_send;
  logic        config_pending;
  logic        status_request_sync;
  logic        status_ack;
  logic        status_capture;
  logic [48:0] status_held;

  // Core domain
  logic        config_request_sync;
  logic        config_ack;
  logic        config_capture;
  logic [12:0] core_config;
  logic [15:0] blocks_done;
  logic [15:0] last_beats;
  logic [15:0] framing_errors;
  logic        status_request;
  logic        status_ack_sync;
  logic        status_idle;
  logic [49:0] status_snapshot;

  // ------------------------------------------------------------------
  // Ring segment
  // ------------------------------------------------------------------

  assign config_pending = holding_valid | resend | config_request | config_ack_sync;

  assign status_fields = {14'd0, status_held[48], config_pending, status_held[47:0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      segment <= '0;
    end else if (ring_update) begin
      segment <= status_fields;
    end else if (ring_shift) begin
      segment <= {ring_in, segment[63:1]};
    end
  end

  assign ring_out = segment[0];

  // ------------------------------------------------------------------
  // Configuration, ring half
  // ------------------------------------------------------------------

  // After a ring reset the defaults wait in the holding register, so the
  // shadow changes only through an idle handshake and stays stable while
  // the core may still be sampling it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      holding_config <= DEFAULT_CONFIG;
      holding_valid  <= 1'b1;
    end else if (ring_update) begin
      holding_config <= segment[12:0];
      holding_valid  <= 1'b1;
    end else if (config_send) begin
      holding_valid  <= 1'b0;
    end
  end

  enc_sync u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  assign config_idle = ~config_request & ~config_ack_sync;
  assign config_send = config_idle & (holding_valid | resend);

  always_ff @(posedge ring_clk) begin
    if (config_send & holding_valid) begin
      shadow_config <= holding_config;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_request <= 1'b0;
    end else if (config_send) begin
      config_request <= 1'b1;
    end else if (config_ack_sync) begin
      config_request <= 1'b0;
    end
  end

  // Configuration wanted by the core
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      resend <= 1'b0;
    end else if (status_capture & status_snapshot[49]) begin
      resend <= 1'b1;
    end else if (config_send) begin
      resend <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Configuration, core half
  // ------------------------------------------------------------------

  enc_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  assign config_capture = config_request_sync & ~config_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
      if (config_capture) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_config <= DEFAULT_CONFIG;
    end else if (config_capture) begin
      core_config <= shadow_config;
    end
  end

  assign cfg_enable      = core_config[0];
  assign cfg_table_limit = core_config[3:1];
  assign cfg_threshold   = core_config[12:4];

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_done    <= '0;
      last_beats     <= '0;
      framing_errors <= '0;
    end else begin
      if (block_done) begin
        blocks_done <= blocks_done + 16'd1;
        last_beats  <= block_beats;
      end
      if (framing_error) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Status, core half
  // ------------------------------------------------------------------

  enc_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_idle = ~status_request & ~status_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (status_idle) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // Snapshot is {config wanted, busy, framing errors, last beats, blocks}
  always_ff @(posedge clk) begin
    if (!rst && status_idle) begin
      status_snapshot <= {~cfg_valid, busy, framing_errors, last_beats, blocks_done};
    end
  end

  // ------------------------------------------------------------------
  // Status, ring half
  // ------------------------------------------------------------------

  enc_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack  <= 1'b0;
      status_held <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_capture) begin
        status_held <= status_snapshot[48:0];
      end
    end
  end

endmodule
