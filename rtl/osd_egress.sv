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
  localparam int          SKID_DEPTH   = 3;

  // --------------------------------------------------------------------------
  // Row selection
  // --------------------------------------------------------------------------

  // The next pivot row is chosen one cycle ahead and held in flops, so the
  // pivot table address comes straight from a register.
  logic         running_q;
  logic         special_q;
  logic         special_fail_q;
  logic [1:0]   flips_left_q;
  logic [9:0]   flip_next_q;
  logic [9:0]   flip_after_q;
  logic         row_valid_q;
  logic [6:0]   row_q;
  logic [127:0] rows_left_q;

  logic [127:0] select_in;
  logic [127:0] lower_set;
  logic [127:0] select_rest;
  logic         select_valid;
  logic [6:0]   select_row;

  assign select_in = running_q ? rows_left_q : win_syndrome;

  // Prefix OR in seven doubling steps, so the path stays log deep
  always_comb begin
    lower_set = {select_in[126:0], 1'b0};
    for (int step = 1; step < 128; step = step * 2) begin
      lower_set = lower_set | (lower_set << step);
    end
    select_rest  = select_in & lower_set;
    select_valid = select_in != 128'd0;
    select_row   = '0;
    for (int row = 0; row < 128; row++) begin
      if (select_in[row] && !lower_set[row]) begin
        select_row = select_row | 7'(row);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic        issue_open;
  logic        issue;
  logic        issue_flip;
  logic        issue_row;
  logic        issue_last;
  logic [15:0] issue_beat;

  logic        read_valid_q;
  logic        read_row_q;
  logic        read_high_q;
  logic [15:0] read_beat_q;
  logic        data_valid_q;
  logic        data_row_q;
  logic        data_high_q;
  logic [15:0] data_beat_q;
  logic [1:0]  skid_count_q;

  // A beat is issued only if the skid buffer can take it and every beat
  // still in the read pipeline, should corr_ready stay low from now on.
  assign issue_open = running_q &&
                      ({1'b0, skid_count_q} + {2'd0, read_valid_q} + {2'd0, data_valid_q}) < 3'(SKID_DEPTH);

  always_comb begin
    issue_flip = 1'b0;
    issue_row  = 1'b0;
    issue_last = 1'b0;
    issue_beat = '0;
    if (special_q) begin
      issue_last = 1'b1;
      issue_beat = special_fail_q ? BEAT_FAILURE : BEAT_EMPTY;
    end else if (flips_left_q != 2'd0) begin
      issue_flip = 1'b1;
      issue_last = (flips_left_q == 2'd1) && !row_valid_q;
      issue_beat = {issue_last, 5'd0, flip_next_q};
    end else begin
      issue_row  = row_valid_q;
      issue_last = rows_left_q == 128'd0;
      issue_beat = {issue_last, 15'd0};
    end
  end

  assign issue    = issue_open && (special_q || issue_flip || issue_row);
  assign piv_ce   = issue && issue_row;
  assign piv_addr = row_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      length    <= '0;
    end else if (!running_q) begin
      if (start) begin
        running_q <= 1'b1;
        length    <= '0;
      end
    end else if (issue) begin
      running_q <= !issue_last;
      if (!special_q) begin
        length <= length + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running_q) begin
      special_q      <= fail || empty;
      special_fail_q <= fail;
      flips_left_q   <= flip_count;
      flip_next_q    <= flip_first;
      flip_after_q   <= flip_second;
      row_valid_q    <= select_valid;
      row_q          <= select_row;
      rows_left_q    <= select_rest;
    end else if (issue && issue_flip) begin
      flips_left_q <= flips_left_q - 2'd1;
      flip_next_q  <= flip_after_q;
    end else if (issue && issue_row) begin
      row_valid_q <= select_valid;
      row_q       <= select_row;
      rows_left_q <= select_rest;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Every beat passes the same two stages, pivot table read or not, so the
  // beats keep their order.
  logic [19:0] piv_raw;
  logic [15:0] data_beat;

  always_ff @(posedge clk) begin
    piv_raw <= piv_rdata[19:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      data_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q  <= issue_row;
    read_high_q <= row_q[6];
    read_beat_q <= issue_beat;
    data_row_q  <= read_row_q;
    data_high_q <= read_high_q;
    data_beat_q <= read_beat_q;
  end

  assign data_beat = data_row_q ? {data_beat_q[15:10], data_high_q ? piv_raw[19:10] : piv_raw[9:0]} : data_beat_q;

  // --------------------------------------------------------------------------
  // Skid buffer and output register
  // --------------------------------------------------------------------------

  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic [15:0] skid_q [SKID_DEPTH];
  logic        out_free;
  logic        load;
  logic [15:0] load_data;
  logic        push;
  logic        pop;

  assign out_free  = !out_valid_q || corr_ready;
  assign pop       = out_free && (skid_count_q != 2'd0);
  assign load      = pop || (out_free && data_valid_q);
  assign load_data = pop ? skid_q[0] : data_beat;
  assign push      = data_valid_q && !(out_free && (skid_count_q == 2'd0));
  assign done      = out_valid_q && corr_ready && out_data_q[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (pop) begin
        if (push && (2'(entry) == skid_count_q - 2'd1)) begin
          skid_q[entry] <= data_beat;
        end else if (entry < SKID_DEPTH - 1) begin
          skid_q[entry] <= skid_q[entry + 1];
        end
      end else if (push && (2'(entry) == skid_count_q)) begin
        skid_q[entry] <= data_beat;
      end
    end
  end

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

endmodule
