--- a/rtl/evt_pack.sv
+++ b/rtl/evt_pack.sv
@@ -58,14 +58,15 @@
   // Space decision
   // ---------------------------------------------------------------------------
   // The decision uses dr_free in the header cycle itself, which already counts
-  // every earlier word of this packer.
+  // every earlier word of this packer. A truncated header keeps the cluster
+  // counts of the event that it stands for.
   logic        whole;
   logic        truncated;
   logic [31:0] short_header;
 
   assign whole        = dr_free >= 10'(words);
   assign truncated    = !whole && (dr_free != 10'd0);
-  assign short_header = {header[31:14], 8'd0, header[5:1], 1'b1};
+  assign short_header = {header[31:1], 1'b1};
 
   // ---------------------------------------------------------------------------
   // Word sequence
