// ============================================================================
// osd_top.sv   Crescentmoon-OSD top level
// ============================================================================

module osd_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bp_valid,
  output logic        bp_ready,
  input  logic [63:0] bp_data,
  input  logic        bp_last,

  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [15:0] corr_data,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset and test request
  // --------------------------------------------------------------------------

  logic reset_n;
  logic bist_request;

  osd_sync u_sync_reset (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_n)
  );

  osd_sync u_sync_bist (
    .clk      (clk),
    .data_in  (bist_en),
    .data_out (bist_request)
  );

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  localparam logic [2:0] PHASE_IDLE        = 3'd0;
  localparam logic [2:0] PHASE_INGRESS     = 3'd1;
  localparam logic [2:0] PHASE_PREFIX      = 3'd2;
  localparam logic [2:0] PHASE_SCATTER     = 3'd3;
  localparam logic [2:0] PHASE_ELIMINATION = 3'd4;
  localparam logic [2:0] PHASE_SCORE       = 3'd5;
  localparam logic [2:0] PHASE_EGRESS      = 3'd6;
  localparam logic [2:0] PHASE_CLEAR       = 3'd7;

  logic [2:0] phase_q;
  logic       init_q;
  logic       fail_q;
  logic       aborted_q;
  logic       scattered_q;
  logic [3:0] settle_q;
  logic [3:0] slice_idle;
  logic [3:0] slice_idle_q;

  logic       prefix_start_q;
  logic       scatter_start_q;
  logic       clear_start_q;
  logic       hub_start_q;
  logic       score_start_q;
  logic       egress_start_q;

  logic       window_start;
  logic       window_done;
  logic       ingress_done;
  logic       ingress_short;
  logic       ingress_long;
  logic       prefix_done;
  logic       scatter_done;
  logic       scatter_error;
  logic       clear_busy;
  logic       hub_done;
  logic       score_done;
  logic       score_failed;
  logic       bist_finished;
  logic       bist_pending;
  logic       bist_active;

  logic       settled;
  logic       clear_finished;

  // Slice idle is trusted only once the last command has had time to reach
  // the slices and come back through both port registers.
  assign settled        = (settle_q == 4'd0) && (slice_idle_q == 4'hF);
  assign clear_finished = !clear_start_q && !clear_busy;

  always_ff @(posedge clk) begin
    slice_idle_q <= slice_idle;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q         <= PHASE_CLEAR;
      init_q          <= 1'b1;
      fail_q          <= 1'b0;
      aborted_q       <= 1'b0;
      scattered_q     <= 1'b0;
      settle_q        <= '0;
      prefix_start_q  <= 1'b0;
      scatter_start_q <= 1'b0;
      clear_start_q   <= 1'b1;
      hub_start_q     <= 1'b0;
      score_start_q   <= 1'b0;
      egress_start_q  <= 1'b0;
    end else begin
      prefix_start_q  <= 1'b0;
      scatter_start_q <= 1'b0;
      clear_start_q   <= 1'b0;
      hub_start_q     <= 1'b0;
      score_start_q   <= 1'b0;
      egress_start_q  <= 1'b0;
      if (settle_q != 4'd0) begin
        settle_q <= settle_q - 4'd1;
      end

      case (phase_q)
        PHASE_IDLE: begin
          if (window_start) begin
            phase_q   <= PHASE_INGRESS;
            aborted_q <= 1'b0;
          end else if (bist_finished) begin
            phase_q       <= PHASE_CLEAR;
            init_q        <= 1'b1;
            clear_start_q <= 1'b1;
          end
        end
        PHASE_INGRESS: begin
          if (ingress_done && ingress_short) begin
            phase_q       <= PHASE_CLEAR;
            fail_q        <= 1'b1;
            clear_start_q <= 1'b1;
            settle_q      <= 4'd8;
          end else if (ingress_done) begin
            phase_q        <= PHASE_PREFIX;
            prefix_start_q <= 1'b1;
          end
        end
        PHASE_PREFIX: begin
          if (prefix_done) begin
            phase_q         <= PHASE_SCATTER;
            scatter_start_q <= 1'b1;
            scattered_q     <= 1'b0;
          end
        end
        PHASE_SCATTER: begin
          if (scatter_done && scatter_error) begin
            phase_q       <= PHASE_CLEAR;
            fail_q        <= 1'b1;
            clear_start_q <= 1'b1;
            settle_q      <= 4'd8;
          end else if (scatter_done) begin
            scattered_q <= 1'b1;
            settle_q    <= 4'd8;
          end else if (scattered_q && settled) begin
            phase_q       <= PHASE_ELIMINATION;
            hub_start_q   <= 1'b1;
            clear_start_q <= 1'b1;
          end
        end
        PHASE_ELIMINATION: begin
          if (hub_done) begin
            phase_q       <= PHASE_SCORE;
            score_start_q <= 1'b1;
          end
        end
        PHASE_SCORE: begin
          if (score_done) begin
            phase_q        <= PHASE_EGRESS;
            egress_start_q <= 1'b1;
          end
        end
        PHASE_EGRESS: begin
          if (window_done) begin
            phase_q <= clear_finished ? PHASE_IDLE : PHASE_CLEAR;
          end
        end
        default: begin
          if (fail_q) begin
            if (clear_finished && settled) begin
              phase_q        <= PHASE_EGRESS;
              fail_q         <= 1'b0;
              aborted_q      <= 1'b1;
              egress_start_q <= 1'b1;
            end
          end else if (clear_finished) begin
            phase_q <= PHASE_IDLE;
            init_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  logic start_allowed;
  logic quiet;

  // bist_finished is held off too: the phase moves to the histogram clear one
  // edge after the test ends, and bp_ready must not rise in between.
  assign start_allowed = (phase_q == PHASE_IDLE) && !bist_pending && !bist_active && !bist_finished;
  assign quiet         = (phase_q == PHASE_IDLE) && !bp_ready;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [7:0]   cfg_rows;
  logic [10:0]  cfg_columns;

  logic         regs_mat_ce;
  logic         regs_mat_we;
  logic [10:0]  regs_mat_addr;
  logic [38:0]  regs_mat_wdata;

  logic [7:0]   hub_rank;
  logic [3:0]   hub_held;
  logic [127:0] hub_pivoted;
  logic [127:0] hub_syndrome;
  logic [1023:0] hub_dep_vec;
  logic [79:0]  hub_dep_index;

  logic         score_empty;
  logic [5:0]   score_winner;
  logic [15:0]  score_value;
  logic [1:0]   score_flip_count;
  logic [9:0]   score_flip_first;
  logic [9:0]   score_flip_second;
  logic [127:0] score_win_syndrome;
  logic [7:0]   egress_length;

  logic         bist_start;
  logic         bist_busy;
  logic [31:0]  bist_result_slice;
  logic [3:0]   bist_result_top;

  osd_regs u_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_rows          (cfg_rows),
    .cfg_columns       (cfg_columns),
    .mat_ce            (regs_mat_ce),
    .mat_we            (regs_mat_we),
    .mat_addr          (regs_mat_addr),
    .mat_wdata         (regs_mat_wdata),
    .window_start      (window_start),
    .window_done       (window_done),
    .phase             (phase_q),
    .init              (init_q),
    .quiet             (quiet),
    .error_short       (ingress_short),
    .error_long        (ingress_long),
    .error_position    (scatter_done && scatter_error),
    .result_rank       (aborted_q ? 8'd0 : hub_rank),
    .result_held       (aborted_q ? 4'd0 : hub_held),
    .result_winner     (aborted_q ? 6'd63 : score_winner),
    .result_failed     (aborted_q || score_failed),
    .result_empty      (!aborted_q && score_empty),
    .result_score      (aborted_q ? 16'd0 : score_value),
    .result_length     (egress_length),
    .bist_request      (bist_request),
    .bist_start        (bist_start),
    .bist_pending      (bist_pending),
    .bist_active       (bist_active),
    .bist_finished     (bist_finished),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_result_slice (bist_result_slice),
    .bist_result_top   (bist_result_top)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic         slice_clear;
  logic         synd_valid;
  logic         synd_half;
  logic [63:0]  synd_data;

  logic         ingress_llr_ce;
  logic         ingress_llr_we;
  logic [7:0]   ingress_llr_addr;
  logic [31:0]  ingress_llr_wdata;
  logic         ingress_hist_ce;
  logic         ingress_hist_we;
  logic [7:0]   ingress_hist_addr;
  logic [31:0]  ingress_hist_wdata;

  logic [31:0]  llr_rdata;
  logic [31:0]  hist_rdata;
  logic [38:0]  mat_rdata;
  logic [20:0]  piv_rdata;

  osd_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_columns   (cfg_columns),
    .start_allowed (start_allowed),
    .bp_valid      (bp_valid),
    .bp_ready      (bp_ready),
    .bp_data       (bp_data),
    .bp_last       (bp_last),
    .window_start  (window_start),
    .ctl_clear     (slice_clear),
    .done          (ingress_done),
    .error_short   (ingress_short),
    .error_long    (ingress_long),
    .synd_valid    (synd_valid),
    .synd_half     (synd_half),
    .synd_data     (synd_data),
    .llr_ce        (ingress_llr_ce),
    .llr_we        (ingress_llr_we),
    .llr_addr      (ingress_llr_addr),
    .llr_wdata     (ingress_llr_wdata),
    .hist_ce       (ingress_hist_ce),
    .hist_we       (ingress_hist_we),
    .hist_addr     (ingress_hist_addr),
    .hist_wdata    (ingress_hist_wdata),
    .hist_rdata    (hist_rdata)
  );

  // --------------------------------------------------------------------------
  // Sort and scatter
  // --------------------------------------------------------------------------

  logic         sort_hist_ce;
  logic         sort_hist_we;
  logic [7:0]   sort_hist_addr;
  logic [31:0]  sort_hist_wdata;
  logic         sort_llr_ce;
  logic [7:0]   sort_llr_addr;
  logic         sort_mat_ce;
  logic         sort_mat_we;
  logic [10:0]  sort_mat_addr;
  logic [38:0]  sort_mat_wdata;

  logic [3:0]   sc_valid;
  logic [7:0]   sc_col;
  logic [2:0]   sc_count;
  logic [34:0]  sc_rows;
  logic [3:0]   sc_ready;

  osd_sort u_sort (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_rows      (cfg_rows),
    .cfg_columns   (cfg_columns),
    .prefix_start  (prefix_start_q),
    .prefix_done   (prefix_done),
    .scatter_start (scatter_start_q),
    .scatter_done  (scatter_done),
    .scatter_error (scatter_error),
    .clear_start   (clear_start_q),
    .clear_busy    (clear_busy),
    .hist_ce       (sort_hist_ce),
    .hist_we       (sort_hist_we),
    .hist_addr     (sort_hist_addr),
    .hist_wdata    (sort_hist_wdata),
    .hist_rdata    (hist_rdata),
    .llr_ce        (sort_llr_ce),
    .llr_addr      (sort_llr_addr),
    .llr_rdata     (llr_rdata),
    .mat_ce        (sort_mat_ce),
    .mat_we        (sort_mat_we),
    .mat_addr      (sort_mat_addr),
    .mat_wdata     (sort_mat_wdata),
    .mat_rdata     (mat_rdata),
    .sc_valid      (sc_valid),
    .sc_col        (sc_col),
    .sc_count      (sc_count),
    .sc_rows       (sc_rows),
    .sc_ready      (sc_ready)
  );

  // --------------------------------------------------------------------------
  // Hub
  // --------------------------------------------------------------------------

  logic         bc_pivot;
  logic [6:0]   bc_row;
  logic [127:0] bc_col;
  logic [1:0]   bc_comp;
  logic         bc_search;
  logic [9:0]   bc_pos;
  logic         ctl_start;
  logic         ctl_stop;

  logic [3:0]   own_valid;
  logic [3:0]   own_pivot;
  logic [27:0]  own_row;
  logic [511:0] own_col;
  logic [23:0]  own_len;
  logic [7:0]   own_comp;
  logic [39:0]  own_pos;

  logic         hub_map_ce;
  logic [10:0]  hub_map_addr;
  logic         hub_piv_ce;
  logic         hub_piv_we;
  logic [5:0]   hub_piv_addr;
  logic [20:0]  hub_piv_wdata;

  osd_hub u_hub (
    .clk         (clk),
    .rst_n       (reset_n),
    .cfg_rows    (cfg_rows),
    .cfg_columns (cfg_columns),
    .synd_valid  (synd_valid),
    .synd_half   (synd_half),
    .synd_data   (synd_data),
    .start       (hub_start_q),
    .done        (hub_done),
    .bc_pivot    (bc_pivot),
    .bc_row      (bc_row),
    .bc_col      (bc_col),
    .bc_comp     (bc_comp),
    .bc_search   (bc_search),
    .bc_pos      (bc_pos),
    .own_valid   (own_valid),
    .own_pivot   (own_pivot),
    .own_row     (own_row),
    .own_col     (own_col),
    .own_len     (own_len),
    .own_comp    (own_comp),
    .own_pos     (own_pos),
    .ctl_start   (ctl_start),
    .ctl_stop    (ctl_stop),
    .slice_idle  (slice_idle),
    .map_ce      (hub_map_ce),
    .map_addr    (hub_map_addr),
    .map_rdata   (mat_rdata),
    .piv_ce      (hub_piv_ce),
    .piv_we      (hub_piv_we),
    .piv_addr    (hub_piv_addr),
    .piv_wdata   (hub_piv_wdata),
    .piv_rdata   (piv_rdata),
    .rank        (hub_rank),
    .held        (hub_held),
    .pivoted     (hub_pivoted),
    .syndrome    (hub_syndrome),
    .dep_vec     (hub_dep_vec),
    .dep_index   (hub_dep_index)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  logic         slice_bist_start;
  logic [3:0]   slice_bist_busy;
  logic [3:0]   slice_bist_done;
  logic [31:0]  slice_bist_fail;

  osd_slice u_slice0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .slice_id   (2'd0),
    .bc_pivot   (bc_pivot),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_comp    (bc_comp),
    .bc_search  (bc_search),
    .bc_pos     (bc_pos),
    .own_valid  (own_valid[0]),
    .own_pivot  (own_pivot[0]),
    .own_row    (own_row[6:0]),
    .own_col    (own_col[127:0]),
    .own_len    (own_len[5:0]),
    .own_comp   (own_comp[1:0]),
    .own_pos    (own_pos[9:0]),
    .sc_valid   (sc_valid[0]),
    .sc_col     (sc_col),
    .sc_count   (sc_count),
    .sc_rows    (sc_rows),
    .sc_ready   (sc_ready[0]),
    .ctl_clear  (slice_clear),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_idle   (slice_idle[0]),
    .bist_start (slice_bist_start),
    .bist_busy  (slice_bist_busy[0]),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[7:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:4]),
    .scan_out   (scan_out[8:4])
  );

  osd_slice u_slice1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .slice_id   (2'd1),
    .bc_pivot   (bc_pivot),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_comp    (bc_comp),
    .bc_search  (bc_search),
    .bc_pos     (bc_pos),
    .own_valid  (own_valid[1]),
    .own_pivot  (own_pivot[1]),
    .own_row    (own_row[13:7]),
    .own_col    (own_col[255:128]),
    .own_len    (own_len[11:6]),
    .own_comp   (own_comp[3:2]),
    .own_pos    (own_pos[19:10]),
    .sc_valid   (sc_valid[1]),
    .sc_col     (sc_col),
    .sc_count   (sc_count),
    .sc_rows    (sc_rows),
    .sc_ready   (sc_ready[1]),
    .ctl_clear  (slice_clear),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_idle   (slice_idle[1]),
    .bist_start (slice_bist_start),
    .bist_busy  (slice_bist_busy[1]),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[15:8]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:9]),
    .scan_out   (scan_out[13:9])
  );

  osd_slice u_slice2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .slice_id   (2'd2),
    .bc_pivot   (bc_pivot),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_comp    (bc_comp),
    .bc_search  (bc_search),
    .bc_pos     (bc_pos),
    .own_valid  (own_valid[2]),
    .own_pivot  (own_pivot[2]),
    .own_row    (own_row[20:14]),
    .own_col    (own_col[383:256]),
    .own_len    (own_len[17:12]),
    .own_comp   (own_comp[5:4]),
    .own_pos    (own_pos[29:20]),
    .sc_valid   (sc_valid[2]),
    .sc_col     (sc_col),
    .sc_count   (sc_count),
    .sc_rows    (sc_rows),
    .sc_ready   (sc_ready[2]),
    .ctl_clear  (slice_clear),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_idle   (slice_idle[2]),
    .bist_start (slice_bist_start),
    .bist_busy  (slice_bist_busy[2]),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[23:16]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18:14]),
    .scan_out   (scan_out[18:14])
  );

  osd_slice u_slice3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .slice_id   (2'd3),
    .bc_pivot   (bc_pivot),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_comp    (bc_comp),
    .bc_search  (bc_search),
    .bc_pos     (bc_pos),
    .own_valid  (own_valid[3]),
    .own_pivot  (own_pivot[3]),
    .own_row    (own_row[27:21]),
    .own_col    (own_col[511:384]),
    .own_len    (own_len[23:18]),
    .own_comp   (own_comp[7:6]),
    .own_pos    (own_pos[39:30]),
    .sc_valid   (sc_valid[3]),
    .sc_col     (sc_col),
    .sc_count   (sc_count),
    .sc_rows    (sc_rows),
    .sc_ready   (sc_ready[3]),
    .ctl_clear  (slice_clear),
    .ctl_start  (ctl_start),
    .ctl_stop   (ctl_stop),
    .ctl_idle   (slice_idle[3]),
    .bist_start (slice_bist_start),
    .bist_busy  (slice_bist_busy[3]),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[31:24]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:19]),
    .scan_out   (scan_out[23:19])
  );

  assign scan_out[3:0] = 4'd0;

  // --------------------------------------------------------------------------
  // Scoring and egress
  // --------------------------------------------------------------------------

  logic         score_piv_ce;
  logic [5:0]   score_piv_addr;
  logic         score_llr_ce;
  logic [7:0]   score_llr_addr;
  logic         egress_piv_ce;
  logic [5:0]   egress_piv_addr;

  osd_score u_score (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (score_start_q),
    .done         (score_done),
    .held         (hub_held),
    .pivoted      (hub_pivoted),
    .syndrome     (hub_syndrome),
    .dep_vec      (hub_dep_vec),
    .dep_index    (hub_dep_index),
    .piv_ce       (score_piv_ce),
    .piv_addr     (score_piv_addr),
    .piv_rdata    (piv_rdata),
    .llr_ce       (score_llr_ce),
    .llr_addr     (score_llr_addr),
    .llr_rdata    (llr_rdata),
    .failed       (score_failed),
    .empty        (score_empty),
    .winner       (score_winner),
    .score        (score_value),
    .flip_count   (score_flip_count),
    .flip_first   (score_flip_first),
    .flip_second  (score_flip_second),
    .win_syndrome (score_win_syndrome)
  );

  osd_egress u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (egress_start_q),
    .fail         (aborted_q || score_failed),
    .empty        (score_empty),
    .flip_count   (score_flip_count),
    .flip_first   (score_flip_first),
    .flip_second  (score_flip_second),
    .win_syndrome (score_win_syndrome),
    .piv_ce       (egress_piv_ce),
    .piv_addr     (egress_piv_addr),
    .piv_rdata    (piv_rdata),
    .corr_valid   (corr_valid),
    .corr_data    (corr_data),
    .corr_ready   (corr_ready),
    .done         (window_done),
    .length       (egress_length)
  );

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic         test_sel;
  logic         test_mat_ce;
  logic         test_mat_we;
  logic [10:0]  test_mat_addr;
  logic [38:0]  test_mat_wdata;
  logic         test_llr_ce;
  logic         test_llr_we;
  logic [7:0]   test_llr_addr;
  logic [31:0]  test_llr_wdata;
  logic         test_hist_ce;
  logic         test_hist_we;
  logic [7:0]   test_hist_addr;
  logic [31:0]  test_hist_wdata;
  logic         test_piv_ce;
  logic         test_piv_we;
  logic [5:0]   test_piv_addr;
  logic [20:0]  test_piv_wdata;

  osd_bist_seq u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .slice_start  (slice_bist_start),
    .slice_busy   (slice_bist_busy),
    .slice_done   (slice_bist_done),
    .slice_fail   (slice_bist_fail),
    .result_slice (bist_result_slice),
    .result_top   (bist_result_top),
    .test_sel     (test_sel),
    .mat_ce       (test_mat_ce),
    .mat_we       (test_mat_we),
    .mat_addr     (test_mat_addr),
    .mat_wdata    (test_mat_wdata),
    .mat_rdata    (mat_rdata),
    .llr_ce       (test_llr_ce),
    .llr_we       (test_llr_we),
    .llr_addr     (test_llr_addr),
    .llr_wdata    (test_llr_wdata),
    .llr_rdata    (llr_rdata),
    .hist_ce      (test_hist_ce),
    .hist_we      (test_hist_we),
    .hist_addr    (test_hist_addr),
    .hist_wdata   (test_hist_wdata),
    .hist_rdata   (hist_rdata),
    .piv_ce       (test_piv_ce),
    .piv_we       (test_piv_we),
    .piv_addr     (test_piv_addr),
    .piv_wdata    (test_piv_wdata),
    .piv_rdata    (piv_rdata)
  );

  // --------------------------------------------------------------------------
  // Memory multiplexers
  // --------------------------------------------------------------------------

  logic         mat_ce;
  logic         mat_we;
  logic [10:0]  mat_addr;
  logic [38:0]  mat_wdata;
  logic         llr_ce;
  logic         llr_we;
  logic [7:0]   llr_addr;
  logic [31:0]  llr_wdata;
  logic         hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [31:0]  hist_wdata;
  logic         piv_ce;
  logic         piv_we;
  logic [5:0]   piv_addr;
  logic [20:0]  piv_wdata;

  always_comb begin
    case (phase_q)
      PHASE_SCATTER: begin
        mat_ce    = sort_mat_ce;
        mat_we    = sort_mat_we;
        mat_addr  = sort_mat_addr;
        mat_wdata = sort_mat_wdata;
      end
      PHASE_ELIMINATION: begin
        mat_ce    = hub_map_ce;
        mat_we    = 1'b0;
        mat_addr  = hub_map_addr;
        mat_wdata = sort_mat_wdata;
      end
      default: begin
        mat_ce    = regs_mat_ce;
        mat_we    = regs_mat_we;
        mat_addr  = regs_mat_addr;
        mat_wdata = regs_mat_wdata;
      end
    endcase
  end

  always_comb begin
    case (phase_q)
      PHASE_INGRESS: begin
        llr_ce    = ingress_llr_ce;
        llr_we    = ingress_llr_we;
        llr_addr  = ingress_llr_addr;
        llr_wdata = ingress_llr_wdata;
      end
      PHASE_SCORE: begin
        llr_ce    = score_llr_ce;
        llr_we    = 1'b0;
        llr_addr  = score_llr_addr;
        llr_wdata = ingress_llr_wdata;
      end
      default: begin
        llr_ce    = sort_llr_ce;
        llr_we    = 1'b0;
        llr_addr  = sort_llr_addr;
        llr_wdata = ingress_llr_wdata;
      end
    endcase
  end

  always_comb begin
    if (phase_q == PHASE_INGRESS) begin
      hist_ce    = ingress_hist_ce;
      hist_we    = ingress_hist_we;
      hist_addr  = ingress_hist_addr;
      hist_wdata = ingress_hist_wdata;
    end else begin
      hist_ce    = sort_hist_ce;
      hist_we    = sort_hist_we;
      hist_addr  = sort_hist_addr;
      hist_wdata = sort_hist_wdata;
    end
  end

  always_comb begin
    case (phase_q)
      PHASE_SCORE: begin
        piv_ce    = score_piv_ce;
        piv_we    = 1'b0;
        piv_addr  = score_piv_addr;
        piv_wdata = hub_piv_wdata;
      end
      PHASE_EGRESS: begin
        piv_ce    = egress_piv_ce;
        piv_we    = 1'b0;
        piv_addr  = egress_piv_addr;
        piv_wdata = hub_piv_wdata;
      end
      default: begin
        piv_ce    = hub_piv_ce;
        piv_we    = hub_piv_we;
        piv_addr  = hub_piv_addr;
        piv_wdata = hub_piv_wdata;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Top memories
  // --------------------------------------------------------------------------

  osd_ram_2048x39 u_ram_matrix (
    .clk        (clk),
    .ce         (mat_ce),
    .we         (mat_we),
    .addr       (mat_addr),
    .wdata      (mat_wdata),
    .rdata      (mat_rdata),
    .test_sel   (test_sel),
    .test_ce    (test_mat_ce),
    .test_we    (test_mat_we),
    .test_addr  (test_mat_addr),
    .test_wdata (test_mat_wdata)
  );

  osd_ram_256x32 u_ram_llr (
    .clk        (clk),
    .ce         (llr_ce),
    .we         (llr_we),
    .addr       (llr_addr),
    .wdata      (llr_wdata),
    .rdata      (llr_rdata),
    .test_sel   (test_sel),
    .test_ce    (test_llr_ce),
    .test_we    (test_llr_we),
    .test_addr  (test_llr_addr),
    .test_wdata (test_llr_wdata)
  );

  osd_ram_256x32 u_ram_hist (
    .clk        (clk),
    .ce         (hist_ce),
    .we         (hist_we),
    .addr       (hist_addr),
    .wdata      (hist_wdata),
    .rdata      (hist_rdata),
    .test_sel   (test_sel),
    .test_ce    (test_hist_ce),
    .test_we    (test_hist_we),
    .test_addr  (test_hist_addr),
    .test_wdata (test_hist_wdata)
  );

  osd_ram_64x21 u_ram_pivot (
    .clk        (clk),
    .ce         (piv_ce),
    .we         (piv_we),
    .addr       (piv_addr),
    .wdata      (piv_wdata),
    .rdata      (piv_rdata),
    .test_sel   (test_sel),
    .test_ce    (test_piv_ce),
    .test_we    (test_piv_we),
    .test_addr  (test_piv_addr),
    .test_wdata (test_piv_wdata)
  );

endmodule
