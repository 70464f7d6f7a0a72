// =============================================================================
// osd_bank.sv    Row bank macro with its read and write ports
// =============================================================================

module osd_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pivot pass
  input  logic        pass_start,
  input  logic [6:0]  pass_row,
  input  logic [63:0] pass_column,
  input  logic        pass_complement,
  input  logic [63:0] pivot_word,
  output logic        pass_busy,
  output logic        pass_write,
  output logic [5:0]  pass_write_row,

  // Offset word, loaded at the end of pass cycle 5
  input  logic        offset_update,
  input  logic        offset_pivot_bank,
  input  logic [63:0] offset_pivot_word,
  output logic [63:0] offset,

  // Window refill
  input  logic        refill_read,
  input  logic [5:0]  refill_row,
  output logic        refill_grant,

  // Scatter and clear writes
  input  logic        scatter_write,
  input  logic [5:0]  scatter_row,
  input  logic [5:0]  scatter_bit,
  input  logic        clear_write,
  input  logic [5:0]  clear_row,

  // Read data
  output logic [63:0] read_word,
  output logic [63:0] macro_rdata,

  // Memory test bus
  input  logic        test_sel,
  input  logic        test_ren,
  input  logic [5:0]  test_raddr,
  input  logic        test_wen,
  input  logic [5:0]  test_waddr,
  input  logic [63:0] test_wdata,
  input  logic [63:0] test_wmask
);

  // ---------------------------------------------------------------------------
  // Find-first over 64 bits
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
  // Target sequencer
  // ---------------------------------------------------------------------------

  logic        pivot_here;
  logic [63:0] targets;
  logic [63:0] written;
  logic [63:0] target_source;
  logic [5:0]  target_next;
  logic        target_read;
  logic [5:0]  target_row;
  logic [63:0] target_remaining;

  assign pivot_here    = pass_start & (pass_row[6] == BANK);
  assign targets       = pass_column & ~(pivot_here ? (64'd1 << pass_row[5:0]) : 64'd0);
  assign written       = pass_complement ? ~targets : targets;
  assign target_source = pass_start ? written : target_remaining;
  assign target_next   = first_of_64(target_source);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_read      <= 1'b0;
      target_remaining <= '0;
    end else begin
      target_read      <= |target_source;
      target_remaining <= target_source & ~(64'd1 << target_next);
    end
  end

  always_ff @(posedge clk) begin
    target_row <= target_next;
  end

  // ---------------------------------------------------------------------------
  // Offset word
  // ---------------------------------------------------------------------------

  // Row R of the matrix is the stored word M XOR the offset. A complemented
  // pass adds the pivot word to the offset and writes the rows outside its
  // targets, so the targets change without a write.
  logic        complement;
  logic        offset_load;
  logic        offset_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      complement <= 1'b0;
    else if (pass_start)
      complement <= pass_complement;
  end

  assign offset_load = offset_update & complement;

  osd_clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (offset_load | clear_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  // In the pivot's bank the new offset is the stored pivot row, which is
  // still in the read register, so no XOR is needed on that path.
  always_ff @(posedge offset_clock) begin
    if (!rst_n || clear_write)
      offset <= '0;
    else if (offset_pivot_bank == BANK)
      offset <= read_word;
    else
      offset <= offset ^ offset_pivot_word;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic       read_enable;
  logic [5:0] read_row;

  // Refill reads are held off in the cycle of every broadcast, in both banks,
  // because that read could hit a target and land after the window update.
  assign refill_grant = ~target_read & ~pass_start;
  assign read_enable  = target_read | pivot_here | (refill_read & refill_grant);

  always_comb begin
    if (target_read)
      read_row = target_row;
    else if (pivot_here)
      read_row = pass_row[5:0];
    else
      read_row = refill_row;
  end

  // ---------------------------------------------------------------------------
  // Target word pipeline
  // ---------------------------------------------------------------------------

  logic       fetch_valid;
  logic [5:0] fetch_row;
  logic       word_valid;
  logic [5:0] word_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      fetch_valid <= target_read;
      word_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= target_row;
    word_row  <= fetch_row;
  end

  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  logic        write_enable;
  logic        write_pass;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_pass   <= 1'b0;
    end else begin
      write_enable <= word_valid | clear_write | scatter_write;
      write_pass   <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_row  <= word_row;
      write_data <= read_word ^ pivot_word;
      write_mask <= '1;
    end else if (clear_write) begin
      write_row  <= clear_row;
      write_data <= '0;
      write_mask <= '1;
    end else begin
      write_row  <= scatter_row;
      write_data <= 64'd1 << scatter_bit;
      write_mask <= 64'd1 << scatter_bit;
    end
  end

  assign pass_write     = write_enable & write_pass;
  assign pass_write_row = write_row;
  assign pass_busy      = target_read | (|target_remaining) | fetch_valid | word_valid | pass_write;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  osd_ram_rf64x64 u_ram (
    .clk        (clk),
    .ren        (read_enable),
    .raddr      (read_row),
    .rdata      (macro_rdata),
    .wen        (write_enable),
    .waddr      (write_row),
    .wdata      (write_data),
    .wmask      (write_mask),
    .test_sel   (test_sel),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask)
  );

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

  // The first write of a pass is presented four cycles after the broadcast
  // leaves the slice input register, which is cycle 7 of the search. The
  // history is compared with !== so that the cycles before reset, which are
  // unknown in a four-state run, do not count as a pass. A reset at any of
  // the four edges from the start on cuts the pass before its first write,
  // so the check also needs rst_n high at each of them.
  first_write_in_cycle_7 : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    ($past(pass_start && (|written), 4) !== 1'b1) || pass_write ||
    ($past(rst_n, 1) !== 1'b1) || ($past(rst_n, 2) !== 1'b1) ||
    ($past(rst_n, 3) !== 1'b1) || ($past(rst_n, 4) !== 1'b1)
  );

  at_most_32_rows_a_pass : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !pass_start || $countones(written) <= 32
  );

  // Rows written by the pass, compared with the expected set when the bank
  // goes quiet. Nothing else reads these flops, so synthesis drops them.
  logic [63:0] expected_rows;
  logic [63:0] rows_written;
  logic        pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (pass_start) begin
      pass_open     <= 1'b1;
      expected_rows <= pass_complement ? ~targets : targets;
      rows_written  <= '0;
    end else begin
      if (!pass_busy)
        pass_open <= 1'b0;
      if (pass_write)
        rows_written[write_row] <= 1'b1;
    end
  end

  writes_match_written_set : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(pass_open && !pass_busy) || rows_written == expected_rows
  );

  write_sources_exclusive : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(word_valid && (clear_write || scatter_write))
  );

  no_read_of_written_word : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(read_enable && write_enable && read_row == write_row)
  );

endmodule
