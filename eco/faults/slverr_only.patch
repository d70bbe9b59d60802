deliberate test bug: the read error flag is set by SLVERR only, so a DECERR beat goes unreported
and the bench must fail on it

--- a/build/eco/copy/rtl/mcfi_axi_master.sv
+++ b/build/eco/copy/rtl/mcfi_axi_master.sv
@@ -168,7 +168,7 @@
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
       axi_error <= 1'b0;
-    end else if (m_axi_rvalid && m_axi_rready && m_axi_rresp[1]) begin
+    end else if (m_axi_rvalid && m_axi_rready && m_axi_rresp == 2'b10) begin
       axi_error <= 1'b1;
     end
   end
