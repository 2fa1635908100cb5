--- a/rtl/lyssa_regs_axil.sv
+++ b/rtl/lyssa_regs_axil.sv
@@ -102,6 +102,7 @@
   logic         core_abandon;
   logic [31:0]  local_rdata;
   logic [31:0]  scratch;
+  logic         error_seen;
 
   // one access at a time, the write first
   assign idle     = ~waiting & ~s_axil_bvalid & ~s_axil_rvalid;
@@ -125,7 +126,7 @@
   always_comb begin
     case (op_addr)
       ADDR_ID:      local_rdata = ID_VALUE;
-      ADDR_CONFIG:  local_rdata = 32'(BYPASS_BINS);
+      ADDR_CONFIG:  local_rdata = {error_seen, 31'(BYPASS_BINS)};
       ADDR_SCRATCH: local_rdata = scratch;
       default:      local_rdata = 32'd0;
     endcase
@@ -195,6 +196,15 @@
     end
   end
 
+  // sticky SLVERR flag, CONFIG bit 31
+  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
+    if (!axil_reset_n) begin
+      error_seen <= 1'b0;
+    end else if (s_axil_bresp[1] | s_axil_rresp[1]) begin
+      error_seen <= 1'b1;
+    end
+  end
+
   // request fields and response payloads
   always_ff @(posedge axil_clk) begin
     if (op_request) begin
