// =============================================================================
// osd_slice.sv    Elimination slice of 256 columns
// =============================================================================

module osd_slice #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  // Broadcast
  input  logic         bc_pivot,
  input  logic [6:0]   bc_row,
  input  logic [127:0] bc_col,
  input  logic [1:0]   bc_comp,
  input  logic         bc_search,
  input  logic [9:0]   bc_pos,

  // Owner result
  output logic         own_valid,
  output logic         own_pivot,
  output logic [6:0]   own_row,
  output logic [127:0] own_col,
  output logic [5:0]   own_len,
  output logic [1:0]   own_comp,
  output logic [9:0]   own_pos,

  // Scatter
  input  logic         sc_valid,
  input  logic [7:0]   sc_col,
  input  logic [2:0]   sc_count,
  input  logic [34:0]  sc_rows,
  output logic         sc_ready,

  // Phase commands
  input  logic         ctl_clear,
  input  logic         ctl_start,
  input  logic         ctl_stop,
  output logic         ctl_idle,

  // Memory test
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [7:0]   bist_fail,

  // Scan
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic         reset_n;
  logic         in_pivot;
  logic [6:0]   in_row;
  logic [127:0] in_col;
  logic [1:0]   in_comp;
  logic [7:0]   in_comp_collar;
  logic         in_search;
  logic [9:0]   in_pos;
  logic         in_sc_valid;
  logic [7:0]   in_sc_col;
  logic [2:0]   in_sc_count;
  logic [34:0]  in_sc_rows;
  logic         in_clear;
  logic         in_start;
  logic         in_stop;
  logic         in_bist_start;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_pivot      <= 1'b0;
      in_search     <= 1'b0;
      in_sc_valid   <= 1'b0;
      in_clear      <= 1'b0;
      in_start      <= 1'b0;
      in_stop       <= 1'b0;
      in_bist_start <= 1'b0;
    end else begin
      in_pivot      <= bc_pivot;
      in_search     <= bc_search;
      in_sc_valid   <= sc_valid;
      in_clear      <= ctl_clear;
      in_start      <= ctl_start;
      in_stop       <= ctl_stop;
      in_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    in_row      <= bc_row;
    in_col      <= bc_col;
    in_comp     <= bc_comp;
    in_pos      <= bc_pos;
    in_sc_col   <= sc_col;
    in_sc_count <= sc_count;
    in_sc_rows  <= sc_rows;
  end

  // Each collar gets its own copy of the complement flags, because every
  // flag steers the written mask of 64 rows in each of the collar's banks.
  always_ff @(posedge clk) begin
    in_comp_collar <= {4{bc_comp}};
  end

  // ---------------------------------------------------------------------------
  // Control and window
  // ---------------------------------------------------------------------------

  logic                      window_complete;
  logic                      window_ready;
  logic                      window_found;
  logic                      window_start;
  logic                      window_refill;
  logic                      window_search;
  logic [1:0]                capture_valid;
  logic [11:0]               capture_row;
  logic [2*WINDOW_DEPTH-1:0] word_bits;

  logic [511:0]              read_word;
  logic [511:0]              offset;
  logic [511:0]              macro_rdata;
  logic [7:0]                refill_grant;
  logic [3:0]                collar_busy;
  logic [7:0]                pass_write;
  logic [47:0]               pass_write_row;
  logic [7:0]                refill_read;
  logic [11:0]               refill_row;
  logic [7:0]                scatter_write;
  logic [11:0]               scatter_row;
  logic [11:0]               scatter_bit;
  logic                      clear_write;
  logic [5:0]                clear_row;

  osd_slice_ctrl #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .bc_pivot        (in_pivot),
    .bc_row          (in_row),
    .bc_col          (in_col),
    .bc_comp         (in_comp),
    .bc_search       (in_search),
    .bc_pos          (in_pos),
    .ctl_start       (in_start),
    .ctl_stop        (in_stop),
    .ctl_clear       (in_clear),
    .ctl_idle        (ctl_idle),
    .sc_valid        (in_sc_valid),
    .sc_col          (in_sc_col),
    .sc_count        (in_sc_count),
    .sc_rows         (in_sc_rows),
    .sc_ready        (sc_ready),
    .own_valid       (own_valid),
    .own_pos         (own_pos),
    .window_complete (window_complete),
    .window_ready    (window_ready),
    .window_found    (window_found),
    .window_start    (window_start),
    .window_refill   (window_refill),
    .window_search   (window_search),
    .capture_valid   (capture_valid),
    .capture_row     (capture_row),
    .word_bits       (word_bits),
    .read_word       (read_word),
    .offset          (offset),
    .refill_grant    (refill_grant),
    .collar_busy     (collar_busy),
    .pass_write      (pass_write[1:0]),
    .pass_write_row  (pass_write_row[11:0]),
    .refill_read     (refill_read),
    .refill_row      (refill_row),
    .scatter_write   (scatter_write),
    .scatter_row     (scatter_row),
    .scatter_bit     (scatter_bit),
    .clear_write     (clear_write),
    .clear_row       (clear_row)
  );

  osd_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (window_start),
    .refill_start  (window_refill),
    .search        (window_search),
    .bc_pivot      (in_pivot),
    .bc_row        (in_row),
    .bc_col        (in_col),
    .capture_valid (capture_valid),
    .capture_row   (capture_row),
    .word_bits     (word_bits),
    .complete      (window_complete),
    .ready         (window_ready),
    .found         (window_found),
    .own_pivot     (own_pivot),
    .own_row       (own_row),
    .own_col       (own_col),
    .own_len       (own_len),
    .own_comp      (own_comp)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  logic        test_sel;
  logic        test_ren;
  logic [5:0]  test_raddr;
  logic        test_wen;
  logic [5:0]  test_waddr;
  logic [63:0] test_wdata;
  logic [63:0] test_wmask;
  logic        test_busy;
  logic        test_done;
  logic [7:0]  test_fail;

  osd_bist_ctrl u_bist (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (in_bist_start),
    .busy       (test_busy),
    .done       (test_done),
    .fail       (test_fail),
    .test_sel   (test_sel),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask),
    .rdata      (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_busy <= test_busy;
      bist_done <= test_done;
      bist_fail <= test_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Column banks
  // ---------------------------------------------------------------------------

  osd_collar u_collar0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_start      (in_pivot),
    .pass_row        (in_row),
    .pass_column     (in_col),
    .pass_complement (in_comp_collar[1:0]),
    .busy            (collar_busy[0]),
    .pass_write      (pass_write[1:0]),
    .pass_write_row  (pass_write_row[11:0]),
    .refill_read     (refill_read[1:0]),
    .refill_row      (refill_row),
    .refill_grant    (refill_grant[1:0]),
    .scatter_write   (scatter_write[1:0]),
    .scatter_row     (scatter_row),
    .scatter_bit     (scatter_bit),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .read_word       (read_word[127:0]),
    .offset          (offset[127:0]),
    .macro_rdata     (macro_rdata[127:0]),
    .test_sel        (test_sel),
    .test_ren        (test_ren),
    .test_raddr      (test_raddr),
    .test_wen        (test_wen),
    .test_waddr      (test_waddr),
    .test_wdata      (test_wdata),
    .test_wmask      (test_wmask)
  );

  osd_collar u_collar1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_start      (in_pivot),
    .pass_row        (in_row),
    .pass_column     (in_col),
    .pass_complement (in_comp_collar[3:2]),
    .busy            (collar_busy[1]),
    .pass_write      (pass_write[3:2]),
    .pass_write_row  (pass_write_row[23:12]),
    .refill_read     (refill_read[3:2]),
    .refill_row      (refill_row),
    .refill_grant    (refill_grant[3:2]),
    .scatter_write   (scatter_write[3:2]),
    .scatter_row     (scatter_row),
    .scatter_bit     (scatter_bit),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .read_word       (read_word[255:128]),
    .offset          (offset[255:128]),
    .macro_rdata     (macro_rdata[255:128]),
    .test_sel        (test_sel),
    .test_ren        (test_ren),
    .test_raddr      (test_raddr),
    .test_wen        (test_wen),
    .test_waddr      (test_waddr),
    .test_wdata      (test_wdata),
    .test_wmask      (test_wmask)
  );

  osd_collar u_collar2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_start      (in_pivot),
    .pass_row        (in_row),
    .pass_column     (in_col),
    .pass_complement (in_comp_collar[5:4]),
    .busy            (collar_busy[2]),
    .pass_write      (pass_write[5:4]),
    .pass_write_row  (pass_write_row[35:24]),
    .refill_read     (refill_read[5:4]),
    .refill_row      (refill_row),
    .refill_grant    (refill_grant[5:4]),
    .scatter_write   (scatter_write[5:4]),
    .scatter_row     (scatter_row),
    .scatter_bit     (scatter_bit),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .read_word       (read_word[383:256]),
    .offset          (offset[383:256]),
    .macro_rdata     (macro_rdata[383:256]),
    .test_sel        (test_sel),
    .test_ren        (test_ren),
    .test_raddr      (test_raddr),
    .test_wen        (test_wen),
    .test_waddr      (test_waddr),
    .test_wdata      (test_wdata),
    .test_wmask      (test_wmask)
  );

  osd_collar u_collar3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_start      (in_pivot),
    .pass_row        (in_row),
    .pass_column     (in_col),
    .pass_complement (in_comp_collar[7:6]),
    .busy            (collar_busy[3]),
    .pass_write      (pass_write[7:6]),
    .pass_write_row  (pass_write_row[47:36]),
    .refill_read     (refill_read[7:6]),
    .refill_row      (refill_row),
    .refill_grant    (refill_grant[7:6]),
    .scatter_write   (scatter_write[7:6]),
    .scatter_row     (scatter_row),
    .scatter_bit     (scatter_bit),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .read_word       (read_word[511:384]),
    .offset          (offset[511:384]),
    .macro_rdata     (macro_rdata[511:384]),
    .test_sel        (test_sel),
    .test_ren        (test_ren),
    .test_raddr      (test_raddr),
    .test_wen        (test_wen),
    .test_waddr      (test_waddr),
    .test_wdata      (test_wdata),
    .test_wmask      (test_wmask)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after the floorplan, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out      = 5'b00000;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are armed by two edges of reset, because a random start state
  // before the first reset is not a state that the design can reach. The
  // counter has no other reader, so synthesis drops it.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  logic [127:0] pass_targets;

  assign pass_targets = in_col & ~(128'd1 << in_row);

  // Every collar runs the same pass, so their write schedules match
  collars_in_step : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_edges != 2'd2)
    pass_write == {4{pass_write[1:0]}}
    && (!pass_write[0] || pass_write_row[5:0] == pass_write_row[17:12]
                         && pass_write_row[5:0] == pass_write_row[29:24]
                         && pass_write_row[5:0] == pass_write_row[41:36])
    && (!pass_write[1] || pass_write_row[11:6] == pass_write_row[23:18]
                         && pass_write_row[11:6] == pass_write_row[35:30]
                         && pass_write_row[11:6] == pass_write_row[47:42])
  );

  // A row bank is complemented exactly when it has more than 32 targets
  complement_matches_targets : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || reset_edges != 2'd2)
    !in_pivot || (in_comp[0] == ($countones(pass_targets[63:0]) > 32)
                  && in_comp[1] == ($countones(pass_targets[127:64]) > 32))
  );

endmodule
