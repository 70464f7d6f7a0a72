// ==============================================================================
// reset_x_faults.sv   Stand-in osd_top with one flop left unreset
// ==============================================================================

module osd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bp_valid,
  output logic        bp_ready,
  input  logic [63:0] bp_data,
  input  logic        bp_last,
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [15:0] corr_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic reset_n;
  logic ack_q;
  logic done_q;

  osd_sync u_sync_reset (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_n)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      ack_q <= 1'b0;
    else
      ack_q <= reg_req && !ack_q;

  // No reset here: bist_done stays unknown until a test ends
  always_ff @(posedge clk)
    if (bist_en)
      done_q <= 1'b1;

  assign bp_ready   = 1'b0;
  assign corr_valid = 1'b0;
  assign corr_data  = 16'd0;
  assign reg_ack    = ack_q && reset_n;
  assign reg_rdata  = 32'd0;
  assign bist_done  = done_q;
  assign bist_fail  = 1'b0;
  assign scan_out   = 24'd0;

endmodule
