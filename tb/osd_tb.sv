// ==============================================================================
// osd_tb.sv   Self-checking testbench of osd_top
// ==============================================================================

module osd_tb;

  // ----------------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------------

  localparam int CASE_WORDS   = 131072;
  localparam int SPARE_START  = CASE_WORDS - 256;
  localparam int GROUP_LIMIT  = 256;
  localparam int JOB_LIMIT    = 64;
  localparam int REG_WAIT     = 64;
  localparam int OUTPUT_WAIT  = 60000;
  localparam int BIST_WAIT    = 60000;

  // bp_ready rises at edge R1 + READY_AFTER_RESET after reset and at
  // F + READY_AFTER_BIST after a memory test, when the histogram clear ends
  localparam int READY_AFTER_RESET = 133;
  localparam int READY_AFTER_BIST  = 133;

  localparam logic [7:0] TAG_CONFIG = 8'h01;
  localparam logic [7:0] TAG_MATRIX = 8'h02;
  localparam logic [7:0] TAG_WINDOW = 8'h03;
  localparam logic [7:0] TAG_EXPECT = 8'h04;
  localparam logic [7:0] TAG_ERRORS = 8'h05;
  localparam logic [7:0] TAG_END    = 8'hFF;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_ERROR      = 8'h03;
  localparam logic [7:0] ADDR_MAT_ADDR   = 8'h04;
  localparam logic [7:0] ADDR_MAT_LOW    = 8'h05;
  localparam logic [7:0] ADDR_MAT_HIGH   = 8'h06;
  localparam logic [7:0] ADDR_MAX_CYCLES = 8'h07;
  localparam logic [7:0] ADDR_DECODES    = 8'h08;
  localparam logic [7:0] ADDR_CYCLES     = 8'h09;
  localparam logic [7:0] ADDR_RESULT     = 8'h0A;
  localparam logic [7:0] ADDR_SCORE      = 8'h0B;
  localparam logic [7:0] ADDR_BIST_CTRL  = 8'h0C;
  localparam logic [7:0] ADDR_BIST_SLICE = 8'h0E;
  localparam logic [7:0] ADDR_BIST_TOP   = 8'h0F;

  localparam logic [31:0] ID_VALUE     = 32'h4F53_4431;
  localparam logic [31:0] CONFIG_RESET = 32'h0080_0400;
  localparam logic [31:0] CONFIG_MASK  = 32'h00FF_0FFF;

  localparam logic [31:0] STATUS_BUSY      = 32'h01;
  localparam logic [31:0] STATUS_PHASE     = 32'h0E;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h10;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h20;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h40;
  localparam logic [31:0] STATUS_INIT      = 32'h80;

  localparam logic [31:0] ERROR_MAT_BUSY     = 32'h01;
  localparam logic [31:0] ERROR_MAT_UNPAIRED = 32'h02;
  localparam logic [31:0] ERROR_CONFIG       = 32'h04;
  localparam logic [31:0] ERROR_BUSY_WRITE   = 32'h08;
  localparam logic [31:0] ERROR_STREAM_SHORT = 32'h10;
  localparam logic [31:0] ERROR_STREAM_LONG  = 32'h20;

  localparam logic [15:0] CORR_LAST    = 16'h8000;
  localparam logic [15:0] CORR_FAILURE = 16'h4000;
  localparam logic [15:0] CORR_EMPTY   = 16'h2000;

  localparam logic [31:0] RESULT_ALL     = 32'h000F_FFFF;
  localparam logic [31:0] RESULT_OUTCOME = 32'h000F_F000;
  localparam logic [31:0] RESULT_FAILED  = 32'h0007_F000;
  localparam logic [31:0] RESULT_EMPTY   = 32'h0008_0000;
  localparam logic [31:0] SCORE_ALL      = 32'h00FF_FFFF;

  // ----------------------------------------------------------------------------
  // Ports and design
  // ----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bp_valid = 1'b0;
  logic        bp_ready;
  logic [63:0] bp_data = '0;
  logic        bp_last = 1'b0;
  logic        corr_valid;
  logic        corr_ready = 1'b0;
  logic [15:0] corr_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        bist_en = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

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

  // ----------------------------------------------------------------------------
  // Run settings, clock and cycle count
  // ----------------------------------------------------------------------------

  real         period_ns = 1.176;
  string       test_name = "smoke";
  int unsigned seed = 1;
  int          fault = -1;
  int          mask_fault = -1;
  int          edge_count = 0;
  int          watchdog_cycles = 400000;
  int          errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(posedge clk)
    if (edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0t): %s", edge_count, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("regfile monitor: %0d passes, %0d rows in the longest, %0d in all, pivot bank complemented in %0d, first write at most %0d cycles after the search",
             regfile_monitor::passes, regfile_monitor::longest_pass, regfile_monitor::length_sum,
             regfile_monitor::pivot_bank_flipped, regfile_monitor::latest_first_write);
    $display("test %s: %0d cycles, %0d errors", test_name, edge_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic give_up(input string message);
    fail(message);
    finish_run();
  endtask

  // Every bench input changes a tenth of a period after the rising edge, so
  // the design never samples a value driven at the edge it is sampled on.
  localparam real DRIVE_FRACTION = 0.1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_FRACTION * period_ns);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // ----------------------------------------------------------------------------
  // Random streams
  // ----------------------------------------------------------------------------

  // Own xorshift streams, one a thread, so a seed repeats the same traffic in
  // every simulator whatever order the threads run in.
  localparam int STREAM_BP     = 0;
  localparam int STREAM_CORR   = 1;
  localparam int STREAM_REG    = 2;
  localparam int STREAM_TEST   = 3;

  int unsigned random_state [4];

  function automatic int unsigned random_next(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random_next(stream) % limit);
  endfunction

  function automatic logic [63:0] random_word(input int stream);
    return {random_next(stream), random_next(stream)};
  endfunction

  // ----------------------------------------------------------------------------
  // Bench state shared by the threads
  // ----------------------------------------------------------------------------

  logic [31:0] current_config = CONFIG_RESET;
  logic [38:0] matrix_copy [1024];
  int          decodes_done = 0;
  int          longest_decode = 0;
  int          longest_since_read = 0;
  int          windows_checked = 0;

  // Window jobs for the BP driver, and the expectations that go with them
  int          job_offset       [JOB_LIMIT];
  int          job_count        [JOB_LIMIT];
  int          job_last         [JOB_LIMIT];
  int          job_listed       [JOB_LIMIT];
  int          job_expect       [JOB_LIMIT];
  int          job_beats        [JOB_LIMIT];
  logic [15:0] job_beat         [JOB_LIMIT];
  logic [31:0] job_result       [JOB_LIMIT];
  logic [31:0] job_score        [JOB_LIMIT];
  logic [31:0] job_result_mask  [JOB_LIMIT];
  logic [31:0] job_score_mask   [JOB_LIMIT];
  logic [31:0] job_errors       [JOB_LIMIT];
  string       job_label        [JOB_LIMIT];
  int          job_cycles       [JOB_LIMIT];
  int          job_group        [JOB_LIMIT];
  int          job_next = 0;
  int          bp_jobs [$];
  int          check_jobs [$];
  int          jobs_issued = 0;
  int          jobs_finished = 0;

  // Pass monitor figures at the first beat and at the last correction beat
  // of each window
  typedef struct {
    int passes;
    int length_sum;
    int flipped;
    int longest;
  } pass_tally_t;

  pass_tally_t window_tally_start [$];
  pass_tally_t window_tally_end [$];
  int          flipped_most = -1;
  int          flipped_group = -1;
  string       flipped_case = "";
  int          last_flipped = 0;

  function automatic pass_tally_t pass_tally();
    pass_tally_t tally;
    tally.passes     = regfile_monitor::passes;
    tally.length_sum = regfile_monitor::length_sum;
    tally.flipped    = regfile_monitor::pivot_bank_flipped;
    tally.longest    = regfile_monitor::window_longest;
    return tally;
  endfunction

  // Handshakes seen by the monitor
  int          window_starts [$];
  logic [15:0] corr_seen [$];
  int          corr_seen_edge [$];
  int          corr_seen_low [$];
  int          corr_low_cycle = 0;
  int          last_start_edge = -1;
  int          bp_beats_taken = 0;
  int          awaiting_output = 0;
  bit          bp_in_window = 1'b0;

  // Thread control
  bit          abort = 1'b0;
  bit          bp_idle = 1'b1;
  bit          checker_idle = 1'b1;
  bit          reg_lock = 1'b0;
  int          bp_gap_mode = 0;
  int          corr_mode = 0;

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  logic [63:0] case_words [CASE_WORDS];
  string       case_name = "";
  int          group_count = 0;
  int          group_start  [GROUP_LIMIT];
  int          group_window [GROUP_LIMIT];
  int          group_expect [GROUP_LIMIT];
  int          group_errors [GROUP_LIMIT];
  int          group_config [GROUP_LIMIT];
  bit          group_matrix [GROUP_LIMIT];

  function automatic bit cases_for(input string run, output string names [$]);
    int    file;
    int    fields;
    string line;
    string name;
    string listed_run;
    names.delete();
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0)
      return 0;
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%s %s", name, listed_run);
      if (fields == 2 && listed_run == run)
        names.push_back(name);
    end
    $fclose(file);
    return names.size() > 0;
  endfunction

  function automatic void open_group(input int index);
    if (group_count >= GROUP_LIMIT) begin
      fail($sformatf("%s holds more than %0d groups", case_name, GROUP_LIMIT));
      return;
    end
    group_start[group_count]  = index;
    group_window[group_count] = -1;
    group_expect[group_count] = -1;
    group_errors[group_count] = -1;
    group_config[group_count] = -1;
    group_matrix[group_count] = 1'b0;
    group_count++;
  endfunction

  function automatic bit group_is_open();
    return group_count > 0 && group_window[group_count - 1] < 0;
  endfunction

  function automatic void load_case(input string name);
    int          index;
    logic [63:0] word;
    case_name   = name;
    group_count = 0;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = {TAG_END, 56'h0};
    $readmemh({"tests/cases/", name}, case_words);

    index = 0;
    while (index < CASE_WORDS) begin
      word = case_words[index];
      case (word[63:56])
        TAG_CONFIG: begin
          if (!group_is_open())
            open_group(index);
          group_config[group_count - 1] = int'(word[31:0] & CONFIG_MASK);
          index += 1;
        end
        TAG_MATRIX: begin
          if (!group_is_open())
            open_group(index);
          group_matrix[group_count - 1] = 1'b1;
          index += 1 + int'(word[10:0]);
        end
        TAG_WINDOW: begin
          if (!group_is_open())
            open_group(index);
          group_window[group_count - 1] = index;
          index += 1 + int'(word[7:0]);
        end
        TAG_EXPECT: begin
          if (group_count == 0 || group_is_open())
            fail($sformatf("%s word %0d: EXPECT without a window", name, index));
          else
            group_expect[group_count - 1] = index;
          index += 2 + int'(word[7:0]);
        end
        TAG_ERRORS: begin
          if (group_count > 0 && !group_is_open())
            group_errors[group_count - 1] = index;
          index += 1;
        end
        TAG_END:
          break;
        default: begin
          fail($sformatf("%s word %0d: unknown tag %02h", name, index, word[63:56]));
          break;
        end
      endcase
    end
    if (group_is_open())
      group_count--;
    $display("case %s: %0d windows", name, group_count);
  endfunction

  // CONFIG in force for a group: its own record, else the last one before it
  function automatic logic [31:0] group_setting(input int group);
    for (int earlier = group; earlier >= 0; earlier--)
      if (group_config[earlier] >= 0)
        return group_config[earlier];
    return CONFIG_RESET;
  endfunction

  function automatic int group_columns(input int group);
    return int'(group_setting(group) & 32'hFFF);
  endfunction

  function automatic int group_beats(input int group);
    return int'(case_words[group_window[group]][7:0]);
  endfunction

  function automatic logic [31:0] group_error_value(input int group);
    if (group_errors[group] < 0)
      return 32'h0;
    return case_words[group_errors[group]][31:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_ID:         return "ID";
      ADDR_CONFIG:     return "CONFIG";
      ADDR_STATUS:     return "STATUS";
      ADDR_ERROR:      return "ERROR";
      ADDR_MAT_ADDR:   return "MAT_ADDR";
      ADDR_MAT_LOW:    return "MAT_LOW";
      ADDR_MAT_HIGH:   return "MAT_HIGH";
      ADDR_MAX_CYCLES: return "MAX_CYCLES";
      ADDR_DECODES:    return "DECODES";
      ADDR_CYCLES:     return "CYCLES";
      ADDR_RESULT:     return "RESULT";
      ADDR_SCORE:      return "SCORE";
      ADDR_BIST_CTRL:  return "BIST_CTRL";
      ADDR_BIST_SLICE: return "BIST_SLICE";
      ADDR_BIST_TOP:   return "BIST_TOP";
      default:         return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // One request, presented at the drive point and checked against the exact
  // timing: reg_ack low in the cycle it is presented and high in the next.
  // The task returns at the drive point after the edge that completes it.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int sample_edge);
    while (reg_lock)
      next_cycle();
    reg_lock = 1'b1;
    reg_transfer(write, address, data, read_data, sample_edge);
    reg_lock = 1'b0;
  endtask

  // Same request for a caller that already holds reg_lock
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int sample_edge);
    int waited;
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;

    @(negedge clk);
    sample_edge = edge_count + 1;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack high in the cycle that %s %s is first presented",
                     write ? "write to" : "read of", register_name(address)));
    waited = 0;
    read_data = '0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT);

    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s %s sampled at edge %0d", write ? "write to" : "read of",
                     register_name(address), sample_edge));
    else if (waited != 1)
      fail($sformatf("reg_ack for %s %s in cycle %0d, %0d cycles after it was sampled at edge %0d (expected 1)",
                     write ? "write to" : "read of", register_name(address), edge_count, waited, sample_edge));
    read_data = reg_rdata;

    next_cycle();
    reg_req   <= 1'b0;
    reg_we    <= random_next(STREAM_REG) % 2 == 0;
    reg_addr  <= random_next(STREAM_REG) % 256;
    reg_wdata <= random_next(STREAM_REG);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          sample_edge;
    reg_access(1'b1, address, data, ignored, sample_edge);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int sample_edge;
    reg_access(1'b0, address, 32'h0, data, sample_edge);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string context_text);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h (mask 0x%08h)", context_text,
                     register_name(address), value, expected, mask));
  endtask

  task automatic write_config(input logic [31:0] value);
    reg_write(ADDR_CONFIG, value);
    current_config = value & CONFIG_MASK;
  endtask

  // Called once every window so far has been checked
  task automatic expect_max_cycles(input string context_text);
    reg_expect(ADDR_MAX_CYCLES, longest_since_read, 32'hFFFF_FFFF, context_text);
    longest_since_read = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Matrix loading
  // ----------------------------------------------------------------------------

  task automatic write_list(input logic [38:0] list);
    reg_write(ADDR_MAT_LOW, list[31:0]);
    reg_write(ADDR_MAT_HIGH, {25'h0, list[38:32]});
  endtask

  task automatic apply_setup(input int group);
    int          index;
    int          count;
    int          first;
    logic [63:0] word;
    index = group_start[group];
    while (index < group_window[group]) begin
      word = case_words[index];
      if (word[63:56] == TAG_CONFIG) begin
        write_config(word[31:0] & CONFIG_MASK);
        reg_expect(ADDR_CONFIG, word[31:0] & CONFIG_MASK, 32'hFFFF_FFFF, $sformatf("%s window %0d setup", case_name, group));
        index += 1;
      end else if (word[63:56] == TAG_MATRIX) begin
        count = int'(word[10:0]);
        first = int'(word[25:16]);
        reg_write(ADDR_MAT_ADDR, first);
        for (int i = 0; i < count; i++) begin
          write_list(case_words[index + 1 + i][38:0]);
          matrix_copy[(first + i) % 1024] = case_words[index + 1 + i][38:0];
        end
        reg_expect(ADDR_MAT_ADDR, (first + count) % 1024, 32'hFFFF_FFFF, $sformatf("%s window %0d matrix load", case_name, group));
        index += 1 + count;
      end else begin
        index += 1;
      end
    end
  endtask

  // Setup of every group up to the given one, so that the matrix and CONFIG
  // are those the group was decoded with
  task automatic restore_setup(input int group);
    for (int earlier = 0; earlier <= group; earlier++)
      apply_setup(earlier);
  endtask

  // ----------------------------------------------------------------------------
  // Window jobs
  // ----------------------------------------------------------------------------

  // A job sends job_count beats from the case, with bp_last on beat job_last.
  // Beats past the window record are random filler. The expectation is the
  // case's until the caller replaces it.
  function automatic int new_job(input int group, input string label);
    int job;
    int expect_at;
    job = job_next;
    job_next = (job_next + 1) % JOB_LIMIT;
    job_label[job]        = label;
    job_group[job]        = group;
    job_offset[job]       = group_window[group] + 1;
    job_count[job]        = group_beats(group);
    job_listed[job]       = group_beats(group);
    job_last[job]         = int'(case_words[group_window[group]][15:8]);
    expect_at = group_expect[group];
    job_expect[job]       = expect_at < 0 ? -1 : expect_at + 1;
    job_beats[job]        = expect_at < 0 ? 0 : int'(case_words[expect_at][7:0]);
    job_result[job]       = expect_at < 0 ? '0 : case_words[expect_at + 1 + job_beats[job]][31:0];
    job_score[job]        = expect_at < 0 ? '0 : case_words[expect_at + 1 + job_beats[job]][63:32];
    job_result_mask[job]  = RESULT_ALL;
    job_score_mask[job]   = SCORE_ALL;
    job_errors[job]       = group_error_value(group);
    job_beat[job]         = '0;
    return job;
  endfunction

  // The group's window with a zero syndrome and no negative LLR, sent from
  // spare words past the case. Its correction is empty whatever the matrix
  // holds, because the empty candidate is valid with score 0 and no other
  // candidate can score lower, so it can follow a memory test.
  function automatic int empty_window_job(input int group, input string label);
    int          job;
    logic [63:0] word;
    job = new_job(group, label);
    for (int beat = 0; beat < job_listed[job]; beat++) begin
      word = beat < 2 ? 64'h0 : case_words[job_offset[job] + beat];
      for (int field = 0; field < 8; field++)
        word[8 * field + 7] = 1'b0;
      case_words[SPARE_START + beat] = word;
    end
    job_offset[job]      = SPARE_START;
    job_expect[job]      = -1;
    job_beats[job]       = 1;
    job_beat[job]        = CORR_LAST | CORR_EMPTY;
    job_result[job]      = RESULT_EMPTY;
    job_result_mask[job] = RESULT_OUTCOME;
    job_score[job]       = 32'h0;
    return job;
  endfunction

  task automatic launch(input int job);
    jobs_issued++;
    bp_jobs.push_back(job);
    check_jobs.push_back(job);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((jobs_finished != jobs_issued || !bp_idle || !checker_idle) && waited < 4 * OUTPUT_WAIT) begin
      next_cycle();
      waited++;
    end
    if (waited >= 4 * OUTPUT_WAIT)
      give_up("windows still outstanding after a long wait");
  endtask

  // A window may follow the previous one without waiting when it needs no
  // register writes and neither window sets error flags, because the checker
  // reads ERROR while the next window runs.
  function automatic bit back_to_back(input int group);
    if (group == 0 || group_matrix[group])
      return 1'b0;
    if (group_config[group] >= 0 && group_config[group] != int'(current_config))
      return 1'b0;
    return group_error_value(group) == 0 && group_error_value(group - 1) == 0;
  endfunction

  task automatic run_groups(input int first, input int last);
    int job;
    for (int group = first; group <= last && group < group_count; group++) begin
      if (group == first || !back_to_back(group)) begin
        wait_idle();
        apply_setup(group);
      end
      job = new_job(group, $sformatf("%s window %0d", case_name, group));
      launch(job);
    end
    wait_idle();
  endtask

  task automatic run_case_file(input string name);
    load_case(name);
    run_groups(0, group_count - 1);
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("%s end", name));
  endtask

  task automatic run_listed(input string run);
    string names [$];
    if (!cases_for(run, names)) begin
      fail($sformatf("tests/cases/index.txt lists no case file for the run %s", run));
      return;
    end
    foreach (names[i])
      run_case_file(names[i]);
  endtask

  // First window of the loaded case with at most the given columns
  function automatic int small_group(input int columns);
    for (int group = 0; group < group_count; group++)
      if (group_columns(group) <= columns && group_expect[group] >= 0 && group_error_value(group) == 0)
        return group;
    return 0;
  endfunction

  // ----------------------------------------------------------------------------
  // BP stream driver
  // ----------------------------------------------------------------------------

  function automatic int bp_gap();
    case (bp_gap_mode)
      1: return random_below(STREAM_BP, 4) == 0 ? 1 + random_below(STREAM_BP, 4) : 0;
      2: begin
        if (random_below(STREAM_BP, 32) == 0)
          return 20 + random_below(STREAM_BP, 40);
        return random_below(STREAM_BP, 2) == 0 ? 1 + random_below(STREAM_BP, 8) : 0;
      end
      default: return 0;
    endcase
  endfunction

  initial begin
    int job;
    int gap;
    forever begin
      next_cycle();
      if (bp_jobs.size() == 0 || abort)
        continue;
      job = bp_jobs.pop_front();
      bp_idle = 1'b0;
      for (int beat = 0; beat < job_count[job] && !abort; beat++) begin
        gap = bp_gap();
        repeat (gap) begin
          if (abort)
            break;
          bp_valid <= 1'b0;
          bp_data  <= random_word(STREAM_BP);
          bp_last  <= random_next(STREAM_BP) % 2 == 0;
          next_cycle();
        end
        if (abort)
          break;
        bp_valid <= 1'b1;
        bp_data  <= beat < job_listed[job] ? case_words[job_offset[job] + beat] : random_word(STREAM_BP);
        bp_last  <= beat == job_last[job];
        do
          @(negedge clk);
        while (bp_ready !== 1'b1 && !abort);
        if (abort)
          break;
        next_cycle();
        bp_valid <= 1'b0;
        bp_data  <= random_word(STREAM_BP);
        bp_last  <= random_next(STREAM_BP) % 2 == 0;
      end
      bp_idle = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Correction stream back-pressure
  // ----------------------------------------------------------------------------

  initial begin
    int run_length;
    bit level;
    run_length = 0;
    level = 1'b1;
    forever begin
      next_cycle();
      case (corr_mode)
        0: corr_ready <= 1'b1;
        1: corr_ready <= random_below(STREAM_CORR, 3) != 0;
        2: begin
          if (run_length == 0) begin
            level = !level;
            run_length = level ? 1 + random_below(STREAM_CORR, 6) : 1 + random_below(STREAM_CORR, 150);
          end
          run_length--;
          corr_ready <= level;
        end
        3: corr_ready <= 1'b0;
        5: begin
          if (run_length == 0) begin
            level = !level;
            run_length = level ? 300 + random_below(STREAM_CORR, 1500) : 1 + random_below(STREAM_CORR, 4);
          end
          run_length--;
          corr_ready <= level;
        end
        6: corr_ready <= !corr_ready;
        7: ;  // driven by the test that aims a beat at an edge
        default: corr_ready <= 1'b1;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------------------

  bit          rst_before = 1'b1;
  int          fall_cycle = -100;
  int          rise_cycle = -100;
  bit          in_reset = 1'b0;
  bit          corr_held = 1'b0;
  logic [15:0] corr_held_data = '0;
  bit          reg_req_before = 1'b0;
  bit          reg_ack_before = 1'b0;
  int          ready_rise_cycle = -1;
  bit          bist_running = 1'b0;
  bit          bist_done_before = 1'b0;
  int          bist_done_cycle = -1;
  bit          bist_clear_open = 1'b0;
  int          last_end_edge = -1;
  int          request_edge = -1;

  // MAX_CYCLES as each edge leaves it, and the value that a read first
  // sampled at max_read_edge must return
  logic [31:0] max_cycles_model = '0;
  logic [31:0] max_read_value = '0;
  int          max_read_edge = -1;
  int          max_reads_checked = 0;

  // Ports are sampled at the falling edge, where all of them are settled.
  // Cycle k lies between rising edges k and k+1, so a handshake seen in cycle
  // k completes at edge k+1.
  always @(negedge clk) begin
    int cycle;
    cycle = edge_count;

    // Reset window
    if (!rst_n && rst_before)
      fall_cycle = cycle;
    if (rst_n && !rst_before)
      rise_cycle = cycle;
    rst_before = rst_n;
    in_reset = fall_cycle >= 0 && cycle >= fall_cycle + 3 && (!rst_n || cycle <= rise_cycle + 2);

    if (cycle >= 3) begin
      if ($isunknown({bp_ready, corr_valid, reg_ack, bist_done, bist_fail, reg_rdata}))
        fail($sformatf("unknown value on a control output: bp_ready %b corr_valid %b reg_ack %b bist_done %b bist_fail %b reg_rdata %h",
                       bp_ready, corr_valid, reg_ack, bist_done, bist_fail, reg_rdata));
      if (corr_valid === 1'b1 && $isunknown(corr_data))
        fail($sformatf("unknown corr_data %h with corr_valid high", corr_data));

      // No handshake while in reset
      if (in_reset && (bp_ready !== 1'b0 || corr_valid !== 1'b0 || reg_ack !== 1'b0))
        fail($sformatf("in reset (rst_n fell in cycle %0d): bp_ready %b corr_valid %b reg_ack %b",
                       fall_cycle, bp_ready, corr_valid, reg_ack));

      // Histogram clear after reset. rst_n is first sampled high at edge
      // R1 = rise_cycle + 1, and bp_ready rises at R1 + READY_AFTER_RESET.
      if (rst_n && ready_rise_cycle < 0 && !bist_running && cycle == rise_cycle + READY_AFTER_RESET + 1 + 140)
        fail($sformatf("bp_ready still low at R%0d after reset", READY_AFTER_RESET + 141));
      if (rst_n && ready_rise_cycle < 0 && bp_ready === 1'b1 && cycle > rise_cycle + 2) begin
        ready_rise_cycle = cycle;
        $display("bp_ready rose at R%0d after reset", cycle - rise_cycle);
        if (cycle - rise_cycle != READY_AFTER_RESET)
          fail($sformatf("bp_ready rose at R%0d after reset, expected R%0d", cycle - rise_cycle, READY_AFTER_RESET));
      end

      // Histogram clear after a memory test. bist_done rises at edge F and
      // bp_ready must stay low until it rises at F + READY_AFTER_BIST. A new
      // test or a reset ends the watch, since either holds bp_ready low for
      // its own reason.
      if (bist_done === 1'b1 && !bist_done_before) begin
        bist_done_cycle = cycle;
        bist_clear_open = 1'b1;
      end
      if (bist_done !== 1'b1 || !rst_n)
        bist_clear_open = 1'b0;
      if (bist_clear_open && bp_ready === 1'b1) begin
        bist_clear_open = 1'b0;
        if (cycle != bist_done_cycle + READY_AFTER_BIST)
          fail($sformatf("bp_ready rose at F + %0d after bist_done rose at edge F, expected F + %0d",
                         cycle - bist_done_cycle, READY_AFTER_BIST));
        else
          $display("bp_ready rose at F + %0d after bist_done rose at edge F", cycle - bist_done_cycle);
      end
      if (bist_clear_open && cycle == bist_done_cycle + READY_AFTER_BIST + 140)
        fail($sformatf("bp_ready still low at F + %0d after bist_done rose", READY_AFTER_BIST + 140));
      bist_done_before = bist_done === 1'b1;

      // BP stream
      if (bp_ready === 1'b1 && awaiting_output > 0)
        fail($sformatf("bp_ready high while %0d window(s) wait for their last correction beat", awaiting_output));
      if (bp_ready === 1'b1 && bist_running)
        fail("bp_ready high while the memory test runs");
      if (bp_valid && bp_ready === 1'b1) begin
        bp_beats_taken++;
        if (!bp_in_window) begin
          bp_in_window = 1'b1;
          window_starts.push_back(cycle + 1);
          last_start_edge = cycle + 1;
          regfile_monitor::window_longest = 0;
          window_tally_start.push_back(pass_tally());
        end
        if (bp_last) begin
          bp_in_window = 1'b0;
          awaiting_output++;
        end
      end

      // Correction stream
      if (corr_held && !in_reset && rst_n && (corr_valid !== 1'b1 || corr_data !== corr_held_data))
        fail($sformatf("correction beat %04h not held under back-pressure: corr_valid %b corr_data %04h",
                       corr_held_data, corr_valid, corr_data));
      corr_held = 1'b0;
      if (corr_ready !== 1'b1)
        corr_low_cycle = cycle;
      if (corr_valid === 1'b1 && corr_ready) begin
        corr_seen.push_back(corr_data);
        corr_seen_edge.push_back(cycle + 1);
        corr_seen_low.push_back(corr_low_cycle);
        if (corr_data[15] && awaiting_output > 0) begin
          awaiting_output--;
          last_end_edge = cycle + 1;
          window_tally_end.push_back(pass_tally());
        end
      end else if (corr_valid === 1'b1 && rst_n) begin
        corr_held = 1'b1;
        corr_held_data = corr_data;
      end

      // Register port
      if (reg_ack === 1'b1 && !reg_req_before)
        fail("reg_ack high with no request sampled at the edge before");
      if (reg_ack === 1'b1 && reg_ack_before)
        fail("reg_ack high for two cycles in a row");
      if (!(reg_ack === 1'b1 && !reg_we) && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h outside the acknowledge cycle of a read", reg_rdata));

      // MAX_CYCLES read, acknowledged in the cycle after its first sample
      if (reg_ack === 1'b1 && !reg_we && reg_addr == ADDR_MAX_CYCLES) begin
        max_reads_checked++;
        if (max_read_edge != cycle)
          fail($sformatf("MAX_CYCLES read acknowledged in cycle %0d, first sampled at edge %0d",
                         cycle, max_read_edge));
        else if (reg_rdata !== max_read_value)
          fail($sformatf("MAX_CYCLES read 0x%08h, first sampled at edge %0d, expected 0x%08h",
                         reg_rdata, cycle, max_read_value));
      end

      // MAX_CYCLES at the next edge. The block is in reset from F3 to R2, and
      // otherwise a read first sampled at the edge clears it before a window
      // whose last beat is taken there is compared.
      if (fall_cycle >= 0 && cycle + 1 >= fall_cycle + 3 && (!rst_n || cycle + 1 <= rise_cycle + 2)) begin
        max_cycles_model = '0;
        max_read_edge = -1;
      end else begin
        if (reg_req === 1'b1 && reg_ack !== 1'b1 && request_edge != cycle) begin
          request_edge = cycle + 1;
          if (!reg_we && reg_addr == ADDR_MAX_CYCLES) begin
            max_read_edge = cycle + 1;
            max_read_value = max_cycles_model;
            max_cycles_model = '0;
          end
        end
        if (last_end_edge == cycle + 1 && last_start_edge >= 0 && cycle + 1 - last_start_edge > max_cycles_model)
          max_cycles_model = cycle + 1 - last_start_edge;
      end
    end
    reg_req_before = reg_req;
    reg_ack_before = reg_ack === 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Correction checker
  // ----------------------------------------------------------------------------

  task automatic wait_beat(input int job, input int index, output bit got);
    int waited;
    waited = 0;
    while (corr_seen.size() == 0 && !abort && waited < OUTPUT_WAIT) begin
      next_cycle();
      waited++;
    end
    got = corr_seen.size() > 0 && !abort;
    if (!got && !abort)
      give_up($sformatf("%s: correction beat %0d not seen within %0d cycles", job_label[job], index, OUTPUT_WAIT));
  endtask

  task automatic check_registers(input int job, input int start_edge, input int end_edge);
    logic [31:0] value;
    logic [31:0] expected;
    int          sample_edge;
    int          cycles;

    reg_expect(ADDR_RESULT, job_result[job], job_result_mask[job], job_label[job]);
    reg_expect(ADDR_SCORE, job_score[job], job_score_mask[job], job_label[job]);
    reg_expect(ADDR_DECODES, decodes_done, 32'hFFFF_FFFF, job_label[job]);

    // The count restarts if the next window's first beat was taken before the
    // read was sampled, so the expected value follows whichever window it is.
    reg_access(1'b0, ADDR_CYCLES, 32'h0, value, sample_edge);
    cycles = end_edge - start_edge;
    if (last_start_edge > start_edge && last_start_edge < sample_edge)
      expected = sample_edge - 1 - last_start_edge;
    else
      expected = cycles;
    if (value !== expected)
      fail($sformatf("%s: CYCLES read %0d at edge %0d, expected %0d (window taken from edge %0d to %0d)",
                     job_label[job], value, sample_edge, expected, start_edge, end_edge));

    reg_expect(ADDR_ERROR, job_errors[job], 32'hFFFF_FFFF, job_label[job]);
    if (job_errors[job] != 0) begin
      reg_write(ADDR_ERROR, job_errors[job]);
      reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, {job_label[job], " after clearing"});
    end
  endtask

  // The egress sends one beat a cycle, so a beat that follows another with
  // corr_ready high in every cycle between must come at the next edge.
  bit beat_rate_checked = 1'b0;

  task automatic check_beat_rate(input int job, input int beats, input int back_to_back, input int steady_gaps);
    if (!beat_rate_checked || beats < 2)
      return;
    $display("%s: %0d beats on consecutive edges, %0d later beats with corr_ready high since the one before",
             job_label[job], back_to_back, steady_gaps);
    if (steady_gaps > 0)
      fail($sformatf("%s: %0d correction beats came later than the edge after the one before, with corr_ready high between",
                     job_label[job], steady_gaps));
  endtask

  // ----------------------------------------------------------------------------
  // Reference passes
  // ----------------------------------------------------------------------------

  // Pivots of a window in order, from the bench's own elimination of the
  // case: pivot row and the rows that each bank must write. A bank with more
  // than 32 targets writes the other 64 - t rows, its pivot row included
  // when the pivot lies in it.
  int reference_count;
  int reference_row     [128];
  int reference_rows    [2] [128];
  int reference_targets [2] [128];

  function automatic int popcount64(input logic [63:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  function automatic void reference_passes(input int job);
    logic [31:0]  setting;
    int           rows;
    int           columns;
    int           count_of_key [256];
    int           start_of_key [256];
    int           order [1024];
    logic [7:0]   key;
    logic [38:0]  list;
    logic [127:0] row_limit;
    logic [127:0] column;
    logic [127:0] pivoted;
    logic [127:0] pivot_targets [128];
    int           held;
    int           row;
    int           listed;

    setting = group_setting(job_group[job]);
    rows    = int'(setting[23:16]);
    columns = int'(setting[11:0]);
    row_limit = rows >= 128 ? '1 : (128'd1 << rows) - 1;

    // Counting sort by key, ties in original order
    foreach (count_of_key[k])
      count_of_key[k] = 0;
    for (int c = 0; c < columns; c++) begin
      key = case_words[job_offset[job] + 2 + c / 8][8 * (c % 8) +: 8] ^ 8'h80;
      count_of_key[key]++;
    end
    start_of_key[0] = 0;
    for (int k = 1; k < 256; k++)
      start_of_key[k] = start_of_key[k - 1] + count_of_key[k - 1];
    for (int c = 0; c < columns; c++) begin
      key = case_words[job_offset[job] + 2 + c / 8][8 * (c % 8) +: 8] ^ 8'h80;
      order[start_of_key[key]] = c;
      start_of_key[key]++;
    end

    // Elimination, each column reduced by the pivots before it
    reference_count = 0;
    pivoted = '0;
    held = 0;
    for (int p = 0; p < columns; p++) begin
      list = matrix_copy[order[p]];
      listed = list[2:0] > 3'd5 ? 5 : int'(list[2:0]);
      column = '0;
      for (int i = 0; i < listed; i++)
        if (int'(list[3 + 7 * i +: 7]) < rows)
          column[list[3 + 7 * i +: 7]] = 1'b1;
      for (int k = 0; k < reference_count; k++)
        if (column[reference_row[k]])
          column ^= pivot_targets[k];
      column &= row_limit;

      if ((column & ~pivoted) != '0) begin
        row = 0;
        while (!(column[row] && !pivoted[row]))
          row++;
        pivot_targets[reference_count] = column & ~(128'd1 << row);
        reference_row[reference_count] = row;
        for (int b = 0; b < 2; b++) begin
          reference_targets[b][reference_count] = popcount64(pivot_targets[reference_count][64 * b +: 64]);
          reference_rows[b][reference_count] = reference_targets[b][reference_count] > 32 ?
                                                64 - reference_targets[b][reference_count] :
                                                reference_targets[b][reference_count];
        end
        pivoted[row] = 1'b1;
        reference_count++;
      end else if (held < 8) begin
        held++;
      end
      if (reference_count == rows && held == 8)
        break;
    end
  endfunction

  // Every pivot reads its row in every collar, so the pivot row reads that
  // the regfile monitor counts in a window must equal RANK. Each pass must
  // write the rows of the reference pass in each bank.
  task automatic check_passes(input int job);
    pass_tally_t first;
    pass_tally_t last;
    int          passes;
    int          flipped;
    int          entry;
    int          wrong;
    bit          flip_expected;
    string       seen_text;
    string       expected_text;
    if (window_tally_start.size() == 0 || window_tally_end.size() == 0) begin
      fail($sformatf("%s: no pass figures recorded for the window", job_label[job]));
      return;
    end
    first   = window_tally_start.pop_front();
    last    = window_tally_end.pop_front();
    passes  = last.passes - first.passes;
    flipped = last.flipped - first.flipped;
    $display("%s: %0d passes, sum of L %0d, longest %0d rows, pivot bank complemented in %0d",
             job_label[job], passes, last.length_sum - first.length_sum, last.longest, flipped);
    if ((job_result_mask[job] & 32'hFF) == 32'hFF && passes != int'(job_result[job][7:0]))
      fail($sformatf("%s: %0d pivot row reads seen in every collar, expected RANK %0d",
                     job_label[job], passes, job_result[job][7:0]));

    if (job_result_mask[job] == RESULT_ALL && job_errors[job] == 32'h0 && job_expect[job] >= 0) begin
      reference_passes(job);
      if (reference_count != passes)
        fail($sformatf("%s: %0d passes seen, the reference elimination has %0d pivots",
                       job_label[job], passes, reference_count));
      wrong = 0;
      for (int k = 0; k < passes && k < reference_count; k++) begin
        entry = (first.passes + k) % regfile_monitor::LOG_LENGTH;
        flip_expected = reference_targets[reference_row[k] / 64][k] > 32;
        if (regfile_monitor::log_pivot_row[entry] != reference_row[k] ||
            regfile_monitor::log_rows[0][entry] != reference_rows[0][k] ||
            regfile_monitor::log_rows[1][entry] != reference_rows[1][k] ||
            regfile_monitor::log_flipped[entry] != flip_expected) begin
          wrong++;
          seen_text = "";
          expected_text = "";
          if (regfile_monitor::log_flipped[entry])
            seen_text = " with the pivot row";
          if (flip_expected)
            expected_text = " with the pivot row";
          if (wrong <= 5)
            fail($sformatf("%s: pass %0d on row %0d wrote %0d and %0d rows%s, expected row %0d with t0 %0d t1 %0d, %0d and %0d rows%s",
                           job_label[job], k, regfile_monitor::log_pivot_row[entry],
                           regfile_monitor::log_rows[0][entry], regfile_monitor::log_rows[1][entry], seen_text,
                           reference_row[k], reference_targets[0][k], reference_targets[1][k],
                           reference_rows[0][k], reference_rows[1][k], expected_text));
        end
      end
      if (wrong > 5)
        fail($sformatf("%s: %0d passes differ from the reference in all", job_label[job], wrong));
    end
    last_flipped = flipped;
    if (flipped > flipped_most) begin
      flipped_most  = flipped;
      flipped_group = job_group[job];
      flipped_case  = case_name;
    end
  endtask

  initial begin
    int          job;
    int          index;
    int          start_edge;
    int          end_edge;
    int          cycles;
    bit          got;
    bit          ended;
    logic [15:0] beat;
    logic [15:0] expected;
    int          low_cycle;
    int          previous_edge;
    int          back_to_back;
    int          steady_gaps;
    pass_tally_t tally_start;
    pass_tally_t tally_end;
    forever begin
      next_cycle();
      if (abort)
        continue;
      if (check_jobs.size() == 0) begin
        if (corr_seen.size() > 0) begin
          fail($sformatf("correction beat %04h at edge %0d with no window outstanding", corr_seen[0], corr_seen_edge[0]));
          void'(corr_seen.pop_front());
          void'(corr_seen_edge.pop_front());
          void'(corr_seen_low.pop_front());
        end
        continue;
      end

      job = check_jobs[0];
      checker_idle = 1'b0;
      index = 0;
      ended = 1'b0;
      end_edge = 0;
      back_to_back = 0;
      steady_gaps = 0;
      while (!ended && !abort) begin
        wait_beat(job, index, got);
        if (!got)
          break;
        beat = corr_seen.pop_front();
        previous_edge = end_edge;
        end_edge = corr_seen_edge.pop_front();
        low_cycle = corr_seen_low.pop_front();

        // Beat rate where corr_ready stayed high since the previous beat
        if (index > 0 && low_cycle < previous_edge - 1) begin
          if (end_edge == previous_edge + 1)
            back_to_back++;
          else
            steady_gaps++;
        end
        if (index < job_beats[job])
          expected = job_beats[job] == 1 && job_expect[job] < 0 ? job_beat[job] : case_words[job_expect[job] + index][15:0];
        else
          expected = 16'hxxxx;
        if (index >= job_beats[job])
          fail($sformatf("%s: extra correction beat %0d %04h at edge %0d", job_label[job], index, beat, end_edge));
        else if (beat !== expected)
          fail($sformatf("%s: correction beat %0d is %04h at edge %0d, expected %04h",
                         job_label[job], index, beat, end_edge, expected));
        ended = beat[15];
        index++;
      end
      if (ended && index < job_beats[job])
        fail($sformatf("%s: %0d correction beats, expected %0d", job_label[job], index, job_beats[job]));

      if (ended && !abort) begin
        decodes_done++;
        start_edge = window_starts.size() > 0 ? window_starts.pop_front() : 0;
        cycles = end_edge - start_edge;
        if (cycles > longest_decode)
          longest_decode = cycles;
        if (cycles > longest_since_read)
          longest_since_read = cycles;
        job_cycles[job] = cycles;
        $display("%s: %0d correction beats, decode %0d cycles (edges %0d to %0d)",
                 job_label[job], index, cycles, start_edge, end_edge);
        check_passes(job);
        check_beat_rate(job, index, back_to_back, steady_gaps);
        check_registers(job, start_edge, end_edge);
        windows_checked++;
      end
      if (!abort) begin
        void'(check_jobs.pop_front());
        jobs_finished++;
      end
      checker_idle = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  // The bench threads stop at the fall of rst_n and leave the ports as they
  // are, so that the monitor sees what the design does with them in reset.
  task automatic reset_bench_state();
    abort = 1'b1;
    while (!bp_idle || !checker_idle)
      next_cycle();
    bp_valid <= 1'b0;
    bp_jobs.delete();
    check_jobs.delete();
    window_starts.delete();
    corr_seen.delete();
    corr_seen_edge.delete();
    corr_seen_low.delete();
    window_tally_start.delete();
    window_tally_end.delete();
    awaiting_output = 0;
    bp_in_window = 1'b0;
    jobs_finished = jobs_issued;
    current_config = CONFIG_RESET;
    decodes_done = 0;
    longest_since_read = 0;
    bist_running = 1'b0;
    ready_rise_cycle = -1;
    abort = 1'b0;
  endtask

  // Called at the drive point of a cycle. rst_n falls the given fraction of a
  // period later, still in the first half of the cycle where the monitor sees
  // it, and rises at the same point `cycles` periods later. The task returns
  // at the drive point after the edge that ends reset, so the caller's next
  // request is presented in the first cycle after it.
  task automatic apply_reset(input int cycles, input real fraction);
    if (fraction > 0.0)
      #(fraction * period_ns);
    rst_n = 1'b0;
    abort = 1'b1;
    repeat (cycles) next_cycle();
    if (fraction > 0.0)
      #(fraction * period_ns);
    rst_n = 1'b1;
    next_cycle();
    reset_bench_state();
    repeat (2) next_cycle();
  endtask

  task automatic wait_ready(input string context_text);
    int waited;
    waited = 0;
    while (bp_ready !== 1'b1 && waited < 2000) begin
      next_cycle();
      waited++;
    end
    if (bp_ready !== 1'b1)
      give_up($sformatf("%s: bp_ready still low after %0d cycles", context_text, waited));
    reg_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_BIST_BUSY | STATUS_INIT, context_text);
  endtask

  function automatic real reset_fraction();
    return (1 + random_below(STREAM_TEST, 35)) / 100.0;
  endfunction

  // ----------------------------------------------------------------------------
  // Memory test tasks
  // ----------------------------------------------------------------------------

  task automatic wait_bist_done(input string context_text, output int cycles);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_WAIT) begin
      next_cycle();
      waited++;
    end
    cycles = waited;
    if (bist_done !== 1'b1)
      give_up($sformatf("%s: bist_done still low after %0d cycles", context_text, waited));
    $display("%s: memory test finished after %0d cycles", context_text, waited);
  endtask

  task automatic wait_bist_start(input string context_text);
    int waited;
    logic [31:0] status;
    waited = 0;
    status = '0;
    while (!status[4] && waited < 64) begin
      reg_read(ADDR_STATUS, status);
      waited++;
    end
    if (!status[4])
      give_up($sformatf("%s: STATUS.BIST_BUSY never set", context_text));
    if (bist_done !== 1'b0)
      fail($sformatf("%s: bist_done still high after the test started", context_text));
    bist_running = 1'b1;
  endtask

  task automatic check_bist_results(input string context_text, input logic [31:0] slice_expected,
                                    input logic [3:0] top_expected);
    bit          fails;
    int          waited;
    logic [31:0] status;
    logic [31:0] expected;
    fails = slice_expected != 0 || top_expected != 0;
    bist_running = 1'b0;
    if (bist_fail !== fails)
      fail($sformatf("%s: bist_fail is %b, expected %b", context_text, bist_fail, fails));

    // The histogram clear follows the test, so a few cycles after bist_done
    // the test is no longer running and INIT is set.
    wait_cycles(4);
    reg_read(ADDR_STATUS, status);
    expected = STATUS_BIST_DONE | STATUS_INIT | (fails ? STATUS_BIST_FAIL : 32'h0);
    if ((status & ~STATUS_PHASE) !== expected) begin
      fail($sformatf("%s: STATUS read 0x%08h 4 cycles after bist_done rose, expected 0x%08h (PHASE not compared)",
                     context_text, status, expected));
      waited = 0;
      while (status[4] && waited < 1000) begin
        reg_read(ADDR_STATUS, status);
        waited++;
      end
      $display("%s: STATUS.BIST_BUSY cleared after %0d more reads, STATUS 0x%08h", context_text, waited, status);
    end
    reg_expect(ADDR_BIST_SLICE, slice_expected, 32'hFFFF_FFFF, context_text);
    reg_expect(ADDR_BIST_TOP, {28'h0, top_expected}, 32'hFFFF_FFFF, context_text);
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  task automatic test_listed(input string run, input int gaps, input int back_pressure);
    bp_gap_mode = gaps;
    corr_mode = back_pressure;
    run_listed(run);
  endtask

  task automatic test_workload();
    bp_gap_mode = 1;
    corr_mode = 0;
    run_listed("workload");
    $display("FIGURE decode_cycles %0d", longest_decode);
  endtask

  task automatic test_heavy();
    bp_gap_mode = 0;
    corr_mode = 0;
    run_listed("heavy");
    $display("longest heavy decode: %0d cycles", longest_decode);
  endtask

  task automatic fallback_case(input string run);
    string names [$];
    if (!cases_for(run, names) && !cases_for("smoke", names))
      give_up($sformatf("tests/cases/index.txt lists no case file for %s or smoke", run));
    load_case(names[0]);
  endtask

  // Early and late bp_last, then long correction stalls
  task automatic test_stream();
    int          group;
    int          job;
    int          beats;
    int          early [4];
    int          extra [2];
    string       names [$];

    fallback_case("stream");
    group = small_group(256);
    beats = 2 + (group_columns(group) + 7) / 8;
    bp_gap_mode = 2;
    corr_mode = 1;
    run_groups(0, group);

    early[0] = 0;
    early[1] = 1;
    early[2] = beats - 2;
    early[3] = random_below(STREAM_TEST, beats - 1);
    foreach (early[i]) begin
      job = new_job(group, $sformatf("%s window %0d with bp_last on beat %0d of %0d", case_name, group, early[i], beats));
      job_count[job]  = early[i] + 1;
      job_last[job]   = early[i];
      job_expect[job] = -1;
      job_beats[job]  = 1;
      job_beat[job]   = CORR_LAST | CORR_FAILURE;
      job_result[job] = RESULT_FAILED;
      job_result_mask[job]  = RESULT_OUTCOME;
      job_score[job]  = 32'h0;
      job_errors[job] = ERROR_STREAM_SHORT;
      launch(job);
      wait_idle();
    end

    extra[0] = 1;
    extra[1] = 2 + random_below(STREAM_TEST, 20);
    foreach (extra[i]) begin
      job = new_job(group, $sformatf("%s window %0d with %0d beats after beat %0d", case_name, group, extra[i], beats - 1));
      job_count[job]  = beats + extra[i];
      job_last[job]   = beats + extra[i] - 1;
      job_errors[job] = job_errors[job] | ERROR_STREAM_LONG;
      launch(job);
      wait_idle();
    end

    job = new_job(group, $sformatf("%s window %0d after the stream errors", case_name, group));
    launch(job);
    wait_idle();

    corr_mode = 2;
    bp_gap_mode = 2;
    if (cases_for("stream", names))
      foreach (names[i])
        run_case_file(names[i]);
    else
      run_case_file(case_name);

    // Long stretches of corr_ready high, then corr_ready toggled every cycle
    bp_gap_mode = 0;
    corr_mode = 5;
    beat_rate_checked = 1'b1;
    run_case_file(case_name);
    beat_rate_checked = 1'b0;
    corr_mode = 6;
    run_case_file(case_name);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [38:0] junk;
    int          group;
    int          job;
    int          columns [3];
    int          sample_edge;
    int          start_edge;
    logic [7:0]  unmapped [6];
    logic [7:0]  readonly [8];

    // First cycle after reset, and the histogram clear
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first request after reset");
    reg_expect(ADDR_STATUS, STATUS_INIT, 32'hFF & ~STATUS_PHASE, "during the histogram clear");
    reg_write(ADDR_CONFIG, 32'h0010_0028);
    reg_write(ADDR_MAT_ADDR, 32'h0);
    reg_write(ADDR_MAT_LOW, 32'h0000_0001);
    reg_write(ADDR_MAT_HIGH, 32'h0);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG written during the histogram clear");
    reg_expect(ADDR_MAT_ADDR, 32'h0, 32'hFFFF_FFFF, "matrix written during the histogram clear");
    reg_expect(ADDR_ERROR, ERROR_MAT_BUSY | ERROR_BUSY_WRITE, 32'hFFFF_FFFF, "writes during the histogram clear");
    reg_write(ADDR_ERROR, ERROR_MAT_BUSY);
    reg_expect(ADDR_ERROR, ERROR_BUSY_WRITE, 32'hFFFF_FFFF, "ERROR after clearing MAT_BUSY");
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, ERROR_BUSY_WRITE, 32'hFFFF_FFFF, "ERROR after writing 0");
    reg_write(ADDR_ERROR, ERROR_BUSY_WRITE);
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing BUSY_WRITE");
    wait_ready("after reset");

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_MAT_ADDR, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "reset values");
    reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "reset values");

    // Unmapped addresses and read-only registers
    unmapped = '{8'h47, 8'h0D, 8'h10, 8'h3C, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    readonly = '{ADDR_ID, ADDR_STATUS, ADDR_MAX_CYCLES, ADDR_DECODES, ADDR_CYCLES, ADDR_RESULT, ADDR_SCORE,
                 ADDR_BIST_SLICE};
    foreach (readonly[i])
      reg_write(readonly[i], 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_TOP, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "after writes to unmapped addresses");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "after writes to unmapped and read-only registers");
    reg_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    wait_cycles(4);
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL written with START clear");

    // CONFIG limits
    write_config(32'h0001_0001);
    reg_expect(ADDR_CONFIG, 32'h0001_0001, 32'hFFFF_FFFF, "CONFIG at its lowest values");
    write_config(32'h0080_0400);
    reg_expect(ADDR_CONFIG, 32'h0080_0400, 32'hFFFF_FFFF, "CONFIG at its highest values");
    write_config(32'h0025_0155);
    reg_expect(ADDR_CONFIG, 32'h0025_0155, 32'hFFFF_FFFF, "CONFIG at middle values");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "valid CONFIG writes");
    reg_write(ADDR_CONFIG, 32'h0025_0000);
    reg_write(ADDR_CONFIG, 32'h0025_0401);
    reg_write(ADDR_CONFIG, 32'h0025_0FFF);
    reg_write(ADDR_CONFIG, 32'h0000_0155);
    reg_write(ADDR_CONFIG, 32'h0081_0155);
    reg_write(ADDR_CONFIG, 32'h00FF_0155);
    reg_expect(ADDR_CONFIG, 32'h0025_0155, 32'hFFFF_FFFF, "CONFIG after out-of-range writes");
    reg_expect(ADDR_ERROR, ERROR_CONFIG, 32'hFFFF_FFFF, "out-of-range CONFIG writes");
    write_config(32'h0080_1400);
    reg_expect(ADDR_CONFIG, 32'h0080_0400, 32'hFFFF_FFFF, "CONFIG with a bit above COLUMNS");
    current_config = 32'h0080_0400;

    // MAT_ADDR and W1C of two flags
    reg_write(ADDR_MAT_ADDR, 32'h0000_03FF);
    reg_expect(ADDR_MAT_ADDR, 32'h0000_03FF, 32'hFFFF_FFFF, "MAT_ADDR");
    reg_write(ADDR_MAT_ADDR, 32'hFFFF_FC05);
    reg_expect(ADDR_MAT_ADDR, 32'h0000_0005, 32'hFFFF_FFFF, "MAT_ADDR with bits above 9");
    reg_write(ADDR_MAT_HIGH, 32'h0000_007F);
    reg_expect(ADDR_MAT_ADDR, 32'h0000_0005, 32'hFFFF_FFFF, "MAT_ADDR after an unpaired MAT_HIGH");
    reg_expect(ADDR_ERROR, ERROR_CONFIG | ERROR_MAT_UNPAIRED, 32'hFFFF_FFFF, "CONFIG and unpaired flags");
    reg_write(ADDR_ERROR, ERROR_MAT_UNPAIRED);
    reg_expect(ADDR_ERROR, ERROR_CONFIG, 32'hFFFF_FFFF, "ERROR after clearing MAT_UNPAIRED");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing every bit");

    // Baseline window
    fallback_case("regs");
    group = small_group(256);
    bp_gap_mode = 1;
    corr_mode = 1;
    run_groups(0, group);

    // Unpaired and reordered matrix writes on three columns of the window.
    // Every junk list holds five rows below ROWS, so a junk word that reached
    // the matrix would change the decode.
    columns[0] = 0;
    columns[1] = group_columns(group) / 2;
    columns[2] = group_columns(group) - 1;
    junk = {1'b0, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0, 3'd5};

    reg_write(ADDR_MAT_ADDR, columns[0]);
    reg_write(ADDR_MAT_HIGH, {25'h0, junk[38:32] ^ 7'h1});
    reg_expect(ADDR_MAT_ADDR, columns[0], 32'hFFFF_FFFF, "MAT_HIGH with no low half");
    reg_write(ADDR_MAT_LOW, junk[31:0]);
    reg_write(ADDR_MAT_LOW, matrix_copy[columns[0]][31:0]);
    reg_expect(ADDR_MAT_ADDR, columns[0], 32'hFFFF_FFFF, "second MAT_LOW");
    reg_write(ADDR_MAT_HIGH, {25'h0, matrix_copy[columns[0]][38:32]});
    reg_expect(ADDR_MAT_ADDR, columns[0] + 1, 32'hFFFF_FFFF, "MAT_HIGH after a replaced low half");
    reg_expect(ADDR_ERROR, ERROR_MAT_UNPAIRED, 32'hFFFF_FFFF, "unpaired MAT_HIGH and repeated MAT_LOW");
    reg_write(ADDR_ERROR, ERROR_MAT_UNPAIRED);

    reg_write(ADDR_MAT_ADDR, columns[1]);
    reg_write(ADDR_MAT_HIGH, {25'h0, junk[38:32]});
    reg_write(ADDR_MAT_LOW, matrix_copy[columns[1]][31:0]);
    reg_write(ADDR_MAT_HIGH, {25'h0, matrix_copy[columns[1]][38:32]});
    reg_expect(ADDR_MAT_ADDR, columns[1] + 1, 32'hFFFF_FFFF, "MAT_HIGH then MAT_LOW");
    reg_expect(ADDR_ERROR, ERROR_MAT_UNPAIRED, 32'hFFFF_FFFF, "reordered MAT_HIGH and MAT_LOW");
    reg_write(ADDR_ERROR, ERROR_MAT_UNPAIRED);

    reg_write(ADDR_MAT_ADDR, columns[2]);
    reg_write(ADDR_MAT_LOW, junk[31:0]);
    reg_write(ADDR_MAT_ADDR, columns[2]);
    reg_write(ADDR_MAT_HIGH, {25'h0, junk[38:32]});
    reg_expect(ADDR_MAT_ADDR, columns[2], 32'hFFFF_FFFF, "MAT_HIGH after MAT_ADDR emptied the low half");
    reg_expect(ADDR_ERROR, ERROR_MAT_UNPAIRED, 32'hFFFF_FFFF, "MAT_HIGH after a MAT_ADDR write");
    reg_write(ADDR_ERROR, ERROR_MAT_UNPAIRED);
    write_list(matrix_copy[columns[2]]);

    reg_write(ADDR_MAT_ADDR, 32'h3FF);
    write_list(matrix_copy[1023]);
    reg_expect(ADDR_MAT_ADDR, 32'h0, 32'hFFFF_FFFF, "MAT_ADDR after list 1023");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "paired matrix writes");

    job = new_job(group, $sformatf("%s window %0d after unpaired matrix writes", case_name, group));
    launch(job);
    wait_idle();

    // Requests during a window: the checker expects the flags they set
    reg_write(ADDR_MAT_ADDR, columns[1]);
    job = new_job(group, $sformatf("%s window %0d with writes while busy", case_name, group));
    job_errors[job] = job_errors[job] | ERROR_MAT_BUSY | ERROR_BUSY_WRITE;
    bp_gap_mode = 2;
    launch(job);
    while (window_starts.size() == 0)
      next_cycle();
    start_edge = window_starts[0];
    reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST_BUSY | STATUS_INIT, "during a window");
    reg_read(ADDR_STATUS, status);
    if (status[3:1] == 3'd0)
      fail($sformatf("STATUS.PHASE is idle during a window (STATUS %08h)", status));
    reg_write(ADDR_MAT_LOW, junk[31:0]);
    reg_write(ADDR_MAT_HIGH, {25'h0, junk[38:32]});
    reg_expect(ADDR_MAT_ADDR, columns[1], 32'hFFFF_FFFF, "matrix writes during a window");
    reg_write(ADDR_CONFIG, 32'h0001_0001);
    reg_expect(ADDR_CONFIG, current_config, 32'hFFFF_FFFF, "CONFIG written during a window");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_expect(ADDR_DECODES, decodes_done, 32'hFFFF_FFFF, "during a window");
    reg_access(1'b0, ADDR_CYCLES, 32'h0, value, sample_edge);
    if (value !== sample_edge - 1 - start_edge)
      fail($sformatf("CYCLES read %0d during a window at edge %0d, expected %0d (first beat at edge %0d)",
                     value, sample_edge, sample_edge - 1 - start_edge, start_edge));
    expect_max_cycles("during a window");
    reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST_BUSY, "after BIST_CTRL during a window");
    wait_idle();
    reg_expect(ADDR_STATUS, 32'h0, 32'hFF, "after a window with refused writes");
    reg_write(ADDR_MAT_ADDR, 32'h0);

    // The same window twice more, back to back
    bp_gap_mode = 0;
    corr_mode = 0;
    job = new_job(group, $sformatf("%s window %0d first of a pair", case_name, group));
    launch(job);
    job = new_job(group, $sformatf("%s window %0d second of a pair", case_name, group));
    launch(job);
    wait_idle();
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "end of the register test");
    expect_max_cycles("end of the register test");

    // CONFIG acknowledged at the edge that takes a first beat
    test_config_race();
  endtask

  // Applies reset while a long pass of the running window writes its second
  // row. The pass is the longest of the reference elimination, or the
  // longest whose pivot bank is complemented. The slices are in reset from
  // the fourth edge after the fall, so the pass is cut short.
  task automatic cut_pass(input int job, input bit flipped_only, input string context_text);
    int chosen;
    int longest;
    int rows;
    int base;
    int waited;
    int cut_rows [2];
    reference_passes(job);
    chosen = -1;
    longest = 0;
    for (int k = 0; k < reference_count; k++) begin
      rows = reference_rows[0][k] > reference_rows[1][k] ? reference_rows[0][k] : reference_rows[1][k];
      if (rows > longest && (!flipped_only || reference_targets[reference_row[k] / 64][k] > 32)) begin
        chosen = k;
        longest = rows;
      end
    end
    if (longest < 8)
      give_up($sformatf("%s: %s has no %spass of 8 rows or more", context_text, job_label[job],
                        flipped_only ? "complemented " : ""));

    base = regfile_monitor::passes;
    launch(job);
    waited = 0;
    while (waited < OUTPUT_WAIT && !(regfile_monitor::passes - base == chosen + 1 && regfile_monitor::writing
                                     && (regfile_monitor::rows_written[0] == 2 || regfile_monitor::rows_written[1] == 2))) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= OUTPUT_WAIT)
      give_up($sformatf("%s: pass %0d never reached its second row", context_text, chosen));
    next_cycle();
    apply_reset(4, reset_fraction());
    cut_rows = regfile_monitor::rows_written;
    $display("%s: pass %0d on row %0d cut after %0d and %0d rows of %0d and %0d",
             context_text, chosen, reference_row[chosen], cut_rows[0], cut_rows[1],
             reference_rows[0][chosen], reference_rows[1][chosen]);
    if (regfile_monitor::passes - base != chosen + 1 ||
        (cut_rows[0] == reference_rows[0][chosen] && cut_rows[1] == reference_rows[1][chosen]))
      fail($sformatf("%s: reset did not cut pass %0d", context_text, chosen));
  endtask

  // Applies reset so that it reaches the slices on the edge that ends the
  // start cycle of a pass (cycle 3, when the slice input register holds the
  // pivot), and one edge before and after it. The slices take rst_n through
  // the top's two-stage synchronizer and their own input register, so they
  // are in reset from the fourth edge after the fall. The macro monitor sees
  // the pass at its pivot row read, which the banks present in the start
  // cycle itself, and the bench sees the monitor's count at the next drive
  // point. The time from one pass to the next depends on the window alone, so
  // a first decode measures it, and three more decodes of the same window
  // fall rst_n at leads of PASS_RESET_LEAD - 1, PASS_RESET_LEAD and
  // PASS_RESET_LEAD + 1 drive points before the pass would be seen. At the
  // middle lead the slices are in reset from the start edge: the pass has
  // started and read its pivot row, and is cut before its first write, which
  // the RTL assertions must not take for a late write. The pivot read is seen
  // at the two shorter leads and not at the longest, where the slices are in
  // reset one edge before the start; that shows where each fall landed.
  localparam int PASS_RESET_LEAD = 5;

  task automatic reset_at_pass_start(input int group, input string context_text);
    int  job;
    int  chosen;
    int  base;
    int  waited;
    int  gap;
    int  seen_edge [2];
    bit  seen;
    string pattern;
    job = new_job(group, $sformatf("%s window %0d timed for a reset at a pass start", case_name, group));
    reference_passes(job);
    chosen = -1;
    for (int k = 1; k < reference_count && chosen < 0; k++)
      if (reference_rows[0][k] > 0 || reference_rows[1][k] > 0)
        chosen = k;
    if (chosen < 0)
      give_up($sformatf("%s: %s has no pass after the first that writes", context_text, job_label[job]));

    // The decode that measures the gap between passes chosen - 1 and chosen
    base = regfile_monitor::passes;
    launch(job);
    for (int k = 0; k < 2; k++) begin
      waited = 0;
      while (waited < OUTPUT_WAIT && regfile_monitor::passes - base < chosen + k) begin
        next_cycle();
        waited++;
      end
      if (waited >= OUTPUT_WAIT)
        give_up($sformatf("%s: pass %0d not seen", context_text, chosen - 1 + k));
      seen_edge[k] = edge_count;
    end
    gap = seen_edge[1] - seen_edge[0];
    wait_idle();
    if (gap <= PASS_RESET_LEAD + 1)
      give_up($sformatf("%s: passes %0d and %0d only %0d edges apart", context_text, chosen - 1, chosen, gap));

    pattern = "";
    for (int lead = PASS_RESET_LEAD - 1; lead <= PASS_RESET_LEAD + 1; lead++) begin
      job = new_job(group, $sformatf("%s window %0d cut by reset %0d before pass %0d", case_name, group, lead, chosen));
      base = regfile_monitor::passes;
      launch(job);
      waited = 0;
      while (waited < OUTPUT_WAIT && regfile_monitor::passes - base < chosen) begin
        next_cycle();
        waited++;
      end
      if (waited >= OUTPUT_WAIT)
        give_up($sformatf("%s: pass %0d not seen", context_text, chosen - 1));
      wait_cycles(gap - lead);
      apply_reset(4, reset_fraction());
      seen = regfile_monitor::passes - base > chosen;
      pattern = {pattern, seen ? "1" : "0"};
      $display("%s: rst_n fell %0d drive points before pass %0d of %s, pivot read %s",
               context_text, lead, chosen, job_label[job], seen ? "seen" : "not seen");
      wait_ready($sformatf("after a reset %0d before a pass start", lead));
      write_config(group_setting(group));
    end
    if (pattern != "110")
      fail($sformatf("%s: pivot reads seen %s at leads %0d to %0d, expected 110",
                     context_text, pattern, PASS_RESET_LEAD - 1, PASS_RESET_LEAD + 1));
  endtask

  task automatic test_reset();
    int          group;
    int          job;
    int          beats;
    int          base;
    int          waited;
    int          acked_at;
    real         fraction;
    logic [31:0] value;

    // Minimum reset from the start, and a request in the first cycle after
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first request after the initial reset");
    wait_ready("after the initial reset");
    fallback_case("reset");
    group = small_group(256);
    beats = group_beats(group);
    bp_gap_mode = 1;
    corr_mode = 0;
    run_groups(0, group);

    // Reset alone; the matrix stays
    apply_reset(4, reset_fraction());
    reg_expect(ADDR_STATUS, STATUS_INIT, 32'hFF & ~STATUS_PHASE, "first request after a reset while idle");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "after a reset while idle");
    reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "after a reset while idle");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "after a reset while idle");
    wait_ready("after a reset while idle");
    write_config(group_setting(group));
    job = new_job(group, $sformatf("%s window %0d after a reset while idle", case_name, group));
    launch(job);
    wait_idle();

    // Reset in the middle of the BP stream, with a beat held valid
    bp_gap_mode = 0;
    job = new_job(group, "window cut by reset on the BP stream");
    base = bp_beats_taken;
    launch(job);
    waited = 1 + random_below(STREAM_TEST, beats - 2);
    while (bp_beats_taken - base < waited)
      next_cycle();
    next_cycle();
    apply_reset(4, reset_fraction());
    reg_expect(ADDR_STATUS, STATUS_INIT, 32'hFF & ~STATUS_PHASE, "first request after a reset on the BP stream");
    wait_ready("after a reset on the BP stream");
    write_config(group_setting(group));
    bp_gap_mode = 1;
    job = new_job(group, $sformatf("%s window %0d after a reset on the BP stream", case_name, group));
    launch(job);
    wait_idle();

    // Reset while a correction beat waits under back-pressure, with corr_ready
    // raised as rst_n falls
    corr_mode = 3;
    job = new_job(group, "window cut by reset on the correction stream");
    launch(job);
    waited = 0;
    while (corr_valid !== 1'b1 && waited < OUTPUT_WAIT) begin
      next_cycle();
      waited++;
    end
    if (corr_valid !== 1'b1)
      give_up("no correction beat for the reset on the correction stream");
    wait_cycles(5);
    corr_mode = 4;
    apply_reset(4, reset_fraction());
    corr_mode = 0;
    reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "first request after a reset on the correction stream");
    wait_ready("after a reset on the correction stream");
    write_config(group_setting(group));
    job = new_job(group, $sformatf("%s window %0d after a reset on the correction stream", case_name, group));
    launch(job);
    wait_idle();

    // Reset at a random cycle of the decode
    job = new_job(group, "window cut by reset during the decode");
    launch(job);
    while (awaiting_output == 0)
      next_cycle();
    wait_cycles(100 + random_below(STREAM_TEST, 400));
    apply_reset(5, reset_fraction());
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after a reset during the decode");
    wait_ready("after a reset during the decode");
    write_config(group_setting(group));
    job = new_job(group, $sformatf("%s window %0d after a reset during the decode", case_name, group));
    launch(job);
    wait_idle();

    // Reset while a pass writes its second row
    job = new_job(group, $sformatf("%s window %0d cut by reset in a pass", case_name, group));
    cut_pass(job, 1'b0, "reset in a pass");
    wait_ready("after a reset in a pass");
    write_config(group_setting(group));
    job = new_job(group, $sformatf("%s window %0d after a reset in a pass", case_name, group));
    launch(job);
    wait_idle();

    // Reset that reaches the slices at the start of a pass, then the window
    reset_at_pass_start(group, "reset at a pass start");
    job = new_job(group, $sformatf("%s window %0d after a reset at a pass start", case_name, group));
    launch(job);
    wait_idle();

    // A register request presented in the cycle of the fall. It may complete
    // before the block is in reset; otherwise it is held through reset and
    // must be served once reset ends, at its third or fourth edge.
    reg_lock = 1'b1;
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= ADDR_ID;
    fraction = reset_fraction();
    #(fraction * period_ns);
    rst_n = 1'b0;
    abort = 1'b1;
    acked_at = -1;
    value = '0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      if (reg_ack === 1'b1 && acked_at < 0) begin
        acked_at = cycle;
        value = reg_rdata;
      end
      next_cycle();
      if (acked_at >= 0)
        reg_req <= 1'b0;
    end
    #(fraction * period_ns);
    rst_n = 1'b1;
    if (acked_at >= 0) begin
      if (value !== ID_VALUE)
        fail($sformatf("ID read as reset fell returned %08h", value));
    end else begin
      waited = 0;
      while (acked_at < 0 && waited < 12) begin
        @(negedge clk);
        if (reg_ack === 1'b1) begin
          acked_at = waited;
          value = reg_rdata;
        end
        waited++;
      end
      if (acked_at < 3 || acked_at > 4)
        fail($sformatf("request held through reset acknowledged in cycle %0d after rst_n rose, expected 3 or 4", acked_at));
      if (value !== ID_VALUE)
        fail($sformatf("request held through reset read %08h, expected the ID", value));
      next_cycle();
      reg_req <= 1'b0;
    end
    reg_lock = 1'b0;
    reset_bench_state();
    wait_ready("after a reset with a request outstanding");
    write_config(group_setting(group));
    job = new_job(group, $sformatf("%s window %0d after a reset with a request outstanding", case_name, group));
    launch(job);
    wait_idle();

    // Reset during a memory test, which has overwritten the matrix
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_start("memory test cut by reset");
    wait_cycles(500 + random_below(STREAM_TEST, 2000));
    apply_reset(4, reset_fraction());
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after a reset during the memory test", bist_done, bist_fail));
    reg_expect(ADDR_STATUS, STATUS_INIT, 32'hFF & ~STATUS_PHASE, "first request after a reset during the memory test");
    wait_ready("after a reset during the memory test");
    reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "after a reset during the memory test");
    reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "after a reset during the memory test");
    bp_gap_mode = 2;
    corr_mode = 1;
    run_groups(0, group);
  endtask

  task automatic test_bist();
    int          cycles;
    int          group;
    int          job;
    int          waited;
    string       names [$];

    wait_ready("after reset");
    fallback_case("bist");
    group = small_group(256);

    // Through BIST_CTRL, with refused requests and a bist_en rise meanwhile
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_start("memory test from BIST_CTRL");
    reg_write(ADDR_MAT_LOW, 32'h1);
    reg_write(ADDR_CONFIG, 32'h0001_0001);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG written during the memory test");
    reg_expect(ADDR_ERROR, ERROR_MAT_BUSY | ERROR_BUSY_WRITE, 32'hFFFF_FFFF, "writes during the memory test");
    reg_write(ADDR_ERROR, ERROR_MAT_BUSY | ERROR_BUSY_WRITE);
    bist_en <= 1'b1;
    wait_bist_done("memory test from BIST_CTRL", cycles);
    check_bist_results("memory test from BIST_CTRL", 32'h0, 4'h0);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL,
               "bist_en raised during a memory test");
    bist_en <= 1'b0;
    wait_ready("after the memory test");
    bp_gap_mode = 1;
    corr_mode = 1;
    run_groups(0, group);

    // Through bist_en, with a first beat offered from the edge at which
    // bist_done rises. The launch is made at that edge, ahead of the drive
    // point, so the BP driver presents the beat in the same cycle.
    bist_en <= 1'b1;
    wait_bist_start("memory test from bist_en");
    bp_gap_mode = 0;
    job = empty_window_job(group, $sformatf("%s window %0d offered as bist_done rises", case_name, group));
    fork
      begin
        @(posedge bist_done);
        launch(job);
      end
    join_none
    wait_bist_done("memory test from bist_en", cycles);
    check_bist_results("memory test from bist_en", 32'h0, 4'h0);
    bist_en <= 1'b0;

    // Taken as bp_ready rises at F + READY_AFTER_BIST, so at the edge after
    waited = 0;
    while (window_starts.size() == 0 && waited < 1000) begin
      next_cycle();
      waited++;
    end
    if (window_starts.size() == 0)
      give_up("window offered as bist_done rose not taken within 1000 cycles");
    if (window_starts[0] != bist_done_cycle + READY_AFTER_BIST + 1)
      fail($sformatf("window offered as bist_done rose taken at edge F + %0d, expected F + %0d",
                     window_starts[0] - bist_done_cycle, READY_AFTER_BIST + 1));
    wait_idle();
    bp_gap_mode = 1;
    wait_ready("after the memory test from bist_en");
    run_groups(0, group);

    // bist_en raised during a window waits for its end. MAX_CYCLES is read
    // before the window and after the test, which must leave it unchanged.
    expect_max_cycles("before a window and a memory test");
    job = new_job(group, $sformatf("%s window %0d with bist_en raised", case_name, group));
    launch(job);
    while (awaiting_output == 0)
      next_cycle();
    bist_en <= 1'b1;
    wait_cycles(20);
    reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST_BUSY, "bist_en raised during a window");
    wait_idle();
    wait_bist_start("memory test requested during a window");
    wait_bist_done("memory test requested during a window", cycles);
    check_bist_results("memory test requested during a window", 32'h0, 4'h0);
    expect_max_cycles("after a window and a memory test");
    bist_en <= 1'b0;
    wait_ready("after the memory test requested during a window");
    run_groups(0, group);

    // Right after a decode with complemented banks, whose offset words stay
    // set until the next clear. The test must read the stored words alone.
    if (!cases_for("complement", names) && !cases_for("heavy", names))
      give_up("tests/cases/index.txt lists no case file for complement or heavy");
    load_case(names[0]);
    bp_gap_mode = 0;
    corr_mode = 0;
    last_flipped = 0;
    for (int listed = 0; listed < group_count && listed < 4 && last_flipped == 0; listed++)
      run_groups(listed, listed);
    if (last_flipped == 0)
      fail($sformatf("%s: no window among the first four complemented the pivot's bank", case_name));
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_start("memory test after a complemented decode");
    wait_bist_done("memory test after a complemented decode", cycles);
    check_bist_results("memory test after a complemented decode", 32'h0, 4'h0);
    wait_ready("after the memory test after a complemented decode");
    fallback_case("bist");
    run_groups(0, group);
  endtask

  task automatic test_complement();
    int job;
    bp_gap_mode = 1;
    corr_mode = 0;
    run_listed("complement");

    // Reset in a pass whose pivot bank is complemented, then the same window
    if (flipped_most <= 0)
      give_up("no window of the complement cases complemented the pivot's bank");
    if (flipped_case != case_name)
      load_case(flipped_case);
    restore_setup(flipped_group);
    job = new_job(flipped_group, $sformatf("%s window %0d cut by reset", case_name, flipped_group));
    cut_pass(job, 1'b1, "reset in a complemented pass");
    wait_ready("after a reset in a complemented pass");
    write_config(group_setting(flipped_group));
    job = new_job(flipped_group, $sformatf("%s window %0d after a reset in a complemented pass", case_name, flipped_group));
    launch(job);
    wait_idle();
  endtask

  // A window whose stream ends on its first beat, so it fails with one beat
  function automatic int short_window_job(input int group, input string label);
    int job;
    job = new_job(group, label);
    job_count[job]       = 1;
    job_last[job]        = 0;
    job_expect[job]      = -1;
    job_beats[job]       = 1;
    job_beat[job]        = CORR_LAST | CORR_FAILURE;
    job_result[job]      = RESULT_FAILED;
    job_result_mask[job] = RESULT_OUTCOME;
    job_score[job]       = 32'h0;
    job_errors[job]      = ERROR_STREAM_SHORT;
    return job;
  endfunction

  // Runs a window of one correction beat and holds that beat for `hold`
  // cycles under back-pressure. With `aim` set, the beat is then taken at
  // edge D while a request to MAX_CYCLES, a read or with `write` a write of
  // 0, is first sampled at edge D + offset (offset -1, 0 or 1). A write
  // aimed at -1 is acknowledged at D. The task returns once the window has
  // been checked.
  task automatic held_window(input int job, input int hold, input bit aim, input int offset,
                             input bit write, output logic [31:0] value);
    int    sample_edge;
    int    waited;
    string access;
    access = write ? "MAX_CYCLES write" : "MAX_CYCLES read";
    wait_idle();
    corr_mode = 7;
    corr_ready <= 1'b0;
    launch(job);
    waited = 0;
    while (corr_valid !== 1'b1 && waited < OUTPUT_WAIT) begin
      next_cycle();
      waited++;
    end
    if (corr_valid !== 1'b1)
      give_up($sformatf("%s: no correction beat to hold", job_label[job]));
    wait_cycles(hold);

    while (reg_lock)
      next_cycle();
    reg_lock = 1'b1;
    value = '0;
    sample_edge = -1;
    fork
      begin
        wait_cycles(aim && offset < 0 ? 1 : 0);
        corr_ready <= 1'b1;
      end
      begin
        wait_cycles(aim && offset > 0 ? 1 : 0);
        if (aim)
          reg_transfer(write, ADDR_MAX_CYCLES, 32'h0, value, sample_edge);
      end
    join
    reg_lock = 1'b0;
    corr_mode = 0;
    wait_idle();

    if (aim) begin
      $display("%s: %0d cycles, %s first sampled at edge %0d, last beat taken at edge %0d",
               job_label[job], job_cycles[job], access, sample_edge, last_end_edge);
      if (sample_edge - last_end_edge != offset)
        fail($sformatf("%s: %s first sampled at edge %0d, %0d edges from the last beat at edge %0d, aimed at %0d",
                       job_label[job], access, sample_edge, sample_edge - last_end_edge, last_end_edge, offset));
    end
  endtask

  task automatic expect_value(input logic [31:0] value, input int expected, input string context_text);
    if (value !== expected)
      fail($sformatf("%s: MAX_CYCLES read %0d, expected %0d", context_text, value, expected));
  endtask

  task automatic test_max_cycles();
    int          job;
    int          groups [3];
    int          lengths [3];
    int          longest;
    int          earlier;
    int          length;
    int          offsets [2];
    int          leads [2];
    int          acked_cycle;
    int          waited;
    real         fraction;
    string       aim_text;
    logic [31:0] value;
    logic [31:0] config_before;
    logic [31:0] address_before;

    // First request after reset, then the heavy windows
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after reset");
    wait_ready("after reset");
    test_heavy();
    expect_max_cycles("after the heavy windows");
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "second read after the heavy windows");

    // Three windows, the longest in the middle
    fallback_case("max_cycles");
    if (group_count < 3)
      give_up($sformatf("%s holds %0d windows, 3 needed", case_name, group_count));
    groups = '{0, group_count - 1, 1};
    bp_gap_mode = 1;
    corr_mode = 0;
    longest = 0;
    foreach (groups[i]) begin
      wait_idle();
      apply_setup(groups[i]);
      job = new_job(groups[i], $sformatf("%s window %0d, %0d of 3", case_name, groups[i], i + 1));
      launch(job);
      wait_idle();
      lengths[i] = job_cycles[job];
      if (lengths[i] > longest)
        longest = lengths[i];
    end
    $display("windows of %0d, %0d and %0d cycles", lengths[0], lengths[1], lengths[2]);
    if (lengths[1] <= lengths[0] || lengths[1] <= lengths[2])
      fail($sformatf("the middle window of %0d, %0d and %0d cycles is not the longest", lengths[0], lengths[1], lengths[2]));
    reg_expect(ADDR_MAX_CYCLES, longest, 32'hFFFF_FFFF, "after three windows");
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "second read with no window since the first");
    longest_since_read = 0;

    // Failed windows: alone, and held longer than a decoded window before it
    job = short_window_job(1, "short stream");
    launch(job);
    wait_idle();
    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "after a failed window alone");
    job = new_job(1, $sformatf("%s window 1 before a held failed window", case_name));
    launch(job);
    wait_idle();
    earlier = job_cycles[job];
    job = short_window_job(1, "short stream held past the window before");
    held_window(job, earlier + 50, 1'b0, 0, 1'b0, value);
    if (job_cycles[job] <= earlier)
      fail($sformatf("held failed window of %0d cycles, not longer than the %0d before", job_cycles[job], earlier));
    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "after a held failed window");
    longest_since_read = 0;

    // Read first sampled at the edge that takes the last beat, after a
    // longer window: it returns the longer one, and keeps the new one
    job = short_window_job(0, "short stream held 2,500 cycles");
    held_window(job, 2500, 1'b0, 0, 1'b0, value);
    earlier = job_cycles[job];
    apply_setup(0);
    job = empty_window_job(0, $sformatf("%s window 0 empty, beat taken at the read", case_name));
    held_window(job, 200, 1'b1, 0, 1'b0, value);
    expect_value(value, earlier, "read first sampled at the last beat's edge");
    if (job_cycles[job] >= earlier)
      fail($sformatf("window of %0d cycles at the read, not shorter than the %0d before", job_cycles[job], earlier));
    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "read after one at the last beat's edge");

    // Read first sampled one edge before the last beat
    job = short_window_job(0, "short stream held 900 cycles");
    held_window(job, 900, 1'b0, 0, 1'b0, value);
    earlier = job_cycles[job];
    job = short_window_job(0, "short stream, beat taken one edge after the read");
    held_window(job, 300, 1'b1, -1, 1'b0, value);
    expect_value(value, earlier, "read first sampled one edge before the last beat");
    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "read after one an edge before the last beat");

    // Read in the first cycle after the update, after a shorter window
    job = short_window_job(0, "short stream held 50 cycles");
    held_window(job, 50, 1'b0, 0, 1'b0, value);
    earlier = job_cycles[job];
    job = short_window_job(0, "short stream, beat taken one edge before the read");
    held_window(job, 400, 1'b1, 1, 1'b0, value);
    if (job_cycles[job] <= earlier)
      fail($sformatf("window of %0d cycles before the read, not longer than the %0d before", job_cycles[job], earlier));
    expect_value(value, job_cycles[job], "read first sampled one edge after the last beat");
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "read after one an edge after the last beat");
    longest_since_read = 0;

    // Writes are acknowledged and change nothing
    job = short_window_job(0, "short stream held 700 cycles");
    held_window(job, 700, 1'b0, 0, 1'b0, value);
    length = job_cycles[job];
    reg_read(ADDR_CONFIG, config_before);
    reg_read(ADDR_MAT_ADDR, address_before);
    reg_write(ADDR_MAX_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_MAX_CYCLES, 32'h0);
    reg_write(ADDR_MAX_CYCLES, length + 1);
    reg_write(ADDR_MAX_CYCLES, 32'h0001_0001);
    reg_expect(ADDR_CONFIG, config_before, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
    reg_expect(ADDR_MAT_ADDR, address_before, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
    reg_expect(ADDR_MAX_CYCLES, length, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
    reg_write(ADDR_MAX_CYCLES, 32'h0000_5A5A);
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "write after the read");
    longest_since_read = 0;

    // Writes first sampled at the last beat's edge, and acknowledged at it,
    // each with a longer and with a shorter window than the value before
    offsets = '{0, -1};
    foreach (offsets[i]) begin
      aim_text = offsets[i] == 0 ? "first sampled at" : "acknowledged at";
      job = short_window_job(0, "short stream before a write");
      launch(job);
      wait_idle();
      earlier = job_cycles[job];
      job = short_window_job(0, $sformatf("short stream, beat taken as a write is %s its edge", aim_text));
      held_window(job, 300, 1'b1, offsets[i], 1'b1, value);
      if (job_cycles[job] <= earlier)
        fail($sformatf("window of %0d cycles at the write, not longer than the %0d before", job_cycles[job], earlier));
      reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF,
                 $sformatf("write %s the last beat's edge of a longer window", aim_text));

      job = short_window_job(0, "short stream held 900 cycles before a write");
      held_window(job, 900, 1'b0, 0, 1'b0, value);
      earlier = job_cycles[job];
      job = short_window_job(0, $sformatf("short stream, beat taken as a write is %s its edge", aim_text));
      held_window(job, 200, 1'b1, offsets[i], 1'b1, value);
      if (job_cycles[job] >= earlier)
        fail($sformatf("window of %0d cycles at the write, not shorter than the %0d before", job_cycles[job], earlier));
      reg_expect(ADDR_MAX_CYCLES, earlier, 32'hFFFF_FFFF,
                 $sformatf("write %s the last beat's edge of a shorter window", aim_text));
    end
    longest_since_read = 0;

    // Reset in the middle of a decode, and a read in the first cycle after it
    job = new_job(0, $sformatf("%s window 0 before a reset", case_name));
    launch(job);
    wait_idle();
    job = new_job(0, $sformatf("%s window 0 cut by reset", case_name));
    launch(job);
    while (awaiting_output == 0)
      next_cycle();
    wait_cycles(100 + random_below(STREAM_TEST, 400));
    apply_reset(4, reset_fraction());
    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after a reset in a window");
    wait_ready("after a reset in a window");
    write_config(group_setting(0));
    job = new_job(0, $sformatf("%s window 0 after a reset in a window", case_name));
    launch(job);
    wait_idle();
    expect_max_cycles("after a reset in a window and one window");

    // Reads held through reset, each after a failed window not yet read. The
    // first is presented in the cycle after F1, so it is sampled once before
    // the block is in reset, and the second in the cycle after F2 or F3.
    // Both must be sampled again at R3.
    leads = '{0, 1 + random_below(STREAM_TEST, 2)};
    foreach (leads[i]) begin
      job = short_window_job(0, "short stream before a read held through reset");
      launch(job);
      wait_idle();
      while (reg_lock)
        next_cycle();
      reg_lock = 1'b1;
      fraction = reset_fraction();
      acked_cycle = -1;
      value = '0;
      #(fraction * period_ns);
      rst_n = 1'b0;
      abort = 1'b1;
      for (int cycle = 0; cycle < 4; cycle++) begin
        @(negedge clk);
        if (reg_ack === 1'b1 && acked_cycle < 0)
          acked_cycle = edge_count;
        next_cycle();
        if (cycle == leads[i]) begin
          reg_req   <= 1'b1;
          reg_we    <= 1'b0;
          reg_addr  <= ADDR_MAX_CYCLES;
          reg_wdata <= 32'h0;
        end
      end
      #(fraction * period_ns);
      rst_n = 1'b1;
      waited = 0;
      while (acked_cycle < 0 && waited < 12) begin
        @(negedge clk);
        if (reg_ack === 1'b1) begin
          acked_cycle = edge_count;
          value = reg_rdata;
        end
        waited++;
      end
      $display("read of MAX_CYCLES presented in cycle F%0d, rst_n sampled high from edge %0d, acknowledged in cycle %0d",
               leads[i] + 1, rise_cycle + 1, acked_cycle);
      if (acked_cycle != rise_cycle + 3)
        fail($sformatf("read held through reset acknowledged in cycle %0d, expected cycle %0d (R3)",
                       acked_cycle, rise_cycle + 3));
      else if (value !== 32'h0)
        fail($sformatf("read held through reset: MAX_CYCLES read 0x%08h, expected 0x00000000", value));
      next_cycle();
      reg_req <= 1'b0;
      reg_lock = 1'b0;
      reset_bench_state();
      reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "after a read held through reset");
      wait_ready("after a read held through reset");
    end
    $display("%0d MAX_CYCLES reads checked against the port model", max_reads_checked);
  endtask

  task automatic test_bist_fault();
    int          macro_number;
    int          cycles;
    string       faulty;
    string       stuck;
    logic [31:0] slice_expected;
    logic [3:0]  top_expected;

    if (fault < 0 && mask_fault < 0)
      give_up("+test=bist_fault needs +fault=K or +mask_fault=K");
    slice_expected = 32'h0;
    top_expected = 4'h0;
    faulty = "";
    if (fault >= 0) begin
      macro_number = fault % 36;
      if (macro_number < 32)
        slice_expected[macro_number] = 1'b1;
      else
        top_expected[macro_number - 32] = 1'b1;
      faulty = $sformatf("macro %0d", macro_number);
      $display("fault %0d: macro %0d, bit %0d", fault, macro_number, fault / 36);
    end

    // Only the slice macros have a write mask
    if (mask_fault >= 0) begin
      macro_number = mask_fault % 36;
      if (macro_number >= 32)
        give_up($sformatf("+mask_fault=%0d names macro %0d, which has no write mask", mask_fault, macro_number));
      slice_expected[macro_number] = 1'b1;
      faulty = {faulty, faulty.len() > 0 ? " and " : "", $sformatf("macro %0d", macro_number)};
      stuck = (mask_fault / 2304) % 2 == 1 ? "enabled" : "disabled";
      $display("mask fault %0d: macro %0d, mask bit %0d stuck %s", mask_fault, macro_number, (mask_fault / 36) % 64, stuck);
    end

    wait_ready("after reset");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_start("memory test with a fault");
    wait_bist_done("memory test with a fault", cycles);
    check_bist_results($sformatf("memory test with a fault in %s", faulty), slice_expected, top_expected);

    // Reset clears the results and the pins
    apply_reset(4, reset_fraction());
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(ADDR_STATUS, STATUS_INIT, 32'hFF & ~STATUS_PHASE, "after reset");
    wait_ready("after reset");
  endtask

  // CONFIG written so that its acknowledge edge takes the first beat of the
  // smoke case's full-size window, raising ROWS from the 16 of the windows
  // before it to 128. The first syndrome beat has detectors at rows 16 and
  // above, and the window must decode with every one of them.
  task automatic test_config_race();
    int          group;
    int          job;
    int          sample_edge;
    int          start_edge;
    logic [31:0] setting;
    logic [31:0] earlier_setting;
    logic [31:0] ignored;

    bp_gap_mode = 0;
    corr_mode = 0;
    load_case("smoke.hex");
    group = group_count - 1;
    run_groups(0, group - 1);
    apply_setup(group);
    setting = current_config;
    earlier_setting = group_setting(group - 1);
    write_config({8'd0, earlier_setting[23:16], setting[15:0]});
    if ((case_words[group_window[group] + 1] >> earlier_setting[23:16]) == 64'h0)
      give_up("the full-size window has no detector above the rows of the window before it");

    // The request is first sampled at the next edge and acknowledged at the
    // one after, where the first beat is taken.
    job = new_job(group, $sformatf("%s window %0d, CONFIG at its first beat", case_name, group));
    jobs_issued++;
    check_jobs.push_back(job);
    start_edge = -1;
    fork
      reg_access(1'b1, ADDR_CONFIG, setting, ignored, sample_edge);
      begin
        next_cycle();
        for (int beat = 0; beat < job_count[job]; beat++) begin
          bp_valid <= 1'b1;
          bp_data  <= case_words[job_offset[job] + beat];
          bp_last  <= beat == job_last[job];
          do
            @(negedge clk);
          while (bp_ready !== 1'b1);
          if (beat == 0)
            start_edge = edge_count + 1;
          next_cycle();
          bp_valid <= 1'b0;
          bp_data  <= random_word(STREAM_BP);
          bp_last  <= random_next(STREAM_BP) % 2 == 0;
        end
      end
    join
    current_config = setting;
    if (start_edge != sample_edge + 1)
      fail($sformatf("CONFIG acknowledged at edge %0d, first beat taken at edge %0d", sample_edge + 1, start_edge));
    wait_idle();
    reg_expect(ADDR_CONFIG, setting, 32'hFFFF_FFFF, "CONFIG written at the first beat");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "CONFIG written at the first beat");
  endtask

  // ----------------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("mask_fault=%d", mask_fault));
    foreach (random_state[i])
      random_state[i] = (seed + 1) * 32'h9E37_79B9 + i * 32'h7F4A_7C15 + 1;
    foreach (matrix_copy[i])
      matrix_copy[i] = '0;
    case (test_name)
      "bist", "bist_fault": watchdog_cycles = 400000;
      "reset":              watchdog_cycles = 300000;
      default:              watchdog_cycles = 600000;
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Initial reset at its minimum length
    repeat (4) next_cycle();
    rst_n <= 1'b1;
    repeat (3) next_cycle();
    regfile_monitor::armed = 1'b1;

    case (test_name)
      "smoke":      begin wait_ready("after reset"); test_listed("smoke", 0, 0); end
      "workload":   begin wait_ready("after reset"); test_workload(); end
      "review":     begin wait_ready("after reset"); test_listed("review", 2, 1); end
      "heavy":      begin wait_ready("after reset"); test_heavy(); end
      "complement": begin wait_ready("after reset"); test_complement(); end
      "stream":     begin wait_ready("after reset"); test_stream(); end
      "regs":       test_regs();
      "reset":      test_reset();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "max_cycles": test_max_cycles();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (windows_checked > 0)
      $display("%0d windows checked", windows_checked);
    finish_run();
  end

endmodule
