diff -ruN a/rtl/sma_lane.sv b/rtl/sma_lane.sv
--- a/rtl/sma_lane.sv
+++ b/rtl/sma_lane.sv
@@ -58,7 +58,9 @@
   assign bin_held  = held_valid && held_bin == bin;
   assign pair_read = pair_valid && !bin_held;
 
-  always_ff @(posedge clk or negedge rst_n)
+  // The held flag gates the memory's enable, so the core reset clears
+  // it at a clk edge and never between edges.
+  always_ff @(posedge clk)
     if (!rst_n)
       held_valid <= 1'b0;
     else if (coef_grant)
diff -ruN a/rtl/sma_regs.sv b/rtl/sma_regs.sv
--- a/rtl/sma_regs.sv
+++ b/rtl/sma_regs.sv
@@ -141,14 +141,12 @@
     if (!rst_n) begin
       state            <= STATE_IDLE;
       coef_request     <= 1'b0;
-      coef_write       <= 1'b0;
       core_acknowledge <= 1'b0;
     end else begin
       case (state)
         STATE_IDLE: begin
           if (request_rise) begin
             coef_request <= ring_coefficient;
-            coef_write   <= ring_coefficient & ring_write;
             state        <= ring_coefficient ? STATE_GRANT : STATE_REGISTER;
           end
         end
@@ -161,7 +159,6 @@
         STATE_GRANT: begin
           if (coef_grant) begin
             coef_request <= 1'b0;
-            coef_write   <= 1'b0;
             if (access_write) begin
               core_acknowledge <= 1'b1;
               state            <= STATE_ACKNOWLEDGE;
@@ -195,6 +192,17 @@
     end
   end
 
+  // The write flag drives the coefficient memories' write enables, so
+  // the core reset clears it at a clk edge and never between edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      coef_write <= 1'b0;
+    else if (state == STATE_IDLE && request_rise)
+      coef_write <= ring_coefficient & ring_write;
+    else if (state == STATE_GRANT && coef_grant)
+      coef_write <= 1'b0;
+  end
+
   // Read data, held without reset
   logic read_load;
   logic read_clk;
diff -ruN a/rtl/sma_window.sv b/rtl/sma_window.sv
--- a/rtl/sma_window.sv
+++ b/rtl/sma_window.sv
@@ -247,7 +247,10 @@
   assign bubble  = coef_request && !coef_grant;
   assign advance = !bubble;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The grant and the lane valids drive the coefficient memories'
+  // controls, so the core reset clears them at a clk edge and never
+  // between edges, which could corrupt a coefficient word in use.
+  always_ff @(posedge clk) begin
     if (!rst_n)
       coef_grant <= 1'b0;
     else
@@ -687,13 +690,18 @@
   // Lane and sideband outputs
   // ----------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (!rst_n)
       lane_valid <= '0;
-      sideband   <= SIDE_NONE;
-    end else begin
+    else
       for (int l = 0; l < LANES; l++)
         lane_valid[l] <= issue_active && advance && ({1'b0, issue_position} + 6'(l) < {1'b0, issue_count});
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sideband <= SIDE_NONE;
+    end else begin
       if (issue_active && advance && issue_last)
         sideband <= {1'b1, issue_stations};
       else if (close_now)
