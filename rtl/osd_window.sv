// =============================================================================
// osd_window.sv    Cached columns and masked find-first
// =============================================================================

module osd_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Control
  input  logic                      start,
  input  logic                      refill_start,
  input  logic                      search,

  // Broadcast from the slice input register
  input  logic                      bc_pivot,
  input  logic [6:0]                bc_row,
  input  logic [127:0]              bc_col,

  // Refill, bank b at bit b, [6*b +: 6] and [WINDOW_DEPTH*b +: WINDOW_DEPTH]
  input  logic [1:0]                capture_valid,
  input  logic [11:0]               capture_row,
  input  logic [2*WINDOW_DEPTH-1:0] word_bits,

  // Status
  output logic                      complete,
  output logic                      ready,
  output logic                      found,

  // Search result
  output logic                      own_pivot,
  output logic [6:0]                own_row,
  output logic [127:0]              own_col,
  output logic [5:0]                own_len,
  output logic [1:0]                own_comp
);

  // ---------------------------------------------------------------------------
  // Find-first and popcount
  // ---------------------------------------------------------------------------

  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    first_of_four[0] = ~bits[0] & (bits[1] | (~bits[2] & bits[3]));
    first_of_four[1] = ~bits[0] & ~bits[1] & (bits[2] | bits[3]);
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    if (|bits[3:0])
      first_of_eight = {1'b0, first_of_four(bits[3:0])};
    else
      first_of_eight = {1'b1, first_of_four(bits[7:4])};
  endfunction

  // Sixteen groups of eight, then four groups of four groups
  function automatic logic [6:0] first_of_128(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [2:0]  group_index [16];
    logic [3:0]  quarter_any;
    logic [1:0]  quarter_group [4];
    logic [1:0]  quarter;
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = first_of_eight(bits[8*g +: 8]);
    end
    for (int q = 0; q < 4; q++) begin
      quarter_any[q]   = |group_any[4*q +: 4];
      quarter_group[q] = first_of_four(group_any[4*q +: 4]);
    end
    quarter      = first_of_four(quarter_any);
    group        = {quarter, quarter_group[quarter]};
    first_of_128 = {group, group_index[group]};
  endfunction

  function automatic logic [4:0] count_16(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    for (int i = 0; i < 2; i++)
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    count_16 = {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  function automatic logic [6:0] count_64(input logic [63:0] bits);
    logic [5:0] low;
    logic [5:0] high;
    low      = {1'b0, count_16(bits[15:0])} + {1'b0, count_16(bits[31:16])};
    high     = {1'b0, count_16(bits[47:32])} + {1'b0, count_16(bits[63:48])};
    count_64 = {1'b0, low} + {1'b0, high};
  endfunction

  // ---------------------------------------------------------------------------
  // Pass shape
  // ---------------------------------------------------------------------------

  // Rows that a bank writes for t targets: t, or 64 - t when complemented
  function automatic logic [5:0] rows_written(input logic [6:0] targets);
    logic [6:0] rest;
    rest         = 7'd64 - targets;
    rows_written = (targets > 7'd32) ? rest[5:0] : targets[5:0];
  endfunction

  // Pass length in bits 5:0 and complement flags in bits 7:6, from the
  // counts of both row banks, with the pivot in the bank given
  function automatic logic [7:0] pass_shape(input logic [13:0] counts, input logic pivot_bank);
    logic [6:0] low_targets;
    logic [6:0] high_targets;
    logic [5:0] low_rows;
    logic [5:0] high_rows;
    low_targets  = counts[6:0] - {6'd0, ~pivot_bank};
    high_targets = counts[13:7] - {6'd0, pivot_bank};
    low_rows     = rows_written(low_targets);
    high_rows    = rows_written(high_targets);
    pass_shape[5:0] = (low_rows > high_rows) ? low_rows : high_rows;
    pass_shape[6]   = low_targets > 7'd32;
    pass_shape[7]   = high_targets > 7'd32;
  endfunction

  // ---------------------------------------------------------------------------
  // Broadcast and refill updates
  // ---------------------------------------------------------------------------

  logic [127:0]              targets;
  logic                      fast_update;
  logic                      slow_fetch;
  logic                      slow_apply;
  logic                      slow_bank;
  logic                      slow_clock;
  logic [127:0]              slow_targets;
  logic [127:0]              captured;
  logic [127:0]              capture_hit;
  logic [127:0]              pivoted;
  logic [WINDOW_DEPTH-1:0]   pivot_bits;
  logic [1:0]                settle;
  logic                      changed;

  assign targets     = bc_col & ~(128'd1 << bc_row);
  assign fast_update = bc_pivot & complete;
  assign pivot_bits  = slow_bank ? word_bits[WINDOW_DEPTH +: WINDOW_DEPTH] : word_bits[0 +: WINDOW_DEPTH];

  assign capture_hit[63:0]   = capture_valid[0] ? (64'd1 << capture_row[5:0]) : 64'd0;
  assign capture_hit[127:64] = capture_valid[1] ? (64'd1 << capture_row[11:6]) : 64'd0;

  // A window still loading when the broadcast arrives is updated two cycles
  // later from the pivot word, on the rows captured by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_fetch <= 1'b0;
      slow_apply <= 1'b0;
    end else begin
      slow_fetch <= bc_pivot & ~complete;
      slow_apply <= slow_fetch;
    end
  end

  osd_clock_gate u_gate_slow (
    .clk         (clk),
    .enable      (bc_pivot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slow_clock)
  );

  always_ff @(posedge slow_clock) begin
    slow_targets <= targets;
    slow_bank    <= bc_row[6];
  end

  // Captured rows and pivoted rows
  always_ff @(posedge clk) begin
    if (!rst_n || refill_start) begin
      captured <= '0;
      complete <= 1'b0;
    end else begin
      captured <= captured | capture_hit;
      complete <= &captured;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      pivoted <= '0;
    else if (bc_pivot)
      pivoted[bc_row] <= 1'b1;
  end

  // Counts are two cycles behind the vectors after a change
  assign changed = fast_update | slow_apply | (|capture_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (changed)
      settle <= 2'd2;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  assign ready = complete & ~slow_fetch & ~slow_apply & (settle == 2'd0) & ~bc_pivot;

  // ---------------------------------------------------------------------------
  // Column slots
  // ---------------------------------------------------------------------------

  // Slot 0 is the head. A search shifts every slot down by one, and the
  // counts shift with them, so the next head's counts are ready at once.
  logic [127:0] vector     [WINDOW_DEPTH];
  logic [13:0]  bank_count [WINDOW_DEPTH];
  logic [13:0]  bank_sum   [WINDOW_DEPTH];

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : gen_slot
    logic [127:0] shifted_in;
    logic [13:0]  shifted_counts;
    logic [127:0] source;
    logic         fast_hit;
    logic         slow_hit;
    logic [127:0] flip;
    logic [127:0] capture_data;
    logic         slot_clock;
    logic [127:0] stored;

    if (k + 1 < WINDOW_DEPTH) begin : gen_next
      assign shifted_in     = vector[k+1];
      assign shifted_counts = bank_sum[k+1];
    end else begin : gen_last
      assign shifted_in     = '0;
      assign shifted_counts = '0;
    end

    assign source        = search ? shifted_in : vector[k];
    assign fast_hit      = fast_update & vector[k][bc_row];
    assign slow_hit      = slow_apply & pivot_bits[k];
    assign capture_data  = {{64{word_bits[WINDOW_DEPTH+k]}}, {64{word_bits[k]}}};

    always_comb begin
      if (fast_hit)
        flip = targets;
      else if (slow_hit)
        flip = slow_targets & captured;
      else
        flip = '0;
    end

    osd_clock_gate u_gate (
      .clk         (clk),
      .enable      (search | fast_hit | slow_hit | (|capture_valid) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= (capture_hit & capture_data) | (~capture_hit & (source ^ flip));
    end

    assign vector[k] = stored;

    // The shift is applied after the adders, so the late search select
    // does not run through them.
    assign bank_sum[k][6:0]  = count_64(vector[k][63:0]);
    assign bank_sum[k][13:7] = count_64(vector[k][127:64]);

    always_ff @(posedge clk) begin
      bank_count[k] <= search ? shifted_counts : bank_sum[k];
    end
  end

  // The head's pass shape for either pivot bank is registered one cycle
  // behind the counts, so the search only picks one by the bank of the row
  // it finds.
  logic [7:0] head_shape [2];

  for (genvar b = 0; b < 2; b++) begin : gen_head_shape
    logic [7:0] current_shape;
    logic [7:0] next_shape;

    assign current_shape = pass_shape(bank_count[0], 1'(b));
    assign next_shape    = pass_shape(bank_count[1], 1'(b));

    always_ff @(posedge clk) begin
      head_shape[b] <= search ? next_shape : current_shape;
    end
  end

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------

  logic [127:0] masked;
  logic [6:0]   first_row;

  assign masked    = vector[0] & ~pivoted;
  assign found     = |masked;
  assign first_row = first_of_128(masked);

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_pivot <= 1'b0;
    else
      own_pivot <= search & found;
  end

  always_ff @(posedge clk) begin
    own_row  <= (search & found) ? first_row : 7'd0;
    own_col  <= search ? vector[0] : 128'd0;
    own_len  <= (search & found) ? head_shape[first_row[6]][5:0] : 6'd0;
    own_comp <= (search & found) ? head_shape[first_row[6]][7:6] : 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are armed by two edges of reset, because a random start state
  // before the first reset is not a state that the design can reach. The
  // counter has no other reader, so synthesis drops it.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  search_on_ready_window : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !search || ready
  );

  no_capture_with_slow_update : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(slow_apply && (|capture_valid))
  );

endmodule
