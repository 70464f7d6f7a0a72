// =============================================================================
// osd_hub.sv    Elimination control, broadcast and pivot table
// =============================================================================

module osd_hub (
  input  logic          clk,
  input  logic          rst_n,

  // Configuration
  input  logic [7:0]    cfg_rows,
  input  logic [10:0]   cfg_columns,

  // Syndrome from the ingress
  input  logic          synd_valid,
  input  logic          synd_half,
  input  logic [63:0]   synd_data,

  // Phase
  input  logic          start,
  output logic          done,

  // Broadcast to the slices
  output logic          bc_pivot,
  output logic [6:0]    bc_row,
  output logic [127:0]  bc_col,
  output logic [1:0]    bc_comp,
  output logic          bc_search,
  output logic [9:0]    bc_pos,

  // Owner results, slice s at [7*s +: 7], [128*s +: 128], [6*s +: 6],
  // [2*s +: 2] and [10*s +: 10]
  input  logic [3:0]    own_valid,
  input  logic [3:0]    own_pivot,
  input  logic [27:0]   own_row,
  input  logic [511:0]  own_col,
  input  logic [23:0]   own_len,
  input  logic [7:0]    own_comp,
  input  logic [39:0]   own_pos,

  // Slice commands
  output logic          ctl_start,
  output logic          ctl_stop,
  input  logic [3:0]    slice_idle,

  // Matrix RAM, read only in this phase
  output logic          map_ce,
  output logic [10:0]   map_addr,
  input  logic [38:0]   map_rdata,

  // Pivot table RAM
  output logic          piv_ce,
  output logic          piv_we,
  output logic [5:0]    piv_addr,
  output logic [20:0]   piv_wdata,
  input  logic [20:0]   piv_rdata,

  // Results for scoring
  output logic [7:0]    rank,
  output logic [3:0]    held,
  output logic [127:0]  pivoted,
  output logic [127:0]  syndrome,
  output logic [1023:0] dep_vec,
  output logic [79:0]   dep_index
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  // Cycles after ctl_stop before slice_idle reflects the last broadcast
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // ---------------------------------------------------------------------------
  // Results of the four slices
  // ---------------------------------------------------------------------------

  // Slices that do not own the search drive 0, so the results are ORed
  logic         result_valid;
  logic         result_pivot;
  logic [6:0]   result_row;
  logic [127:0] result_col;
  logic [5:0]   result_length;
  logic [1:0]   result_comp;
  logic [9:0]   result_pos;

  assign result_valid  = |own_valid;
  assign result_pivot  = |own_pivot;
  assign result_row    = own_row[6:0] | own_row[13:7] | own_row[20:14] | own_row[27:21];
  assign result_col    = own_col[127:0] | own_col[255:128] | own_col[383:256] | own_col[511:384];
  assign result_length = own_len[5:0] | own_len[11:6] | own_len[17:12] | own_len[23:18];
  assign result_comp   = own_comp[1:0] | own_comp[3:2] | own_comp[5:4] | own_comp[7:6];
  assign result_pos    = own_pos[9:0] | own_pos[19:10] | own_pos[29:20] | own_pos[39:30];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [1:0]   state;
  logic         running;
  logic         start_search;
  logic [2:0]   drain_count;
  logic [3:0]   idle_seen;
  logic         table_busy;
  logic         stop_now;
  logic         accept;

  assign running = state == RUN;
  assign accept  = running & ~stop_now & ({1'b0, result_pos} < cfg_columns);

  always_ff @(posedge clk) begin
    idle_seen <= slice_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      ctl_start    <= 1'b0;
      ctl_stop     <= 1'b0;
      done         <= 1'b0;
      start_search <= 1'b0;
      drain_count  <= 3'd0;
    end else begin
      ctl_start    <= 1'b0;
      ctl_stop     <= 1'b0;
      done         <= 1'b0;
      start_search <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= RUN;
            ctl_start    <= 1'b1;
            start_search <= 1'b1;
          end
        end
        RUN: begin
          if (stop_now) begin
            state       <= DRAIN;
            ctl_stop    <= 1'b1;
            drain_count <= DRAIN_CYCLES;
          end
        end
        default: begin
          if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
          end else if ((&idle_seen) && !table_busy) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast and event registers
  // ---------------------------------------------------------------------------

  logic       event_valid;
  logic [9:0] event_pos;
  logic       event_dependent;
  logic [5:0] pass_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_pivot    <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      bc_pivot    <= result_valid & result_pivot & accept;
      event_valid <= result_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    bc_row      <= result_row;
    bc_col      <= result_col;
    bc_comp     <= result_comp;
    pass_length <= result_length;
    event_pos   <= result_pos;
  end

  assign event_dependent = event_valid & ~bc_pivot;

  // ---------------------------------------------------------------------------
  // Map prefetch
  // ---------------------------------------------------------------------------

  // Original indices of the next eight positions are read ahead, so that a
  // dependent can arrive every cycle.
  logic [10:0] fetch_pos;
  logic [10:0] consume_pos;
  logic        fetch_issue;
  logic        fetch_valid;
  logic [2:0]  fetch_slot;
  logic        arrive_valid;
  logic [2:0]  arrive_slot;
  logic [9:0]  map_word;
  logic [9:0]  map_buffer [8];
  logic [7:0]  map_ready;
  logic [9:0]  event_index;

  assign fetch_issue = running & ~start_search & ~fetch_pos[10] & ((fetch_pos - consume_pos) < 11'd8);
  assign event_index = map_buffer[event_pos[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce       <= 1'b0;
      fetch_valid  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      map_ce       <= fetch_issue;
      fetch_valid  <= map_ce;
      arrive_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_search) begin
      fetch_pos   <= 11'd0;
      consume_pos <= 11'd0;
    end else begin
      if (fetch_issue)
        fetch_pos <= fetch_pos + 11'd1;
      if (event_valid)
        consume_pos <= {1'b0, event_pos} + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    map_addr    <= {1'b1, fetch_pos[9:0]};
    fetch_slot  <= map_addr[2:0];
    arrive_slot <= fetch_slot;
  end

  // Only the index field of the map word is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] map_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign map_data = map_rdata;

  always_ff @(posedge clk) begin
    map_word <= map_data[9:0];
  end

  always_ff @(posedge clk) begin
    if (arrive_valid)
      map_buffer[arrive_slot] <= map_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_search) begin
      map_ready <= '0;
    end else begin
      if (event_valid)
        map_ready[event_pos[2:0]] <= 1'b0;
      if (arrive_valid)
        map_ready[arrive_slot] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Rank, dependents and syndrome
  // ---------------------------------------------------------------------------

  logic [7:0]   rank_after;
  logic         store;
  logic [3:0]   held_after;
  logic [127:0] row_mask;
  logic [127:0] event_targets;

  assign rank_after    = rank + {7'd0, bc_pivot};
  assign store         = event_dependent & (held != 4'd8);
  assign held_after    = held + {3'd0, store};
  assign stop_now      = event_valid & (((rank_after >= cfg_rows) & (held_after == 4'd8))
                                       | ({1'b0, event_pos} == cfg_columns - 11'd1));
  assign event_targets = bc_col & ~(128'd1 << bc_row);

  for (genvar i = 0; i < 128; i++) begin : gen_row_mask
    assign row_mask[i] = 8'(i) < cfg_rows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_search) begin
      rank    <= 8'd0;
      held    <= 4'd0;
      pivoted <= '0;
    end else begin
      rank <= rank_after;
      held <= held_after;
      if (bc_pivot)
        pivoted[bc_row] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (synd_valid && !synd_half)
      syndrome[63:0] <= synd_data & row_mask[63:0];
    else if (synd_valid)
      syndrome[127:64] <= synd_data & row_mask[127:64];
    else if (bc_pivot && syndrome[bc_row])
      syndrome <= syndrome ^ event_targets;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_dependent
    always_ff @(posedge clk) begin
      if (store && held == 4'(k)) begin
        dep_vec[128*k +: 128] <= bc_col;
        dep_index[10*k +: 10] <= event_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next search
  // ---------------------------------------------------------------------------

  // After a pivot the next search is registered in the slices in cycle L+3,
  // so that its pivot read follows the last write of the pass.
  logic       block_search;
  logic       pivot_search;
  logic       timer_armed;
  logic [5:0] timer;
  logic       timer_fire;
  logic [9:0] timer_pos;

  assign block_search = result_valid & ~result_pivot & accept & (result_pos[2:0] == 3'd7)
                      & ({1'b0, result_pos} < cfg_columns - 11'd1);
  assign pivot_search = bc_pivot & ~stop_now & (pass_length == 6'd0);
  assign timer_fire   = timer_armed & (timer == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || stop_now) begin
      timer_armed <= 1'b0;
    end else if (bc_pivot && pass_length != 6'd0) begin
      timer_armed <= 1'b1;
    end else if (timer_fire) begin
      timer_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_pivot) begin
      timer     <= pass_length - 6'd1;
      timer_pos <= event_pos + 10'd1;
    end else if (timer_armed) begin
      timer     <= timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bc_search <= 1'b0;
    else
      bc_search <= start_search | block_search | pivot_search | timer_fire;
  end

  always_ff @(posedge clk) begin
    if (start_search)
      bc_pos <= 10'd0;
    else if (block_search)
      bc_pos <= result_pos + 10'd1;
    else if (pivot_search)
      bc_pos <= event_pos + 10'd1;
    else
      bc_pos <= timer_pos;
  end

  // ---------------------------------------------------------------------------
  // Pivot table
  // ---------------------------------------------------------------------------

  // The macro has no write mask, so the word of rows a and a+64 is read,
  // merged and written back.
  localparam logic [2:0] TABLE_IDLE  = 3'd0;
  localparam logic [2:0] TABLE_READ  = 3'd1;
  localparam logic [2:0] TABLE_DATA  = 3'd2;
  localparam logic [2:0] TABLE_MERGE = 3'd3;
  localparam logic [2:0] TABLE_WRITE = 3'd4;

  logic [2:0]  table_state;
  logic        table_pending;
  logic [6:0]  table_row;
  logic [9:0]  table_index;
  logic        engine_high;
  logic [9:0]  engine_index;
  logic [20:0] table_word;
  logic        table_take;

  assign table_take = table_pending & ((table_state == TABLE_IDLE) | (table_state == TABLE_WRITE));
  assign table_busy = table_pending | (table_state != TABLE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_pending <= 1'b0;
    else if (bc_pivot)
      table_pending <= 1'b1;
    else if (table_take)
      table_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (bc_pivot) begin
      table_row   <= bc_row;
      table_index <= event_index;
    end
  end

  always_ff @(posedge clk) begin
    table_word <= piv_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      piv_ce      <= 1'b0;
      piv_we      <= 1'b0;
    end else begin
      piv_ce <= 1'b0;
      piv_we <= 1'b0;
      case (table_state)
        TABLE_READ:  table_state <= TABLE_DATA;
        TABLE_DATA:  table_state <= TABLE_MERGE;
        TABLE_MERGE: begin
          table_state <= TABLE_WRITE;
          piv_ce      <= 1'b1;
          piv_we      <= 1'b1;
        end
        default: begin
          if (table_take) begin
            table_state <= TABLE_READ;
            piv_ce      <= 1'b1;
          end else begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_take) begin
      engine_high  <= table_row[6];
      engine_index <= table_index;
      piv_addr     <= table_row[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_MERGE) begin
      if (engine_high)
        piv_wdata <= {table_word[20], engine_index, table_word[9:0]};
      else
        piv_wdata <= {table_word[20:10], engine_index};
    end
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

  one_owner_at_a_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    (own_valid & (own_valid - 4'd1)) == 4'd0
  );

  logic [3:0] search_sources;

  assign search_sources = {start_search, block_search, pivot_search, timer_fire};

  one_search_source : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    (search_sources & (search_sources - 4'd1)) == 4'd0
  );

  results_in_position_order : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !event_valid || {1'b0, event_pos} == consume_pos
  );

  map_word_ready : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !event_valid || map_ready[event_pos[2:0]]
  );

  pass_within_32_rows : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !bc_pivot || pass_length <= 6'd32
  );

  table_keeps_up : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(bc_pivot && table_pending)
  );

endmodule
