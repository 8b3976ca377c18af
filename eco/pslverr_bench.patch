diff --git a/design.json b/design.json
index b28b062..bcb8df5 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=both_reset",
-      "+test=registers"
+      "+test=registers",
+      "+test=pslverr_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/wsg_slice_tb.sv b/tb/wsg_slice_tb.sv
index f60ee1b..4890825 100644
--- a/tb/wsg_slice_tb.sv
+++ b/tb/wsg_slice_tb.sv
@@ -1830,13 +1830,18 @@ module wsg_slice_tb;
     cut_fall_time = $realtime;
   end
 
-  // Outside an APB reset, PSLVERR is 1 only together with PREADY
+  // PSLVERR only together with PREADY, in an APB reset too
   always @(negedge pclk) begin
     if (apb_psel && apb_penable && apb_pready === 1'b1) begin
       cut_ready_time = $realtime;
     end
-    if (apb_judge && apb_pin_n && apb_rise_edges >= 4 && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
-      fail("apb_pslverr high without apb_pready");
+    if (apb_judge && apb_pready !== 1'b1 && apb_pslverr !== 1'b0) begin
+      if (apb_pin_n) begin
+        fail($sformatf("apb_pslverr %b without apb_pready", apb_pslverr));
+      end else begin
+        fail($sformatf("apb_pslverr %b without apb_pready, %0d pclk edges after presetn fell", apb_pslverr,
+                       apb_fall_edges));
+      end
     end
   end
 
@@ -2570,6 +2575,220 @@ module wsg_slice_tb;
     print_counters("registers");
   endtask
 
+  // PSLVERR against the APB reset
+
+  typedef enum int {
+    ERROR_LOCAL,
+    ERROR_CORE
+  } error_kind_t;
+
+  localparam int ERROR_WORD = 240;
+  localparam int ERROR_FIRST_CYCLE = -2;
+
+  // Waits for a falling pclk edge that lies the given cycles before one at a fixed clk
+  // phase. The phase moves by 10 ns mod the clk period each pclk cycle, and the window is
+  // one such step wide, so every transfer started there crosses to the core and back in
+  // the same number of edges.
+  task automatic wait_clk_phase(int cycles_ahead);
+    int step;
+    int phase;
+    step = 10000 % clk_period_ps;
+    forever begin
+      @(negedge pclk);
+      phase = int'(($realtime + 10.0 * cycles_ahead) * 1000.0 - 1000.0) % clk_period_ps;
+      if (step == 0 || phase < step) begin
+        return;
+      end
+    end
+  endtask
+
+  // With cut set, presetn falls in the given pclk cycle of the transfer (0 is the setup
+  // phase) for the minimum length. ready_edge counts pclk edges from the setup phase to the
+  // one that registered PREADY, and is 0 when the reset came first. The pin moves 2.5 ns
+  // after the falling edge, because a change on that edge races the reset checks.
+  task automatic error_transfer(error_kind_t kind, bit cut, int offset, output int ready_edge,
+                                output logic slverr);
+    int lead;
+    int held;
+    lead = cut && offset < 0 ? -offset : 0;
+    ready_edge = 0;
+    slverr = 1'b0;
+    if (apb_busy) begin
+      fail("overlapping APB transfers in the testbench");
+    end
+    apb_busy = 1'b1;
+    wait_clk_phase(lead);
+
+    fork
+      if (cut) begin
+        repeat (offset + lead) @(negedge pclk);
+        #2.5;
+        presetn = 1'b0;
+        repeat (APB_RESET_MIN) @(negedge pclk);
+        #2.5;
+        presetn = 1'b1;
+      end
+      begin
+        repeat (lead) @(negedge pclk);
+
+        // setup
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = kind == ERROR_CORE;
+        apb_paddr = kind == ERROR_CORE ? REG_TABLE_CMD : REG_COUNTERS;
+        apb_pwdata = 32'h1 | $urandom;
+        apb_pstrb = kind == ERROR_CORE ? 4'hF : 4'h0;
+        apb_pprot = 3'($urandom);
+        @(negedge pclk);
+
+        // access, until PREADY or until the reset has taken effect
+        apb_penable = 1'b1;
+        for (int edge_count = 1; ; edge_count++) begin
+          if (apb_pready === 1'b1) begin
+            ready_edge = edge_count;
+            slverr = apb_pslverr;
+            @(negedge pclk);
+            break;
+          end
+          if (!apb_pin_n && apb_fall_edges >= 2) begin
+            held = 0;
+            while (!apb_pin_n && held < 2) begin
+              @(negedge pclk);
+              held++;
+            end
+            break;
+          end
+          if (edge_count == APB_TIMEOUT) begin
+            fail($sformatf("%s transfer never ends", kind.name()));
+            finish_run();
+          end
+          @(negedge pclk);
+        end
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+        apb_pstrb = 4'b0000;
+      end
+    join
+    apb_free_at = $realtime;
+    apb_busy = 1'b0;
+
+    if (ready_edge > 0 && slverr !== 1'b1) begin
+      fail($sformatf("%s transfer ended without PSLVERR%s", kind.name(),
+                     cut ? $sformatf(", presetn in cycle %0d", offset) : ""));
+    end
+  endtask
+
+  // Back to an idle APB side after a reset. The local kind keeps rst_n low and must still
+  // see STATUS.CORE_RESET.
+  task automatic error_recover(error_kind_t kind);
+    logic [31:0] status;
+    wait_apb_ready();
+    pclk_idle(3);
+    read_expect(REG_ID, ID_VALUE, '1, "ID after presetn");
+    read_expect(REG_TABLE_ADDR, 32'd0, 32'hFF, "TABLE_ADDR after presetn");
+    if (kind == ERROR_LOCAL) begin
+      read_status(status);
+      if (status[0] !== 1'b1) begin
+        fail("STATUS.CORE_RESET reads 0 with rst_n low after presetn");
+      end
+    end else begin
+      set_table_addr(ERROR_WORD);
+      set_wdata(~model.table_words[ERROR_WORD]);
+    end
+  endtask
+
+  // A pin that falls away from a rising edge takes effect at the second one, so starting
+  // two cycles before the setup phase lets the reset meet every edge of the transfer.
+  task automatic sweep_error_transfer(error_kind_t kind);
+    int lengths[$];
+    int length;
+    int ready_edge;
+    int ended;
+    int hits;
+    int mismatched;
+    logic slverr;
+    string name;
+    name = kind == ERROR_LOCAL ? "local error" : "core error";
+
+    // length, three times at the same clk phase
+    for (int n = 0; n < 3; n++) begin
+      error_transfer(kind, 1'b0, 0, ready_edge, slverr);
+      lengths.push_back(ready_edge);
+    end
+    length = lengths[0];
+    foreach (lengths[n]) begin
+      if (lengths[n] != length) begin
+        $display("%s: PREADY at edge %0d and %0d of undisturbed transfers", name, length, lengths[n]);
+        length = lengths[n] > length ? lengths[n] : length;
+      end
+    end
+
+    ended = 0;
+    hits = 0;
+    mismatched = 0;
+    for (int offset = ERROR_FIRST_CYCLE; offset <= length + 1; offset++) begin
+      error_transfer(kind, 1'b1, offset, ready_edge, slverr);
+      if (ready_edge > 0) begin
+        ended++;
+        if (ready_edge != length || offset + 2 <= length) begin
+          mismatched++;
+        end
+      end else if (offset + 2 == length) begin
+        hits++;
+      end else if (offset + 2 > length) begin
+        mismatched++;
+      end
+      error_recover(kind);
+    end
+
+    $display("%s: PREADY at pclk edge %0d after the setup phase", name, length);
+    $display("%s: presetn fell in cycles %0d to %0d, %0d transfers ended with PSLVERR and %0d were cut",
+             name, ERROR_FIRST_CYCLE, length + 1, ended, length + 2 - ERROR_FIRST_CYCLE - ended);
+    $display("%s: the reset took effect at the edge that registers the error in %0d of them", name, hits);
+    if (mismatched > 0) begin
+      $display("%s: %0d transfers ended otherwise than the measured length predicts", name, mismatched);
+    end
+    if (hits == 0) begin
+      fail($sformatf("the APB reset never met the error cycle of a %s transfer", name));
+    end
+  endtask
+
+  task automatic test_pslverr_reset();
+    logic [31:0] status;
+    int words[$];
+    words.push_back(ERROR_WORD);
+    load_words(words);
+
+    // answered by the APB side while the core is held in reset
+    @(negedge clk);
+    #(ps((clk_period_ps - clk_high_ps) / 2));
+    rst_n = 1'b0;
+    repeat (10) begin
+      pclk_idle(2);
+      read_status(status);
+      if (status[0] === 1'b1) begin
+        break;
+      end
+    end
+    if (status[0] !== 1'b1) begin
+      fail("STATUS.CORE_RESET never set with rst_n low");
+    end
+    sweep_error_transfer(ERROR_LOCAL);
+    @(negedge clk);
+    #(ps((clk_period_ps - clk_high_ps) / 2));
+    rst_n = 1'b1;
+    wait_core_ready();
+    wait_status_clear();
+
+    // answered by the core, a table write outside load mode
+    set_table_addr(ERROR_WORD);
+    set_wdata(~model.table_words[ERROR_WORD]);
+    sweep_error_transfer(ERROR_CORE);
+    table_check(ERROR_WORD);
+    read_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after the sweep");
+  endtask
+
   // Run
 
   function automatic int text_hash(string text);
@@ -2628,6 +2847,7 @@ module wsg_slice_tb;
       "apb_reset": test_apb_reset();
       "both_reset": test_both_reset();
       "registers": test_registers();
+      "pslverr_reset": test_pslverr_reset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index f5afc33..0efe9d7 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -48,6 +48,7 @@ runs=(
   "+test=apb_reset"
   "+test=both_reset"
   "+test=registers"
+  "+test=pslverr_reset"
 )
 period_ns=0.709
 build=${BENCH_BUILD:-build/tb}
