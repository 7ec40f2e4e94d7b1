--- a/rtl/channel_scheduler.sv
+++ b/rtl/channel_scheduler.sv
@@ -14,7 +14,7 @@
     input  logic [7:0]       t_rfc,
     input  logic [11:0]      t_refi,
     /* verilator lint_off UNUSEDSIGNAL */
-    input  logic [31:0]      refresh_postpone,  // reserved, not read
+    input  logic [31:0]      refresh_postpone,  // threshold in bits 2:0
     /* verilator lint_on UNUSEDSIGNAL */
     output logic             cmd_valid,
     output logic             cmd_refresh,
@@ -30,9 +30,11 @@
   logic [BANKS-1:0] row_open;
   logic [BANKS-1:0][13:0] open_row;
   logic [BANKS-1:0] refresh_bank;
+  logic [BANKS-1:0] due_select;
+  logic refresh_issue;
+  logic due_occupied;
   logic [BANKS-1:0] issued_bank;
   logic issued_hit;
-  logic refresh_issue;
   logic [13:0] issued_row;
   logic [31:0] issued_command;
 
@@ -50,6 +52,8 @@
     .row_open(row_open),
     .open_row(open_row),
     .refresh_bank(refresh_bank),
+    .due_select(due_select),
+    .due_occupied(due_occupied),
     .ready(ready),
     .grant(grant),
     .issued_bank(issued_bank),
@@ -99,7 +103,10 @@
     .reset(reset),
     .t_refi(t_refi),
     .free_next(free_next),
+    .postpone_threshold(refresh_postpone[2:0]),
+    .due_occupied(due_occupied),
     .due_bank(due_bank),
+    .due_select(due_select),
     .refresh_issue(refresh_issue),
     .refresh_bank(refresh_bank),
     .hold_next(hold_next)
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -27,6 +27,7 @@
   logic [5:0] column_shift;
   logic [5:0] row_shift;
   logic bank_xor;
+  logic [2:0] postpone_threshold;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -39,6 +40,7 @@
       column_shift <= DEFAULT_ADDRESS_MAP[21:16];
       row_shift <= DEFAULT_ADDRESS_MAP[29:24];
       bank_xor <= DEFAULT_ADDRESS_MAP[31];
+      postpone_threshold <= '0;
     end else if (write_valid) begin
       case (address)
         REG_TIMING_HIT: begin
@@ -60,6 +62,9 @@
           row_shift <= write_data[29:24];
           bank_xor <= write_data[31];
         end
+        REG_REFRESH_POSTPONE: begin
+          postpone_threshold <= write_data[2:0];
+        end
         default: begin
         end
       endcase
@@ -68,8 +73,7 @@
 
   assign address_map = {bank_xor, 1'b0, row_shift, 2'b00, column_shift, 2'b00, bank_shift, 2'b00, channel_shift};
 
-  // The postponement threshold has no storage in this revision.
-  assign refresh_postpone = 32'd0;
+  assign refresh_postpone = {29'd0, postpone_threshold};
 
   // ERROR COUNTERS
   logic [2:0] dropped_events;
--- a/rtl/refresh_timer.sv
+++ b/rtl/refresh_timer.sv
@@ -1,4 +1,4 @@
-// Per-bank refresh interval timer, owed count and due bank of one channel.
+// Per-bank refresh timer, owed count, due bank and refresh postponement of one channel.
 module refresh_timer
   import kigoma_pkg::*;
 (
@@ -6,7 +6,10 @@
     input  logic             reset,
     input  logic [11:0]      t_refi,
     input  logic [BANKS-1:0] free_next,
+    input  logic [2:0]       postpone_threshold,
+    input  logic             due_occupied,
     output logic [3:0]       due_bank,
+    output logic [BANKS-1:0] due_select,
     output logic             refresh_issue,
     output logic [BANKS-1:0] refresh_bank,
     output logic [BANKS-1:0] hold_next
@@ -32,6 +35,7 @@
 
   // OWED REFRESHES
   logic [2:0] owed;
+  logic [2:0] owed_next;
   logic due;
   logic due_next;
   logic [3:0] due_bank_next;
@@ -40,20 +44,37 @@
   assign due_next = expire | (due & ~(refresh_issue & owed == 3'd1));
   assign due_bank_next = due_bank + 4'(refresh_issue);
 
+  always_comb begin
+    if (expire & ~refresh_issue & owed != 3'd7) begin
+      owed_next = owed + 3'd1;
+    end else if (refresh_issue & ~expire) begin
+      owed_next = owed - 3'd1;
+    end else begin
+      owed_next = owed;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       owed <= '0;
-    end else if (expire & ~refresh_issue & owed != 3'd7) begin
-      owed <= owed + 3'd1;
-    end else if (refresh_issue & ~expire) begin
-      owed <= owed - 3'd1;
+    end else begin
+      owed <= owed_next;
     end
   end
 
+  // POSTPONEMENT
+  // The owed count is the deferral count. The window is searched for the
+  // registered due bank only, so in the cycle of a refresh the next bank is
+  // postponed for one cycle whenever the count allows it, without a search.
+  logic postpone;
+
+  assign postpone = (owed_next < postpone_threshold) & (refresh_issue | due_occupied);
+
   // DUE BANK AND ISSUE
-  assign hold_next = due_next ? BANKS'(1) << due_bank_next : '0;
+  assign due_select = BANKS'(1) << due_bank;
+  assign hold_next = due_next & ~postpone ? BANKS'(1) << due_bank_next : '0;
   assign refresh_issue_next = |(hold_next & free_next);
-  assign refresh_bank = refresh_issue ? BANKS'(1) << due_bank : '0;
+  assign refresh_bank = refresh_issue ? due_select : '0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/window.sv
+++ b/rtl/window.sv
@@ -15,6 +15,8 @@
     input  logic [BANKS-1:0]              row_open,
     input  logic [BANKS-1:0][13:0]        open_row,
     input  logic [BANKS-1:0]              refresh_bank,
+    input  logic [BANKS-1:0]              due_select,
+    output logic                          due_occupied,
     output logic [WINDOW_DEPTH-1:0]       ready,
     input  logic [WINDOW_DEPTH-1:0]       grant,
     output logic [BANKS-1:0]              issued_bank,
@@ -127,15 +129,20 @@
   // ENTRY UPDATE
   logic [WINDOW_DEPTH-1:0] loading;
   logic [WINDOW_DEPTH-1:0] bank_issued;
+  logic [WINDOW_DEPTH-1:0] bank_due;
   logic [WINDOW_DEPTH-1:0] bank_refreshed;
 
   assign loading = load_first | load_second;
 
+  // The due bank match serves the refresh and the postponement search.
   for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_match
     assign bank_issued[i] = |(bank[i] & issued_bank);
-    assign bank_refreshed[i] = |(bank[i] & refresh_bank);
+    assign bank_due[i] = |(bank[i] & due_select);
+    assign bank_refreshed[i] = bank_due[i] & refresh_issue;
   end
 
+  assign due_occupied = |(valid & bank_due);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       valid <= '0;
