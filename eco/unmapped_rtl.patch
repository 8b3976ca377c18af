--- a/rtl/wsg_apb.sv
+++ b/rtl/wsg_apb.sv
@@ -2,7 +2,8 @@
 // We register the bus at the pins and decode a transfer in the cycle after its
 // setup phase is captured, so a local register answers with one wait state.
 // A transfer that needs the core becomes one request through the clock-domain
-// handshake, and PREADY stays low until the response comes back.
+// handshake, and PREADY stays low until the response comes back. A transfer to
+// a word address outside the register map is answered locally with PSLVERR.
 
 module wsg_apb #(
   parameter int LANES = 4
@@ -79,6 +80,7 @@
   logic [63:0] table_rdata;
 
   logic        counter_hit;
+  logic        unmapped;
   logic        core_access;
   logic [2:0]  core_op;
   logic [31:0] local_rdata;
@@ -114,6 +116,9 @@
   // decode
   assign counter_hit = (word_q[9:4] == 6'd1) && (word_q[3:0] <= 4'd8);
 
+  // outside ID to TABLE_RDATA_HI (0x000 to 0x024) and the counters (0x040 to 0x060)
+  assign unmapped = (word_q > WORD_TABLE_RDATA_HI) && !counter_hit;
+
   always_comb begin
     core_access = 1'b0;
     core_op = OP_COUNTER_READ;
@@ -188,6 +193,7 @@
             state <= STATE_ISSUE;
           end else if (transfer_start) begin
             ready_q <= 1'b1;
+            apb_pslverr <= unmapped;
             apb_prdata <= write_q ? 32'd0 : local_rdata;
             if (write_q) begin
               case (word_q)
