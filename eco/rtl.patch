--- a/rtl/register_file_core.sv
+++ b/rtl/register_file_core.sv
@@ -31,6 +31,7 @@
   localparam logic [11:0] ADDR_RECIP = 12'h003;
   localparam logic [11:0] ADDR_ESCAPE = 12'h004;
   localparam logic [11:0] ADDR_BLOCKS = 12'h005;
+  localparam logic [11:0] ADDR_DISCARDS = 12'h006;
   localparam logic [5:0]  TABLE_PAGE = 6'h04;
   localparam logic [3:0]  TABLE_PAST_END = 4'hf;
 
@@ -46,6 +47,7 @@
   logic        recip_hit;
   logic        escape_hit;
   logic        blocks_hit;
+  logic        discards_hit;
   logic        table_hit;
   logic        protected_hit;
   logic        write_commit;
@@ -61,6 +63,7 @@
   logic        write_refused_flag;
   logic        frame_error_flag;
   logic [31:0] blocks;
+  logic [15:0] discards;
   logic [31:0] read_value;
 
   // Take one access per request, after the previous one has finished
@@ -98,6 +101,7 @@
   assign recip_hit = access_addr == ADDR_RECIP;
   assign escape_hit = access_addr == ADDR_ESCAPE;
   assign blocks_hit = access_addr == ADDR_BLOCKS;
+  assign discards_hit = access_addr == ADDR_DISCARDS;
   assign table_hit = access_addr[11:6] == TABLE_PAGE && access_addr[5:2] != TABLE_PAST_END;
   assign protected_hit = step_hit | recip_hit | escape_hit | table_hit;
 
@@ -134,6 +138,13 @@
     else if (block_sent)
       blocks <= blocks + 32'd1;
 
+  // Count discarded blocks, holding at the top
+  always_ff @(posedge clk)
+    if (rst)
+      discards <= 16'd0;
+    else if (frame_error && discards != 16'hffff)
+      discards <= discards + 16'd1;
+
   // Slice parameters, clocked only when written
   clock_gate u_step_gate (
     .clk        (clk),
@@ -190,6 +201,8 @@
       read_value = {16'd0, escape};
     else if (blocks_hit)
       read_value = blocks;
+    else if (discards_hit)
+      read_value = {16'd0, discards};
     else if (table_hit)
       read_value = {16'd0, table_rdata};
     else
