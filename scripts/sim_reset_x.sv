// ==============================================================================
// sim_reset_x.sv   Control outputs of osd_top after reset from unknown
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS     = 1.176;
  localparam int  RESET_CYCLES  = 4;
  localparam int  ENTRY_EDGES   = 3;
  localparam int  EXIT_EDGES    = 3;
  localparam int  WATCH_CYCLES  = 400;
  localparam int  ACK_WAIT      = 16;
  localparam int  REGISTERS     = 16;
  localparam int  REPORT_LIMIT  = 20;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  // Handshake and enable inputs are idle. Data inputs stay unknown, so that
  // an output which depends on them shows it.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bp_valid = 1'b0;
  wire         bp_ready;
  logic [63:0] bp_data = 'x;
  logic        bp_last = 1'bx;
  wire         corr_valid;
  logic        corr_ready = 1'b0;
  wire  [15:0] corr_data;
  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire  [31:0] reg_rdata;
  logic        bist_en = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  wire  [23:0] scan_out;

  osd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bp_valid   (bp_valid),
    .bp_ready   (bp_ready),
    .bp_data    (bp_data),
    .bp_last    (bp_last),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready),
    .corr_data  (corr_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int  edges = 0;
  int  misses = 0;
  int  unknown [string];
  bit  in_reset = 1'b0;
  bit  watching = 1'b0;
  int  ready_cycle = -1;

  always @(posedge clk) edges <= edges + 1;

  function automatic void miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("MISS edge %0d: %s", edges, text);
  endfunction

  function automatic void watch(input string name, input logic [31:0] value, input string text = "");
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        unknown[name] = 0;
      unknown[name]++;
      miss($sformatf("%s %b%s", name, value, text));
    end
  endfunction

  // Outputs are judged in the middle of each cycle
  always @(negedge clk) begin
    if (in_reset && (bp_ready !== 1'b0 || corr_valid !== 1'b0 || reg_ack !== 1'b0))
      miss($sformatf("in reset: bp_ready %b corr_valid %b reg_ack %b", bp_ready, corr_valid, reg_ack));
    if (watching) begin
      watch("bp_ready", bp_ready);
      watch("corr_valid", corr_valid);
      watch("corr_data", corr_data);
      watch("reg_ack", reg_ack);
      watch("reg_rdata", reg_rdata, $sformatf(" (reg_req %b, reg_addr %h)", reg_req, reg_addr));
      watch("bist_done", bist_done);
      watch("bist_fail", bist_fail);
      if (ready_cycle < 0 && bp_ready === 1'b1)
        ready_cycle = edges;
    end
  end

  // ----------------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------------

  task automatic read_register(input logic [7:0] address);
    int waited;
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= address;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT);
    if (reg_ack !== 1'b1)
      miss($sformatf("no acknowledge for a read of 0x%02h", address));
    @(negedge clk);
    reg_req  <= 1'b0;
    reg_we   <= 1'bx;
    reg_addr <= 'x;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // rst_n is low from the start, so the logic is in reset from the third
  // edge, and it leaves reset at the third edge after rst_n rises.
  initial begin
    repeat (ENTRY_EDGES) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - ENTRY_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (EXIT_EDGES) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b0;
    watching = 1'b1;

    for (int address = 0; address < REGISTERS; address++)
      read_register(address[7:0]);
    repeat (WATCH_CYCLES) @(negedge clk);

    $display("reset ended at edge %0d, bp_ready rose at edge %0d", RESET_CYCLES + EXIT_EDGES, ready_cycle);
    foreach (unknown[name])
      $display("UNKNOWN %s in %0d cycles", name, unknown[name]);
    $display("RESET X %s: %0d misses over %0d cycles after reset", misses == 0 ? "PASS" : "FAIL",
             misses, edges - RESET_CYCLES - EXIT_EDGES);
    $finish;
  end

endmodule
