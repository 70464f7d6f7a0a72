// ============================================================================
// osd_score.sv   Candidate scores and winner selection
// ============================================================================

module osd_score (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start,
  output logic          done,

  input  logic [3:0]    held,
  input  logic [127:0]  pivoted,
  input  logic [127:0]  syndrome,
  input  logic [1023:0] dep_vec,
  input  logic [79:0]   dep_index,

  output logic          piv_ce,
  output logic [5:0]    piv_addr,
  input  logic [20:0]   piv_rdata,

  output logic          llr_ce,
  output logic [7:0]    llr_addr,
  input  logic [31:0]   llr_rdata,

  output logic          failed,
  output logic          empty,
  output logic [5:0]    winner,
  output logic [15:0]   score,
  output logic [1:0]    flip_count,
  output logic [9:0]    flip_first,
  output logic [9:0]    flip_second,
  output logic [127:0]  win_syndrome
);

  localparam int CANDIDATES = 37;

  // --------------------------------------------------------------------------
  // Candidate sets
  // --------------------------------------------------------------------------

  // Order zero, the eight singles, then the pairs in lexicographic order.
  function automatic logic [7:0] candidate_set(input int index);
    int pair;
    candidate_set = '0;
    if (index >= 1 && index <= 8) begin
      candidate_set[index - 1] = 1'b1;
    end
    pair = 9;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (pair == index) begin
          candidate_set[first]  = 1'b1;
          candidate_set[second] = 1'b1;
        end
        pair++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ROWS,
    STATE_DRAIN,
    STATE_SELECT,
    STATE_WINNER,
    STATE_SYNDROME,
    STATE_FINISH
  } state_t;

  state_t      state_q;
  logic [7:0]  step_q;
  logic [5:0]  candidate_q;
  logic [2:0]  drain_q;

  logic [2:0]  row_bit;

  assign row_bit = step_q[2:0];

  // --------------------------------------------------------------------------
  // Row bits
  // --------------------------------------------------------------------------

  // Rows are selected a group of eight at a time, so the winning syndrome
  // can be formed in sixteen cycles with the same multiplexers.
  logic [3:0]   group;
  logic [7:0]   group_syndrome;
  logic [7:0]   group_pivoted;
  logic [7:0]   group_dependents [8];
  logic [7:0]   row_dependents;
  logic [9:0]   step_column;

  assign group = (state_q == STATE_SYNDROME) ? step_q[3:0] : step_q[6:3];

  always_comb begin
    group_syndrome = syndrome[8 * group +: 8];
    group_pivoted  = pivoted[8 * group +: 8];
    for (int dependent = 0; dependent < 8; dependent++) begin
      group_dependents[dependent] = dep_vec[128 * dependent + 8 * group +: 8];
      row_dependents[dependent]   = group_dependents[dependent][row_bit];
    end
    step_column = dep_index[10 * step_q[2:0] +: 10];
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  logic                  p1_valid_q;
  logic                  p1_row_q;
  logic                  p1_high_q;
  logic [2:0]            p1_dependent_q;
  logic                  p1_syndrome_q;
  logic [7:0]            p1_dependents_q;
  logic                  p1_pivoted_q;
  logic [9:0]            p1_column_q;

  logic                  p2_valid_q;
  logic                  p2_row_q;
  logic                  p2_high_q;
  logic                  p2_pivoted_q;
  logic [9:0]            p2_column_q;
  logic [CANDIDATES-1:0] p2_enable_q;

  logic                  p3_valid_q;
  logic                  p3_add_q;
  logic                  p3_invalid_q;
  logic [1:0]            p3_lane_q;
  logic [CANDIDATES-1:0] p3_enable_q;

  logic                  p4_valid_q;
  logic                  p4_add_q;
  logic                  p4_invalid_q;
  logic [1:0]            p4_lane_q;
  logic [CANDIDATES-1:0] p4_enable_q;

  logic [19:0]           piv_raw;
  logic [31:0]           llr_raw;

  always_ff @(posedge clk) begin
    piv_raw <= piv_rdata[19:0];
    llr_raw <= llr_rdata;
  end

  logic [CANDIDATES-1:0] step_enable;
  logic [9:0]            p2_column;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (p1_row_q) begin
        step_enable[index] = p1_syndrome_q ^ (^(p1_dependents_q & candidate_set(index)));
      end else begin
        step_enable[index] = |(candidate_set(index) & (8'd1 << p1_dependent_q));
      end
    end
  end

  assign p2_column = !p2_row_q ? p2_column_q :
                     p2_high_q ? piv_raw[19:10] : piv_raw[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
      p4_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= (state_q == STATE_ROWS);
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
      p4_valid_q <= p3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p1_row_q        <= !step_q[7];
    p1_high_q       <= step_q[6];
    p1_dependent_q  <= step_q[2:0];
    p1_syndrome_q   <= group_syndrome[row_bit];
    p1_dependents_q <= row_dependents;
    p1_pivoted_q    <= group_pivoted[row_bit];
    p1_column_q     <= step_column;

    p2_row_q     <= p1_row_q;
    p2_high_q    <= p1_high_q;
    p2_pivoted_q <= p1_pivoted_q;
    p2_column_q  <= p1_column_q;
    p2_enable_q  <= step_enable;

    p3_add_q     <= !p2_row_q || p2_pivoted_q;
    p3_invalid_q <= p2_row_q && !p2_pivoted_q;
    p3_lane_q    <= p2_column[1:0];
    p3_enable_q  <= p2_enable_q;

    p4_add_q     <= p3_add_q;
    p4_invalid_q <= p3_invalid_q;
    p4_lane_q    <= p3_lane_q;
    p4_enable_q  <= p3_enable_q;
  end

  assign piv_ce   = (state_q == STATE_ROWS) && !step_q[7];
  assign piv_addr = step_q[5:0];
  assign llr_ce   = p2_valid_q;
  assign llr_addr = p2_column[9:2];

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // The scores and flags are loaded only while scoring, behind one gate.
  logic [2:0]            first_dependent_q;
  logic [2:0]            second_dependent_q;
  logic                  accumulate_enable;
  logic                  accumulate_clk;
  logic [15:0]           total_q [CANDIDATES];
  logic [CANDIDATES-1:0] invalid_q;
  logic [15:0]           weight;
  logic [7:0]            held_mask;

  assign accumulate_enable = start || (state_q == STATE_ROWS) || (state_q == STATE_DRAIN)
                          || (state_q == STATE_SELECT) || !rst_n;

  osd_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  assign weight = {{8{llr_raw[8 * p4_lane_q + 7]}}, llr_raw[8 * p4_lane_q +: 8]};

  always_comb begin
    for (int dependent = 0; dependent < 8; dependent++) begin
      held_mask[dependent] = 4'(dependent) < held;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (start) begin
        total_q[index]   <= '0;
        invalid_q[index] <= |(candidate_set(index) & ~held_mask);
      end else if (state_q == STATE_SELECT) begin
        if (index < CANDIDATES - 1) begin
          total_q[index]   <= total_q[index + 1];
          invalid_q[index] <= invalid_q[index + 1];
        end
      end else if (p4_valid_q && p4_enable_q[index]) begin
        if (p4_add_q) begin
          total_q[index] <= total_q[index] + weight;
        end
        if (p4_invalid_q) begin
          invalid_q[index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Winner selection
  // --------------------------------------------------------------------------

  logic        best_valid_q;
  logic [15:0] best_score_q;
  logic [5:0]  best_index_q;
  logic [1:0]  best_count_q;
  logic [2:0]  best_first_q;
  logic [2:0]  best_second_q;
  logic [1:0]  set_count_q;
  logic [2:0]  set_first_q;
  logic [2:0]  set_second_q;
  logic        better;

  assign better = !invalid_q[0] && (!best_valid_q || ($signed(total_q[0]) < $signed(best_score_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
    end else if (start) begin
      best_valid_q <= 1'b0;
    end else if (state_q == STATE_SELECT && better) begin
      best_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_SELECT && better) begin
      best_score_q  <= total_q[0];
      best_index_q  <= candidate_q;
      best_count_q  <= set_count_q;
      best_first_q  <= set_first_q;
      best_second_q <= set_second_q;
    end
  end

  // Walk the candidate sets in the same order as the accumulators shift out.
  always_ff @(posedge clk) begin
    if (state_q != STATE_SELECT) begin
      set_count_q  <= 2'd0;
      set_first_q  <= 3'd0;
      set_second_q <= 3'd0;
    end else if (set_count_q == 2'd0) begin
      set_count_q <= 2'd1;
    end else if (set_count_q == 2'd1 && set_first_q != 3'd7) begin
      set_first_q <= set_first_q + 3'd1;
    end else if (set_count_q == 2'd1) begin
      set_count_q  <= 2'd2;
      set_first_q  <= 3'd0;
      set_second_q <= 3'd1;
    end else if (set_second_q != 3'd7) begin
      set_second_q <= set_second_q + 3'd1;
    end else begin
      set_first_q  <= set_first_q + 3'd1;
      set_second_q <= set_first_q + 3'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Winning syndrome
  // --------------------------------------------------------------------------

  logic [7:0]  group_bits;
  logic        syndrome_enable;
  logic        syndrome_clk;
  logic        syndrome_any_q;

  always_comb begin
    group_bits = group_syndrome;
    if (flip_count != 2'd0) begin
      group_bits = group_bits ^ group_dependents[first_dependent_q];
    end
    if (flip_count == 2'd2) begin
      group_bits = group_bits ^ group_dependents[second_dependent_q];
    end
  end

  assign syndrome_enable = (state_q == STATE_SYNDROME) || !rst_n;

  osd_clock_gate u_gate_syndrome (
    .clk         (clk),
    .enable      (syndrome_enable),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    win_syndrome <= {group_bits, win_syndrome[127:8]};
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      step_q         <= '0;
      candidate_q    <= '0;
      drain_q        <= '0;
      done           <= 1'b0;
      failed         <= 1'b0;
      empty          <= 1'b0;
      flip_count     <= '0;
      syndrome_any_q <= 1'b0;
    end else begin
      done <= 1'b0;
      if (state_q == STATE_SYNDROME) begin
        syndrome_any_q <= syndrome_any_q || (group_bits != 8'd0);
      end
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_ROWS;
            step_q  <= '0;
          end
        end
        STATE_ROWS: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'd135) begin
            state_q <= STATE_DRAIN;
            drain_q <= '0;
          end
        end
        STATE_DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd4) begin
            state_q     <= STATE_SELECT;
            candidate_q <= '0;
          end
        end
        STATE_SELECT: begin
          candidate_q <= candidate_q + 6'd1;
          if (candidate_q == 6'(CANDIDATES - 1)) begin
            state_q <= STATE_WINNER;
          end
        end
        STATE_WINNER: begin
          failed         <= !best_valid_q;
          flip_count     <= best_count_q;
          syndrome_any_q <= 1'b0;
          step_q         <= '0;
          state_q        <= best_valid_q ? STATE_SYNDROME : STATE_FINISH;
        end
        STATE_SYNDROME: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'd15) begin
            state_q <= STATE_FINISH;
          end
        end
        default: begin
          empty   <= !failed && flip_count == 2'd0 && !syndrome_any_q;
          done    <= 1'b1;
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_WINNER) begin
      first_dependent_q  <= best_first_q;
      second_dependent_q <= best_second_q;
    end
  end

  assign winner      = failed ? 6'd63 : best_index_q;
  assign score       = failed ? 16'd0 : best_score_q;
  assign flip_first  = dep_index[10 * first_dependent_q +: 10];
  assign flip_second = dep_index[10 * second_dependent_q +: 10];

endmodule
