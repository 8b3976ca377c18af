--- a/rtl/wsg_slice.sv
+++ b/rtl/wsg_slice.sv
@@ -460,6 +460,8 @@
   );
 
   // APB slave
+  logic apb_pslverr_q;
+
   wsg_apb u_apb (
     .pclk        (pclk),
     .prst_n      (apb_rst_n),
@@ -472,7 +474,7 @@
     .apb_pprot   (apb_pprot),
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
-    .apb_pslverr (apb_pslverr),
+    .apb_pslverr (apb_pslverr_q),
     .req_start   (req_start),
     .req_op      (req_op),
     .req_addr    (req_addr),
@@ -486,6 +488,10 @@
     .dropped     (status_sync[2])
   );
 
+  // PSLVERR falls with the synchronized APB reset, as PREADY does, so that
+  // it is never 1 while PREADY is 0
+  assign apb_pslverr = apb_pslverr_q && apb_rst_n;
+
   // scan chains are stitched by the flow
   assign scan_out = '0;
 
