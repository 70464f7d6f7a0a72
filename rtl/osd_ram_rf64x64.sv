// =============================================================================
// osd_ram_rf64x64.sv    64x64 register file with test multiplexers
// =============================================================================

module osd_ram_rf64x64 (
  input  logic        clk,

  // Functional ports
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // Memory test ports
  input  logic        test_sel,
  input  logic        test_ren,
  input  logic [5:0]  test_raddr,
  input  logic        test_wen,
  input  logic [5:0]  test_waddr,
  input  logic [63:0] test_wdata,
  input  logic [63:0] test_wmask
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Test multiplexers
  assign macro_ren   = test_sel ? test_ren   : ren;
  assign macro_raddr = test_sel ? test_raddr : raddr;
  assign macro_wen   = test_sel ? test_wen   : wen;
  assign macro_waddr = test_sel ? test_waddr : waddr;
  assign macro_wdata = test_sel ? test_wdata : wdata;
  assign macro_wmask = test_sel ? test_wmask : wmask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
