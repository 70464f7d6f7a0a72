// =============================================================================
// osd_collar.sv    Read-XOR-write of one column bank
// =============================================================================

module osd_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pivot broadcast from the slice input register
  input  logic         pass_start,
  input  logic [6:0]   pass_row,
  input  logic [127:0] pass_column,
  input  logic [1:0]   pass_complement,
  output logic         busy,
  output logic [1:0]   pass_write,
  output logic [11:0]  pass_write_row,

  // Window refill, bank b at bit b and [6*b +: 6]
  input  logic [1:0]   refill_read,
  input  logic [11:0]  refill_row,
  output logic [1:0]   refill_grant,

  // Scatter and clear writes
  input  logic [1:0]   scatter_write,
  input  logic [11:0]  scatter_row,
  input  logic [11:0]  scatter_bit,
  input  logic         clear_write,
  input  logic [5:0]   clear_row,

  // Read data and offset words, bank b at [64*b +: 64]
  output logic [127:0] read_word,
  output logic [127:0] offset,
  output logic [127:0] macro_rdata,

  // Memory test bus
  input  logic         test_sel,
  input  logic         test_ren,
  input  logic [5:0]   test_raddr,
  input  logic         test_wen,
  input  logic [5:0]   test_waddr,
  input  logic [63:0]  test_wdata,
  input  logic [63:0]  test_wmask
);

  // ---------------------------------------------------------------------------
  // Pivot word
  // ---------------------------------------------------------------------------

  logic        pivot_fetch;
  logic        pivot_arrived;
  logic        pivot_bank_fetch;
  logic        pivot_bank_arrived;
  logic        pivot_clock;
  logic [63:0] pivot_next;
  logic [63:0] pivot_word;
  logic [1:0]  bank_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_fetch   <= 1'b0;
      pivot_arrived <= 1'b0;
    end else begin
      pivot_fetch   <= pass_start;
      pivot_arrived <= pivot_fetch;
    end
  end

  always_ff @(posedge clk) begin
    pivot_bank_fetch   <= pass_row[6];
    pivot_bank_arrived <= pivot_bank_fetch;
  end

  // The word read in cycle 3 sits in its bank's read register in cycle 5 and
  // is copied here, so that both banks XOR with it from cycle 6. The bank's
  // offset is applied on the way, because the macro holds M and not the row.
  assign pivot_next = (pivot_bank_arrived ? read_word[127:64] : read_word[63:0])
                    ^ (pivot_bank_arrived ? offset[127:64] : offset[63:0]);

  osd_clock_gate u_gate_pivot (
    .clk         (clk),
    .enable      (pivot_arrived | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pivot_clock)
  );

  always_ff @(posedge pivot_clock) begin
    pivot_word <= pivot_next;
  end

  assign busy = pivot_fetch | pivot_arrived | (|bank_busy);

  // ---------------------------------------------------------------------------
  // Row banks
  // ---------------------------------------------------------------------------

  osd_bank #(
    .BANK (1'b0)
  ) u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_row          (pass_row),
    .pass_column       (pass_column[63:0]),
    .pass_complement   (pass_complement[0]),
    .pivot_word        (pivot_word),
    .offset_update     (pivot_arrived),
    .offset_pivot_bank (pivot_bank_arrived),
    .offset_pivot_word (pivot_next),
    .offset            (offset[63:0]),
    .pass_busy         (bank_busy[0]),
    .pass_write        (pass_write[0]),
    .pass_write_row    (pass_write_row[5:0]),
    .refill_read       (refill_read[0]),
    .refill_row        (refill_row[5:0]),
    .refill_grant      (refill_grant[0]),
    .scatter_write     (scatter_write[0]),
    .scatter_row       (scatter_row[5:0]),
    .scatter_bit       (scatter_bit[5:0]),
    .clear_write       (clear_write),
    .clear_row         (clear_row),
    .read_word         (read_word[63:0]),
    .macro_rdata       (macro_rdata[63:0]),
    .test_sel          (test_sel),
    .test_ren          (test_ren),
    .test_raddr        (test_raddr),
    .test_wen          (test_wen),
    .test_waddr        (test_waddr),
    .test_wdata        (test_wdata),
    .test_wmask        (test_wmask)
  );

  osd_bank #(
    .BANK (1'b1)
  ) u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_row          (pass_row),
    .pass_column       (pass_column[127:64]),
    .pass_complement   (pass_complement[1]),
    .pivot_word        (pivot_word),
    .offset_update     (pivot_arrived),
    .offset_pivot_bank (pivot_bank_arrived),
    .offset_pivot_word (pivot_next),
    .offset            (offset[127:64]),
    .pass_busy         (bank_busy[1]),
    .pass_write        (pass_write[1]),
    .pass_write_row    (pass_write_row[11:6]),
    .refill_read       (refill_read[1]),
    .refill_row        (refill_row[11:6]),
    .refill_grant      (refill_grant[1]),
    .scatter_write     (scatter_write[1]),
    .scatter_row       (scatter_row[11:6]),
    .scatter_bit       (scatter_bit[11:6]),
    .clear_write       (clear_write),
    .clear_row         (clear_row),
    .read_word         (read_word[127:64]),
    .macro_rdata       (macro_rdata[127:64]),
    .test_sel          (test_sel),
    .test_ren          (test_ren),
    .test_raddr        (test_raddr),
    .test_wen          (test_wen),
    .test_waddr        (test_waddr),
    .test_wdata        (test_wdata),
    .test_wmask        (test_wmask)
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

  one_pass_at_a_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges != 2'd2)
    !(pass_start && busy)
  );

endmodule
