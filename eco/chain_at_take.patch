# -----------------------------------------------------------------------------
# chain_at_take.patch    Chain read as a chunk's last beat is taken
# -----------------------------------------------------------------------------
#
# Release 1.3 fix of the base. Egress reads a write's next chunk from the
# chain as the read of the chunk's last beat is taken, ahead of that chunk's
# return to the free list, and no longer at the next request load, which
# egress back-pressure can hold until another write has taken the chunk.
#
--- a/rtl/rance_rwe.sv
+++ b/rtl/rance_rwe.sv
@@ -7,7 +7,7 @@
 #(
   parameter int NUM_QP        = 48,
   parameter int CHUNK_BEATS   = 8,
-  parameter bit CHAIN_AT_TAKE = 1'b0,
+  parameter bit CHAIN_AT_TAKE = 1'b1,
   parameter bit SHORTAGE_WAIT = 1'b0
 ) (
   input  logic         core_clk,
