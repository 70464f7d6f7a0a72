// =============================================================================
// fakeregfile_64x64.sv    64x64 1R1W register file model
// =============================================================================

// -----------------------------------------------------------------------------
// Pass monitor state
// -----------------------------------------------------------------------------

// Shared by the 32 slice macros, which publish their pins here at each edge.
// The instance of macro 0 judges the passes once the testbench has set armed
// after its first reset, so that other benches and the random states before
// reset are never judged. The testbench reads the figures and clears
// window_longest at the first beat of each window.
package regfile_monitor;

  localparam int MACROS      = 32;
  localparam int ROW_LIMIT   = 32;
  localparam int WRITE_LIMIT = 9;
  localparam int PASS_SPAN   = 80;
  localparam int ERROR_LIMIT = 20;
  localparam int LOG_LENGTH  = 4096;

  bit         armed = 1'b0;

  // Pins at the latest edge
  bit         present       [MACROS];
  bit         read_now      [MACROS];
  logic [5:0] read_row      [MACROS];
  bit         write_now     [MACROS];
  bit         write_matched [MACROS];
  logic [5:0] write_row     [MACROS];

  // Current pass
  int         pass_edge         = -1;
  int         pivot_row         = 0;
  int         rows_written [2]  = '{0, 0};
  bit         pivot_row_written = 1'b0;
  bit         writing           = 1'b0;

  // Every pass, at index passes - 1 modulo LOG_LENGTH
  int         log_pivot_row     [LOG_LENGTH];
  int         log_rows     [2]  [LOG_LENGTH];
  bit         log_flipped       [LOG_LENGTH];

  // Totals since time 0
  int         passes             = 0;
  int         length_sum         = 0;
  int         longest_pass       = 0;
  int         window_longest     = 0;
  int         latest_first_write = 0;
  int         pivot_bank_flipped = 0;
  int         errors             = 0;

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WIDTH = 64;

  logic [63:0] memory [0:63];
  logic [63:0] fault_mask;
  logic [63:0] mask_stuck_on;
  logic [63:0] mask_stuck_off;
  logic [63:0] read_word;
  logic        read_clash;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  realtime     read_time;
  realtime     read_time_held;
  realtime     write_time;
  realtime     clash_time;

  // Macro number from the instance path
  function automatic int token_digit(string path, string token);
    int digit;
    for (int i = 0; i + token.len() < path.len(); i++) begin
      if (path.substr(i, i + token.len() - 1) == token) begin
        digit = int'(path[i + token.len()]) - 48;
        if (digit >= 0 && digit <= 9)
          return digit;
      end
    end
    return -1;
  endfunction

  function automatic bit has_token(string path, string token);
    for (int i = 0; i + token.len() <= path.len(); i++)
      if (path.substr(i, i + token.len() - 1) == token)
        return 1'b1;
    return 1'b0;
  endfunction

  // A slice macro outside any u_slice<s> counts as slice 0, so that a
  // slice-level bench injects with the same numbers.
  function automatic int macro_number(string path);
    int slice;
    int collar;
    int bank;
    if (has_token(path, "u_ram_matrix"))
      return 32;
    if (has_token(path, "u_ram_llr"))
      return 33;
    if (has_token(path, "u_ram_hist"))
      return 34;
    if (has_token(path, "u_ram_pivot"))
      return 35;
    slice  = token_digit(path, "u_slice");
    collar = token_digit(path, "u_collar");
    bank   = token_digit(path, "u_bank");
    if (collar < 0 || bank < 0)
      return -1;
    if (slice < 0)
      slice = 0;
    return 8 * slice + 2 * collar + bank;
  endfunction

  // A mask fault K names macro K mod 36 and mask bit (K / 36) mod 64. The
  // bit is stuck disabled when (K / 2304) is even and stuck enabled when odd.
  initial begin
    string path;
    int    fault;
    int    mask_fault;
    path           = $sformatf("%m");
    fault_mask     = '0;
    mask_stuck_on  = '0;
    mask_stuck_off = '0;
    if ($value$plusargs("fault=%d", fault))
      if (fault >= 0 && fault % 36 == macro_number(path))
        fault_mask[(fault / 36) % WIDTH] = 1'b1;
    if ($value$plusargs("mask_fault=%d", mask_fault))
      if (mask_fault >= 0 && mask_fault % 36 == macro_number(path)) begin
        if ((mask_fault / 2304) % 2 == 1)
          mask_stuck_on[(mask_fault / 36) % WIDTH] = 1'b1;
        else
          mask_stuck_off[(mask_fault / 36) % WIDTH] = 1'b1;
      end
  end

  // Read and write of one word at one edge
  // The clocks may reach the model in either order within a time step, so
  // each port stamps its last access and the later one marks the clash.
  initial begin
    read_time      = -1.0;
    read_time_held = -1.0;
    write_time     = -1.0;
    clash_time     = -2.0;
    read_clash     = 1'b0;
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word      <= memory[raddr_in] ^ fault_mask;
      read_clash     <= write_time == $realtime && write_address == raddr_in;
      read_time       = $realtime;
      read_address    = raddr_in;
      read_time_held <= $realtime;
    end
  end

  logic [63:0] write_mask;

  assign write_mask = (wmask_in | mask_stuck_on) & ~mask_stuck_off;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~write_mask) | (wdata_in & write_mask);
      if (read_time == $realtime && read_address == waddr_in)
        clash_time <= $realtime;
      write_time    = $realtime;
      write_address = waddr_in;
    end
  end

  assign rdata_out = (read_clash || clash_time == read_time_held) ? 'x : read_word;

  // ---------------------------------------------------------------------------
  // Pass monitor
  // ---------------------------------------------------------------------------

  // A pass write is a whole-word write of the row that this macro read three
  // edges before. Pins are published at the rising edge and judged at the
  // falling edge, after every macro has published.
  int         this_macro = -1;
  bit   [2:0] read_history = '0;
  logic [5:0] read_row_history [3];

  initial begin
    this_macro = macro_number($sformatf("%m"));
    if (this_macro >= 0 && this_macro < regfile_monitor::MACROS)
      regfile_monitor::present[this_macro] = 1'b1;
  end

  always @(posedge rclk) begin
    bit read_valid;
    bit write_valid;
    if (this_macro >= 0 && this_macro < regfile_monitor::MACROS) begin
      read_valid  = ren_in === 1'b1;
      write_valid = wen_in === 1'b1 && wmask_in === '1;
      regfile_monitor::read_now[this_macro]      = read_valid;
      regfile_monitor::read_row[this_macro]      = raddr_in;
      regfile_monitor::write_now[this_macro]     = write_valid;
      regfile_monitor::write_row[this_macro]     = waddr_in;
      regfile_monitor::write_matched[this_macro] = write_valid && read_history[2] && read_row_history[2] === waddr_in;
      read_history        = {read_history[1:0], read_valid};
      read_row_history[2] = read_row_history[1];
      read_row_history[1] = read_row_history[0];
      read_row_history[0] = raddr_in;
    end
  end

  int edge_index = 0;
  bit all_read_before [2] = '{1'b0, 1'b0};
  int macro_rows [regfile_monitor::MACROS];
  int first_write_edge [4];

  function automatic void monitor_error(input string message);
    regfile_monitor::errors++;
    if (regfile_monitor::errors <= regfile_monitor::ERROR_LIMIT)
      $error("regfile monitor, edge %0d: %s", edge_index, message);
  endfunction

  function automatic string macro_place(input int macro);
    return $sformatf("slice %0d collar %0d bank %0d", macro / 8, (macro % 8) / 2, macro % 2);
  endfunction

  // Cycle 3 of a pass: every collar of every slice reads the pivot row in
  // the pivot's bank, with no such common read on the edge before and none
  // in the other bank. Refill reads touch one collar a slice, so they never
  // look like this.
  task automatic monitor_reads();
    bit         all_read [2];
    bit         seen [2];
    logic [5:0] common_row [2];
    int         bank;
    for (int b = 0; b < 2; b++) begin
      all_read[b] = 1'b1;
      seen[b]     = 1'b0;
      for (int m = b; m < regfile_monitor::MACROS; m += 2) begin
        if (!regfile_monitor::present[m])
          continue;
        if (!regfile_monitor::read_now[m]) begin
          all_read[b] = 1'b0;
        end else if (!seen[b]) begin
          seen[b]       = 1'b1;
          common_row[b] = regfile_monitor::read_row[m];
        end else if (regfile_monitor::read_row[m] !== common_row[b]) begin
          all_read[b] = 1'b0;
        end
      end
      all_read[b] = all_read[b] && seen[b];
    end

    if (all_read[0] != all_read[1] && !all_read_before[0] && !all_read_before[1]) begin
      bank = all_read[1] ? 1 : 0;
      regfile_monitor::passes++;
      regfile_monitor::pass_edge         = edge_index;
      regfile_monitor::pivot_row         = 64 * bank + int'(common_row[bank]);
      regfile_monitor::rows_written      = '{0, 0};
      regfile_monitor::pivot_row_written = 1'b0;
      log_pass();
      foreach (macro_rows[m])
        macro_rows[m] = 0;
      foreach (first_write_edge[s])
        first_write_edge[s] = -1;

      // Refill reads are held off in both banks in this cycle
      for (int m = 1 - bank; m < regfile_monitor::MACROS; m += 2)
        if (regfile_monitor::present[m] && regfile_monitor::read_now[m])
          monitor_error($sformatf("%s reads row %0d at the pivot row read of row %0d",
                                  macro_place(m), regfile_monitor::read_row[m], regfile_monitor::pivot_row));
    end
    all_read_before = all_read;
  endtask

  function automatic void log_pass();
    int entry;
    entry = (regfile_monitor::passes - 1) % regfile_monitor::LOG_LENGTH;
    regfile_monitor::log_pivot_row[entry] = regfile_monitor::pivot_row;
    regfile_monitor::log_rows[0][entry]   = regfile_monitor::rows_written[0];
    regfile_monitor::log_rows[1][entry]   = regfile_monitor::rows_written[1];
    regfile_monitor::log_flipped[entry]   = regfile_monitor::pivot_row_written;
  endfunction

  task automatic monitor_writes();
    int  slice;
    int  bank;
    int  delay;
    int  length_before;
    bit  in_pass;
    bit  bank_writes [2];
    bit  out_of_step [2];
    logic [5:0] bank_row [2];

    in_pass = regfile_monitor::pass_edge >= 0 && edge_index <= regfile_monitor::pass_edge + regfile_monitor::PASS_SPAN;
    regfile_monitor::writing = 1'b0;
    bank_writes = '{1'b0, 1'b0};
    out_of_step = '{1'b0, 1'b0};
    for (int m = 0; m < regfile_monitor::MACROS; m++) begin
      if (!regfile_monitor::present[m] || !regfile_monitor::write_now[m])
        continue;
      slice = m / 8;
      bank  = m % 2;
      if (!regfile_monitor::write_matched[m]) begin
        if (in_pass)
          monitor_error($sformatf("%s writes row %0d during a pass without reading it three cycles before",
                                  macro_place(m), regfile_monitor::write_row[m]));
        continue;
      end

      // Every collar of every slice writes the same row of a bank
      if (!bank_writes[bank]) begin
        bank_writes[bank] = 1'b1;
        bank_row[bank]    = regfile_monitor::write_row[m];
      end else if (regfile_monitor::write_row[m] !== bank_row[bank]) begin
        out_of_step[bank] = 1'b1;
      end

      // The memory test also writes rows that it read three edges before,
      // at the ends of its march elements, with no pivot row read before it
      if (!in_pass)
        continue;

      // Rows of the pass in this macro
      regfile_monitor::writing = 1'b1;
      macro_rows[m]++;
      if (macro_rows[m] == regfile_monitor::ROW_LIMIT + 1)
        monitor_error($sformatf("the pass on pivot row %0d writes more than %0d rows in %s",
                                regfile_monitor::pivot_row, regfile_monitor::ROW_LIMIT, macro_place(m)));
      if (macro_rows[m] > regfile_monitor::rows_written[bank]) begin
        length_before = regfile_monitor::rows_written[0] > regfile_monitor::rows_written[1] ?
                        regfile_monitor::rows_written[0] : regfile_monitor::rows_written[1];
        regfile_monitor::rows_written[bank] = macro_rows[m];
        if (macro_rows[m] > length_before)
          regfile_monitor::length_sum++;
        if (macro_rows[m] > regfile_monitor::longest_pass)
          regfile_monitor::longest_pass = macro_rows[m];
        if (macro_rows[m] > regfile_monitor::window_longest)
          regfile_monitor::window_longest = macro_rows[m];
      end
      if (bank == regfile_monitor::pivot_row / 64 && int'(regfile_monitor::write_row[m]) == regfile_monitor::pivot_row % 64
          && !regfile_monitor::pivot_row_written) begin
        regfile_monitor::pivot_row_written = 1'b1;
        regfile_monitor::pivot_bank_flipped++;
      end

      // First write of the slice, counted from the start of the search,
      // which is four edges before the pivot row read
      if (first_write_edge[slice] < 0) begin
        first_write_edge[slice] = edge_index;
        delay = edge_index - (regfile_monitor::pass_edge - 4);
        if (delay > regfile_monitor::latest_first_write)
          regfile_monitor::latest_first_write = delay;
        if (delay > regfile_monitor::WRITE_LIMIT)
          monitor_error($sformatf("first write of slice %0d for pivot row %0d comes %0d cycles after the search, limit %0d",
                                  slice, regfile_monitor::pivot_row, delay, regfile_monitor::WRITE_LIMIT));
      end
    end

    if (regfile_monitor::writing)
      log_pass();

    for (int b = 0; b < 2; b++) begin
      if (!bank_writes[b])
        continue;
      for (int m = b; m < regfile_monitor::MACROS; m += 2)
        if (regfile_monitor::present[m] && !(regfile_monitor::write_now[m] && regfile_monitor::write_matched[m]))
          out_of_step[b] = 1'b1;
      if (out_of_step[b])
        monitor_error($sformatf("the collars of bank %0d do not write the same row in step (last pivot row %0d)",
                                b, regfile_monitor::pivot_row));
    end
  endtask

  always @(negedge rclk) begin
    if (this_macro == 0 && regfile_monitor::armed) begin
      edge_index++;
      monitor_reads();
      monitor_writes();
    end
  end

endmodule
