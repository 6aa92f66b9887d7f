--- a/rtl/fpi_victim_select.sv
+++ b/rtl/fpi_victim_select.sv
@@ -7,26 +7,54 @@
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
+  logic [1:0] pointer_next;
+  logic [2:0] record_chain_next;
+  logic [1:0] record_way_next;
+
+  // A chain that comes back skips the way that it filled on its last visit.
+  // The way is chosen a cycle ahead, from the chain that enters the finish
+  // stage next, so the victim's read starts from a register as in A.
+  assign way = way_ahead;
+
+  always_comb begin
+    pointer_next      = pointer;
+    record_chain_next = record_chain;
+    record_way_next   = record_way;
+    if (evict) begin
+      pointer_next = way_ahead + 1'b1;
+      if ((chain == record_chain) | (way_ahead == record_way)) begin
+        record_chain_next = chain;
+        record_way_next   = way_ahead;
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pointer <= '0;
-    end else if (evict) begin
-      pointer <= pointer + 1'b1;
+      pointer      <= '0;
+      record_chain <= '0;
+      record_way   <= '0;
+      way_ahead    <= '0;
+    end else begin
+      pointer      <= pointer_next;
+      record_chain <= record_chain_next;
+      record_way   <= record_way_next;
+      if ((next_chain == record_chain_next) & (pointer_next == record_way_next)) begin
+        way_ahead <= pointer_next + 1'b1;
+      end else begin
+        way_ahead <= pointer_next;
+      end
     end
   end
 
-  assign way = pointer;
-
 endmodule
