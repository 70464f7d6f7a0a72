// =============================================================================
// osd_bist_seq.sv       Memory test sequencer and top macro tests
// =============================================================================

module osd_bist_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,

  // Slice controllers, slice s at [8*s +: 8]
  output logic        slice_start,
  input  logic [3:0]  slice_busy,
  input  logic [3:0]  slice_done,
  input  logic [31:0] slice_fail,

  output logic [31:0] result_slice,
  output logic [3:0]  result_top,

  // Top macros
  output logic        test_sel,

  output logic        mat_ce,
  output logic        mat_we,
  output logic [10:0] mat_addr,
  output logic [38:0] mat_wdata,
  input  logic [38:0] mat_rdata,

  output logic        llr_ce,
  output logic        llr_we,
  output logic [7:0]  llr_addr,
  output logic [31:0] llr_wdata,
  input  logic [31:0] llr_rdata,

  output logic        hist_ce,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata,

  output logic        piv_ce,
  output logic        piv_we,
  output logic [5:0]  piv_addr,
  output logic [20:0] piv_wdata,
  input  logic [20:0] piv_rdata
);

  logic       launch;
  logic [3:0] top_busy;
  logic [3:0] top_done;
  logic [3:0] top_fail;

  assign launch = start && !busy;

  // ---------------------------------------------------------------------------
  // Top macro engines
  // ---------------------------------------------------------------------------

  logic        mat_read;
  logic        llr_read;
  logic        hist_read;
  logic        piv_read;
  logic [38:0] unused_mat_wmask;
  logic [31:0] unused_llr_wmask;
  logic [31:0] unused_hist_wmask;
  logic [20:0] unused_piv_wmask;

  osd_bist_march #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39)
  ) u_march_matrix (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .busy       (top_busy[0]),
    .done       (top_done[0]),
    .fail       (top_fail[0]),
    .test_read  (mat_read),
    .test_write (mat_we),
    .test_addr  (mat_addr),
    .test_wdata (mat_wdata),
    .test_wmask (unused_mat_wmask),
    .rdata      (mat_rdata)
  );

  osd_bist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_march_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .busy       (top_busy[1]),
    .done       (top_done[1]),
    .fail       (top_fail[1]),
    .test_read  (llr_read),
    .test_write (llr_we),
    .test_addr  (llr_addr),
    .test_wdata (llr_wdata),
    .test_wmask (unused_llr_wmask),
    .rdata      (llr_rdata)
  );

  osd_bist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_march_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .busy       (top_busy[2]),
    .done       (top_done[2]),
    .fail       (top_fail[2]),
    .test_read  (hist_read),
    .test_write (hist_we),
    .test_addr  (hist_addr),
    .test_wdata (hist_wdata),
    .test_wmask (unused_hist_wmask),
    .rdata      (hist_rdata)
  );

  osd_bist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (21)
  ) u_march_pivot (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .busy       (top_busy[3]),
    .done       (top_done[3]),
    .fail       (top_fail[3]),
    .test_read  (piv_read),
    .test_write (piv_we),
    .test_addr  (piv_addr),
    .test_wdata (piv_wdata),
    .test_wmask (unused_piv_wmask),
    .rdata      (piv_rdata)
  );

  // Reads and writes never share a cycle, so the enable is their OR
  assign mat_ce  = mat_read || mat_we;
  assign llr_ce  = llr_read || llr_we;
  assign hist_ce = hist_read || hist_we;
  assign piv_ce  = piv_read || piv_we;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // A slice's done still holds from the last test until its start has
  // crossed the slice registers, so a slice counts as finished only after
  // its busy has been seen.
  logic [3:0] slice_seen;
  logic       finished;

  assign finished = &slice_seen && !(|slice_busy) && &slice_done
                 && !(|top_busy) && &top_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
      slice_start  <= 1'b0;
      slice_seen   <= 4'd0;
      result_slice <= 32'd0;
      result_top   <= 4'd0;
      test_sel     <= 1'b0;
    end else begin
      slice_start <= launch;
      if (launch) begin
        busy         <= 1'b1;
        done         <= 1'b0;
        fail         <= 1'b0;
        slice_seen   <= 4'd0;
        result_slice <= 32'd0;
        result_top   <= 4'd0;
        test_sel     <= 1'b1;
      end else if (busy) begin
        slice_seen <= slice_seen | slice_busy;
        if (finished) begin
          busy         <= 1'b0;
          done         <= 1'b1;
          fail         <= |slice_fail || |top_fail;
          result_slice <= slice_fail;
          result_top   <= top_fail;
          test_sel     <= 1'b0;
        end
      end
    end
  end

endmodule
