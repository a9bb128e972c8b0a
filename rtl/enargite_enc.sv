// ==================================================================
// enargite_enc.sv : block-sort entropy encoder top level
// ==================================================================

module enargite_enc #(
  parameter int MERGE_WIDTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [11:0] in_origin,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  typedef enum logic [1:0] {
    OWNER_FRONT,
    OWNER_SORTER,
    OWNER_EMITTER
  } owner_t;

  // Resets
  logic         core_rst;
  logic         core_rst_next;
  logic         ring_rst;

  // Configuration and status
  logic         cfg_valid;
  logic         cfg_enable;
  logic [2:0]   cfg_table_limit;
  logic [8:0]   cfg_threshold;
  logic         framing_error;
  logic         block_done;
  logic [15:0]  block_beats;
  logic         front_busy;
  logic         sorter_busy;
  logic         emitter_busy;
  logic         busy;

  // Symbol buffers
  logic         sb_ce;
  logic [10:0]  sb_addr;
  logic [38:0]  sb_wd;
  logic         sb_bank;
  logic         sr_ce;
  logic [10:0]  sr_addr;
  logic         sr_bank;
  logic [38:0]  sr_rd;
  logic         read_bank;
  logic         symbuf0_write;
  logic         symbuf0_ce;
  logic [10:0]  symbuf0_addr;
  logic [38:0]  symbuf0_rd;
  logic         symbuf1_write;
  logic         symbuf1_ce;
  logic [10:0]  symbuf1_addr;
  logic [38:0]  symbuf1_rd;

  // Histograms
  logic         hist0_ce;
  logic         hist0_we;
  logic [7:0]   hist0_addr;
  logic [255:0] hist0_wd;
  logic [255:0] hist0_rd;
  logic         hist1_ce;
  logic         hist1_we;
  logic [7:0]   hist1_addr;
  logic [255:0] hist1_wd;
  logic [255:0] hist1_rd;

  // Table store and its owners
  owner_t       owner;
  logic         table_free;
  logic         tf_ce;
  logic         tf_we;
  logic [8:0]   tf_addr;
  logic [127:0] tf_wd;
  logic         ts_ce;
  logic         ts_we;
  logic [8:0]   ts_addr;
  logic [127:0] ts_wd;
  logic         te_ce;
  logic [8:0]   te_addr;
  logic         table_ce;
  logic         table_we;
  logic [8:0]   table_addr;
  logic [127:0] table_wd;
  logic [127:0] table_rd;
  logic         table_release;

  // Block handshake and metadata
  logic         blk_valid;
  logic         blk_ready;
  logic [11:0]  blk_origin;
  logic [12:0]  blk_symbols;
  logic [5:0]   blk_groups;
  logic [2:0]   blk_tables;
  logic [95:0]  blk_select;
  logic         blk_bank;

  // Sorter memories
  logic         leaf_ce;
  logic         leaf_we;
  logic [5:0]   leaf_addr;
  logic [255:0] leaf_wd;
  logic [255:0] leaf_rd;
  logic         pkg0_ce;
  logic         pkg0_we;
  logic [5:0]   pkg0_addr;
  logic [255:0] pkg0_wd;
  logic [255:0] pkg0_rd;
  logic         pkg1_ce;
  logic         pkg1_we;
  logic [5:0]   pkg1_addr;
  logic [255:0] pkg1_wd;
  logic [255:0] pkg1_rd;
  logic         merge_ce;
  logic         merge_we;
  logic [6:0]   merge_addr;
  logic [63:0]  merge_wd;
  logic [63:0]  merge_rd;

  // Length fields and codes
  logic         len_valid;
  logic         len_ready;
  logic [23:0]  len_data;
  logic         codes_done;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------

  enc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .rst_next  (core_rst_next)
  );

  enc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst),
    .rst_next  ()
  );

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  logic        symbol_valid;
  logic [8:0]  symbol_value;
  logic [12:0] symbol_position;
  logic        symbol_last;
  logic        symbol_abort;
  logic [2:0]  block_table_limit;
  logic [8:0]  block_threshold;
  logic        front_release;
  logic        pass_read;
  logic [7:0]  pass_row;
  logic        row_valid0;
  logic        row_valid1;
  logic        update_valid;
  logic [8:0]  update_symbol;
  logic        update_parity;
  logic [4:0]  update_group;
  logic        update_first;
  logic        update_end;
  logic        update_last;
  logic        update_abort;
  logic [7:0]  update_count;

  enc_intake u_intake (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_next          (core_rst_next),
    .scan_mode         (scan_mode),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_origin         (in_origin),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_table_limit   (cfg_table_limit),
    .cfg_threshold     (cfg_threshold),
    .sb_ce             (sb_ce),
    .sb_addr           (sb_addr),
    .sb_wd             (sb_wd),
    .sb_bank           (sb_bank),
    .framing_error     (framing_error),
    .front_busy        (front_busy),
    .blk_origin        (blk_origin),
    .blk_symbols       (blk_symbols),
    .blk_bank          (blk_bank),
    .symbol_valid      (symbol_valid),
    .symbol_value      (symbol_value),
    .symbol_position   (symbol_position),
    .symbol_last       (symbol_last),
    .symbol_abort      (symbol_abort),
    .block_table_limit (block_table_limit),
    .block_threshold   (block_threshold),
    .front_release     (front_release)
  );

  enc_counter u_counter (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_mode       (scan_mode),
    .symbol_valid    (symbol_valid),
    .symbol_value    (symbol_value),
    .symbol_position (symbol_position),
    .symbol_last     (symbol_last),
    .symbol_abort    (symbol_abort),
    .hist0_ce        (hist0_ce),
    .hist0_we        (hist0_we),
    .hist0_addr      (hist0_addr),
    .hist0_wd        (hist0_wd),
    .hist0_rd        (hist0_rd),
    .hist1_ce        (hist1_ce),
    .hist1_we        (hist1_we),
    .hist1_addr      (hist1_addr),
    .hist1_wd        (hist1_wd),
    .hist1_rd        (hist1_rd),
    .pass_read       (pass_read),
    .pass_row        (pass_row),
    .row_valid0      (row_valid0),
    .row_valid1      (row_valid1),
    .update_valid    (update_valid),
    .update_symbol   (update_symbol),
    .update_parity   (update_parity),
    .update_group    (update_group),
    .update_first    (update_first),
    .update_end      (update_end),
    .update_last     (update_last),
    .update_abort    (update_abort),
    .update_count    (update_count)
  );

  enc_selector #(
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_selector (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_mode         (scan_mode),
    .update_valid      (update_valid),
    .update_symbol     (update_symbol),
    .update_parity     (update_parity),
    .update_group      (update_group),
    .update_first      (update_first),
    .update_end        (update_end),
    .update_last       (update_last),
    .update_abort      (update_abort),
    .update_count      (update_count),
    .row_valid0        (row_valid0),
    .row_valid1        (row_valid1),
    .hist0_rd          (hist0_rd),
    .hist1_rd          (hist1_rd),
    .pass_read         (pass_read),
    .pass_row          (pass_row),
    .block_table_limit (block_table_limit),
    .block_threshold   (block_threshold),
    .tf_ce             (tf_ce),
    .tf_we             (tf_we),
    .tf_addr           (tf_addr),
    .tf_wd             (tf_wd),
    .table_free        (table_free),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_groups        (blk_groups),
    .blk_tables        (blk_tables),
    .blk_select        (blk_select),
    .front_release     (front_release)
  );

  // ------------------------------------------------------------------
  // Sorter
  // ------------------------------------------------------------------

  enc_sorter #(
    .MERGE_WIDTH (MERGE_WIDTH)
  ) u_sorter (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_mode   (scan_mode),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_symbols (blk_symbols),
    .blk_tables  (blk_tables),
    .ts_ce       (ts_ce),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_wd       (ts_wd),
    .table_rd    (table_rd),
    .leaf_ce     (leaf_ce),
    .leaf_we     (leaf_we),
    .leaf_addr   (leaf_addr),
    .leaf_wd     (leaf_wd),
    .leaf_rd     (leaf_rd),
    .pkg0_ce     (pkg0_ce),
    .pkg0_we     (pkg0_we),
    .pkg0_addr   (pkg0_addr),
    .pkg0_wd     (pkg0_wd),
    .pkg0_rd     (pkg0_rd),
    .pkg1_ce     (pkg1_ce),
    .pkg1_we     (pkg1_we),
    .pkg1_addr   (pkg1_addr),
    .pkg1_wd     (pkg1_wd),
    .pkg1_rd     (pkg1_rd),
    .merge_ce    (merge_ce),
    .merge_we    (merge_we),
    .merge_addr  (merge_addr),
    .merge_wd    (merge_wd),
    .merge_rd    (merge_rd),
    .len_valid   (len_valid),
    .len_ready   (len_ready),
    .len_data    (len_data),
    .codes_done  (codes_done),
    .sorter_busy (sorter_busy)
  );

  // ------------------------------------------------------------------
  // Emitter
  // ------------------------------------------------------------------

  enc_emitter u_emitter (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_next      (core_rst_next),
    .scan_mode     (scan_mode),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_origin    (blk_origin),
    .blk_symbols   (blk_symbols),
    .blk_groups    (blk_groups),
    .blk_tables    (blk_tables),
    .blk_select    (blk_select),
    .blk_bank      (blk_bank),
    .len_valid     (len_valid),
    .len_ready     (len_ready),
    .len_data      (len_data),
    .codes_done    (codes_done),
    .sr_ce         (sr_ce),
    .sr_addr       (sr_addr),
    .sr_bank       (sr_bank),
    .sr_rd         (sr_rd),
    .te_ce         (te_ce),
    .te_addr       (te_addr),
    .table_rd      (table_rd),
    .table_release (table_release),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .block_done    (block_done),
    .block_beats   (block_beats),
    .emitter_busy  (emitter_busy)
  );

  // ------------------------------------------------------------------
  // Ring
  // ------------------------------------------------------------------

  assign busy = front_busy | sorter_busy | emitter_busy;

  enc_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_table_limit (cfg_table_limit),
    .cfg_threshold   (cfg_threshold),
    .block_done      (block_done),
    .block_beats     (block_beats),
    .framing_error   (framing_error),
    .busy            (busy)
  );

  // ------------------------------------------------------------------
  // Table store owner and port
  // ------------------------------------------------------------------

  // Ownership passes front end, sorter, emitter, and back to the front end
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      owner <= OWNER_FRONT;
    end else begin
      case (owner)
        OWNER_FRONT: begin
          if (blk_valid && blk_ready) begin
            owner <= OWNER_SORTER;
          end
        end
        OWNER_SORTER: begin
          if (codes_done) begin
            owner <= OWNER_EMITTER;
          end
        end
        OWNER_EMITTER: begin
          if (table_release) begin
            owner <= OWNER_FRONT;
          end
        end
        default: begin
          owner <= OWNER_FRONT;
        end
      endcase
    end
  end

  assign table_free = (owner == OWNER_FRONT);

  always_comb begin
    case (owner)
      OWNER_SORTER: begin
        table_ce   = ts_ce;
        table_we   = ts_we;
        table_addr = ts_addr;
        table_wd   = ts_wd;
      end
      OWNER_EMITTER: begin
        table_ce   = te_ce;
        table_we   = 1'b0;
        table_addr = te_addr;
        table_wd   = ts_wd;
      end
      default: begin
        table_ce   = tf_ce;
        table_we   = tf_we;
        table_addr = tf_addr;
        table_wd   = tf_wd;
      end
    endcase
  end

  enc_table_store u_table (
    .clk  (core_clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wd   (table_wd),
    .rd   (table_rd)
  );

  // ------------------------------------------------------------------
  // Symbol buffers
  // ------------------------------------------------------------------

  // The intake's write takes the bank it names, the emitter reads the other
  assign symbuf0_write = sb_ce & ~sb_bank;
  assign symbuf0_ce    = symbuf0_write | (sr_ce & ~sr_bank);
  assign symbuf0_addr  = symbuf0_write ? sb_addr : sr_addr;

  assign symbuf1_write = sb_ce & sb_bank;
  assign symbuf1_ce    = symbuf1_write | (sr_ce & sr_bank);
  assign symbuf1_addr  = symbuf1_write ? sb_addr : sr_addr;

  enc_sram_2048x39 u_symbuf0 (
    .clk  (core_clk),
    .ce   (symbuf0_ce),
    .we   (symbuf0_write),
    .addr (symbuf0_addr),
    .wd   (sb_wd),
    .rd   (symbuf0_rd)
  );

  enc_sram_2048x39 u_symbuf1 (
    .clk  (core_clk),
    .ce   (symbuf1_ce),
    .we   (symbuf1_write),
    .addr (symbuf1_addr),
    .wd   (sb_wd),
    .rd   (symbuf1_rd)
  );

  always_ff @(posedge core_clk) begin
    if (sr_ce) begin
      read_bank <= sr_bank;
    end
  end

  assign sr_rd = read_bank ? symbuf1_rd : symbuf0_rd;

  // ------------------------------------------------------------------
  // Histogram memories
  // ------------------------------------------------------------------

  enc_sram_256x256 u_hist0 (
    .clk  (core_clk),
    .ce   (hist0_ce),
    .we   (hist0_we),
    .addr (hist0_addr),
    .wd   (hist0_wd),
    .rd   (hist0_rd)
  );

  enc_sram_256x256 u_hist1 (
    .clk  (core_clk),
    .ce   (hist1_ce),
    .we   (hist1_we),
    .addr (hist1_addr),
    .wd   (hist1_wd),
    .rd   (hist1_rd)
  );

  // ------------------------------------------------------------------
  // Sorter memories
  // ------------------------------------------------------------------

  enc_sram_64x256 u_leaf (
    .clk  (core_clk),
    .ce   (leaf_ce),
    .we   (leaf_we),
    .addr (leaf_addr),
    .wd   (leaf_wd),
    .rd   (leaf_rd)
  );

  enc_sram_64x256 u_pkg0 (
    .clk  (core_clk),
    .ce   (pkg0_ce),
    .we   (pkg0_we),
    .addr (pkg0_addr),
    .wd   (pkg0_wd),
    .rd   (pkg0_rd)
  );

  enc_sram_64x256 u_pkg1 (
    .clk  (core_clk),
    .ce   (pkg1_ce),
    .we   (pkg1_we),
    .addr (pkg1_addr),
    .wd   (pkg1_wd),
    .rd   (pkg1_rd)
  );

  enc_sram_128x64 u_merge (
    .clk  (core_clk),
    .ce   (merge_ce),
    .we   (merge_we),
    .addr (merge_addr),
    .wd   (merge_wd),
    .rd   (merge_rd)
  );

endmodule
