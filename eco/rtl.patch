--- a/rtl/coloane_red.sv
+++ b/rtl/coloane_red.sv
@@ -78,6 +78,7 @@
   logic [1:0]   flit_format;
   logic [5:0]   flit_count;
   logic [1:0]   flit_type;
+  logic         flit_release;
   logic [5:0]   flit_slot;
   logic         flit_eligible;
   logic         flit_short;
@@ -123,6 +124,7 @@
     .flit_format   (flit_format),
     .flit_count    (flit_count),
     .flit_type     (flit_type),
+    .flit_release  (flit_release),
     .flit_slot     (flit_slot),
     .flit_eligible (flit_eligible),
     .flit_short    (flit_short),
@@ -161,6 +163,7 @@
     .flit_format   (flit_format),
     .flit_count    (flit_count),
     .flit_type     (flit_type),
+    .flit_release  (flit_release),
     .flit_slot     (flit_slot),
     .flit_eligible (flit_eligible),
     .expect_count  (expect_count),
--- a/rtl/coloane_red_pkg.sv
+++ b/rtl/coloane_red_pkg.sv
@@ -47,6 +47,7 @@
   localparam logic [2:0] DECIDE_REJECT    = 3'd4;
   localparam logic [2:0] DECIDE_WRITE     = 3'd5;
   localparam logic [2:0] DECIDE_READ      = 3'd6;
+  localparam logic [2:0] DECIDE_RELEASE   = 3'd7;
 
   // ---------------------------------------------------------------------------
   // Lane sum select
@@ -65,6 +66,7 @@
 
   localparam logic [31:0] ADDRESS_EXPECT_COUNT = 32'h0000_0000;
   localparam logic [31:0] ADDRESS_FLUSH        = 32'h0000_0010;
+  localparam logic [31:0] ADDRESS_RELEASE      = 32'h0000_0011;
   localparam logic [31:0] ADDRESS_RESULT_COUNT = 32'h0000_0020;
   localparam logic [31:0] ADDRESS_RETRY_COUNT  = 32'h0000_0021;
   localparam logic [31:0] ADDRESS_REJECT_COUNT = 32'h0000_0022;
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -77,7 +77,7 @@
                       & (write_data[31:6] == 26'd0) & (write_data[5:0] != 6'd0) & (write_data[5:0] <= 6'd32);
   assign flush        = write_strobe & (flit_group == ADDRESS_FLUSH);
   assign opened       = decided & (decision == DECIDE_ALLOCATE) & ~complete;
-  assign closed       = decided & (decision == DECIDE_ADD) & complete;
+  assign closed       = decided & ((decision == DECIDE_ADD) | (decision == DECIDE_RELEASE)) & complete;
 
   always_ff @(posedge register_clock) begin
     if (rst) begin
--- a/rtl/flit_ingress.sv
+++ b/rtl/flit_ingress.sv
@@ -44,6 +44,7 @@
   output logic [1:0]   flit_format,
   output logic [5:0]   flit_count,
   output logic [1:0]   flit_type,
+  output logic         flit_release,
   output logic [5:0]   flit_slot,
   output logic         flit_eligible,
   output logic         flit_short,
@@ -99,13 +100,20 @@
   logic [2:0] port_need;
   logic       port_eligible;
   logic [5:0] port_slot;
+  logic        port_release;
+  logic [31:0] port_key;
+
+  // A release takes its slot and group from the data word, so that the
+  // table is read and compared for the group that it names.
+  assign port_release  = (port_type == TYPE_WRITE) & (port_group == ADDRESS_RELEASE);
+  assign port_key      = port_release ? port_data[31:0] : port_group;
 
   assign port_config   = (port_type == TYPE_WRITE) | (port_type == TYPE_READ);
   assign port_short    = ~port_config & ((port_format == FORMAT_FP16) | (port_format == FORMAT_BF16));
   assign port_need     = port_config ? 3'd1 : (port_short ? 3'd2 : 3'd4);
   assign port_eligible = (port_type == TYPE_CONTRIBUTE) & (port_format != FORMAT_RESERVED)
                        & (port_count != 6'd0) & (port_count <= 6'd32);
-  assign port_slot     = group_slot(port_group);
+  assign port_slot     = group_slot(port_key);
 
   // ---------------------------------------------------------------------------
   // Flit framing
@@ -164,6 +172,7 @@
   logic [1:0]  queue_format   [QUEUE_FLITS];
   logic [5:0]  queue_elements [QUEUE_FLITS];
   logic [1:0]  queue_type     [QUEUE_FLITS];
+  logic        queue_release  [QUEUE_FLITS];
   logic [5:0]  queue_slot     [QUEUE_FLITS];
   logic        queue_eligible [QUEUE_FLITS];
   logic        queue_short    [QUEUE_FLITS];
@@ -182,6 +191,7 @@
     logic [1:0]  format;
     logic [5:0]  count;
     logic [1:0]  kind;
+    logic        release_flag;
     logic [5:0]  hash;
     logic        eligible;
     logic        short;
@@ -194,11 +204,12 @@
     );
 
     always_ff @(posedge header_clock) begin
-      group    <= port_group;
+      group    <= port_key;
       source   <= port_source;
       format   <= port_format;
       count    <= port_count;
       kind     <= port_type;
+      release_flag <= port_release;
       hash     <= port_slot;
       eligible <= port_eligible;
       short    <= port_short;
@@ -209,6 +220,7 @@
     assign queue_format[e]   = format;
     assign queue_elements[e] = count;
     assign queue_type[e]     = kind;
+    assign queue_release[e]  = release_flag;
     assign queue_slot[e]     = hash;
     assign queue_eligible[e] = eligible;
     assign queue_short[e]    = short;
@@ -435,6 +447,7 @@
       flit_format     <= queue_format[queue_read];
       flit_count      <= queue_elements[queue_read];
       flit_type       <= head_type;
+      flit_release    <= queue_release[queue_read];
       flit_slot       <= issue_slot;
       flit_eligible   <= issue_lanes;
       flit_short      <= queue_short[queue_read];
--- a/rtl/group_table.sv
+++ b/rtl/group_table.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]  flit_format,
   input  logic [5:0]  flit_count,
   input  logic [1:0]  flit_type,
+  input  logic        flit_release,
   input  logic [5:0]  flit_slot,
   input  logic        flit_eligible,
   input  logic [5:0]  expect_count,
@@ -130,6 +131,8 @@
       entry_valid[flit_slot] <= 1'b1;
     end else if ((decision == DECIDE_ADD) & complete) begin
       entry_valid[flit_slot] <= 1'b0;
+    end else if ((decision == DECIDE_RELEASE) & complete) begin
+      entry_valid[flit_slot] <= 1'b0;
     end
   end
 
@@ -145,7 +148,8 @@
     if (!decide_stage) begin
       decision_now = DECIDE_NONE;
     end else if (flit_type == TYPE_WRITE) begin
-      decision_now = DECIDE_WRITE;
+      decision_now = flit_release ? DECIDE_RELEASE : DECIDE_WRITE;
+      complete_now = flit_release & slot_valid & (entry_group == flit_group);
     end else if (flit_type == TYPE_READ) begin
       decision_now = DECIDE_READ;
     end else if (!flit_eligible) begin
