--- a/rtl/fpi_victim_select.sv
+++ b/rtl/fpi_victim_select.sv
@@ -7,26 +7,62 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic       evict,
-  // The A stepping rotates without regard to the chain. The chain of the
-  // next cycle's message is there for the B stepping, which chooses its way
-  // a cycle early.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0] chain,
   input  logic [2:0] next_chain,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [1:0] way
 );
 
   logic [1:0] pointer;
+  logic [2:0] record_chain;
+  logic [1:0] record_way;
+  logic [1:0] way_ahead;
+
+  // A chain that comes back skips the way that it filled on its last visit.
+  // The way is chosen a cycle ahead, from the chain that enters the finish
+  // stage next, so the victim's read starts from a register as in A.
+  assign way = way_ahead;
+
+  // State after an eviction, and the way ahead with and without one. The
+  // late evict only chooses between them.
+  logic       record_kept;
+  logic [1:0] pointer_evicted;
+  logic [2:0] chain_evicted;
+  logic [1:0] way_evicted;
+  logic [1:0] ahead_evicted;
+  logic [1:0] ahead_held;
+
+  assign record_kept     = (chain != record_chain) & (way_ahead != record_way);
+  assign pointer_evicted = way_ahead + 1'b1;
+  assign chain_evicted   = record_kept ? record_chain : chain;
+  assign way_evicted     = record_kept ? record_way : way_ahead;
+
+  always_comb begin
+    if ((next_chain == chain_evicted) & (pointer_evicted == way_evicted)) begin
+      ahead_evicted = pointer_evicted + 1'b1;
+    end else begin
+      ahead_evicted = pointer_evicted;
+    end
+    if ((next_chain == record_chain) & (pointer == record_way)) begin
+      ahead_held = pointer + 1'b1;
+    end else begin
+      ahead_held = pointer;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pointer <= '0;
+      pointer      <= '0;
+      record_chain <= '0;
+      record_way   <= '0;
+      way_ahead    <= '0;
     end else if (evict) begin
-      pointer <= pointer + 1'b1;
+      pointer      <= pointer_evicted;
+      record_chain <= chain_evicted;
+      record_way   <= way_evicted;
+      way_ahead    <= ahead_evicted;
+    end else begin
+      way_ahead    <= ahead_held;
     end
   end
 
-  assign way = pointer;
-
 endmodule
