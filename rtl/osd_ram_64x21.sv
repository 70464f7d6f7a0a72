// =============================================================================
// osd_ram_64x21.sv      64x21 pivot memory with test multiplexers
// =============================================================================

module osd_ram_64x21 (
  input  logic        clk,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata,

  // Memory test port
  input  logic        test_sel,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [5:0]  test_addr,
  input  logic [20:0] test_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [20:0] macro_wdata;

  // Test multiplexers
  assign macro_ce    = test_sel ? test_ce    : ce;
  assign macro_we    = test_sel ? test_we    : we;
  assign macro_addr  = test_sel ? test_addr  : addr;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
