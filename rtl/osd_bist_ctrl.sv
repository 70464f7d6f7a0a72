// =============================================================================
// osd_bist_ctrl.sv      Memory test of the eight slice macros
// =============================================================================

module osd_bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [7:0]   fail,

  // Test bus shared by the eight macros
  output logic         test_sel,
  output logic         test_ren,
  output logic [5:0]   test_raddr,
  output logic         test_wen,
  output logic [5:0]   test_waddr,
  output logic [63:0]  test_wdata,
  output logic [63:0]  test_wmask,

  // Macro 2c+b at [64*m +: 64]
  input  logic [511:0] rdata
);

  logic [5:0] test_addr;

  osd_bist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .MACROS     (8),
    .MASK_TEST  (1'b1)
  ) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .fail       (fail),
    .test_read  (test_ren),
    .test_write (test_wen),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .test_wmask (test_wmask),
    .rdata      (rdata)
  );

  // One access a cycle, so both ports take the same address
  assign test_raddr = test_addr;
  assign test_waddr = test_addr;
  assign test_sel   = busy;

endmodule
