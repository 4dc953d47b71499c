--- a/rtl/coloane_red_pkg.sv
+++ b/rtl/coloane_red_pkg.sv
@@ -64,13 +64,14 @@
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam logic [31:0] ADDRESS_EXPECT_COUNT = 32'h0000_0000;
-  localparam logic [31:0] ADDRESS_FLUSH        = 32'h0000_0010;
-  localparam logic [31:0] ADDRESS_RELEASE      = 32'h0000_0011;
-  localparam logic [31:0] ADDRESS_RESULT_COUNT = 32'h0000_0020;
-  localparam logic [31:0] ADDRESS_RETRY_COUNT  = 32'h0000_0021;
-  localparam logic [31:0] ADDRESS_REJECT_COUNT = 32'h0000_0022;
-  localparam logic [31:0] ADDRESS_OPEN_GROUPS  = 32'h0000_0023;
+  localparam logic [31:0] ADDRESS_EXPECT_COUNT   = 32'h0000_0000;
+  localparam logic [31:0] ADDRESS_FLUSH          = 32'h0000_0010;
+  localparam logic [31:0] ADDRESS_RELEASE        = 32'h0000_0011;
+  localparam logic [31:0] ADDRESS_RELEASE_STATUS = 32'h0000_0012;
+  localparam logic [31:0] ADDRESS_RESULT_COUNT   = 32'h0000_0020;
+  localparam logic [31:0] ADDRESS_RETRY_COUNT    = 32'h0000_0021;
+  localparam logic [31:0] ADDRESS_REJECT_COUNT   = 32'h0000_0022;
+  localparam logic [31:0] ADDRESS_OPEN_GROUPS    = 32'h0000_0023;
 
   localparam logic [5:0]  EXPECT_RESET         = 6'd32;
 
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -66,11 +66,15 @@
   logic [15:0] retry_count;
   logic [15:0] reject_count;
   logic [6:0]  open_groups;
+  logic        release_hit;
+  logic        release_missed;
 
   logic        write_strobe;
   logic        expect_write;
   logic        opened;
   logic        closed;
+  logic        released;
+  logic        status_clear;
 
   assign write_strobe = decided & (decision == DECIDE_WRITE);
   assign expect_write = write_strobe & (flit_group[31:3] == 29'd0)
@@ -78,6 +82,8 @@
   assign flush        = write_strobe & (flit_group == ADDRESS_FLUSH);
   assign opened       = decided & (decision == DECIDE_ALLOCATE) & ~complete;
   assign closed       = decided & ((decision == DECIDE_ADD) | (decision == DECIDE_RELEASE)) & complete;
+  assign released     = decided & (decision == DECIDE_RELEASE);
+  assign status_clear = write_strobe & (flit_group == ADDRESS_RELEASE_STATUS) & write_data[1];
 
   always_ff @(posedge register_clock) begin
     if (rst) begin
@@ -88,6 +94,8 @@
       retry_count  <= 16'd0;
       reject_count <= 16'd0;
       open_groups  <= 7'd0;
+      release_hit    <= 1'b0;
+      release_missed <= 1'b0;
     end else if (decided) begin
       if (expect_write) begin
         expect_table[flit_group[2:0]] <= write_data[5:0];
@@ -108,6 +116,14 @@
       end else if (closed) begin
         open_groups <= open_groups - 7'd1;
       end
+      if (released) begin
+        release_hit <= complete;
+      end
+      if (released & ~complete) begin
+        release_missed <= 1'b1;
+      end else if (status_clear) begin
+        release_missed <= 1'b0;
+      end
     end
   end
 
@@ -129,6 +145,8 @@
       read_value = {16'd0, reject_count};
     end else if (flit_group == ADDRESS_OPEN_GROUPS) begin
       read_value = {25'd0, open_groups};
+    end else if (flit_group == ADDRESS_RELEASE_STATUS) begin
+      read_value = {30'd0, release_missed, release_hit};
     end
   end
 
