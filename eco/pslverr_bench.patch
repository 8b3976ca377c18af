diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4111 +start_seed=4111",
       "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+4127 +start_seed=4127",
       "+test=both_reset +verilator+rand+reset+2 +verilator+seed+4133 +start_seed=4133",
-      "+test=registers"
+      "+test=registers",
+      "+test=pslverr_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/design_lanes2.json b/design_lanes2.json
--- a/design_lanes2.json
+++ b/design_lanes2.json
@@ -69,7 +69,8 @@
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4111 +start_seed=4111",
       "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+4127 +start_seed=4127",
       "+test=both_reset +verilator+rand+reset+2 +verilator+seed+4133 +start_seed=4133",
-      "+test=registers"
+      "+test=registers",
+      "+test=pslverr_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/wsg_slice_tb.sv b/tb/wsg_slice_tb.sv
--- a/tb/wsg_slice_tb.sv
+++ b/tb/wsg_slice_tb.sv
@@ -1962,13 +1962,18 @@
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
 
@@ -2702,6 +2707,302 @@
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
+  localparam int ERROR_PHASES = 6;
+  localparam int ERROR_CLK_STEPS = 4;
+
+  // Phases of the presetn fall after a rising pclk edge, in ns. The fall then waits for
+  // a clk phase as well, at most 1.3 ns, so that it never meets a pclk edge.
+  real error_phases[ERROR_PHASES] = '{0.4, 1.9, 3.4, 5.4, 6.9, 8.4};
+
+  // The edge that registers a transfer's response is seen at the pins as PREADY rising,
+  // or, where the reset already holds PREADY low, as PRDATA leaving the ID value that a
+  // read just before the transfer left there. The reset registers clear PRDATA one edge
+  // after the reset takes effect, so that edge also moves it.
+  bit          error_watch = 1'b0;
+  realtime     error_ready_at = -1.0;
+  realtime     error_rdata_at = -1.0;
+
+  always @(negedge pclk) begin
+    if (error_watch) begin
+      if (error_ready_at < 0.0 && apb_pready === 1'b1) begin
+        error_ready_at = $realtime - 5.0;
+      end
+      if (error_rdata_at < 0.0 && apb_prdata !== ID_VALUE) begin
+        error_rdata_at = $realtime - 5.0;
+      end
+    end
+  end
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
+  // First rising clk edge at or after a later time
+  realtime clk_rise_at = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_at = $realtime;
+  end
+
+  function automatic realtime next_clk_rise(realtime at);
+    real period;
+    period = clk_period_ps / 1000.0;
+    return clk_rise_at + period * $ceil((at - clk_rise_at) / period - 1.0e-6);
+  endfunction
+
+  // Rising pclk edges counted from the setup phase at setup_at, a falling edge: the one
+  // just after it is 1, and the last at or before the given time is returned
+  function automatic int pclk_edge(realtime at, realtime setup_at);
+    return $rtoi($floor((at - setup_at + 5.0) / 10.0 + 1.0e-6));
+  endfunction
+
+  // A transfer that ends with PSLVERR. With cut set, presetn falls for the minimum length in
+  // pclk cycle offset of the transfer (0 holds the setup phase), at the given phase after
+  // that cycle's rising edge and then clk_step quarters of a clk period after a rising clk
+  // edge. response_edge and effect_edge count pclk edges from the setup phase: the one seen
+  // to register the response, and the second after presetn fell, where the reset takes effect.
+  task automatic error_transfer(error_kind_t kind, bit cut, int offset, int phase, int clk_step,
+                                output int response_edge, output int effect_edge, output bit ready_seen,
+                                output logic slverr);
+    int lead;
+    int held;
+    realtime setup_at;
+    realtime fall_at;
+    lead = cut && offset < 1 ? 1 - offset : 0;
+    response_edge = 0;
+    effect_edge = 0;
+    ready_seen = 1'b0;
+    slverr = 1'b0;
+    read_expect(REG_ID, ID_VALUE, '1, "ID before an error transfer");
+    if (apb_busy) begin
+      fail("overlapping APB transfers in the testbench");
+    end
+    apb_busy = 1'b1;
+    error_ready_at = -1.0;
+    error_rdata_at = -1.0;
+    error_watch = 1'b1;
+    wait_clk_phase(lead);
+    setup_at = $realtime + 10.0 * lead;
+    fall_at = setup_at - 5.0 + 10.0 * offset + error_phases[phase];
+    fall_at = next_clk_rise(fall_at) + clk_step * clk_period_ps / 1000.0 / ERROR_CLK_STEPS;
+
+    fork
+      if (cut) begin
+        #(fall_at - $realtime);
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
+        // access, until PREADY or two edges past the one where the reset takes effect
+        apb_penable = 1'b1;
+        for (int edge_count = 1; ; edge_count++) begin
+          if (apb_pready === 1'b1) begin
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
+    error_watch = 1'b0;
+    apb_free_at = $realtime;
+    apb_busy = 1'b0;
+
+    ready_seen = error_ready_at >= 0.0;
+    if (ready_seen) begin
+      response_edge = pclk_edge(error_ready_at, setup_at);
+    end else if (error_rdata_at >= 0.0) begin
+      response_edge = pclk_edge(error_rdata_at, setup_at);
+    end
+    effect_edge = cut ? pclk_edge(fall_at, setup_at) + 2 : 0;
+    if (ready_seen && slverr !== 1'b1) begin
+      fail($sformatf("%s transfer ended without PSLVERR%s", kind.name(),
+                     cut ? $sformatf(", presetn at %0.3f ns", fall_at) : ""));
+    end
+    if (ready_seen && error_rdata_at != error_ready_at) begin
+      fail($sformatf("%s transfer: PRDATA moved at %0.3f ns, PREADY rose at %0.3f ns", kind.name(),
+                     error_rdata_at, error_ready_at));
+    end
+  endtask
+
+  // Back to an idle APB side after a reset. The local kind keeps rst_n low and must still
+  // see STATUS.CORE_RESET.
+  task automatic error_recover(error_kind_t kind);
+    logic [31:0] status;
+    wait_apb_ready();
+    pclk_idle(3);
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
+  // presetn falls in each pclk cycle from two before the setup phase to one after the
+  // response, at each phase, and so meets every edge of the transfer. Where it takes
+  // effect at the edge that registers the error, PREADY is already low in the cycle
+  // in which the error is registered.
+  task automatic sweep_error_transfer(error_kind_t kind);
+    int length;
+    int response_edge;
+    int effect_edge;
+    int ended;
+    int hits;
+    int cut_before;
+    int hits_at[ERROR_PHASES];
+    bit ready_seen;
+    logic slverr;
+    string name;
+    name = kind == ERROR_LOCAL ? "local error" : "core error";
+
+    // length, three times at the same clk phase, seen at the pins
+    length = 0;
+    for (int n = 0; n < 3; n++) begin
+      error_transfer(kind, 1'b0, 0, 0, 0, response_edge, effect_edge, ready_seen, slverr);
+      if (!ready_seen) begin
+        fail($sformatf("%s transfer without a reset never raised PREADY", name));
+        return;
+      end
+      if (length != 0 && response_edge != length) begin
+        $display("%s: PREADY at edge %0d and %0d of undisturbed transfers", name, length, response_edge);
+      end
+      length = response_edge > length ? response_edge : length;
+    end
+
+    ended = 0;
+    hits = 0;
+    cut_before = 0;
+    foreach (hits_at[phase]) begin
+      hits_at[phase] = 0;
+    end
+    for (int offset = ERROR_FIRST_CYCLE; offset <= length + 1; offset++) begin
+      for (int phase = 0; phase < ERROR_PHASES; phase++) begin
+        int clk_step;
+        clk_step = (phase + offset - ERROR_FIRST_CYCLE) % ERROR_CLK_STEPS;
+        error_transfer(kind, 1'b1, offset, phase, clk_step, response_edge, effect_edge, ready_seen, slverr);
+        if (ready_seen && response_edge < effect_edge) begin
+          ended++;
+        end else if (ready_seen) begin
+          fail($sformatf("%s: PREADY at edge %0d, at or after edge %0d where presetn took effect", name,
+                         response_edge, effect_edge));
+        end else if (response_edge == effect_edge) begin
+          hits++;
+          hits_at[phase]++;
+        end else if (response_edge == effect_edge + 1) begin
+          cut_before++;
+        end else begin
+          fail($sformatf("%s: no PREADY, and PRDATA moved at edge %0d against the reset at edge %0d", name,
+                         response_edge, effect_edge));
+        end
+        error_recover(kind);
+      end
+    end
+
+    $display("%s: PREADY at pclk edge %0d after the setup phase", name, length);
+    $display("%s: presetn fell in cycles %0d to %0d at %0d phases each, %0d transfers ended with PSLVERR and %0d were cut",
+             name, ERROR_FIRST_CYCLE, length + 1, ERROR_PHASES, ended, hits + cut_before);
+    $display("%s: the reset took effect at the edge seen to register the error in %0d of them", name, hits);
+    foreach (hits_at[phase]) begin
+      if (hits_at[phase] == 0) begin
+        fail($sformatf("the APB reset never met the error cycle of a %s transfer with presetn %0.1f ns after an edge",
+                       name, error_phases[phase]));
+      end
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
@@ -2768,6 +3069,7 @@
       "apb_reset": test_apb_reset();
       "both_reset": test_both_reset();
       "registers": test_registers();
+      "pslverr_reset": test_pslverr_reset();
       default: fail({"unknown test ", test_name});
     endcase
     if (LANES == 2) begin
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -58,6 +58,7 @@
   "+test=apb_reset"
   "+test=both_reset"
   "+test=registers"
+  "+test=pslverr_reset"
 )
 period_ns=0.709
 build=${BENCH_BUILD:-build/tb}
