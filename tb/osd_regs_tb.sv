// ==============================================================================
// osd_regs_tb.sv   Unit testbench of MAX_CYCLES in osd_regs
// ==============================================================================

module osd_regs_tb;

  localparam int          HELD            = 37;
  localparam int          RESET_CYCLES    = 4;
  localparam int          RANDOM_WINDOWS  = 400;
  localparam int          ACK_WAIT        = 16;
  localparam int          WATCHDOG_CYCLES = 100000;
  localparam int          REPORT_LIMIT    = 10;

  localparam logic [7:0]  ADDR_MAX_CYCLES = 8'h07;
  localparam logic [7:0]  ADDR_CYCLES     = 8'h09;
  localparam logic [31:0] ALL_ONES        = 32'hFFFF_FFFF;

  typedef enum {NO_ACCESS, READ_MAX, WRITE_MAX, READ_CYCLES} access_kind;

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        reg_req      = 1'b0;
  wire         reg_ack;
  logic        reg_we       = 1'b0;
  logic [7:0]  reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  wire  [31:0] reg_rdata;
  logic        window_start = 1'b0;
  logic        window_done  = 1'b0;

  wire  [7:0]  cfg_rows;
  wire  [10:0] cfg_columns;
  wire         mat_ce;
  wire         mat_we;
  wire  [10:0] mat_addr;
  wire  [38:0] mat_wdata;
  wire         bist_start;
  wire         bist_pending;
  wire         bist_active;
  wire         bist_finished;

  osd_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_rows          (cfg_rows),
    .cfg_columns       (cfg_columns),
    .mat_ce            (mat_ce),
    .mat_we            (mat_we),
    .mat_addr          (mat_addr),
    .mat_wdata         (mat_wdata),
    .window_start      (window_start),
    .window_done       (window_done),
    .phase             (3'd0),
    .init              (1'b0),
    .quiet             (1'b0),
    .error_short       (1'b0),
    .error_long        (1'b0),
    .error_position    (1'b0),
    .result_rank       (8'd0),
    .result_held       (4'd0),
    .result_winner     (6'd0),
    .result_failed     (1'b0),
    .result_empty      (1'b0),
    .result_score      (16'd0),
    .result_length     (8'd0),
    .bist_request      (1'b0),
    .bist_start        (bist_start),
    .bist_pending      (bist_pending),
    .bist_active       (bist_active),
    .bist_finished     (bist_finished),
    .bist_busy         (1'b0),
    .bist_done         (1'b0),
    .bist_fail         (1'b0),
    .bist_result_slice (32'd0),
    .bist_result_top   (4'd0)
  );

  // Zero-delay logic, so the clock runs in the default time unit
  always #1 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  string case_name     = "start";
  int    case_misses   = 0;
  int    cases_run     = 0;
  int    cases_missed  = 0;
  int    reads_checked = 0;
  int    edge_count    = 0;

  function automatic void miss(input string text);
    case_misses++;
    if (case_misses <= REPORT_LIMIT)
      $display("MISS %s, edge %0d: %s", case_name, edge_count, text);
  endfunction

  task automatic begin_case(input string name);
    case_name   = name;
    case_misses = 0;
  endtask

  task automatic end_case();
    cases_run++;
    if (case_misses == 0) begin
      $display("PASS %s", case_name);
    end else begin
      cases_missed++;
      $display("FAIL %s: %0d misses", case_name, case_misses);
    end
  endtask

  function automatic void expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      miss($sformatf("%s returned 0x%08h, expected 0x%08h", what, value, expected));
  endfunction

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  // The state that each edge leaves, taken from the inputs sampled at it.
  // The counter is undefined after an edge that takes a first beat and a
  // last correction beat together, because BUSY is not specified there, and
  // it is known again from the next first beat.
  logic        model_ack         = 1'b0;
  logic [31:0] model_rdata       = '0;
  logic        model_rdata_known = 1'b1;
  logic        model_busy        = 1'b0;
  logic [31:0] model_cycles      = '0;
  logic        model_known       = 1'b1;
  logic [31:0] model_max         = '0;
  logic        model_started     = 1'b0;
  logic        model_read_max    = 1'b0;

  always @(posedge clk) begin
    logic        first_sample;
    logic [31:0] counter_next;
    logic [31:0] base;

    edge_count++;
    if (!rst_n) begin
      model_started     = 1'b1;
      model_ack         = 1'b0;
      model_rdata       = '0;
      model_rdata_known = 1'b1;
      model_read_max    = 1'b0;
      model_busy        = 1'b0;
      model_cycles      = '0;
      model_known       = 1'b1;
      model_max         = '0;
    end else if (model_started) begin

      // Handshake and read data
      first_sample      = reg_req && !model_ack;
      model_read_max    = first_sample && !reg_we && reg_addr == ADDR_MAX_CYCLES;
      model_rdata       = '0;
      model_rdata_known = 1'b1;
      if (first_sample && !reg_we) begin
        if (reg_addr == ADDR_MAX_CYCLES)
          model_rdata = model_max;
        else if (reg_addr == ADDR_CYCLES && model_known)
          model_rdata = model_cycles;
        else
          model_rdata_known = 1'b0;
      end
      model_ack = first_sample;

      // Counter
      if (window_start)
        counter_next = '0;
      else if (model_busy)
        counter_next = model_cycles + 32'd1;
      else
        counter_next = model_cycles;

      // Peak: the clear first, then the compare
      if (window_done && !window_start && !model_known)
        miss("bench error: a completion while the counter is undefined");
      base = model_read_max ? '0 : model_max;
      if (window_done && counter_next > base)
        model_max = counter_next;
      else
        model_max = base;

      model_cycles = counter_next;
      if (window_start && window_done)
        model_known = 1'b0;
      else if (window_start)
        model_known = 1'b1;
      if (window_start)
        model_busy = 1'b1;
      if (window_done)
        model_busy = 1'b0;
    end
  end

  // Outputs are judged in the middle of each cycle
  always @(negedge clk) begin
    if (model_started) begin
      if (reg_ack !== (model_ack && rst_n))
        miss($sformatf("reg_ack %b, expected %b", reg_ack, model_ack && rst_n));
      if (model_ack && rst_n && model_read_max)
        reads_checked++;
      if (model_rdata_known && reg_rdata !== (rst_n ? model_rdata : '0))
        miss($sformatf("reg_rdata 0x%08h, expected 0x%08h%s", reg_rdata, rst_n ? model_rdata : '0,
                       model_read_max ? " for MAX_CYCLES" : ""));
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog: the sequence ran past %0d cycles in case %s", WATCHDOG_CYCLES, case_name);
    $fatal(1, "watchdog");
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge. window_start and window_done are set
  // for one edge and fall again at the next step.
  typedef enum {PORT_IDLE, PORT_WAITING, PORT_ACKNOWLEDGED} port_state_kind;

  port_state_kind port_state = PORT_IDLE;
  logic [31:0]    port_data  = '0;

  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      window_start = 1'b0;
      window_done  = 1'b0;
      case (port_state)
        PORT_ACKNOWLEDGED: begin
          reg_req     = 1'b0;
          reg_we      = 1'($urandom_range(1));
          reg_addr    = 8'($urandom);
          reg_wdata   = $urandom;
          port_state  = PORT_IDLE;
        end
        PORT_WAITING: begin
          if (reg_ack === 1'b1) begin
            port_data  = reg_rdata;
            port_state = PORT_ACKNOWLEDGED;
          end
        end
        default: ;
      endcase
    end
  endtask

  // The request is first sampled at the next edge
  task automatic present(input access_kind access, input logic [31:0] data = '0);
    if (port_state != PORT_IDLE)
      miss("bench error: request presented while the port is busy");
    reg_req    = 1'b1;
    reg_we     = access == WRITE_MAX;
    reg_addr   = access == READ_CYCLES ? ADDR_CYCLES : ADDR_MAX_CYCLES;
    reg_wdata  = data;
    port_state = PORT_WAITING;
  endtask

  task automatic finish_access(output logic [31:0] data);
    int waited;
    waited = 0;
    while (port_state != PORT_IDLE && waited < ACK_WAIT) begin
      step();
      if (rst_n)
        waited++;
    end
    if (port_state != PORT_IDLE)
      miss("no acknowledge");
    data = port_data;
  endtask

  task automatic access_now(input access_kind access, output logic [31:0] data, input logic [31:0] write_data = '0);
    present(access, write_data);
    finish_access(data);
  endtask

  task automatic expect_read(input string what, input logic [31:0] expected);
    logic [31:0] value;
    access_now(READ_MAX, value);
    expect_value(what, value, expected);
  endtask

  task automatic clear_peak();
    logic [31:0] ignored;
    access_now(READ_MAX, ignored);
  endtask

  // A window with its first beat at edge S and its last correction beat at
  // D = S + length, and a request first sampled at D + offset. With
  // start_at_done the edge D also takes the first beat of the next window.
  task automatic window(input int length, input access_kind access = NO_ACCESS, input int offset = 0,
                        output logic [31:0] data, input logic [31:0] write_data = '0,
                        input bit start_at_done = 1'b0);
    for (int edge_index = 0; edge_index <= length; edge_index++) begin
      window_start = edge_index == 0 || (start_at_done && edge_index == length);
      window_done  = edge_index == length;
      if (access != NO_ACCESS && edge_index == length + offset)
        present(access, write_data);
      step();
    end
    if (access != NO_ACCESS && offset == 1)
      present(access, write_data);
    data = '0;
    if (access != NO_ACCESS)
      finish_access(data);
  endtask

  task automatic plain_window(input int length);
    logic [31:0] ignored;
    window(length, NO_ACCESS, 0, ignored);
  endtask

  // The count is set in mid-window, because a window of 2^32 cycles cannot be
  // run. The counter flop is forced and released at one falling edge, so the
  // next edge counts on from the forced value.
  logic [31:0] forced_count = '0;

  task automatic set_count(input logic [31:0] value);
    forced_count = value;
    force dut.cycles_q = forced_count;
    release dut.cycles_q;
    model_cycles = value;
  endtask

  // A window whose last correction beat is taken one edge after the count is
  // set, so it offers value + 1
  task automatic forced_window(input logic [31:0] value, input access_kind access = NO_ACCESS,
                               output logic [31:0] data);
    window_start = 1'b1;
    step();
    step(2);
    set_count(value);
    window_done = 1'b1;
    if (access != NO_ACCESS)
      present(access);
    step();
    data = '0;
    if (access != NO_ACCESS)
      finish_access(data);
  endtask

  // rst_n of osd_regs is the synchronized reset of the top, so it acts at
  // every edge that samples it low
  task automatic reset(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------------------

  task automatic test_reset_values();
    logic [31:0] value;
    begin_case("reset values");
    expect_read("MAX_CYCLES after reset", 32'd0);
    access_now(READ_CYCLES, value);
    expect_value("CYCLES after reset", value, 32'd0);
    end_case();
  endtask

  // Windows of HELD - 1, HELD and HELD + 1 cycles against a held HELD
  task automatic test_around_held();
    logic [31:0] value;
    for (int delta = -1; delta <= 1; delta++) begin
      begin_case($sformatf("window of M%s against held M", delta < 0 ? " - 1" : delta > 0 ? " + 1" : ""));
      clear_peak();
      plain_window(HELD);
      plain_window(HELD + delta);
      access_now(READ_CYCLES, value);
      expect_value("CYCLES", value, HELD + delta);
      expect_read("MAX_CYCLES", delta > 0 ? HELD + delta : HELD);
      expect_read("second MAX_CYCLES read", 32'd0);
      end_case();
    end
  endtask

  // A read first sampled at D, D + 1 or D - 1, with windows one cycle longer
  // and shorter than the held value
  task automatic test_read_near_completion();
    logic [31:0] value;
    for (int offset = -1; offset <= 1; offset++) begin
      for (int delta = -1; delta <= 1; delta += 2) begin
        begin_case($sformatf("read first sampled at D%s, window of M %s 1",
                             offset < 0 ? " - 1" : offset > 0 ? " + 1" : "", delta < 0 ? "-" : "+"));
        clear_peak();
        plain_window(HELD);
        window(HELD + delta, READ_MAX, offset, value);
        if (offset > 0)
          expect_value("read at D + 1", value, delta > 0 ? HELD + delta : HELD);
        else
          expect_value(offset == 0 ? "read at D" : "read at D - 1", value, HELD);
        expect_read("next read", offset > 0 ? 32'd0 : HELD + delta);
        expect_read("third read", 32'd0);
        end_case();
      end
    end
  endtask

  // One-cycle window read at D: the counter is 0 with BUSY set
  task automatic test_one_cycle_window();
    logic [31:0] value;
    begin_case("one-cycle window, read at D");
    clear_peak();
    plain_window(HELD);
    window(1, READ_MAX, 0, value);
    expect_value("read at D", value, HELD);
    expect_read("next read", 32'd1);
    plain_window(1);
    expect_read("after a one-cycle window alone", 32'd1);
    end_case();
  endtask

  task automatic test_write_ignored();
    logic [31:0] value;
    begin_case("write to 0x07");
    clear_peak();
    plain_window(HELD);
    access_now(WRITE_MAX, value, 32'd0);
    access_now(WRITE_MAX, value, ALL_ONES);
    access_now(WRITE_MAX, value, HELD + 5);
    expect_read("after writes", HELD);

    // Write first sampled at D and a write acknowledged at D
    plain_window(HELD);
    window(HELD - 1, WRITE_MAX, 0, value, 32'd0);
    expect_read("write at D, shorter window", HELD);
    plain_window(HELD);
    window(HELD + 1, WRITE_MAX, 0, value, 32'd0);
    expect_read("write at D, longer window", HELD + 1);
    plain_window(HELD);
    window(HELD - 1, WRITE_MAX, -1, value, ALL_ONES);
    expect_read("write acknowledged at D, shorter window", HELD);
    plain_window(HELD);
    window(HELD + 1, WRITE_MAX, -1, value, 32'd0);
    expect_read("write acknowledged at D, longer window", HELD + 1);
    end_case();
  endtask

  task automatic test_reset_in_window();
    logic [31:0] value;
    begin_case("reset in mid-window, read held through it");
    clear_peak();
    plain_window(HELD);
    window_start = 1'b1;
    step();
    step(HELD / 2);
    present(READ_MAX);
    reset(RESET_CYCLES);
    finish_access(value);
    expect_value("read held through reset", value, 32'd0);
    access_now(READ_CYCLES, value);
    expect_value("CYCLES after reset", value, 32'd0);
    plain_window(HELD - 1);
    expect_read("window after reset", HELD - 1);
    end_case();

    begin_case("reset at the completion edge, read in the first cycle after it");
    plain_window(HELD);
    window_start = 1'b1;
    step();
    step(HELD);
    window_done = 1'b1;
    reset(RESET_CYCLES);
    expect_read("first read after reset", 32'd0);
    end_case();
  endtask

  task automatic test_count_limits();
    logic [31:0] value;
    begin_case("count of all ones");
    clear_peak();
    plain_window(HELD);
    forced_window(ALL_ONES - 1, NO_ACCESS, value);
    access_now(READ_CYCLES, value);
    expect_value("CYCLES", value, ALL_ONES);
    plain_window(HELD);
    expect_read("MAX_CYCLES", ALL_ONES);
    forced_window(ALL_ONES - 1, NO_ACCESS, value);
    forced_window(ALL_ONES - 1, READ_MAX, value);
    expect_value("read at D of a second all-ones window", value, ALL_ONES);
    expect_read("next read", ALL_ONES);
    end_case();

    begin_case("count that wraps at D");
    plain_window(HELD);
    forced_window(ALL_ONES, NO_ACCESS, value);
    access_now(READ_CYCLES, value);
    expect_value("CYCLES", value, 32'd0);
    expect_read("MAX_CYCLES", HELD);
    plain_window(HELD);
    forced_window(ALL_ONES, READ_MAX, value);
    expect_value("read at D", value, HELD);
    expect_read("next read", 32'd0);
    end_case();

    begin_case("count that wraps before D");
    window_start = 1'b1;
    step();
    set_count(ALL_ONES - 1);
    step(3);
    window_done = 1'b1;
    step();
    expect_read("MAX_CYCLES", 32'd2);
    end_case();

    begin_case("unsigned compare");
    forced_window(32'h7FFF_FFFF, NO_ACCESS, value);
    forced_window(32'h7FFF_FFFE, NO_ACCESS, value);
    plain_window(HELD);
    expect_read("MAX_CYCLES", 32'h8000_0000);
    forced_window(32'h7FFF_FFFE, NO_ACCESS, value);
    forced_window(32'h8000_0000, NO_ACCESS, value);
    expect_read("MAX_CYCLES", 32'h8000_0001);
    end_case();
  endtask

  // A first beat taken at the edge of a completion. osd_top never does this,
  // but the compare is specified for it.
  task automatic test_start_at_completion();
    logic [31:0] value;
    begin_case("first beat at the completion edge");
    clear_peak();
    plain_window(HELD);
    window(HELD + 2, NO_ACCESS, 0, value, 32'd0, 1'b1);
    expect_read("MAX_CYCLES", HELD);
    plain_window(HELD);
    window(HELD + 2, READ_MAX, 0, value, 32'd0, 1'b1);
    expect_value("read at D", value, HELD);
    expect_read("next read", 32'd0);
    plain_window(HELD - 1);
    expect_read("window after it", HELD - 1);
    end_case();
  endtask

  // A completion with BUSY clear offers the held count. osd_top never does
  // this either.
  task automatic test_completion_while_idle();
    logic [31:0] value;
    begin_case("completion while idle");
    clear_peak();
    plain_window(HELD);
    expect_read("MAX_CYCLES", HELD);
    window_done = 1'b1;
    step();
    expect_read("after a completion while idle", HELD);
    plain_window(HELD + 1);
    plain_window(HELD);
    window_done = 1'b1;
    step();
    expect_read("held count below the peak", HELD + 1);
    plain_window(HELD);
    clear_peak();
    window_done = 1'b1;
    present(READ_MAX);
    step();
    finish_access(value);
    expect_value("read at the idle completion", value, 32'd0);
    expect_read("next read", HELD);
    reset(RESET_CYCLES);
    window_done = 1'b1;
    present(READ_MAX);
    step();
    finish_access(value);
    expect_value("read at an idle completion after reset", value, 32'd0);
    expect_read("count of 0 after reset", 32'd0);
    end_case();
  endtask

  // ----------------------------------------------------------------------------
  // Random windows
  // ----------------------------------------------------------------------------

  // Lengths near the held value, accesses near D and the odd reset, all
  // judged by the model alone
  task automatic test_random();
    logic [31:0] value;
    int          length;
    int          choice;
    int          offset;
    access_kind  access;
    begin_case("random windows");
    for (int index = 0; index < RANDOM_WINDOWS; index++) begin
      choice = $urandom_range(9);
      if (model_max >= 2 && model_max <= 200 && choice < 6)
        length = int'(model_max) + int'($urandom_range(2)) - 1;
      else
        length = $urandom_range(64, 1);

      choice = $urandom_range(9);
      access = choice < 5 ? READ_MAX : choice < 7 ? WRITE_MAX : choice < 8 ? READ_CYCLES : NO_ACCESS;
      offset = int'($urandom_range(2)) - 1;

      if ($urandom_range(39) == 0) begin
        window_start = 1'b1;
        step();
        step($urandom_range(length));
        if (access != NO_ACCESS)
          present(access);
        reset($urandom_range(RESET_CYCLES + 2, 1));
        finish_access(value);
      end else begin
        window(length, access, offset, value, $urandom);
      end
      step($urandom_range(3));
    end
    expect_read("final read", model_max);
    end_case();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    reset(RESET_CYCLES);

    test_reset_values();
    test_around_held();
    test_read_near_completion();
    test_one_cycle_window();
    test_write_ignored();
    test_reset_in_window();
    test_count_limits();
    test_start_at_completion();
    test_completion_while_idle();
    test_random();

    if (cases_missed == 0) begin
      $display("REGS BENCH PASS: %0d cases, %0d MAX_CYCLES reads checked", cases_run, reads_checked);
      $finish;
    end else begin
      $display("REGS BENCH FAIL: %0d of %0d cases missed", cases_missed, cases_run);
      $fatal(1, "MAX_CYCLES cases missed");
    end
  end

endmodule
