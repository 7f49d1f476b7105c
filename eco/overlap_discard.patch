--- a/rtl/slice/kells_order.v
+++ b/rtl/slice/kells_order.v
@@ -4,6 +4,8 @@
 // a cycle, trims or splits the older pieces that the new fragment overlaps,
 // links it in and returns the new entry as one context write, and evictions
 // and drops free their descriptors and chains once the writer has finished.
+// A new fragment that overlaps any byte of an older piece marks its datagram
+// for discard, which the reader frees unsent and counts once.
 // The descriptor free map sits in flops with a prefetched allocation offer.
 module kells_order (
     input  wire         clk,
@@ -478,6 +480,8 @@
     wire         overlap_encloses = piece_before & piece_passes & ~piece_empty;
     wire         overlap_covered = ~piece_before & ~piece_after & ~piece_passes & ~piece_empty;
     wire         overlap_back = ~piece_before & ~piece_after & piece_passes & ~piece_empty;
+    // Any older byte under the new fragment discards the datagram.
+    wire         overlap_any = piece_reaches & ~piece_after & ~piece_empty;
 
     // trimmed words
     wire [14:0]  back_len = piece_end[14:0] - frag_end[14:0];
@@ -510,7 +514,7 @@
     wire         no_split = emit_piece & ~inserted & overlap_encloses & ~spare_ready;
     wire         emit = eval & (emit_frag | emit_second | emit_piece);
     // the emitted element marks the datagram for discard
-    wire         mark_discard = no_split;
+    wire         mark_discard = no_split | (emit_piece & overlap_any);
 
     // emitted element
     reg  [63:0]  element_word;
