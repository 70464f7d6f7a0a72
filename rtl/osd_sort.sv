// ============================================================================
// osd_sort.sv   Prefix pass, scatter and histogram clear
// ============================================================================

module osd_sort (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_rows,
  input  logic [10:0] cfg_columns,

  input  logic        prefix_start,
  output logic        prefix_done,
  input  logic        scatter_start,
  output logic        scatter_done,
  output logic        scatter_error,
  input  logic        clear_start,
  output logic        clear_busy,

  output logic        hist_ce,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata,

  output logic        llr_ce,
  output logic [7:0]  llr_addr,
  input  logic [31:0] llr_rdata,

  output logic        mat_ce,
  output logic        mat_we,
  output logic [10:0] mat_addr,
  output logic [38:0] mat_wdata,
  input  logic [38:0] mat_rdata,

  output logic [3:0]  sc_valid,
  output logic [7:0]  sc_col,
  output logic [2:0]  sc_count,
  output logic [34:0] sc_rows,
  input  logic [3:0]  sc_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 48;

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic [31:0] hist_raw;
  logic [31:0] llr_raw;
  logic [38:0] list_raw;

  always_ff @(posedge clk) begin
    hist_raw <= hist_rdata;
    llr_raw  <= llr_rdata;
    list_raw <= mat_rdata;
  end

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------

  // Every pass works in two-cycle slots: reads in the first cycle, writes in
  // the second. The slot restarts at each start so the first cycle reads.
  logic slot_q;
  logic read_cycle;
  logic write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n || prefix_start || scatter_start) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  assign read_cycle  = !slot_q;
  assign write_cycle = slot_q;

  // --------------------------------------------------------------------------
  // Histogram clear
  // --------------------------------------------------------------------------

  // Keys use words 0 to 127 only, so the upper half is left as it is.
  logic       clear_run_q;
  logic [6:0] clear_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_run_q  <= 1'b0;
      clear_word_q <= '0;
    end else if (clear_start) begin
      clear_run_q  <= 1'b1;
      clear_word_q <= '0;
    end else if (clear_run_q) begin
      clear_word_q <= clear_word_q + 7'd1;
      if (clear_word_q == 7'd127) begin
        clear_run_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_run_q;

  // --------------------------------------------------------------------------
  // Prefix pass
  // --------------------------------------------------------------------------

  // Slot w reads word w and writes word w - 1, whose counts arrived in the
  // slot before, so the pass takes 129 slots.
  logic        prefix_run_q;
  logic [7:0]  prefix_word_q;
  logic [6:0]  prefix_previous_q;
  logic [10:0] prefix_sum_q;
  logic [10:0] prefix_low_q;
  logic [10:0] prefix_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_run_q  <= 1'b0;
      prefix_word_q <= '0;
      prefix_done   <= 1'b0;
    end else begin
      prefix_done <= 1'b0;
      if (prefix_start) begin
        prefix_run_q  <= 1'b1;
        prefix_word_q <= '0;
      end else if (prefix_run_q && write_cycle) begin
        prefix_word_q <= prefix_word_q + 8'd1;
        if (prefix_word_q == 8'd128) begin
          prefix_run_q <= 1'b0;
          prefix_done  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_run_q && write_cycle) begin
      prefix_previous_q <= prefix_word_q[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_start) begin
      prefix_sum_q <= '0;
    end else if (prefix_run_q && read_cycle && prefix_word_q != 8'd0) begin
      prefix_low_q  <= prefix_sum_q;
      prefix_high_q <= prefix_sum_q + hist_raw[10:0];
      prefix_sum_q  <= prefix_sum_q + hist_raw[10:0] + hist_raw[26:16];
    end
  end

  // --------------------------------------------------------------------------
  // Scatter issue
  // --------------------------------------------------------------------------

  logic        scatter_run_q;
  logic        error_q;
  logic [10:0] issue_column_q;
  logic [2:0]  queue_count_q;

  logic        s1_valid_q;
  logic [9:0]  s1_column_q;
  logic        s2_valid_q;
  logic [9:0]  s2_column_q;
  logic [7:0]  s2_key_q;
  logic        s2_forward_q;
  logic [10:0] s2_position;
  logic [10:0] s2_other;
  logic [10:0] next_low_q;
  logic [10:0] next_high_q;
  logic        s3_valid_q;
  logic [9:0]  s3_position_q;
  logic [38:0] list_q;

  logic        issue_open;
  logic        issue_credit;
  logic        issue_take;

  // Issue only while every column already in the pipeline is sure of a queue
  // entry, so the pipeline never has to stall.
  assign issue_open   = scatter_run_q && !error_q && (issue_column_q < cfg_columns);
  assign issue_credit = ({2'd0, queue_count_q} + {4'd0, s1_valid_q} + {4'd0, s2_valid_q} + {4'd0, s3_valid_q}) < 5'(QUEUE_DEPTH);
  assign issue_take   = issue_open && issue_credit && write_cycle;

  // --------------------------------------------------------------------------
  // Scatter stages
  // --------------------------------------------------------------------------

  logic [7:0]  s1_key;
  logic        s1_forward;
  logic        s2_position_ok;
  logic [10:0] s2_low;
  logic [10:0] s2_high;
  logic [10:0] s2_next;
  logic [31:0] s2_word;

  // The word of the column before is forwarded when both keys share it,
  // because its write lands after this column's read.
  assign s1_key         = llr_raw[8 * s1_column_q[1:0] +: 8] ^ 8'h80;
  assign s1_forward     = s2_valid_q && (s2_key_q[7:1] == s1_key[7:1]);
  assign s2_low         = s2_forward_q ? next_low_q : hist_raw[10:0];
  assign s2_high        = s2_forward_q ? next_high_q : hist_raw[26:16];
  assign s2_position_ok = s2_position < cfg_columns;
  assign s2_next        = s2_position + 11'd1;
  assign s2_word        = s2_key_q[0] ? {5'd0, s2_next, 5'd0, s2_other} : {5'd0, s2_other, 5'd0, s2_next};

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      s2_position <= s2_key_q[0] ? s2_high : s2_low;
      s2_other    <= s2_key_q[0] ? s2_low : s2_high;
      list_q      <= list_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_run_q <= 1'b0;
      error_q       <= 1'b0;
      s1_valid_q    <= 1'b0;
      s2_valid_q    <= 1'b0;
      s3_valid_q    <= 1'b0;
      scatter_done  <= 1'b0;
      scatter_error <= 1'b0;
    end else begin
      scatter_done  <= 1'b0;
      scatter_error <= 1'b0;
      if (scatter_start) begin
        scatter_run_q <= 1'b1;
        error_q       <= 1'b0;
      end else if (scatter_run_q && write_cycle) begin
        s1_valid_q <= issue_take;
        s2_valid_q <= s1_valid_q;
        s3_valid_q <= s2_valid_q && s2_position_ok;
        if (s2_valid_q && !s2_position_ok) begin
          error_q <= 1'b1;
        end
        if (!issue_open && !s1_valid_q && !s2_valid_q && !s3_valid_q && queue_count_q == 3'd0) begin
          scatter_run_q <= 1'b0;
          scatter_done  <= 1'b1;
          scatter_error <= error_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_start) begin
      issue_column_q <= '0;
    end else if (issue_take) begin
      issue_column_q <= issue_column_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      s1_column_q   <= issue_column_q[9:0];
      s2_column_q   <= s1_column_q;
      s2_key_q      <= s1_key;
      s2_forward_q  <= s1_forward;
      s3_position_q <= s2_position[9:0];
      if (s2_valid_q) begin
        next_low_q  <= s2_word[10:0];
        next_high_q <= s2_word[26:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Detector list filter
  // --------------------------------------------------------------------------

  logic [2:0]  list_count;
  logic [2:0]  kept_count;
  logic [34:0] kept_rows;
  logic [6:0]  list_row [5];

  always_comb begin
    list_count = (list_q[2:0] > 3'd5) ? 3'd5 : list_q[2:0];
    kept_count = '0;
    kept_rows  = '0;
    for (int field = 0; field < 5; field++) begin
      list_row[field] = list_q[3 + 7 * field +: 7];
      if ((3'(field) < list_count) && ({1'b0, list_row[field]} < cfg_rows)) begin
        kept_rows = kept_rows | (35'(list_row[field]) << (7 * kept_count));
        kept_count = kept_count + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice queue
  // --------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] queue_q [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   push;
  logic                   pop;
  logic [1:0]             head_owner;

  assign push       = scatter_run_q && write_cycle && s3_valid_q;
  assign push_entry = {s3_position_q[4:3], s3_position_q[9:5], s3_position_q[2:0], kept_count, kept_rows};
  assign head_owner = queue_q[0][47:46];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      sc_valid[slice] = (queue_count_q != 3'd0) && (head_owner == 2'(slice)) && sc_ready[slice];
    end
  end

  assign pop      = |sc_valid;
  assign sc_col   = queue_q[0][45:38];
  assign sc_count = queue_q[0][37:35];
  assign sc_rows  = queue_q[0][34:0];

  always_ff @(posedge clk) begin
    if (!rst_n || scatter_start) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (pop) begin
        if (push && (3'(entry) == queue_count_q - 3'd1)) begin
          queue_q[entry] <= push_entry;
        end else if (entry < QUEUE_DEPTH - 1) begin
          queue_q[entry] <= queue_q[entry + 1];
        end
      end else if (push && (3'(entry) == queue_count_q)) begin
        queue_q[entry] <= push_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  always_comb begin
    hist_ce    = 1'b0;
    hist_we    = 1'b0;
    hist_addr  = '0;
    hist_wdata = '0;
    if (clear_run_q) begin
      hist_ce   = 1'b1;
      hist_we   = 1'b1;
      hist_addr = {1'b0, clear_word_q};
    end else if (prefix_run_q && read_cycle) begin
      hist_ce   = !prefix_word_q[7];
      hist_addr = prefix_word_q;
    end else if (prefix_run_q) begin
      hist_ce    = prefix_word_q != 8'd0;
      hist_we    = 1'b1;
      hist_addr  = {1'b0, prefix_previous_q};
      hist_wdata = {5'd0, prefix_high_q, 5'd0, prefix_low_q};
    end else if (scatter_run_q && read_cycle) begin
      hist_ce   = s1_valid_q;
      hist_addr = {1'b0, s1_key[7:1]};
    end else if (scatter_run_q) begin
      hist_ce    = s2_valid_q && s2_position_ok;
      hist_we    = 1'b1;
      hist_addr  = {1'b0, s2_key_q[7:1]};
      hist_wdata = s2_word;
    end
  end

  assign llr_ce   = issue_open && read_cycle;
  assign llr_addr = issue_column_q[9:2];

  always_comb begin
    mat_ce    = 1'b0;
    mat_we    = 1'b0;
    mat_addr  = {1'b0, s2_column_q};
    mat_wdata = {29'd0, s2_column_q};
    if (scatter_run_q && read_cycle) begin
      mat_ce = s2_valid_q;
    end else if (scatter_run_q) begin
      mat_ce   = s2_valid_q && s2_position_ok;
      mat_we   = 1'b1;
      mat_addr = {1'b1, s2_position[9:0]};
    end
  end

endmodule
