diff -ruN a/rtl/pcl_child_address.sv b/rtl/pcl_child_address.sv
--- a/rtl/pcl_child_address.sv
+++ b/rtl/pcl_child_address.sv
@@ -5,6 +5,8 @@
   input  logic [1:0]           format,
   input  logic [7:0]           cut,
   input  logic [3:0]           width,
+  input  logic [7:0]           cut2,
+  input  logic [3:0]           width2,
   input  logic [ADDR_BITS-1:0] base,
   input  logic                 found,
   input  logic [ADDR_BITS-1:0] bucket,
@@ -16,24 +18,31 @@
 );
 
   logic [7:0]           mask;
+  logic [7:0]           mask2;
   logic [7:0]           cut_bits;
+  logic [7:0]           cut2_bits;
+  logic [7:0]           joined;
   logic [ADDR_BITS-1:0] child;
   logic [ADDR_BITS-1:0] bypass;
 
-  assign take_cut = descend & (format == FORMAT_CUT);
+  assign take_cut = descend & (format == FORMAT_CUT | format == FORMAT_TWO_FIELD);
   assign take_leaf = descend & (format == FORMAT_LEAF);
 
-  // width mask
+  // width masks
   always_comb begin
     for (int i = 0; i < 8; i++) begin
       mask[i] = width > 4'(i);
+      mask2[i] = width2 > 4'(i);
     end
   end
 
   assign cut_bits = cut & mask;
+  assign cut2_bits = cut2 & mask2;
 
-  // a second field's masked cut, shifted up by this width, enters the sum here
-  assign child = base + cut_bits;
+  // first cut above the second
+  assign joined = (cut_bits << width2) | cut2_bits;
+
+  assign child = base + joined;
 
   // bucket carried from an earlier leaf pointer, else this node's own
   assign bypass = found ? bucket : base;
diff -ruN a/rtl/pcl_config_decode.sv b/rtl/pcl_config_decode.sv
--- a/rtl/pcl_config_decode.sv
+++ b/rtl/pcl_config_decode.sv
@@ -7,7 +7,7 @@
   input  logic                                 valid,
   input  logic                                 packet_type,
   input  logic [CMD_UNIT_LSB+1-CMD_ADDR_LSB:0] command,
-  // the offset and base of a node word need no check
+  // the first offset and the base of a node word need no check
   // verilator lint_off UNUSEDSIGNAL
   input  logic [NODE_BITS-1:0]                 node_word,
   // verilator lint_on UNUSEDSIGNAL
@@ -65,16 +65,35 @@
   logic [1:0]            node_format;
   logic [FIELD_BITS-1:0] node_field;
   logic [WIDTH_BITS-1:0] node_width;
+  logic [FIELD_BITS-1:0] node_field2;
+  logic [WIDTH_BITS-1:0] node_width2;
+  logic [WIDTH_BITS:0]   width_sum;
+  logic                  bad_single_word;
+  logic                  bad_two_field_word;
   logic                  bad_word;
 
   assign node_format = node_word[NODE_FORMAT_LSB +: 2];
   assign node_field = node_word[NODE_FIELD_LSB +: FIELD_BITS];
   assign node_width = node_word[NODE_WIDTH_LSB +: WIDTH_BITS];
+  assign node_field2 = node_word[NODE_FIELD2_LSB +: FIELD_BITS];
+  assign node_width2 = node_word[NODE_WIDTH2_LSB +: WIDTH_BITS];
+  assign width_sum = {1'b0, node_width} + {1'b0, node_width2};
+
+  // formats 0 to 2
+  assign bad_single_word = node_field >= FIELD_BITS'(KEY_FIELDS) |
+                           node_width > WIDTH_BITS'(MAX_CUT_WIDTH) |
+                           |node_word[NODE_BITS-1:NODE_RESERVED_LSB];
+
+  // two-field cut
+  assign bad_two_field_word = node_field >= FIELD_BITS'(KEY_FIELDS) |
+                              node_field2 >= FIELD_BITS'(KEY_FIELDS) |
+                              node_width > WIDTH_BITS'(MAX_CUT_WIDTH) |
+                              node_width2 > WIDTH_BITS'(MAX_CUT_WIDTH) |
+                              width_sum > (WIDTH_BITS + 1)'(MAX_CUT_WIDTH) |
+                              |node_word[NODE_OFFSET2_LSB +: 3] |
+                              |node_word[NODE_BITS-1:NODE_TWO_FIELD_RESERVED_LSB];
 
-  assign bad_word = node_format == FORMAT_RESERVED |
-                    node_field >= FIELD_BITS'(KEY_FIELDS) |
-                    node_width > WIDTH_BITS'(MAX_CUT_WIDTH) |
-                    |node_word[NODE_BITS-1:NODE_RESERVED_LSB];
+  assign bad_word = (node_format == FORMAT_TWO_FIELD) ? bad_two_field_word : bad_single_word;
 
   // last low half
   logic                       record_valid;
diff -ruN a/rtl/pcl_node_level.sv b/rtl/pcl_node_level.sv
--- a/rtl/pcl_node_level.sv
+++ b/rtl/pcl_node_level.sv
@@ -48,6 +48,10 @@
   logic [4:0]             offset;
   logic [31:0]            field_value;
   logic [7:0]             cut;
+  logic [2:0]             field2;
+  logic [1:0]             byte2;
+  logic [31:0]            field2_value;
+  logic [7:0]             cut2;
   logic                   write_next;
 
   logic                   lookup_even;
@@ -62,6 +66,8 @@
   logic [1:0]             format_even;
   logic [7:0]             cut_even;
   logic [3:0]             width_even;
+  logic [7:0]             cut2_even;
+  logic [3:0]             width2_even;
   logic [ADDR_BITS-1:0]   base_even;
 
   logic                   key_clk_even;
@@ -99,6 +105,24 @@
 
   assign cut = 8'(field_value >> offset);
 
+  // second field extraction
+  assign field2 = node[NODE_FIELD2_LSB +: 3];
+  assign byte2 = node[NODE_OFFSET2_LSB + 3 +: 2];
+
+  always_comb begin
+    case (field2)
+      3'd0: field2_value = key_in[127:96];
+      3'd1: field2_value = key_in[95:64];
+      3'd2: field2_value = {16'd0, key_in[63:48]};
+      3'd3: field2_value = {16'd0, key_in[47:32]};
+      3'd4: field2_value = {24'd0, key_in[31:24]};
+      3'd5: field2_value = {8'd0, key_in[23:0]};
+      default: field2_value = '0;
+    endcase
+  end
+
+  assign cut2 = field2_value[8 * byte2 +: 8];
+
   // configuration write due at the next SRAM
   if (LEVEL < NODE_LEVELS) begin : g_node_write
     assign write_next = cfg_in & (cfg_target_in == TARGET_BITS'(LEVEL + 1));
@@ -149,6 +173,8 @@
     format_even <= node[NODE_FORMAT_LSB +: 2];
     cut_even <= cut;
     width_even <= node[NODE_WIDTH_LSB +: 4];
+    cut2_even <= cut2;
+    width2_even <= (node[NODE_FORMAT_LSB +: 2] == FORMAT_TWO_FIELD) ? node[NODE_WIDTH2_LSB +: 4] : 4'd0;
     base_even <= node[NODE_BASE_LSB +: ADDR_BITS];
   end
 
@@ -158,6 +184,8 @@
     .format     (format_even),
     .cut        (cut_even),
     .width      (width_even),
+    .cut2       (cut2_even),
+    .width2     (width2_even),
     .base       (base_even),
     .found      (found_even),
     .bucket     (bucket_even),
diff -ruN a/rtl/pcl_pkg.sv b/rtl/pcl_pkg.sv
--- a/rtl/pcl_pkg.sv
+++ b/rtl/pcl_pkg.sv
@@ -35,13 +35,19 @@
   localparam logic [1:0] FORMAT_EMPTY = 2'd0;
   localparam logic [1:0] FORMAT_LEAF = 2'd1;
   localparam logic [1:0] FORMAT_CUT = 2'd2;
-  localparam logic [1:0] FORMAT_RESERVED = 2'd3;
+  localparam logic [1:0] FORMAT_TWO_FIELD = 2'd3;
+  // format 3 under its base revision name, which the testbench still uses
+  localparam logic [1:0] FORMAT_RESERVED = FORMAT_TWO_FIELD;
   localparam int NODE_FORMAT_LSB = 0;
   localparam int NODE_FIELD_LSB = 2;
   localparam int NODE_OFFSET_LSB = 5;
   localparam int NODE_WIDTH_LSB = 10;
   localparam int NODE_BASE_LSB = 14;
   localparam int NODE_RESERVED_LSB = 22;
+  localparam int NODE_FIELD2_LSB = 22;
+  localparam int NODE_OFFSET2_LSB = 25;
+  localparam int NODE_WIDTH2_LSB = 30;
+  localparam int NODE_TWO_FIELD_RESERVED_LSB = 34;
   localparam int MAX_CUT_WIDTH = 8;
   localparam int KEY_FIELDS = 6;
 
diff -ruN a/rtl/pcl_root_step.sv b/rtl/pcl_root_step.sv
--- a/rtl/pcl_root_step.sv
+++ b/rtl/pcl_root_step.sv
@@ -30,11 +30,15 @@
   output logic [KEY_BITS-1:0]    key_out
 );
 
-  logic [NODE_RESERVED_LSB-1:0] root;
+  logic [NODE_TWO_FIELD_RESERVED_LSB-1:0] root;
   logic [2:0]                   field;
   logic [4:0]                   offset;
   logic [31:0]                  field_value;
   logic [7:0]                   cut;
+  logic [2:0]                   field2;
+  logic [1:0]                   byte2;
+  logic [31:0]                  field2_value;
+  logic [7:0]                   cut2;
 
   logic                         lookup_even;
   logic                         cfg_even;
@@ -45,6 +49,8 @@
   logic [1:0]                   format_even;
   logic [7:0]                   cut_even;
   logic [3:0]                   width_even;
+  logic [7:0]                   cut2_even;
+  logic [3:0]                   width2_even;
   logic [ADDR_BITS-1:0]         base_even;
 
   logic                         key_clk_even;
@@ -58,7 +64,7 @@
     if (!rst_n) begin
       root <= '0;
     end else if (cfg_in && cfg_target_in == TARGET_ROOT) begin
-      root <= key_in[NODE_RESERVED_LSB-1:0];
+      root <= key_in[NODE_TWO_FIELD_RESERVED_LSB-1:0];
     end
   end
 
@@ -80,6 +86,24 @@
 
   assign cut = 8'(field_value >> offset);
 
+  // second field extraction
+  assign field2 = root[NODE_FIELD2_LSB +: 3];
+  assign byte2 = root[NODE_OFFSET2_LSB + 3 +: 2];
+
+  always_comb begin
+    case (field2)
+      3'd0: field2_value = key_in[127:96];
+      3'd1: field2_value = key_in[95:64];
+      3'd2: field2_value = {16'd0, key_in[63:48]};
+      3'd3: field2_value = {16'd0, key_in[47:32]};
+      3'd4: field2_value = {24'd0, key_in[31:24]};
+      3'd5: field2_value = {8'd0, key_in[23:0]};
+      default: field2_value = '0;
+    endcase
+  end
+
+  assign cut2 = field2_value[8 * byte2 +: 8];
+
   // even stage registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -117,6 +141,8 @@
     format_even <= root[NODE_FORMAT_LSB +: 2];
     cut_even <= cut;
     width_even <= root[NODE_WIDTH_LSB +: 4];
+    cut2_even <= cut2;
+    width2_even <= (root[NODE_FORMAT_LSB +: 2] == FORMAT_TWO_FIELD) ? root[NODE_WIDTH2_LSB +: 4] : 4'd0;
     base_even <= root[NODE_BASE_LSB +: ADDR_BITS];
   end
 
@@ -126,6 +152,8 @@
     .format     (format_even),
     .cut        (cut_even),
     .width      (width_even),
+    .cut2       (cut2_even),
+    .width2     (width2_even),
     .base       (base_even),
     .found      (1'b0),
     .bucket     ('0),
