// =============================================================================
// osd_slice_ctrl.sv    Search sequencing, refill, scatter queues and clear
// =============================================================================

module osd_slice_ctrl #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                slice_id,

  // Broadcast from the slice input register
  input  logic                      bc_pivot,
  input  logic [6:0]                bc_row,
  input  logic [127:0]              bc_col,
  input  logic [1:0]                bc_comp,
  input  logic                      bc_search,
  input  logic [9:0]                bc_pos,

  // Phase commands from the slice input register
  input  logic                      ctl_start,
  input  logic                      ctl_stop,
  input  logic                      ctl_clear,
  output logic                      ctl_idle,

  // Scatter from the slice input register
  input  logic                      sc_valid,
  input  logic [7:0]                sc_col,
  input  logic [2:0]                sc_count,
  input  logic [34:0]               sc_rows,
  output logic                      sc_ready,

  // Search result
  output logic                      own_valid,
  output logic [9:0]                own_pos,

  // Window
  input  logic                      window_complete,
  input  logic                      window_ready,
  input  logic                      window_found,
  output logic                      window_start,
  output logic                      window_refill,
  output logic                      window_search,
  output logic [1:0]                capture_valid,
  output logic [11:0]               capture_row,
  output logic [2*WINDOW_DEPTH-1:0] word_bits,

  // Collars: collar c at [128*c +: 128], bank b of collar c at bit 2*c+b
  input  logic [511:0]              read_word,
  input  logic [511:0]              offset,
  input  logic [7:0]                refill_grant,
  input  logic [3:0]                collar_busy,
  input  logic [1:0]                pass_write,
  input  logic [11:0]               pass_write_row,
  output logic [7:0]                refill_read,
  output logic [11:0]               refill_row,
  output logic [7:0]                scatter_write,
  output logic [11:0]               scatter_row,
  output logic [11:0]               scatter_bit,
  output logic                      clear_write,
  output logic [5:0]                clear_row
);

  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH);
  localparam int LISTS     = 16;

  // Lists the top can still send after sc_ready falls, plus the one in the
  // input register
  localparam int SCATTER_MARGIN = 6;

  // ---------------------------------------------------------------------------
  // Find-first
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

  function automatic logic [5:0] first_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_index [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = first_of_eight(bits[8*g +: 8]);
    end
    group       = first_of_eight(group_any);
    first_of_64 = {group, group_index[group]};
  endfunction

  // ---------------------------------------------------------------------------
  // Search sequencing
  // ---------------------------------------------------------------------------

  logic                 active;
  logic [7:0]           base;
  logic [SLOT_BITS:0]   head;
  logic                 window_empty;
  logic                 last_slot;
  logic                 last_window;
  logic [7:0]           head_column;
  logic                 request_valid;
  logic [9:0]           request_pos;
  logic                 new_request;
  logic                 search_valid;
  logic [9:0]           search_pos;
  logic [7:0]           search_column;

  // A new request is searched in the cycle after its broadcast register
  assign new_request   = bc_search & (bc_pos[4:3] == slice_id);
  assign search_valid  = new_request | request_valid;
  assign search_pos    = new_request ? bc_pos : request_pos;
  assign search_column = {search_pos[9:5], search_pos[2:0]};
  assign window_empty  = head == (SLOT_BITS+1)'(WINDOW_DEPTH);
  assign head_column   = base | 8'(head[SLOT_BITS-1:0]);
  assign last_window   = base == 8'(256 - WINDOW_DEPTH);

  assign window_search = search_valid & active & window_ready & ~window_empty
                       & (search_column == head_column);
  assign last_slot     = window_search & (head == (SLOT_BITS+1)'(WINDOW_DEPTH - 1));
  assign window_start  = ctl_start;
  assign window_refill = ctl_start | (last_slot & ~last_window & ~ctl_stop & ~ctl_clear);

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_stop || ctl_clear)
      active <= 1'b0;
    else if (ctl_start)
      active <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_start) begin
      base <= 8'd0;
      head <= '0;
    end else if (window_refill) begin
      base <= base + 8'(WINDOW_DEPTH);
      head <= '0;
    end else if (window_search) begin
      head <= head + 1'b1;
    end
  end

  // A run goes on after a dependent until the end of its block of eight
  always_ff @(posedge clk) begin
    if (!rst_n || ctl_start || ctl_stop || ctl_clear)
      request_valid <= 1'b0;
    else if (window_search)
      request_valid <= ~window_found & (search_pos[2:0] != 3'd7);
    else if (new_request)
      request_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (window_search)
      request_pos <= search_pos + 10'd1;
    else if (new_request)
      request_pos <= bc_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_valid <= 1'b0;
    else
      own_valid <= window_search;
  end

  always_ff @(posedge clk) begin
    own_pos <= window_search ? search_pos : 10'd0;
  end

  // ---------------------------------------------------------------------------
  // Pending rows
  // ---------------------------------------------------------------------------

  // A row that the pass writes is pending from the broadcast until its write
  // is taken, and a refill never reads it in between. The targets of a
  // complemented bank are not written and stay free.
  logic [127:0] targets;
  logic [127:0] written;
  logic [127:0] pending;
  logic [127:0] pending_now;
  logic [127:0] write_done;

  assign targets                = bc_col & ~(128'd1 << bc_row);
  assign written[63:0]          = bc_comp[0] ? ~targets[63:0] : targets[63:0];
  assign written[127:64]        = bc_comp[1] ? ~targets[127:64] : targets[127:64];
  assign pending_now            = pending | (bc_pivot ? written : 128'd0);
  assign write_done[63:0]       = pass_write[0] ? (64'd1 << pass_write_row[5:0]) : 64'd0;
  assign write_done[127:64]     = pass_write[1] ? (64'd1 << pass_write_row[11:6]) : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_start)
      pending <= '0;
    else
      pending <= pending_now & ~write_done;
  end

  // ---------------------------------------------------------------------------
  // Refill reads
  // ---------------------------------------------------------------------------

  logic        refill_active;
  logic        refill_kill;
  logic [1:0]  collar;
  logic [63:0] requested    [2];
  logic [1:0]  granted;
  logic [1:0]  waiting;
  logic [1:0]  fetch_valid;
  logic [11:0] fetch_row;
  logic [1:0]  arrive_valid;
  logic [11:0] arrive_row;

  assign collar      = base[7:6];
  assign refill_kill = ctl_start | ctl_stop | ctl_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || ctl_stop || ctl_clear)
      refill_active <= 1'b0;
    else if (window_refill)
      refill_active <= 1'b1;
    else if (window_complete)
      refill_active <= 1'b0;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_refill
    logic [63:0] available;
    logic [5:0]  next_row;
    logic        issue;

    assign waiting[b] = refill_read[b] | refill_read[2+b] | refill_read[4+b] | refill_read[6+b];
    assign granted[b] = (refill_read[b] & refill_grant[b]) | (refill_read[2+b] & refill_grant[2+b])
                      | (refill_read[4+b] & refill_grant[4+b]) | (refill_read[6+b] & refill_grant[6+b]);
    assign available  = ~requested[b] & ~pending_now[64*b +: 64];
    assign next_row   = first_of_64(available);
    assign issue      = refill_active & ~window_refill & ~refill_kill & (|available);

    // A read that the collar refused is marked free again and chosen anew,
    // because its row may have become pending in the meantime.
    always_ff @(posedge clk) begin
      if (!rst_n || window_refill)
        requested[b] <= '0;
      else
        requested[b] <= (requested[b] | (issue ? (64'd1 << next_row) : 64'd0))
                      & ~((waiting[b] & ~granted[b]) ? (64'd1 << refill_row[6*b +: 6]) : 64'd0);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refill_read[b]   <= 1'b0;
        refill_read[2+b] <= 1'b0;
        refill_read[4+b] <= 1'b0;
        refill_read[6+b] <= 1'b0;
      end else begin
        refill_read[b]   <= issue & (collar == 2'd0);
        refill_read[2+b] <= issue & (collar == 2'd1);
        refill_read[4+b] <= issue & (collar == 2'd2);
        refill_read[6+b] <= issue & (collar == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      refill_row[6*b +: 6] <= next_row;
      fetch_row[6*b +: 6]  <= refill_row[6*b +: 6];
      arrive_row[6*b +: 6] <= fetch_row[6*b +: 6];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || refill_kill) begin
        fetch_valid[b]  <= 1'b0;
        arrive_valid[b] <= 1'b0;
      end else begin
        fetch_valid[b]  <= granted[b];
        arrive_valid[b] <= fetch_valid[b];
      end
    end
  end

  // Window bits of the window's column bank. The offset is applied to the
  // selected bits only, after the read register.
  logic [63:0] window_word   [2];
  logic [63:0] window_offset [2];

  for (genvar b = 0; b < 2; b++) begin : gen_word
    assign window_word[b]   = read_word[128*collar + 64*b +: 64];
    assign window_offset[b] = offset[128*collar + 64*b +: 64];
    assign word_bits[WINDOW_DEPTH*b +: WINDOW_DEPTH] = WINDOW_DEPTH'(window_word[b] >> base[5:0])
                                                     ^ WINDOW_DEPTH'(window_offset[b] >> base[5:0]);
  end

  assign capture_valid = arrive_valid;
  assign capture_row   = arrive_row;

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_write <= 1'b0;
    else if (ctl_clear)
      clear_write <= 1'b1;
    else if (clear_row == 6'd63)
      clear_write <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ctl_clear)
      clear_row <= 6'd0;
    else if (clear_write)
      clear_row <= clear_row + 6'd1;
  end

  // ---------------------------------------------------------------------------
  // Scatter queues
  // ---------------------------------------------------------------------------

  // One list queue, read by each row bank at its own pace. An entry is free
  // once both banks have passed it.
  logic [45:0] list [LISTS];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer [2];
  logic [4:0]  occupancy    [2];
  logic [1:0]  queue_valid;
  logic        clear_busy;

  assign clear_busy = ctl_clear | clear_write;

  for (genvar e = 0; e < LISTS; e++) begin : gen_list
    logic        list_clock;
    logic [45:0] stored;

    osd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((sc_valid & (write_pointer[3:0] == 4'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (list_clock)
    );

    always_ff @(posedge list_clock) begin
      stored <= {sc_col, sc_count, sc_rows};
    end

    assign list[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (sc_valid)
      write_pointer <= write_pointer + 5'd1;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_scatter
    logic [45:0] entry;
    logic [7:0]  column;
    logic [2:0]  count;
    logic [4:0]  in_bank;
    logic [4:0]  done;
    logic [4:0]  remaining;
    logic [2:0]  pick;
    logic [5:0]  row;
    logic        advance;

    assign occupancy[b]   = write_pointer - read_pointer[b];
    assign queue_valid[b] = occupancy[b] != 5'd0;
    assign entry          = list[read_pointer[b][3:0]];
    assign column         = entry[45:38];
    assign count          = entry[37:35];

    for (genvar j = 0; j < 5; j++) begin : gen_field
      assign in_bank[j] = (count > 3'(j)) & (entry[7*j+6] == 1'(b));
    end

    assign remaining = in_bank & ~done;
    assign pick      = first_of_eight({3'b000, remaining});
    assign row       = entry[7*pick +: 6];
    assign advance   = queue_valid[b] & ~clear_busy & ((remaining & ~(5'd1 << pick)) == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[b] <= '0;
        done            <= '0;
      end else if (advance) begin
        read_pointer[b] <= read_pointer[b] + 5'd1;
        done            <= '0;
      end else if (queue_valid[b] && !clear_busy) begin
        done            <= done | (5'd1 << pick);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scatter_write[b]   <= 1'b0;
        scatter_write[2+b] <= 1'b0;
        scatter_write[4+b] <= 1'b0;
        scatter_write[6+b] <= 1'b0;
      end else begin
        scatter_write[b]   <= queue_valid[b] & ~clear_busy & (|remaining) & (column[7:6] == 2'd0);
        scatter_write[2+b] <= queue_valid[b] & ~clear_busy & (|remaining) & (column[7:6] == 2'd1);
        scatter_write[4+b] <= queue_valid[b] & ~clear_busy & (|remaining) & (column[7:6] == 2'd2);
        scatter_write[6+b] <= queue_valid[b] & ~clear_busy & (|remaining) & (column[7:6] == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      scatter_row[6*b +: 6] <= row;
      scatter_bit[6*b +: 6] <= column[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sc_ready <= 1'b0;
    else
      sc_ready <= ~clear_busy
                & (occupancy[0] <= 5'(LISTS - SCATTER_MARGIN))
                & (occupancy[1] <= 5'(LISTS - SCATTER_MARGIN));
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  // Scatter and clear writes stay one more cycle in the bank write register
  logic write_tail;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_tail <= 1'b0;
    else
      write_tail <= (|scatter_write) | clear_write;
  end

  assign busy = clear_busy | ctl_start | sc_valid | (|queue_valid) | (|scatter_write) | write_tail
              | (|collar_busy) | bc_pivot | refill_active | (|refill_read) | (|fetch_valid)
              | (|arrive_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_idle <= 1'b0;
    else
      ctl_idle <= ~busy;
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

  scatter_queue_never_overflows : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !sc_valid || ((occupancy[0] < 5'(LISTS)) && (occupancy[1] < 5'(LISTS)))
  );

  one_search_run_at_a_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(new_request && request_valid)
  );

  search_never_behind_window : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(search_valid && active && !window_empty) || search_column >= head_column
  );

endmodule
