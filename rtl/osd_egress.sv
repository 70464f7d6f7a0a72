// ============================================================================
// osd_egress.sv   Correction stream
// ============================================================================

module osd_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         fail,
  input  logic         empty,
  input  logic [1:0]   flip_count,
  input  logic [9:0]   flip_first,
  input  logic [9:0]   flip_second,
  input  logic [127:0] win_syndrome,

  output logic         piv_ce,
  output logic [5:0]   piv_addr,
  input  logic [20:0]  piv_rdata,

  output logic         corr_valid,
  output logic [15:0]  corr_data,
  input  logic         corr_ready,

  output logic         done,
  output logic [7:0]   length
);

  localparam logic [15:0] BEAT_EMPTY   = 16'hA000;
  localparam logic [15:0] BEAT_FAILURE = 16'hC000;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SPECIAL,
    STATE_FLIP,
    STATE_READ,
    STATE_WAIT,
    STATE_LOAD,
    STATE_HOLD,
    STATE_LAST
  } state_t;

  state_t       state_q;
  logic         special_fail_q;
  logic         second_flip_q;
  logic [3:0]   group_q;
  logic [7:0]   group_bits_q;
  logic         high_half_q;
  logic         last_row_q;
  logic [15:0]  hold_q;
  logic [19:0]  piv_raw;

  logic         out_valid_q;
  logic [15:0]  out_data_q;
  logic         out_free;

  always_ff @(posedge clk) begin
    piv_raw <= piv_rdata[19:0];
  end

  assign out_free = !out_valid_q || corr_ready;
  assign done     = out_valid_q && corr_ready && out_data_q[15];

  // --------------------------------------------------------------------------
  // Next pivot row
  // --------------------------------------------------------------------------

  // Rows are walked a group of eight at a time. An empty group costs one
  // cycle, which keeps the search to an eight-bit priority encoder.
  logic [15:0]  group_nonzero;
  logic [15:0]  later_groups;
  logic [2:0]   first_bit;
  logic [7:0]   group_after;
  logic         group_empty;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      group_nonzero[index] = win_syndrome[8 * index +: 8] != 8'd0;
      later_groups[index]  = 4'(index) > group_q;
    end
    first_bit = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (group_bits_q[bit_index]) begin
        first_bit = 3'(bit_index);
      end
    end
    group_after = group_bits_q & ~(8'd1 << first_bit);
    group_empty = group_bits_q == 8'd0;
  end

  assign piv_ce   = (state_q == STATE_READ) && !group_empty;
  assign piv_addr = {group_q[2:0], first_bit};

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic        rows_empty;
  logic        last_flip;
  logic [15:0] flip_beat;
  logic [15:0] row_beat;
  logic [9:0]  row_column;

  assign rows_empty = group_nonzero == 16'd0;
  assign last_flip  = (second_flip_q || flip_count == 2'd1) && rows_empty;
  assign flip_beat  = {last_flip, 5'd0, second_flip_q ? flip_second : flip_first};
  assign row_column = high_half_q ? piv_raw[19:10] : piv_raw[9:0];
  assign row_beat   = {last_row_q, 5'd0, row_column};

  logic        load;
  logic [15:0] load_data;

  always_comb begin
    load      = 1'b0;
    load_data = row_beat;
    case (state_q)
      STATE_SPECIAL: begin
        load      = out_free;
        load_data = special_fail_q ? BEAT_FAILURE : BEAT_EMPTY;
      end
      STATE_FLIP: begin
        load      = out_free;
        load_data = flip_beat;
      end
      STATE_LOAD: begin
        load      = out_free;
        load_data = row_beat;
      end
      STATE_HOLD: begin
        load      = out_free;
        load_data = hold_q;
      end
      default: begin
        load = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (corr_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // The beat is reset as well, so that corr_data is never unknown at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (load) begin
      out_data_q <= load_data;
    end
  end

  assign corr_valid = out_valid_q && rst_n;
  assign corr_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      second_flip_q <= 1'b0;
      length        <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            length        <= '0;
            second_flip_q <= 1'b0;
            if (fail || empty) begin
              state_q <= STATE_SPECIAL;
            end else if (flip_count != 2'd0) begin
              state_q <= STATE_FLIP;
            end else begin
              state_q <= STATE_READ;
            end
          end
        end
        STATE_SPECIAL: begin
          if (out_free) begin
            state_q <= STATE_LAST;
          end
        end
        STATE_FLIP: begin
          if (out_free) begin
            length        <= length + 8'd1;
            second_flip_q <= 1'b1;
            if (last_flip) begin
              state_q <= STATE_LAST;
            end else if (second_flip_q || flip_count == 2'd1) begin
              state_q <= STATE_READ;
            end
          end
        end
        STATE_READ: begin
          if (!group_empty) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state_q <= STATE_LOAD;
        end
        STATE_LOAD, STATE_HOLD: begin
          if (out_free) begin
            length  <= length + 8'd1;
            state_q <= last_row_q ? STATE_LAST : STATE_READ;
          end else begin
            state_q <= STATE_HOLD;
          end
        end
        default: begin
          if (done) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && start) begin
      special_fail_q <= fail;
      group_q        <= '0;
      group_bits_q   <= win_syndrome[7:0];
    end
    if (state_q == STATE_READ && group_empty) begin
      group_q      <= group_q + 4'd1;
      group_bits_q <= win_syndrome[8 * (group_q + 4'd1) +: 8];
    end
    if (state_q == STATE_READ && !group_empty) begin
      group_bits_q <= group_after;
      high_half_q  <= group_q[3];
      last_row_q   <= (group_after == 8'd0) && ((group_nonzero & later_groups) == 16'd0);
    end
    if (state_q == STATE_LOAD) begin
      hold_q <= row_beat;
    end
  end

endmodule
