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
@@ -405,6 +407,8 @@
     wire         overlap_encloses = piece_before & piece_passes & ~piece_empty;
     wire         overlap_covered = ~piece_before & ~piece_after & ~piece_passes & ~piece_empty;
     wire         overlap_back = ~piece_before & ~piece_after & piece_passes & ~piece_empty;
+    // Any older byte under the new fragment discards the datagram.
+    wire         overlap_any = piece_reaches & ~piece_after & ~piece_empty;
 
     // trimmed words
     wire [14:0]  back_len = piece_end[14:0] - frag_end[14:0];
@@ -673,7 +677,7 @@
                 if (do_split) begin
                     split_pending <= 1'b1;
                 end
-                if (no_split) begin
+                if (no_split | (emit_piece & overlap_any)) begin
                     discard_add <= 1'b1;
                 end
                 if (counts) begin
Only in b/rtl/slice: kells_order.v.orig
--- a/rtl/slice/kells_reader.v
+++ b/rtl/slice/kells_reader.v
@@ -650,6 +650,7 @@
     reg  [1:0]  free_write;
     reg  [1:0]  free_read;
     reg  [2:0]  free_count;
+    reg         release_owed;
 
     wire        piece_empty = piece_count == 2'd0;
     wire        head_final  = piece_empty ? push_final : piece_final[piece_read];
@@ -718,6 +719,11 @@
     wire        free_push = fetch_free | pair_free;
     wire [7:0]  free_push_blk = piece_end ? chain_first : (pair_free ? pair_blk : head_blk);
     wire        free_push_rel = load_idle & head_final;
+    // A discarded datagram has no final record. The chains of pieces that are not sent are
+    // released in the first cycle after them with room and no other entry; no datagram that
+    // this revision delivers has pieces sharing a chain, so no chain is read after its release.
+    wire        unsent_free = load_idle & ~head_final & ~head_data & head_own & ~head_send;
+    wire        release_push = release_owed & ~free_push & free_room;
     wire [7:0]  free_head = free_blk[free_read];
     wire        free_head_rel = free_rel[free_read];
 
@@ -732,6 +738,9 @@
             free_blk[free_write] <= free_push_blk;
             free_rel[free_write] <= free_push_rel;
         end
+        if (release_push) begin
+            free_rel[free_write] <= 1'b1;
+        end
     end
 
     always @(posedge clk) begin
@@ -746,15 +755,21 @@
             free_write <= 2'd0;
             free_read  <= 2'd0;
             free_count <= 3'd0;
+            release_owed <= 1'b0;
         end else begin
             pair_free <= start_pair;
-            if (free_push) begin
+            if (free_push | release_push) begin
                 free_write <= free_write + 2'd1;
             end
             if (free_pop) begin
                 free_read <= free_read + 2'd1;
             end
-            free_count <= free_count + {2'd0, free_push} - {2'd0, free_pop};
+            free_count <= free_count + {2'd0, free_push | release_push} - {2'd0, free_pop};
+            if (unsent_free) begin
+                release_owed <= 1'b1;
+            end else if (release_push | free_push_rel) begin
+                release_owed <= 1'b0;
+            end
         end
     end
 
@@ -1391,6 +1406,6 @@
                   | token_cut | gather_valid | gather_final | gather_cut | final_hold | half_valid
                   | injecting | free_owed | pair_free | ~out_empty | ~frame_empty | (egress_state != E_IDLE)
                   | (guard != 4'd0) | req_state | fd_valid | free_tail_next | ev_sent | ev_drop
-                  | walk_drop | walk_drop_wait;
+                  | walk_drop | walk_drop_wait | release_owed;
 
 endmodule
Only in b/rtl/slice: kells_reader.v.orig
