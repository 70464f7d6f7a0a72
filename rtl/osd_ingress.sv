// ============================================================================
// osd_ingress.sv   BP stream, LLR words and histogram counts
// ============================================================================

module osd_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] cfg_columns,
  input  logic        start_allowed,

  input  logic        bp_valid,
  output logic        bp_ready,
  input  logic [63:0] bp_data,
  input  logic        bp_last,

  output logic        window_start,
  output logic        ctl_clear,
  output logic        done,
  output logic        error_short,
  output logic        error_long,

  output logic        synd_valid,
  output logic        synd_half,
  output logic [63:0] synd_data,

  output logic        llr_ce,
  output logic        llr_we,
  output logic [7:0]  llr_addr,
  output logic [31:0] llr_wdata,

  output logic        hist_ce,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata
);

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       active_q;
  logic       ending_q;
  logic       dropping_q;
  logic       short_q;
  logic [7:0] beat_count_q;

  logic       take;
  logic [7:0] beat_index;
  logic [7:0] last_index;
  logic       is_syndrome;
  logic       is_final;
  logic       ends_short;
  logic       ends_normal;
  logic       starts_drop;
  logic       ends_drop;
  logic       loads_beat;

  assign take        = bp_valid && bp_ready;
  assign beat_index  = active_q ? beat_count_q : 8'd0;
  assign last_index  = 8'(({1'b0, cfg_columns} + 12'd7) >> 3) + 8'd1;
  assign is_syndrome = beat_index < 8'd2;
  assign is_final    = beat_index == last_index;
  assign ends_short  = take && !dropping_q && bp_last && (beat_index < last_index);
  assign ends_normal = take && !dropping_q && bp_last && is_final;
  assign starts_drop = take && !dropping_q && !bp_last && is_final;
  assign ends_drop   = take && dropping_q && bp_last;
  assign loads_beat  = take && !dropping_q && !is_syndrome && !ends_short;

  assign window_start = take && !active_q;

  // --------------------------------------------------------------------------
  // LLR beat buffer
  // --------------------------------------------------------------------------

  logic        beat_valid_q;
  logic [63:0] beat_q;
  logic [2:0]  key_index_q;
  logic [9:0]  beat_column_q;
  logic [6:0]  beat_word_q;
  logic [1:0]  llr_pending_q;
  logic        slot_q;

  logic        read_slot;
  logic [7:0]  read_key;
  logic        read_fire;
  logic        read_valid;
  logic [10:0] read_column;

  assign read_slot   = !slot_q;
  assign read_fire   = read_slot && beat_valid_q;
  assign read_key    = beat_q[8 * key_index_q +: 8] ^ 8'h80;
  assign read_column = {1'b0, beat_column_q} + {8'd0, key_index_q};
  assign read_valid  = read_fire && (read_column < cfg_columns);

  // --------------------------------------------------------------------------
  // Histogram pipeline
  // --------------------------------------------------------------------------

  // Stage A reads in even cycles and stage D writes in odd cycles, so the
  // single port is never asked for both. Two keys share a word, so a key in
  // the same word as the one just before it reads before that write lands,
  // and takes the forwarded word instead.
  logic        b_valid_q;
  logic [7:0]  b_key_q;
  logic        b_forward_q;
  logic        c_valid_q;
  logic [7:0]  c_key_q;
  logic        c_forward_q;
  logic        d_valid_q;
  logic [7:0]  d_key_q;
  logic [10:0] low_count_q;
  logic [10:0] high_count_q;
  logic [31:0] hist_raw;

  logic        forward;
  logic [10:0] low_count;
  logic [10:0] high_count;

  assign forward    = c_valid_q && (c_key_q[7:1] == read_key[7:1]);
  assign low_count  = c_forward_q ? low_count_q : hist_raw[10:0];
  assign high_count = c_forward_q ? high_count_q : hist_raw[26:16];

  always_ff @(posedge clk) begin
    hist_raw <= hist_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      b_valid_q <= read_valid;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    b_key_q     <= read_key;
    b_forward_q <= forward;
    c_key_q     <= b_key_q;
    c_forward_q <= b_forward_q;
    d_key_q     <= c_key_q;
    if (c_valid_q) begin
      low_count_q  <= low_count + {10'd0, !c_key_q[0]};
      high_count_q <= high_count + {10'd0, c_key_q[0]};
    end
  end

  assign hist_ce    = read_valid || d_valid_q;
  assign hist_we    = d_valid_q;
  assign hist_addr  = {1'b0, d_valid_q ? d_key_q[7:1] : read_key[7:1]};
  assign hist_wdata = {5'd0, high_count_q, 5'd0, low_count_q};

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------

  logic pipeline_empty;
  logic finish;

  assign pipeline_empty = !beat_valid_q && !b_valid_q && !c_valid_q && !d_valid_q && (llr_pending_q == 2'd0);
  assign finish         = active_q && ending_q && pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      ending_q      <= 1'b0;
      dropping_q    <= 1'b0;
      short_q       <= 1'b0;
      beat_count_q  <= '0;
      beat_valid_q  <= 1'b0;
      key_index_q   <= '0;
      llr_pending_q <= '0;
      slot_q        <= 1'b0;
      done          <= 1'b0;
      error_short   <= 1'b0;
      error_long    <= 1'b0;
      ctl_clear     <= 1'b0;
      synd_valid    <= 1'b0;
    end else begin
      slot_q      <= !slot_q;
      done        <= finish;
      error_short <= finish && short_q;
      error_long  <= starts_drop;
      ctl_clear   <= window_start;
      synd_valid  <= take && !dropping_q && is_syndrome;

      if (window_start) begin
        active_q <= 1'b1;
        short_q  <= 1'b0;
      end else if (finish) begin
        active_q <= 1'b0;
        ending_q <= 1'b0;
      end

      if (take && !dropping_q) begin
        beat_count_q <= beat_index + 8'd1;
      end
      if (starts_drop) begin
        dropping_q <= 1'b1;
      end
      if (ends_drop) begin
        dropping_q <= 1'b0;
      end
      if (ends_short || ends_normal || ends_drop) begin
        ending_q <= 1'b1;
      end
      if (ends_short) begin
        short_q <= 1'b1;
      end

      if (llr_pending_q != 2'd0) begin
        llr_pending_q <= llr_pending_q - 2'd1;
      end

      if (ends_short) begin
        beat_valid_q <= 1'b0;
      end else if (loads_beat) begin
        beat_valid_q  <= 1'b1;
        key_index_q   <= '0;
        llr_pending_q <= 2'd2;
      end else if (read_fire) begin
        key_index_q <= key_index_q + 3'd1;
        if (key_index_q == 3'd7) begin
          beat_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loads_beat) begin
      beat_q        <= bp_data;
      beat_column_q <= {beat_index[6:0] - 7'd2, 3'd0};
      beat_word_q   <= beat_index[6:0] - 7'd2;
    end
  end

  // --------------------------------------------------------------------------
  // LLR memory writes
  // --------------------------------------------------------------------------

  assign llr_ce    = llr_pending_q != 2'd0;
  assign llr_we    = llr_ce;
  assign llr_addr  = {beat_word_q, llr_pending_q == 2'd1};
  assign llr_wdata = (llr_pending_q == 2'd1) ? beat_q[63:32] : beat_q[31:0];

  // --------------------------------------------------------------------------
  // Syndrome beats
  // --------------------------------------------------------------------------

  // The beats pass unmasked. The hub applies ROWS as it takes them, one edge
  // later, so a CONFIG write accepted at the edge that takes the first beat
  // holds for the whole window.
  always_ff @(posedge clk) begin
    if (take && is_syndrome) begin
      synd_half <= beat_index[0];
      synd_data <= bp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Computed from the state that the next edge leaves, so a full buffer
  // never sees ready.
  logic       active_next;
  logic       ending_next;
  logic       dropping_next;
  logic       buffer_next;
  logic [7:0] count_after;

  always_comb begin
    active_next   = (active_q || window_start) && !finish;
    ending_next   = (ending_q || ends_short || ends_normal || ends_drop) && !finish;
    dropping_next = (dropping_q || starts_drop) && !ends_drop;
    count_after   = (take && !dropping_q) ? beat_index + 8'd1 : beat_count_q;
    if (ends_short) begin
      buffer_next = 1'b0;
    end else if (loads_beat) begin
      buffer_next = 1'b1;
    end else if (read_fire && key_index_q == 3'd7) begin
      buffer_next = 1'b0;
    end else begin
      buffer_next = beat_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (!active_next) begin
      ready_q <= start_allowed && !finish;
    end else begin
      ready_q <= !ending_next && ((count_after < 8'd2) || dropping_next || !buffer_next);
    end
  end

  assign bp_ready = ready_q && rst_n;

endmodule
