// ============================================================================
// osd_regs.sv   Register port, configuration and matrix loading
// ============================================================================

module osd_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [7:0]  cfg_rows,
  output logic [10:0] cfg_columns,

  output logic        mat_ce,
  output logic        mat_we,
  output logic [10:0] mat_addr,
  output logic [38:0] mat_wdata,

  input  logic        window_start,
  input  logic        window_done,
  input  logic [2:0]  phase,
  input  logic        init,
  input  logic        quiet,

  input  logic        error_short,
  input  logic        error_long,
  input  logic        error_position,

  input  logic [7:0]  result_rank,
  input  logic [3:0]  result_held,
  input  logic [5:0]  result_winner,
  input  logic        result_failed,
  input  logic        result_empty,
  input  logic [15:0] result_score,
  input  logic [7:0]  result_length,

  input  logic        bist_request,
  output logic        bist_start,
  output logic        bist_pending,
  output logic        bist_active,
  output logic        bist_finished,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [31:0] bist_result_slice,
  input  logic [3:0]  bist_result_top
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG     = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_ERROR      = 8'h03;
  localparam logic [7:0]  ADDR_MAT_ADDR   = 8'h04;
  localparam logic [7:0]  ADDR_MAT_LOW    = 8'h05;
  localparam logic [7:0]  ADDR_MAT_HIGH   = 8'h06;
  localparam logic [7:0]  ADDR_MAX_CYCLES = 8'h07;
  localparam logic [7:0]  ADDR_DECODES    = 8'h08;
  localparam logic [7:0]  ADDR_CYCLES     = 8'h09;
  localparam logic [7:0]  ADDR_RESULT     = 8'h0A;
  localparam logic [7:0]  ADDR_SCORE      = 8'h0B;
  localparam logic [7:0]  ADDR_BIST_CTRL  = 8'h0C;
  localparam logic [7:0]  ADDR_BIST_SLICE = 8'h0E;
  localparam logic [7:0]  ADDR_BIST_TOP   = 8'h0F;

  localparam logic [31:0] ID_VALUE        = 32'h4F53_4431;

  localparam int ERROR_MAT_BUSY     = 0;
  localparam int ERROR_MAT_UNPAIRED = 1;
  localparam int ERROR_CONFIG       = 2;
  localparam int ERROR_BUSY_WRITE   = 3;
  localparam int ERROR_STREAM_SHORT = 4;
  localparam int ERROR_STREAM_LONG  = 5;
  localparam int ERROR_POSITION     = 6;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic        ack_q;
  logic        write_we;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] rdata_q;

  logic [7:0]  rows_q;
  logic [10:0] columns_q;
  logic [6:0]  error_q;
  logic [9:0]  mat_index_q;
  logic        low_held_q;
  logic [31:0] low_half_q;
  logic [31:0] decodes_q;
  logic [31:0] cycles_q;
  logic [31:0] cycles_next;
  logic [31:0] max_cycles_q;
  logic        busy_q;
  logic [19:0] result_q;
  logic [23:0] score_q;

  logic        bist_seen_busy_q;
  logic        bist_request_q;

  logic        mat_ce_q;
  logic [10:0] mat_addr_q;
  logic [38:0] mat_wdata_q;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic first_sample;
  logic write_fire;
  logic refuse_busy;

  assign first_sample = reg_req && !ack_q;
  assign write_fire   = ack_q && write_we;
  assign refuse_busy  = busy_q || init || bist_active;

  logic write_config;
  logic write_error;
  logic write_mat_addr;
  logic write_mat_low;
  logic write_mat_high;
  logic write_bist;

  assign write_config   = write_fire && (write_addr == ADDR_CONFIG);
  assign write_error    = write_fire && (write_addr == ADDR_ERROR);
  assign write_mat_addr = write_fire && (write_addr == ADDR_MAT_ADDR);
  assign write_mat_low  = write_fire && (write_addr == ADDR_MAT_LOW);
  assign write_mat_high = write_fire && (write_addr == ADDR_MAT_HIGH);
  assign write_bist     = write_fire && (write_addr == ADDR_BIST_CTRL) && write_data[0];

  logic [10:0] new_columns;
  logic [7:0]  new_rows;
  logic        config_in_range;

  assign new_columns     = write_data[10:0];
  assign new_rows        = write_data[23:16];
  assign config_in_range = (write_data[11:0] >= 12'd1) && (write_data[11:0] <= 12'd1024)
                        && (new_rows >= 8'd1) && (new_rows <= 8'd128);

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------

  logic [6:0] error_set;

  always_comb begin
    error_set = '0;
    error_set[ERROR_MAT_BUSY]     = (write_mat_low || write_mat_high) && refuse_busy;
    error_set[ERROR_MAT_UNPAIRED] = !refuse_busy && ((write_mat_low && low_held_q) || (write_mat_high && !low_held_q));
    error_set[ERROR_CONFIG]       = write_config && !refuse_busy && !config_in_range;
    error_set[ERROR_BUSY_WRITE]   = (write_config || write_bist) && refuse_busy;
    error_set[ERROR_STREAM_SHORT] = error_short;
    error_set[ERROR_STREAM_LONG]  = error_long;
    error_set[ERROR_POSITION]     = error_position;
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        bist_running;

  // The test reads as over in the cycle its busy falls, together with done.
  assign bist_running = bist_active && !(bist_seen_busy_q && !bist_busy);
  assign status_value = {24'd0, init, bist_fail, bist_done, bist_running, phase, busy_q};

  always_comb begin
    case (reg_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = {8'd0, rows_q, 5'd0, columns_q};
      ADDR_STATUS:     read_value = status_value;
      ADDR_ERROR:      read_value = {25'd0, error_q};
      ADDR_MAT_ADDR:   read_value = {22'd0, mat_index_q};
      ADDR_MAX_CYCLES: read_value = max_cycles_q;
      ADDR_DECODES:    read_value = decodes_q;
      ADDR_CYCLES:     read_value = cycles_q;
      ADDR_RESULT:     read_value = {12'd0, result_q};
      ADDR_SCORE:      read_value = {8'd0, score_q};
      ADDR_BIST_SLICE: read_value = bist_result_slice;
      ADDR_BIST_TOP:   read_value = {28'd0, bist_result_top};
      default:         read_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= first_sample;
      rdata_q <= (first_sample && !reg_we) ? read_value : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_sample) begin
      write_we   <= reg_we;
      write_addr <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  assign reg_ack   = ack_q && rst_n;
  assign reg_rdata = rst_n ? rdata_q : '0;

  // --------------------------------------------------------------------------
  // Configuration and errors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_q    <= 8'd128;
      columns_q <= 11'd1024;
      error_q   <= '0;
    end else begin
      if (write_config && !refuse_busy && config_in_range) begin
        rows_q    <= new_rows;
        columns_q <= new_columns;
      end
      if (write_error) begin
        error_q <= (error_q & ~write_data[6:0]) | error_set;
      end else begin
        error_q <= error_q | error_set;
      end
    end
  end

  assign cfg_rows    = rows_q;
  assign cfg_columns = columns_q;

  // --------------------------------------------------------------------------
  // Matrix loading
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_index_q <= '0;
      low_held_q  <= 1'b0;
      mat_ce_q    <= 1'b0;
    end else begin
      mat_ce_q <= 1'b0;
      if (write_mat_addr) begin
        mat_index_q <= write_data[9:0];
        low_held_q  <= 1'b0;
      end else if (write_mat_low && !refuse_busy) begin
        low_held_q <= 1'b1;
      end else if (write_mat_high && !refuse_busy && low_held_q) begin
        mat_ce_q    <= 1'b1;
        mat_index_q <= mat_index_q + 10'd1;
        low_held_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_mat_low && !refuse_busy) begin
      low_half_q <= write_data;
    end
    if (write_mat_high) begin
      mat_addr_q  <= {1'b0, mat_index_q};
      mat_wdata_q <= {write_data[6:0], low_half_q};
    end
  end

  assign mat_ce    = mat_ce_q;
  assign mat_we    = mat_ce_q;
  assign mat_addr  = mat_addr_q;
  assign mat_wdata = mat_wdata_q;

  // --------------------------------------------------------------------------
  // Window counters and results
  // --------------------------------------------------------------------------

  // The counter's next value. It loads CYCLES and is the value that a window
  // offers to MAX_CYCLES at the edge that takes its last correction beat.
  always_comb begin
    if (window_start) begin
      cycles_next = '0;
    end else if (busy_q) begin
      cycles_next = cycles_q + 32'd1;
    end else begin
      cycles_next = cycles_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      decodes_q <= '0;
      cycles_q  <= '0;
      result_q  <= '0;
      score_q   <= '0;
    end else begin
      cycles_q <= cycles_next;
      if (window_start) begin
        busy_q <= 1'b1;
      end
      if (window_done) begin
        busy_q    <= 1'b0;
        decodes_q <= decodes_q + 32'd1;
        result_q  <= {result_empty, result_failed, result_winner, result_held, result_rank};
        score_q   <= {result_length, result_score};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peak window cycles
  // --------------------------------------------------------------------------

  // MAX_CYCLES clears at the edge at which a read of it is first sampled, and
  // the read returns the value before that edge. A window whose last
  // correction beat is taken at that same edge is compared after the clear,
  // so it is kept for the next read. A write to 0x07 has no effect.
  //
  // The compare is made on the counter's present value, so that it does not
  // wait for the incrementer. While busy the next value is one more than the
  // present one, unless the count wraps to 0, and a window start loads 0.
  logic read_max_cycles;
  logic count_wraps;
  logic beats_held;
  logic beats_zero;
  logic take_max;

  assign read_max_cycles = first_sample && !reg_we && (reg_addr == ADDR_MAX_CYCLES);
  assign count_wraps     = busy_q && (&cycles_q);
  assign beats_held      = busy_q ? (cycles_q >= max_cycles_q) : (cycles_q > max_cycles_q);
  assign beats_zero      = busy_q || (cycles_q != '0);
  assign take_max        = window_done && !window_start && !count_wraps
                        && (read_max_cycles ? beats_zero : beats_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_cycles_q <= '0;
    end else if (take_max) begin
      max_cycles_q <= cycles_next;
    end else if (read_max_cycles) begin
      max_cycles_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Memory test start
  // --------------------------------------------------------------------------

  // A test request waits until no window is in progress and bp_ready is low,
  // so a test never starts at the edge that takes a first beat.
  logic request_rise;
  logic start_now;

  assign request_rise = bist_request && !bist_request_q;
  assign start_now    = bist_pending && quiet && !busy_q && !init && !bist_active;

  always_ff @(posedge clk) begin
    bist_request_q <= bist_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending     <= 1'b0;
      bist_start       <= 1'b0;
      bist_active      <= 1'b0;
      bist_seen_busy_q <= 1'b0;
      bist_finished    <= 1'b0;
    end else begin
      bist_start    <= start_now;
      bist_finished <= 1'b0;
      if (start_now) begin
        bist_pending     <= 1'b0;
        bist_active      <= 1'b1;
        bist_seen_busy_q <= 1'b0;
      end else begin
        if ((write_bist && !refuse_busy) || (request_rise && !bist_active)) begin
          bist_pending <= 1'b1;
        end
        if (bist_active && bist_busy) begin
          bist_seen_busy_q <= 1'b1;
        end
        if (bist_active && bist_seen_busy_q && !bist_busy) begin
          bist_active   <= 1'b0;
          bist_finished <= 1'b1;
        end
      end
    end
  end

endmodule
