diff -ruN a/rtl/cse_regs.sv b/rtl/cse_regs.sv
--- a/rtl/cse_regs.sv	2026-12-28 03:17:07.070272329 +0000
+++ b/rtl/cse_regs.sv	2026-12-28 08:00:18.319142154 +0000
@@ -36,6 +36,12 @@
   input  logic flush_ready,
   input  logic flush_done,
 
+  // restore returns
+  input  logic l2_rr_valid,
+  input  logic l2_rr_ready,
+  input  logic [1:0] l2_rr_beat,
+  input  logic l2_rr_err,
+
   // context state
   input  logic [7:0] busy,
   input  logic [7:0] flushed,
@@ -53,6 +59,7 @@
   localparam logic [2:0] OP_COMMIT_CONTEXT = 3'd2;
   localparam logic [2:0] OP_COMMIT_ROOT = 3'd3;
   localparam logic [2:0] OP_FLUSH = 3'd4;
+  localparam logic [2:0] OP_CLEAR_ERROR_COUNT = 3'd5;
 
   logic rst_q;
 
@@ -71,6 +78,7 @@
   logic select_root;
   logic root_high;
   logic select_ctx_table;
+  logic select_error_count;
   logic [2:0] entry;
   logic aligned;
 
@@ -82,6 +90,9 @@
   logic command_ok;
   logic mapped;
   logic read_only;
+  (* keep *) logic base_error;
+  (* keep *) logic count_read;
+  (* keep *) logic count_clear;
   logic error;
   logic perform;
   logic write_enable;
@@ -89,6 +100,7 @@
   logic commit_context;
   logic commit_root;
   logic start_flush;
+  logic error_clear;
 
   logic [255:0] key_shadow;
   logic [63:0] hash_shadow;
@@ -104,6 +116,8 @@
   logic [9:0] irq_status;
   logic [9:0] irq_enable;
   logic [9:0] irq_set;
+  logic error_counted;
+  logic [15:0] error_count;
   logic [55:0] root_word [8];
   logic [12:0] region_word [8];
   logic [55:0] root_selected;
@@ -142,6 +156,7 @@
       select_root <= aligned && access_addr >= 12'h060 && access_addr <= 12'h09C;
       root_high <= access_addr[2];
       select_ctx_table <= aligned && access_addr >= 12'h0A0 && access_addr <= 12'h0BC;
+      select_error_count <= access_addr == 12'h0C0;
       entry <= access_addr[7:5] == 3'b101 ? access_addr[4:2] : {!access_addr[5], access_addr[4:3]};
     end
   end
@@ -167,10 +182,18 @@
     || select_key || select_ctx_shadow || select_root_shadow_lo || select_root_shadow_hi || select_root
     || select_ctx_table;
   assign read_only = select_id || select_ctx_status || select_root || select_ctx_table;
-  assign error = !mapped
+
+  // The error term of the earlier registers and the two new terms are kept as nets of their own, so that the
+  // layout ECO keeps the release 1.0 logic of the error and takes the new terms out of it with one gate behind
+  // it. Each new term needs no other register selected (the selects are one-hot in operation), so every other
+  // register's next state keeps its function for any value of the select flops.
+  assign base_error = !mapped
     || (decoded_write && read_only)
     || (!decoded_write && select_root && !flushed[entry])
     || (decoded_write && select_command && !command_ok);
+  assign count_read = select_error_count && !mapped && !decoded_write;
+  assign count_clear = decoded_write && select_command && command_op == OP_CLEAR_ERROR_COUNT && !read_only;
+  assign error = base_error && !count_read && !count_clear;
   assign perform = decoded && !error;
   assign write_enable = perform && decoded_write;
 
@@ -178,6 +201,7 @@
   assign commit_context = write_enable && select_command && command_op == OP_COMMIT_CONTEXT;
   assign commit_root = write_enable && select_command && command_op == OP_COMMIT_ROOT;
   assign start_flush = write_enable && select_command && command_op == OP_FLUSH;
+  assign error_clear = write_enable && select_command && command_op == OP_CLEAR_ERROR_COUNT;
 
   // shadows
   for (genvar k = 0; k < 8; k++) begin : g_key_word
@@ -369,6 +393,21 @@
     end
   end
 
+  // error count
+  assign error_counted = l2_rr_valid && l2_rr_ready && l2_rr_beat == 2'd3 && l2_rr_err;
+
+  always_ff @(posedge clk) begin
+    if (rst_q || error_clear || error_counted) begin
+      if (rst_q) begin
+        error_count <= '0;
+      end else if (error_clear) begin
+        error_count <= 16'(error_counted);
+      end else begin
+        error_count <= error_count + 16'(error_count != 16'hFFFF);
+      end
+    end
+  end
+
   // read data
   for (genvar c = 0; c < 8; c++) begin : g_word
     assign root_word[c] = roots[56 * c +: 56];
@@ -388,7 +427,8 @@
     | ({32{select_root_shadow_hi}} & {8'd0, root_shadow[55:32]})
     | ({32{select_root && !root_high}} & root_selected[31:0])
     | ({32{select_root && root_high}} & {8'd0, root_selected[55:32]})
-    | ({32{select_ctx_table}} & ctx_table_word);
+    | ({32{select_ctx_table}} & ctx_table_word)
+    | ({32{select_error_count}} & {16'd0, error_count});
 
   // response
   always_ff @(posedge clk) begin
diff -ruN a/rtl/nilgai_cse.sv b/rtl/nilgai_cse.sv
--- a/rtl/nilgai_cse.sv	2026-12-28 03:17:07.070841494 +0000
+++ b/rtl/nilgai_cse.sv	2026-12-28 03:17:16.866426353 +0000
@@ -219,6 +219,10 @@
     .flush_ctx(flush_ctx),
     .flush_ready(flush_ready),
     .flush_done(flush_done),
+    .l2_rr_valid(l2_rr_valid),
+    .l2_rr_ready(l2_rr_ready),
+    .l2_rr_beat(l2_rr_beat),
+    .l2_rr_err(l2_rr_err),
     .busy(ctx_busy),
     .flushed(flushed),
     .failed(failed),
