--- a/rtl/osd_regs.sv
+++ b/rtl/osd_regs.sv
@@ -62,6 +62,7 @@
   localparam logic [7:0]  ADDR_MAT_ADDR   = 8'h04;
   localparam logic [7:0]  ADDR_MAT_LOW    = 8'h05;
   localparam logic [7:0]  ADDR_MAT_HIGH   = 8'h06;
+  localparam logic [7:0]  ADDR_MAX_CYCLES = 8'h07;
   localparam logic [7:0]  ADDR_DECODES    = 8'h08;
   localparam logic [7:0]  ADDR_CYCLES     = 8'h09;
   localparam logic [7:0]  ADDR_RESULT     = 8'h0A;
@@ -98,6 +99,8 @@
   logic [31:0] low_half_q;
   logic [31:0] decodes_q;
   logic [31:0] cycles_q;
+  logic [31:0] cycles_next;
+  logic [31:0] max_cycles_q;
   logic        busy_q;
   logic [19:0] result_q;
   logic [23:0] score_q;
@@ -180,6 +183,7 @@
       ADDR_STATUS:     read_value = status_value;
       ADDR_ERROR:      read_value = {25'd0, error_q};
       ADDR_MAT_ADDR:   read_value = {22'd0, mat_index_q};
+      ADDR_MAX_CYCLES: read_value = max_cycles_q;
       ADDR_DECODES:    read_value = decodes_q;
       ADDR_CYCLES:     read_value = cycles_q;
       ADDR_RESULT:     read_value = {12'd0, result_q};
@@ -283,6 +287,18 @@
   // Window counters and results
   // --------------------------------------------------------------------------
 
+  // The counter's next value. It loads CYCLES and is the value that a window
+  // offers to MAX_CYCLES at the edge that takes its last correction beat.
+  always_comb begin
+    if (window_start) begin
+      cycles_next = '0;
+    end else if (busy_q) begin
+      cycles_next = cycles_q + 32'd1;
+    end else begin
+      cycles_next = cycles_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy_q    <= 1'b0;
@@ -291,11 +307,9 @@
       result_q  <= '0;
       score_q   <= '0;
     end else begin
+      cycles_q <= cycles_next;
       if (window_start) begin
-        busy_q   <= 1'b1;
-        cycles_q <= '0;
-      end else if (busy_q) begin
-        cycles_q <= cycles_q + 32'd1;
+        busy_q <= 1'b1;
       end
       if (window_done) begin
         busy_q    <= 1'b0;
@@ -306,6 +320,30 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Peak window cycles
+  // --------------------------------------------------------------------------
+
+  // MAX_CYCLES clears at the edge at which a read of it is first sampled, and
+  // the read returns the value before that edge. A window whose last
+  // correction beat is taken at that same edge is compared after the clear,
+  // so it is kept for the next read. A write to 0x07 has no effect.
+  logic        read_max_cycles;
+  logic [31:0] max_cycles_base;
+
+  assign read_max_cycles = first_sample && !reg_we && (reg_addr == ADDR_MAX_CYCLES);
+  assign max_cycles_base = read_max_cycles ? '0 : max_cycles_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      max_cycles_q <= '0;
+    end else if (window_done && (cycles_next > max_cycles_base)) begin
+      max_cycles_q <= cycles_next;
+    end else begin
+      max_cycles_q <= max_cycles_base;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Memory test start
   // --------------------------------------------------------------------------
