// ==================================================================
// enc_sorter.sv : package-merge code length sorter
// ==================================================================

module enc_sorter #(
  parameter int MERGE_WIDTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [12:0]  blk_symbols,
  input  logic [2:0]   blk_tables,
  output logic         ts_ce,
  output logic         ts_we,
  output logic [8:0]   ts_addr,
  output logic [127:0] ts_wd,
  input  logic [127:0] table_rd,
  output logic         leaf_ce,
  output logic         leaf_we,
  output logic [5:0]   leaf_addr,
  output logic [255:0] leaf_wd,
  input  logic [255:0] leaf_rd,
  output logic         pkg0_ce,
  output logic         pkg0_we,
  output logic [5:0]   pkg0_addr,
  output logic [255:0] pkg0_wd,
  input  logic [255:0] pkg0_rd,
  output logic         pkg1_ce,
  output logic         pkg1_we,
  output logic [5:0]   pkg1_addr,
  output logic [255:0] pkg1_wd,
  input  logic [255:0] pkg1_rd,
  output logic         merge_ce,
  output logic         merge_we,
  output logic [6:0]   merge_addr,
  output logic [63:0]  merge_wd,
  input  logic [63:0]  merge_rd,
  output logic         len_valid,
  input  logic         len_ready,
  output logic [23:0]  len_data,
  output logic         codes_done,
  output logic         sorter_busy
);

  localparam int W         = MERGE_WIDTH;
  localparam int LANES     = (W > 8) ? 16 : 8;
  localparam int LANE_BITS = (16 % W == 0) ? 17 : 21;

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    SORT,
    MERGE,
    JOB_WAIT,
    DEPTH,
    DEPTH_WAIT,
    LIMITS,
    CODE,
    CODE_WAIT
  } phase_t;

  phase_t     phase;
  logic       in_phase;
  logic [2:0] tables;
  logic [2:0] table_index;
  logic [8:0] leaves;
  logic [4:0] runs;
  logic [2:0] pass_level;
  logic       source;
  logic [3:0] list_level;
  logic [9:0] list_length;

  // Job of the merge engine
  logic       job_start;
  logic       job_sort;
  logic       job_final;
  logic [9:0] job_length_a;
  logic [9:0] job_length_b;
  logic [9:0] job_items;
  logic       job_pairs;
  logic       job_decisions;
  logic [6:0] job_decision_base;

  // Unit handshakes
  logic       scan_start;
  logic       scan_busy;
  logic [8:0] scan_leaves;
  logic       depth_start;
  logic       depth_busy;
  logic       limit_start;
  logic       limit_busy;
  logic       base_start;
  logic       base_busy;
  logic       pass_start;
  logic       pass_done;
  logic       engine_busy;
  logic       pack_busy;
  logic       write_pending;

  // List lengths
  logic [9:0] pair_total;
  logic [9:0] full_length;
  logic [9:0] merged_length;
  logic [9:0] next_length;

  assign pair_total    = {1'b0, list_length[9:1]};
  assign full_length   = {leaves, 1'b0} - 10'd2;
  assign merged_length = {1'b0, leaves} + pair_total;
  assign next_length   = (merged_length < full_length) ? merged_length : full_length;

  assign blk_ready   = phase == IDLE;
  assign sorter_busy = phase != IDLE;
  assign codes_done  = pass_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      in_phase    <= 1'b0;
      scan_start  <= 1'b0;
      job_start   <= 1'b0;
      depth_start <= 1'b0;
      base_start  <= 1'b0;
      limit_start <= 1'b0;
      pass_start  <= 1'b0;
    end else begin
      in_phase    <= 1'b0;
      scan_start  <= 1'b0;
      job_start   <= 1'b0;
      depth_start <= 1'b0;
      base_start  <= 1'b0;
      limit_start <= 1'b0;
      pass_start  <= 1'b0;
      case (phase)
        IDLE: begin
          if (blk_valid) begin
            tables      <= (blk_tables == 3'd0) ? 3'd1 : blk_tables;
            table_index <= 3'd0;
            phase       <= SCAN;
          end
        end

        // Leaves of this table and lengths of the one before
        SCAN: begin
          scan_start <= 1'b1;
          phase      <= SCAN_WAIT;
        end

        SCAN_WAIT: begin
          in_phase <= 1'b1;
          if (in_phase && !scan_busy && !write_pending) begin
            in_phase <= 1'b0;
            if (table_index == tables) begin
              phase <= CODE;
            end else begin
              leaves     <= scan_leaves;
              runs       <= scan_leaves[8:4] + {4'd0, scan_leaves[3:0] != 4'd0};
              pass_level <= 3'd0;
              source     <= 1'b0;
              phase      <= SORT;
            end
          end
        end

        // Sort passes, the last one writing the leaf weights and list 1 pairs
        SORT: begin
          job_start         <= 1'b1;
          job_sort          <= 1'b1;
          job_final         <= runs <= 5'd2;
          job_length_a      <= {1'b0, leaves};
          job_length_b      <= {1'b0, leaves};
          job_items         <= {1'b0, leaves};
          job_pairs         <= runs <= 5'd2;
          job_decisions     <= 1'b0;
          job_decision_base <= 7'd0;
          list_level        <= 4'd1;
          list_length       <= {1'b0, leaves};
          phase             <= JOB_WAIT;
        end

        // Lists 2 to 15
        MERGE: begin
          job_start         <= 1'b1;
          job_sort          <= 1'b0;
          job_final         <= 1'b0;
          job_length_a      <= {1'b0, leaves};
          job_length_b      <= pair_total;
          job_items         <= next_length;
          job_pairs         <= list_level != 4'd14;
          job_decisions     <= 1'b1;
          job_decision_base <= {list_level - 4'd1, 3'd0} + {3'd0, list_level - 4'd1};
          list_level        <= list_level + 4'd1;
          list_length       <= next_length;
          phase             <= JOB_WAIT;
        end

        // A write still in the port register lands before the next job's
        // first read, which comes two cycles after the setup cycle
        JOB_WAIT: begin
          in_phase <= 1'b1;
          if (in_phase && !engine_busy && !pack_busy) begin
            in_phase <= 1'b0;
            source   <= !source;
            if (job_sort && !job_final) begin
              runs       <= (runs + 5'd1) >> 1;
              pass_level <= pass_level + 3'd1;
              phase      <= SORT;
            end else if (leaves == 9'd1 || list_level == 4'd15) begin
              phase <= DEPTH;
            end else begin
              phase <= MERGE;
            end
          end
        end

        DEPTH: begin
          depth_start <= 1'b1;
          phase       <= DEPTH_WAIT;
        end

        DEPTH_WAIT: begin
          in_phase <= 1'b1;
          if (in_phase && !depth_busy) begin
            in_phase    <= 1'b0;
            base_start  <= 1'b1;
            limit_start <= 1'b1;
            phase       <= LIMITS;
          end
        end

        // Count limits and code bases of this table
        LIMITS: begin
          in_phase <= 1'b1;
          if (in_phase && !limit_busy && !base_busy) begin
            in_phase    <= 1'b0;
            table_index <= table_index + 3'd1;
            phase       <= SCAN;
          end
        end

        CODE: begin
          pass_start <= 1'b1;
          phase      <= CODE_WAIT;
        end

        CODE_WAIT: begin
          if (pass_done) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  logic [12:0]  limit_count [15];
  logic [8:0]   limit_equal [15];
  logic [14:0]  limit_on;
  logic         table_read;
  logic [8:0]   table_read_address;
  logic         run_write;
  logic [5:0]   run_address;
  logic [255:0] run_data;
  logic         length_read;
  logic         length_write;
  logic [5:0]   length_address;
  logic [255:0] length_data;

  enc_sort_scan u_scan (
    .clk            (clk),
    .rst            (rst),
    .start          (scan_start),
    .table_index    (table_index),
    .gather         (table_index != tables),
    .lengths        (table_index != 3'd0),
    .first_lengths  (table_index == 3'd1),
    .limit_count    (limit_count),
    .limit_equal    (limit_equal),
    .limit_on       (limit_on),
    .busy           (scan_busy),
    .leaves         (scan_leaves),
    .table_read     (table_read),
    .table_address  (table_read_address),
    .table_data     (table_rd),
    .run_write      (run_write),
    .run_address    (run_address),
    .run_data       (run_data),
    .length_read    (length_read),
    .length_write   (length_write),
    .length_address (length_address),
    .length_data    (length_data),
    .leaf_data      (leaf_rd)
  );

  // ------------------------------------------------------------------
  // Merge engine and packer
  // ------------------------------------------------------------------

  logic                       a_read;
  logic [5:0]                 a_address;
  logic [255:0]               a_data;
  logic                       b_read;
  logic [5:0]                 b_address;
  logic [255:0]               source_data;
  logic                       merged_valid;
  logic                       merged_last;
  logic [LANES*LANE_BITS-1:0] merged_items;
  logic                       package_write;
  logic [5:0]                 package_address;
  logic [255:0]               package_data;
  logic                       leaf_write;
  logic [5:0]                 leaf_write_address;
  logic [255:0]               leaf_write_data;
  logic                       decision_write;
  logic [6:0]                 decision_address;
  logic [63:0]                decision_data;

  // The engine and packer datapath only clocks while a job runs. Reset
  // opens the gate so the job counters clear.
  logic engine_clock;
  logic engine_enable;

  assign engine_enable = rst || phase == SORT || phase == MERGE || phase == JOB_WAIT;

  enc_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_mode (scan_mode),
    .gated_clk (engine_clock)
  );

  assign source_data = source ? pkg1_rd : pkg0_rd;
  assign a_data      = job_sort ? source_data : leaf_rd;

  enc_sort_merge #(
    .MERGE_WIDTH (W),
    .LANES       (LANES),
    .LANE_BITS   (LANE_BITS)
  ) u_merge (
    .clk       (engine_clock),
    .rst       (rst),
    .start     (job_start),
    .sort_mode (job_sort),
    .level     (pass_level),
    .length_a  (job_length_a),
    .length_b  (job_length_b),
    .items     (job_items),
    .busy      (engine_busy),
    .a_read    (a_read),
    .a_address (a_address),
    .a_data    (a_data),
    .b_read    (b_read),
    .b_address (b_address),
    .b_data    (source_data),
    .out_valid (merged_valid),
    .out_last  (merged_last),
    .out_items (merged_items)
  );

  enc_sort_pack #(
    .MERGE_WIDTH (W),
    .LANES       (LANES),
    .LANE_BITS   (LANE_BITS)
  ) u_pack (
    .clk              (engine_clock),
    .rst              (rst),
    .start            (job_start),
    .sort_mode        (job_sort),
    .final_pass       (job_final),
    .write_pairs      (job_pairs),
    .write_decisions  (job_decisions),
    .decision_base    (job_decision_base),
    .in_valid         (merged_valid),
    .in_last          (merged_last),
    .in_items         (merged_items),
    .busy             (pack_busy),
    .package_write    (package_write),
    .package_address  (package_address),
    .package_data     (package_data),
    .leaf_write       (leaf_write),
    .leaf_address     (leaf_write_address),
    .leaf_data        (leaf_write_data),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .decision_data    (decision_data)
  );

  // ------------------------------------------------------------------
  // Chosen leaves, thresholds and code bases
  // ------------------------------------------------------------------

  logic [8:0] chosen [16];
  logic       decision_read;
  logic [6:0] decision_read_address;

  enc_sort_depth u_depth (
    .clk              (clk),
    .rst              (rst),
    .start            (depth_start),
    .leaves           (leaves),
    .busy             (depth_busy),
    .chosen           (chosen),
    .decision_read    (decision_read),
    .decision_address (decision_read_address),
    .decision_data    (merge_rd)
  );

  logic       limit_read;
  logic [5:0] limit_address;

  enc_sort_limit u_limit (
    .clk          (clk),
    .rst          (rst),
    .start        (limit_start),
    .chosen       (chosen),
    .busy         (limit_busy),
    .limit_count  (limit_count),
    .limit_equal  (limit_equal),
    .limit_on     (limit_on),
    .leaf_read    (limit_read),
    .leaf_address (limit_address),
    .leaf_data    (leaf_rd)
  );

  // ------------------------------------------------------------------
  // Code pass
  // ------------------------------------------------------------------

  logic         code_read;
  logic [5:0]   code_address;
  logic         row_write;
  logic [8:0]   row_address;
  logic [127:0] row_data;

  enc_sort_code u_code (
    .clk           (clk),
    .rst           (rst),
    .base_start    (base_start),
    .base_table    (table_index),
    .chosen        (chosen),
    .base_busy     (base_busy),
    .pass_start    (pass_start),
    .tables        (tables),
    .pass_done     (pass_done),
    .leaf_read     (code_read),
    .leaf_address  (code_address),
    .leaf_data     (leaf_rd),
    .table_write   (row_write),
    .table_address (row_address),
    .table_data    (row_data),
    .len_valid     (len_valid),
    .len_ready     (len_ready),
    .len_data      (len_data)
  );

  // ------------------------------------------------------------------
  // Memory ports
  // ------------------------------------------------------------------

  // Writes leave from registers and reads go out on the cycle they are
  // decided. The phases keep a read and a write of one memory apart.
  logic         ts_write_q;
  logic [8:0]   ts_address_q;
  logic         leaf_write_q;
  logic [5:0]   leaf_address_q;
  logic [1:0]   pkg_write_q;
  logic [5:0]   pkg_address_q;
  logic [255:0] pkg_data_q;
  logic         merge_write_q;
  logic [6:0]   merge_address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_write_q    <= 1'b0;
      leaf_write_q  <= 1'b0;
      pkg_write_q   <= 2'b00;
      merge_write_q <= 1'b0;
    end else begin
      ts_write_q     <= row_write;
      leaf_write_q   <= length_write || leaf_write;
      pkg_write_q[0] <= run_write || package_write && source;
      pkg_write_q[1] <= package_write && !source;
      merge_write_q  <= decision_write;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      ts_address_q <= row_address;
      ts_wd        <= row_data;
    end
    if (length_write) begin
      leaf_address_q <= length_address;
      leaf_wd        <= length_data;
    end else if (leaf_write) begin
      leaf_address_q <= leaf_write_address;
      leaf_wd        <= leaf_write_data;
    end
    if (run_write) begin
      pkg_address_q <= run_address;
      pkg_data_q    <= run_data;
    end else if (package_write) begin
      pkg_address_q <= package_address;
      pkg_data_q    <= package_data;
    end
    if (decision_write) begin
      merge_address_q <= decision_address;
      merge_wd        <= decision_data;
    end
  end

  assign write_pending = ts_write_q || leaf_write_q || pkg_write_q != 2'b00 || merge_write_q;

  // Table store
  assign ts_ce   = ts_write_q || table_read;
  assign ts_we   = ts_write_q;
  assign ts_addr = ts_write_q ? ts_address_q : table_read_address;

  // Leaves and lengths
  logic       leaf_read;
  logic [5:0] leaf_read_address;
  logic       merge_leaf_read;

  assign merge_leaf_read = a_read && !job_sort;

  always_comb begin
    leaf_read         = length_read || merge_leaf_read || limit_read || code_read;
    leaf_read_address = 6'd0;
    if (length_read) begin
      leaf_read_address = length_address;
    end else if (merge_leaf_read) begin
      leaf_read_address = a_address;
    end else if (limit_read) begin
      leaf_read_address = limit_address;
    end else if (code_read) begin
      leaf_read_address = code_address;
    end
  end

  assign leaf_ce   = leaf_write_q || leaf_read;
  assign leaf_we   = leaf_write_q;
  assign leaf_addr = leaf_write_q ? leaf_address_q : leaf_read_address;

  // Package lists and sorted runs
  logic       source_read;
  logic [5:0] source_address;

  assign source_read    = b_read || a_read && job_sort;
  assign source_address = (a_read && job_sort) ? a_address : b_address;

  assign pkg0_ce   = pkg_write_q[0] || source_read && !source;
  assign pkg0_we   = pkg_write_q[0];
  assign pkg0_addr = pkg_write_q[0] ? pkg_address_q : source_address;
  assign pkg0_wd   = pkg_data_q;
  assign pkg1_ce   = pkg_write_q[1] || source_read && source;
  assign pkg1_we   = pkg_write_q[1];
  assign pkg1_addr = pkg_write_q[1] ? pkg_address_q : source_address;
  assign pkg1_wd   = pkg_data_q;

  // Merge decisions
  assign merge_ce   = merge_write_q || decision_read;
  assign merge_we   = merge_write_q;
  assign merge_addr = merge_write_q ? merge_address_q : decision_read_address;

endmodule
