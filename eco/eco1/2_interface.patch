--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -195,8 +195,8 @@
 [31:26]    trigger count        6 bits
 [25:14]    crossing number      record 1's stored crossing number if record 1 is valid, otherwise
                                 (trigger crossing number - L) mod 4096
-[13:10]    pixel count          clusters kept, 0 to 8
-[9:6]      strip count          clusters kept, 0 to 8
+[13:10]    pixel count          clusters kept after the cap, 0 to 8, also in a truncated event
+[9:6]      strip count          clusters kept after the cap, 0 to 8, also in a truncated event
 [5]        ``fe_overflow``      OR of the overflow flags of every valid window record
 [4]        ``pixel_cap``        more pixel clusters than kept
 [3]        ``strip_cap``        more strip clusters than kept
@@ -228,6 +228,11 @@
 clusters and one strip cluster make 84 bits, which take two words with the
 last 44 bits zero.
 
+A truncated event carries the counts P and S of the event that it stands
+for, but no cluster follows its header and it takes one word. A receiver
+must therefore read ``truncated`` before it derives the word count from P
+and S.
+
 4.4 Idle word
 -------------
 
@@ -248,8 +253,8 @@
 ==========================  ===================================================  ============================
 at least the words needed   the whole event                                      CNT_EVENTS
 1 to words needed - 1       the header alone as one word (header, then 32        CNT_EVENTS and CNT_TRUNCATED
-                            zero bits), pixel and strip counts 0,
-                            ``truncated`` = 1, other flags as computed
+                            zero bits), ``truncated`` = 1, pixel and strip
+                            counts and the other flags as for the whole event
 0                           nothing, the event is discarded                      CNT_DISCARDED
 ==========================  ===================================================  ============================
 
