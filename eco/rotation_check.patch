diff --git a/rtl/equalizer.sv b/rtl/equalizer.sv
index 52a9fd1..ac1b69c 100644
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -530,9 +530,40 @@ module equalizer #(
     end
   end
 
-  // Data symbol m > 0 needs the update measured on symbol m - 1
+  // Data symbol m > 0 needs the update measured on symbol m - 1 when
+  // that symbol came last, at least 138 cycles earlier. After a dropped
+  // symbol, or at a closer spacing, the correction is not defined
+  // (interface, Section 2.1) and nothing is checked.
+  logic [7:0] previous_index;
+  logic       previous_valid;
+  logic [7:0] launch_gap;
+  logic       update_expected;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_index  <= 8'd0;
+      previous_valid  <= 1'b0;
+      launch_gap      <= 8'd0;
+      update_expected <= 1'b0;
+    end else begin
+      if (launch_gap != 8'hFF) begin
+        launch_gap <= launch_gap + 8'd1;
+      end
+      if (ready_valid && !ready_tag[9]) begin
+        previous_valid <= 1'b0;
+      end
+      if (launch) begin
+        update_expected <= previous_valid && launch_gap >= 8'd138
+                           && launch_tag[7:0] == previous_index + 8'd1;
+        previous_index  <= launch_tag[7:0];
+        previous_valid  <= 1'b1;
+        launch_gap      <= 8'd1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (rst_n && first_read && launch_tag[7:0] != 8'd0) begin
+    if (rst_n && first_read && launch_tag[7:0] != 8'd0 && update_expected) begin
       assert (chosen_match)
         else $error("no rotation update from data symbol %0d", launch_tag[7:0] - 8'd1);
     end
