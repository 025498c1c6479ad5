--- a/rtl/register_file_core.sv
+++ b/rtl/register_file_core.sv
@@ -62,6 +62,7 @@
   logic        escape_clk;
   logic        write_refused_flag;
   logic        frame_error_flag;
+  logic        stop_on_error;
   logic [31:0] blocks;
   logic [15:0] discards;
   logic [31:0] read_value;
@@ -114,13 +115,21 @@
   assign recip_we = write_commit & recip_hit & allowed;
   assign escape_we = write_commit & escape_hit & allowed;
 
-  // Control
+  // Control, a discard under STOP_ON_ERROR setting HOLD over a clear in the same cycle
   always_ff @(posedge clk)
     if (rst)
       hold <= 1'b1;
+    else if (stop_on_error && frame_error)
+      hold <= 1'b1;
     else if (write_commit && control_hit)
       hold <= access_wdata[0];
 
+  always_ff @(posedge clk)
+    if (rst)
+      stop_on_error <= 1'b0;
+    else if (write_commit && control_hit)
+      stop_on_error <= access_wdata[1];
+
   // Sticky status, a new event winning over a clear in the same cycle
   always_ff @(posedge clk)
     if (rst) begin
@@ -190,7 +199,7 @@
   // Select read data
   always_comb
     if (control_hit)
-      read_value = {31'd0, hold};
+      read_value = {30'd0, stop_on_error, hold};
     else if (status_hit)
       read_value = {29'd0, frame_error_flag, write_refused_flag, idle};
     else if (step_hit)
