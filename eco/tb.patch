--- a/tb/osd_tb.sv
+++ b/tb/osd_tb.sv
@@ -35,6 +35,7 @@
   localparam logic [7:0] ADDR_MAT_ADDR   = 8'h04;
   localparam logic [7:0] ADDR_MAT_LOW    = 8'h05;
   localparam logic [7:0] ADDR_MAT_HIGH   = 8'h06;
+  localparam logic [7:0] ADDR_MAX_CYCLES = 8'h07;
   localparam logic [7:0] ADDR_DECODES    = 8'h08;
   localparam logic [7:0] ADDR_CYCLES     = 8'h09;
   localparam logic [7:0] ADDR_RESULT     = 8'h0A;
@@ -223,6 +224,7 @@
   logic [38:0] matrix_copy [1024];
   int          decodes_done = 0;
   int          longest_decode = 0;
+  int          longest_since_read = 0;
   int          windows_checked = 0;
 
   // Window jobs for the BP driver, and the expectations that go with them
@@ -239,6 +241,7 @@
   logic [31:0] job_score_mask   [JOB_LIMIT];
   logic [31:0] job_errors       [JOB_LIMIT];
   string       job_label        [JOB_LIMIT];
+  int          job_cycles       [JOB_LIMIT];
   int          job_group        [JOB_LIMIT];
   int          job_next = 0;
   int          bp_jobs [$];
@@ -432,6 +435,7 @@
       ADDR_MAT_ADDR:   return "MAT_ADDR";
       ADDR_MAT_LOW:    return "MAT_LOW";
       ADDR_MAT_HIGH:   return "MAT_HIGH";
+      ADDR_MAX_CYCLES: return "MAX_CYCLES";
       ADDR_DECODES:    return "DECODES";
       ADDR_CYCLES:     return "CYCLES";
       ADDR_RESULT:     return "RESULT";
@@ -448,10 +452,17 @@
   // The task returns at the drive point after the edge that completes it.
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int sample_edge);
-    int waited;
     while (reg_lock)
       next_cycle();
     reg_lock = 1'b1;
+    reg_transfer(write, address, data, read_data, sample_edge);
+    reg_lock = 1'b0;
+  endtask
+
+  // Same request for a caller that already holds reg_lock
+  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data, output int sample_edge);
+    int waited;
     reg_req   <= 1'b1;
     reg_we    <= write;
     reg_addr  <= address;
@@ -482,7 +493,6 @@
     reg_we    <= random_next(STREAM_REG) % 2 == 0;
     reg_addr  <= random_next(STREAM_REG) % 256;
     reg_wdata <= random_next(STREAM_REG);
-    reg_lock = 1'b0;
   endtask
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
@@ -510,6 +520,12 @@
     current_config = value & CONFIG_MASK;
   endtask
 
+  // Called once every window so far has been checked
+  task automatic expect_max_cycles(input string context_text);
+    reg_expect(ADDR_MAX_CYCLES, longest_since_read, 32'hFFFF_FFFF, context_text);
+    longest_since_read = 0;
+  endtask
+
   // ----------------------------------------------------------------------------
   // Matrix loading
   // ----------------------------------------------------------------------------
@@ -759,6 +775,7 @@
           corr_ready <= level;
         end
         6: corr_ready <= !corr_ready;
+        7: ;  // driven by the test that aims a beat at an edge
         default: corr_ready <= 1'b1;
       endcase
     end
@@ -781,6 +798,15 @@
   bit          bist_done_before = 1'b0;
   int          bist_done_cycle = -1;
   bit          bist_clear_open = 1'b0;
+  int          last_end_edge = -1;
+  int          request_edge = -1;
+
+  // MAX_CYCLES as each edge leaves it, and the value that a read first
+  // sampled at max_read_edge must return
+  logic [31:0] max_cycles_model = '0;
+  logic [31:0] max_read_value = '0;
+  int          max_read_edge = -1;
+  int          max_reads_checked = 0;
 
   // Ports are sampled at the falling edge, where all of them are settled.
   // Cycle k lies between rising edges k and k+1, so a handshake seen in cycle
@@ -875,6 +901,7 @@
         corr_seen_low.push_back(corr_low_cycle);
         if (corr_data[15] && awaiting_output > 0) begin
           awaiting_output--;
+          last_end_edge = cycle + 1;
           window_tally_end.push_back(pass_tally());
         end
       end else if (corr_valid === 1'b1 && rst_n) begin
@@ -889,6 +916,36 @@
         fail("reg_ack high for two cycles in a row");
       if (!(reg_ack === 1'b1 && !reg_we) && reg_rdata !== 32'h0)
         fail($sformatf("reg_rdata %08h outside the acknowledge cycle of a read", reg_rdata));
+
+      // MAX_CYCLES read, acknowledged in the cycle after its first sample
+      if (reg_ack === 1'b1 && !reg_we && reg_addr == ADDR_MAX_CYCLES) begin
+        max_reads_checked++;
+        if (max_read_edge != cycle)
+          fail($sformatf("MAX_CYCLES read acknowledged in cycle %0d, first sampled at edge %0d",
+                         cycle, max_read_edge));
+        else if (reg_rdata !== max_read_value)
+          fail($sformatf("MAX_CYCLES read 0x%08h, first sampled at edge %0d, expected 0x%08h",
+                         reg_rdata, cycle, max_read_value));
+      end
+
+      // MAX_CYCLES at the next edge. The block is in reset from F3 to R2, and
+      // otherwise a read first sampled at the edge clears it before a window
+      // whose last beat is taken there is compared.
+      if (fall_cycle >= 0 && cycle + 1 >= fall_cycle + 3 && (!rst_n || cycle + 1 <= rise_cycle + 2)) begin
+        max_cycles_model = '0;
+        max_read_edge = -1;
+      end else begin
+        if (reg_req === 1'b1 && reg_ack !== 1'b1 && request_edge != cycle) begin
+          request_edge = cycle + 1;
+          if (!reg_we && reg_addr == ADDR_MAX_CYCLES) begin
+            max_read_edge = cycle + 1;
+            max_read_value = max_cycles_model;
+            max_cycles_model = '0;
+          end
+        end
+        if (last_end_edge == cycle + 1 && last_start_edge >= 0 && cycle + 1 - last_start_edge > max_cycles_model)
+          max_cycles_model = cycle + 1 - last_start_edge;
+      end
     end
     reg_req_before = reg_req;
     reg_ack_before = reg_ack === 1'b1;
@@ -1190,6 +1247,9 @@
         cycles = end_edge - start_edge;
         if (cycles > longest_decode)
           longest_decode = cycles;
+        if (cycles > longest_since_read)
+          longest_since_read = cycles;
+        job_cycles[job] = cycles;
         $display("%s: %0d correction beats, decode %0d cycles (edges %0d to %0d)",
                  job_label[job], index, cycles, start_edge, end_edge);
         check_passes(job);
@@ -1229,6 +1289,7 @@
     jobs_finished = jobs_issued;
     current_config = CONFIG_RESET;
     decodes_done = 0;
+    longest_since_read = 0;
     bist_running = 1'b0;
     ready_rise_cycle = -1;
     abort = 1'b0;
@@ -1441,7 +1502,7 @@
     int          sample_edge;
     int          start_edge;
     logic [7:0]  unmapped [6];
-    logic [7:0]  readonly [7];
+    logic [7:0]  readonly [8];
 
     // First cycle after reset, and the histogram clear
     reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first request after reset");
@@ -1469,16 +1530,18 @@
     reg_expect(ADDR_MAT_ADDR, 32'h0, 32'hFFFF_FFFF, "reset values");
     reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "reset values");
     reg_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset values");
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset values");
     reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "reset values");
     reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "reset values");
 
     // Unmapped addresses and read-only registers
-    unmapped = '{8'h07, 8'h0D, 8'h10, 8'h3C, 8'h80, 8'hFF};
+    unmapped = '{8'h47, 8'h0D, 8'h10, 8'h3C, 8'h80, 8'hFF};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
     end
-    readonly = '{ADDR_ID, ADDR_STATUS, ADDR_DECODES, ADDR_CYCLES, ADDR_RESULT, ADDR_SCORE, ADDR_BIST_SLICE};
+    readonly = '{ADDR_ID, ADDR_STATUS, ADDR_MAX_CYCLES, ADDR_DECODES, ADDR_CYCLES, ADDR_RESULT, ADDR_SCORE,
+                 ADDR_BIST_SLICE};
     foreach (readonly[i])
       reg_write(readonly[i], 32'hFFFF_FFFF);
     reg_write(ADDR_BIST_TOP, 32'hFFFF_FFFF);
@@ -1486,6 +1549,7 @@
     reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
     reg_expect(ADDR_DECODES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
     reg_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
     reg_expect(ADDR_BIST_SLICE, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
     reg_expect(ADDR_BIST_TOP, 32'h0, 32'hFFFF_FFFF, "after writes to read-only registers");
     reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "after writes to unmapped addresses");
@@ -1603,6 +1667,7 @@
     if (value !== sample_edge - 1 - start_edge)
       fail($sformatf("CYCLES read %0d during a window at edge %0d, expected %0d (first beat at edge %0d)",
                      value, sample_edge, sample_edge - 1 - start_edge, start_edge));
+    expect_max_cycles("during a window");
     reg_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST_BUSY, "after BIST_CTRL during a window");
     wait_idle();
     reg_expect(ADDR_STATUS, 32'h0, 32'hFF, "after a window with refused writes");
@@ -1617,6 +1682,7 @@
     launch(job);
     wait_idle();
     reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "end of the register test");
+    expect_max_cycles("end of the register test");
   endtask
 
   // Applies reset while a long pass of the running window writes its second
@@ -1825,6 +1891,7 @@
       next_cycle();
     wait_cycles(100 + random_below(STREAM_TEST, 400));
     apply_reset(5, reset_fraction());
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after a reset during the decode");
     wait_ready("after a reset during the decode");
     write_config(group_setting(group));
     job = new_job(group, $sformatf("%s window %0d after a reset during the decode", case_name, group));
@@ -1980,7 +2047,9 @@
     wait_ready("after the memory test from bist_en");
     run_groups(0, group);
 
-    // bist_en raised during a window waits for its end
+    // bist_en raised during a window waits for its end. MAX_CYCLES is read
+    // before the window and after the test, which must leave it unchanged.
+    expect_max_cycles("before a window and a memory test");
     job = new_job(group, $sformatf("%s window %0d with bist_en raised", case_name, group));
     launch(job);
     while (awaiting_output == 0)
@@ -1992,6 +2061,7 @@
     wait_bist_start("memory test requested during a window");
     wait_bist_done("memory test requested during a window", cycles);
     check_bist_results("memory test requested during a window", 32'h0, 4'h0);
+    expect_max_cycles("after a window and a memory test");
     bist_en <= 1'b0;
     wait_ready("after the memory test requested during a window");
     run_groups(0, group);
@@ -2038,6 +2108,302 @@
     wait_idle();
   endtask
 
+  // A window whose stream ends on its first beat, so it fails with one beat
+  function automatic int short_window_job(input int group, input string label);
+    int job;
+    job = new_job(group, label);
+    job_count[job]       = 1;
+    job_last[job]        = 0;
+    job_expect[job]      = -1;
+    job_beats[job]       = 1;
+    job_beat[job]        = CORR_LAST | CORR_FAILURE;
+    job_result[job]      = RESULT_FAILED;
+    job_result_mask[job] = RESULT_OUTCOME;
+    job_score[job]       = 32'h0;
+    job_errors[job]      = ERROR_STREAM_SHORT;
+    return job;
+  endfunction
+
+  // Runs a window of one correction beat and holds that beat for `hold`
+  // cycles under back-pressure. With `aim` set, the beat is then taken at
+  // edge D while a request to MAX_CYCLES, a read or with `write` a write of
+  // 0, is first sampled at edge D + offset (offset -1, 0 or 1). A write
+  // aimed at -1 is acknowledged at D. The task returns once the window has
+  // been checked.
+  task automatic held_window(input int job, input int hold, input bit aim, input int offset,
+                             input bit write, output logic [31:0] value);
+    int    sample_edge;
+    int    waited;
+    string access;
+    access = write ? "MAX_CYCLES write" : "MAX_CYCLES read";
+    wait_idle();
+    corr_mode = 7;
+    corr_ready <= 1'b0;
+    launch(job);
+    waited = 0;
+    while (corr_valid !== 1'b1 && waited < OUTPUT_WAIT) begin
+      next_cycle();
+      waited++;
+    end
+    if (corr_valid !== 1'b1)
+      give_up($sformatf("%s: no correction beat to hold", job_label[job]));
+    wait_cycles(hold);
+
+    while (reg_lock)
+      next_cycle();
+    reg_lock = 1'b1;
+    value = '0;
+    sample_edge = -1;
+    fork
+      begin
+        wait_cycles(aim && offset < 0 ? 1 : 0);
+        corr_ready <= 1'b1;
+      end
+      begin
+        wait_cycles(aim && offset > 0 ? 1 : 0);
+        if (aim)
+          reg_transfer(write, ADDR_MAX_CYCLES, 32'h0, value, sample_edge);
+      end
+    join
+    reg_lock = 1'b0;
+    corr_mode = 0;
+    wait_idle();
+
+    if (aim) begin
+      $display("%s: %0d cycles, %s first sampled at edge %0d, last beat taken at edge %0d",
+               job_label[job], job_cycles[job], access, sample_edge, last_end_edge);
+      if (sample_edge - last_end_edge != offset)
+        fail($sformatf("%s: %s first sampled at edge %0d, %0d edges from the last beat at edge %0d, aimed at %0d",
+                       job_label[job], access, sample_edge, sample_edge - last_end_edge, last_end_edge, offset));
+    end
+  endtask
+
+  task automatic expect_value(input logic [31:0] value, input int expected, input string context_text);
+    if (value !== expected)
+      fail($sformatf("%s: MAX_CYCLES read %0d, expected %0d", context_text, value, expected));
+  endtask
+
+  task automatic test_max_cycles();
+    int          job;
+    int          groups [3];
+    int          lengths [3];
+    int          longest;
+    int          earlier;
+    int          length;
+    int          offsets [2];
+    int          leads [2];
+    int          acked_cycle;
+    int          waited;
+    real         fraction;
+    string       aim_text;
+    logic [31:0] value;
+    logic [31:0] config_before;
+    logic [31:0] address_before;
+
+    // First request after reset, then the heavy windows
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after reset");
+    wait_ready("after reset");
+    test_heavy();
+    expect_max_cycles("after the heavy windows");
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "second read after the heavy windows");
+
+    // Three windows, the longest in the middle
+    fallback_case("max_cycles");
+    if (group_count < 3)
+      give_up($sformatf("%s holds %0d windows, 3 needed", case_name, group_count));
+    groups = '{0, group_count - 1, 1};
+    bp_gap_mode = 1;
+    corr_mode = 0;
+    longest = 0;
+    foreach (groups[i]) begin
+      wait_idle();
+      apply_setup(groups[i]);
+      job = new_job(groups[i], $sformatf("%s window %0d, %0d of 3", case_name, groups[i], i + 1));
+      launch(job);
+      wait_idle();
+      lengths[i] = job_cycles[job];
+      if (lengths[i] > longest)
+        longest = lengths[i];
+    end
+    $display("windows of %0d, %0d and %0d cycles", lengths[0], lengths[1], lengths[2]);
+    if (lengths[1] <= lengths[0] || lengths[1] <= lengths[2])
+      fail($sformatf("the middle window of %0d, %0d and %0d cycles is not the longest", lengths[0], lengths[1], lengths[2]));
+    reg_expect(ADDR_MAX_CYCLES, longest, 32'hFFFF_FFFF, "after three windows");
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "second read with no window since the first");
+    longest_since_read = 0;
+
+    // Failed windows: alone, and held longer than a decoded window before it
+    job = short_window_job(1, "short stream");
+    launch(job);
+    wait_idle();
+    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "after a failed window alone");
+    job = new_job(1, $sformatf("%s window 1 before a held failed window", case_name));
+    launch(job);
+    wait_idle();
+    earlier = job_cycles[job];
+    job = short_window_job(1, "short stream held past the window before");
+    held_window(job, earlier + 50, 1'b0, 0, 1'b0, value);
+    if (job_cycles[job] <= earlier)
+      fail($sformatf("held failed window of %0d cycles, not longer than the %0d before", job_cycles[job], earlier));
+    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "after a held failed window");
+    longest_since_read = 0;
+
+    // Read first sampled at the edge that takes the last beat, after a
+    // longer window: it returns the longer one, and keeps the new one
+    job = short_window_job(0, "short stream held 2,500 cycles");
+    held_window(job, 2500, 1'b0, 0, 1'b0, value);
+    earlier = job_cycles[job];
+    apply_setup(0);
+    job = empty_window_job(0, $sformatf("%s window 0 empty, beat taken at the read", case_name));
+    held_window(job, 200, 1'b1, 0, 1'b0, value);
+    expect_value(value, earlier, "read first sampled at the last beat's edge");
+    if (job_cycles[job] >= earlier)
+      fail($sformatf("window of %0d cycles at the read, not shorter than the %0d before", job_cycles[job], earlier));
+    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "read after one at the last beat's edge");
+
+    // Read first sampled one edge before the last beat
+    job = short_window_job(0, "short stream held 900 cycles");
+    held_window(job, 900, 1'b0, 0, 1'b0, value);
+    earlier = job_cycles[job];
+    job = short_window_job(0, "short stream, beat taken one edge after the read");
+    held_window(job, 300, 1'b1, -1, 1'b0, value);
+    expect_value(value, earlier, "read first sampled one edge before the last beat");
+    reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF, "read after one an edge before the last beat");
+
+    // Read in the first cycle after the update, after a shorter window
+    job = short_window_job(0, "short stream held 50 cycles");
+    held_window(job, 50, 1'b0, 0, 1'b0, value);
+    earlier = job_cycles[job];
+    job = short_window_job(0, "short stream, beat taken one edge before the read");
+    held_window(job, 400, 1'b1, 1, 1'b0, value);
+    if (job_cycles[job] <= earlier)
+      fail($sformatf("window of %0d cycles before the read, not longer than the %0d before", job_cycles[job], earlier));
+    expect_value(value, job_cycles[job], "read first sampled one edge after the last beat");
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "read after one an edge after the last beat");
+    longest_since_read = 0;
+
+    // Writes are acknowledged and change nothing
+    job = short_window_job(0, "short stream held 700 cycles");
+    held_window(job, 700, 1'b0, 0, 1'b0, value);
+    length = job_cycles[job];
+    reg_read(ADDR_CONFIG, config_before);
+    reg_read(ADDR_MAT_ADDR, address_before);
+    reg_write(ADDR_MAX_CYCLES, 32'hFFFF_FFFF);
+    reg_write(ADDR_MAX_CYCLES, 32'h0);
+    reg_write(ADDR_MAX_CYCLES, length + 1);
+    reg_write(ADDR_MAX_CYCLES, 32'h0001_0001);
+    reg_expect(ADDR_CONFIG, config_before, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
+    reg_expect(ADDR_MAT_ADDR, address_before, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
+    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
+    reg_expect(ADDR_MAX_CYCLES, length, 32'hFFFF_FFFF, "after writes to MAX_CYCLES");
+    reg_write(ADDR_MAX_CYCLES, 32'h0000_5A5A);
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "write after the read");
+    longest_since_read = 0;
+
+    // Writes first sampled at the last beat's edge, and acknowledged at it,
+    // each with a longer and with a shorter window than the value before
+    offsets = '{0, -1};
+    foreach (offsets[i]) begin
+      aim_text = offsets[i] == 0 ? "first sampled at" : "acknowledged at";
+      job = short_window_job(0, "short stream before a write");
+      launch(job);
+      wait_idle();
+      earlier = job_cycles[job];
+      job = short_window_job(0, $sformatf("short stream, beat taken as a write is %s its edge", aim_text));
+      held_window(job, 300, 1'b1, offsets[i], 1'b1, value);
+      if (job_cycles[job] <= earlier)
+        fail($sformatf("window of %0d cycles at the write, not longer than the %0d before", job_cycles[job], earlier));
+      reg_expect(ADDR_MAX_CYCLES, job_cycles[job], 32'hFFFF_FFFF,
+                 $sformatf("write %s the last beat's edge of a longer window", aim_text));
+
+      job = short_window_job(0, "short stream held 900 cycles before a write");
+      held_window(job, 900, 1'b0, 0, 1'b0, value);
+      earlier = job_cycles[job];
+      job = short_window_job(0, $sformatf("short stream, beat taken as a write is %s its edge", aim_text));
+      held_window(job, 200, 1'b1, offsets[i], 1'b1, value);
+      if (job_cycles[job] >= earlier)
+        fail($sformatf("window of %0d cycles at the write, not shorter than the %0d before", job_cycles[job], earlier));
+      reg_expect(ADDR_MAX_CYCLES, earlier, 32'hFFFF_FFFF,
+                 $sformatf("write %s the last beat's edge of a shorter window", aim_text));
+    end
+    longest_since_read = 0;
+
+    // Reset in the middle of a decode, and a read in the first cycle after it
+    job = new_job(0, $sformatf("%s window 0 before a reset", case_name));
+    launch(job);
+    wait_idle();
+    job = new_job(0, $sformatf("%s window 0 cut by reset", case_name));
+    launch(job);
+    while (awaiting_output == 0)
+      next_cycle();
+    wait_cycles(100 + random_below(STREAM_TEST, 400));
+    apply_reset(4, reset_fraction());
+    reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "first request after a reset in a window");
+    wait_ready("after a reset in a window");
+    write_config(group_setting(0));
+    job = new_job(0, $sformatf("%s window 0 after a reset in a window", case_name));
+    launch(job);
+    wait_idle();
+    expect_max_cycles("after a reset in a window and one window");
+
+    // Reads held through reset, each after a failed window not yet read. The
+    // first is presented in the cycle after F1, so it is sampled once before
+    // the block is in reset, and the second in the cycle after F2 or F3.
+    // Both must be sampled again at R3.
+    leads = '{0, 1 + random_below(STREAM_TEST, 2)};
+    foreach (leads[i]) begin
+      job = short_window_job(0, "short stream before a read held through reset");
+      launch(job);
+      wait_idle();
+      while (reg_lock)
+        next_cycle();
+      reg_lock = 1'b1;
+      fraction = reset_fraction();
+      acked_cycle = -1;
+      value = '0;
+      #(fraction * period_ns);
+      rst_n = 1'b0;
+      abort = 1'b1;
+      for (int cycle = 0; cycle < 4; cycle++) begin
+        @(negedge clk);
+        if (reg_ack === 1'b1 && acked_cycle < 0)
+          acked_cycle = edge_count;
+        next_cycle();
+        if (cycle == leads[i]) begin
+          reg_req   <= 1'b1;
+          reg_we    <= 1'b0;
+          reg_addr  <= ADDR_MAX_CYCLES;
+          reg_wdata <= 32'h0;
+        end
+      end
+      #(fraction * period_ns);
+      rst_n = 1'b1;
+      waited = 0;
+      while (acked_cycle < 0 && waited < 12) begin
+        @(negedge clk);
+        if (reg_ack === 1'b1) begin
+          acked_cycle = edge_count;
+          value = reg_rdata;
+        end
+        waited++;
+      end
+      $display("read of MAX_CYCLES presented in cycle F%0d, rst_n sampled high from edge %0d, acknowledged in cycle %0d",
+               leads[i] + 1, rise_cycle + 1, acked_cycle);
+      if (acked_cycle != rise_cycle + 3)
+        fail($sformatf("read held through reset acknowledged in cycle %0d, expected cycle %0d (R3)",
+                       acked_cycle, rise_cycle + 3));
+      else if (value !== 32'h0)
+        fail($sformatf("read held through reset: MAX_CYCLES read 0x%08h, expected 0x00000000", value));
+      next_cycle();
+      reg_req <= 1'b0;
+      reg_lock = 1'b0;
+      reset_bench_state();
+      reg_expect(ADDR_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "after a read held through reset");
+      wait_ready("after a read held through reset");
+    end
+    $display("%0d MAX_CYCLES reads checked against the port model", max_reads_checked);
+  endtask
+
   task automatic test_bist_fault();
     int          macro_number;
     int          cycles;
@@ -2125,6 +2491,7 @@
       "reset":      test_reset();
       "bist":       test_bist();
       "bist_fault": test_bist_fault();
+      "max_cycles": test_max_cycles();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (windows_checked > 0)
