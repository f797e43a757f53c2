--- a/model/nufenen_model.sv
+++ b/model/nufenen_model.sv
@@ -120,6 +120,8 @@
 
     function int word_count();
       int bits;
+      if (truncated)
+        return 1;
       bits = 32 + 14 * pixel.size() + 10 * strip.size();
       return (bits + 63) / 64;
     endfunction
@@ -138,6 +140,10 @@
         word[63 - position] = head[b];
         position++;
       end
+      if (truncated) begin
+        result.push_back(word);
+        return result;
+      end
       foreach (pixel[i]) begin
         for (int b = 13; b >= 0; b--) begin
           word[63 - position] = pixel[i][b];
@@ -181,12 +187,11 @@
       return other;
     endfunction
 
-    // Header-only form written when the derandomizer lacks room
+    // Header-only form written when the derandomizer lacks room. It keeps
+    // its clusters, whose number goes into the header, but sends none.
     function nufenen_event truncated_form();
       nufenen_event other;
       other = copy();
-      other.pixel.delete();
-      other.strip.delete();
       other.truncated = 1'b1;
       return other;
     endfunction
@@ -196,6 +201,8 @@
       s = $sformatf("tc=%0d x=%0d P=%0d S=%0d ovf=%0b pcap=%0b scap=%0b ecc=%0b stale=%0b trunc=%0b",
                     trigger_count, crossing, pixel.size(), strip.size(), fe_overflow,
                     pixel_cap, strip_cap, ecc, stale, truncated);
+      if (truncated)
+        return s;
       foreach (pixel[i])
         s = {s, $sformatf(" p(%0d,%0d,%0d)", pixel[i][13:10], pixel[i][9:3], pixel[i][2:0] + 1)};
       foreach (strip[i])
@@ -228,6 +235,17 @@
     item.stale         = head[1];
     item.truncated     = head[0];
     position = 32;
+
+    // A truncated header gives the counts alone. Zero clusters stand in for
+    // them, so that the parsed header reads as received.
+    if (item.truncated) begin
+      repeat (pixels)
+        item.pixel.push_back('0);
+      repeat (strips)
+        item.strip.push_back('0);
+      pixels = 0;
+      strips = 0;
+    end
     for (int i = 0; i < pixels; i++) begin
       for (int b = 13; b >= 0; b--) begin
         pixel_value[b] = event_words[position / 64][63 - position % 64];
@@ -252,6 +270,8 @@
 
   function automatic int words_from_header(logic [31:0] head);
     int bits;
+    if (head[0])
+      return 1;
     bits = 32 + 14 * int'(head[13:10]) + 10 * int'(head[9:6]);
     return (bits + 63) / 64;
   endfunction
