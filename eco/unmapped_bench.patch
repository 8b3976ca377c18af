diff --git a/tb/wsg_slice_tb.sv b/tb/wsg_slice_tb.sv
--- a/tb/wsg_slice_tb.sv
+++ b/tb/wsg_slice_tb.sv
@@ -1962,13 +1962,19 @@
     cut_fall_time = $realtime;
   end
 
-  // Outside an APB reset, PSLVERR is 1 only together with PREADY
+  // PSLVERR only together with PREADY, in every cycle from the first APB reset on
   always @(negedge pclk) begin
     if (apb_psel && apb_penable && apb_pready === 1'b1) begin
       cut_ready_time = $realtime;
     end
-    if (apb_judge && apb_pin_n && apb_rise_edges >= 4 && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
-      fail("apb_pslverr high without apb_pready");
+    if (apb_judge && apb_pready !== 1'b1 && apb_pslverr !== 1'b0) begin
+      if (apb_pin_n) begin
+        fail($sformatf("apb_pslverr %b without apb_pready, %0d pclk edges after presetn rose", apb_pslverr,
+                       apb_rise_edges));
+      end else begin
+        fail($sformatf("apb_pslverr %b without apb_pready, %0d pclk edges after presetn fell", apb_pslverr,
+                       apb_fall_edges));
+      end
     end
   end
 
@@ -2584,11 +2590,11 @@
     // unmapped addresses
     foreach (unmapped[n]) begin
       apb_write(unmapped[n], $urandom, 4'hF, slverr, apb_status);
-      if (slverr) begin
-        fail($sformatf("write to unmapped %03h ended with PSLVERR", unmapped[n]));
+      if (slverr !== 1'b1) begin
+        fail($sformatf("write to unmapped %03h ended without PSLVERR", unmapped[n]));
       end
       apb_read(unmapped[n], data, slverr, apb_status);
-      if (slverr || data !== 32'd0) begin
+      if (slverr !== 1'b1 || data !== 32'd0) begin
         fail($sformatf("unmapped %03h reads %08h with PSLVERR %0b", unmapped[n], data, slverr));
       end
     end
@@ -2702,6 +2708,382 @@
     print_counters("registers");
   endtask
 
+  // Unmapped addresses
+
+  localparam int UNMAPPED_RANDOM = 96;
+  localparam int UNMAPPED_MIXED = 160;
+  localparam int UNMAPPED_AFTER_RESET = 6;
+  localparam int UNMAPPED_HELD = 16;
+  localparam int UNMAPPED_WORD = 77;
+
+  logic [11:0] unmapped_edges[4] = '{12'h028, 12'h03C, 12'h064, 12'hFFC};
+
+  // Phases of the presetn release after a rising pclk edge, in ps
+  int held_release_ps[8] = '{50, 1300, 2600, 4900, 5100, 7400, 8700, 9950};
+
+  logic ctrl_written = 1'b0;
+  bit unmapped_seen[1024];
+  int unmapped_reads = 0;
+  int unmapped_writes = 0;
+  int mixed_mapped = 0;
+  int mixed_unmapped = 0;
+  int after_reset_count = 0;
+  int held_count = 0;
+  int core_reset_count = 0;
+  int clear_count = 0;
+
+  function automatic bit word_mapped(logic [9:0] word);
+    return word <= 10'h009 || (word >= 10'h010 && word <= 10'h018);
+  endfunction
+
+  function automatic logic [11:0] unmapped_address();
+    logic [9:0] word;
+    do begin
+      word = 10'($urandom);
+    end while (word_mapped(word));
+    return {word, 2'($urandom)};
+  endfunction
+
+  task automatic check_rw_registers(string when);
+    read_expect(REG_CTRL, {31'd0, ctrl_written}, 32'h1, {"CTRL ", when});
+    read_expect(REG_TABLE_ADDR, {24'd0, shadow_table_addr}, 32'hFF, {"TABLE_ADDR ", when});
+    read_expect(REG_TABLE_WDATA_LO, shadow_wdata_lo, '1, {"TABLE_WDATA_LO ", when});
+    read_expect(REG_TABLE_WDATA_HI, shadow_wdata_hi, '1, {"TABLE_WDATA_HI ", when});
+  endtask
+
+  task automatic set_ctrl(bit load);
+    set_load(load);
+    ctrl_written = load;
+  endtask
+
+  // One unmapped transfer, which must end after one wait state with PSLVERR, PRDATA 0
+  // on a read, and every RW register unchanged after a write
+  task automatic unmapped_access(bit write, logic [11:0] address, string where);
+    logic [31:0] data;
+    logic slverr;
+    int status;
+    int waits;
+    realtime setup_at;
+    string kind;
+    kind = write ? "write" : "read";
+    if ($realtime != apb_free_at) begin
+      @(negedge pclk);
+      apb_free_at = $realtime;
+    end
+    setup_at = $realtime;
+    if (write) begin
+      apb_write(address, $urandom, 4'($urandom), slverr, status);
+    end else begin
+      apb_read(address, data, slverr, status);
+    end
+    if (status != APB_DONE) begin
+      fail($sformatf("%s of unmapped %03h %s was cut by presetn", kind, address, where));
+      return;
+    end
+    waits = int'((apb_free_at - setup_at) / 10.0) - 2;
+    if (slverr !== 1'b1) begin
+      fail($sformatf("%s of unmapped %03h %s ended without PSLVERR", kind, address, where));
+    end
+    if (!write && data !== 32'd0) begin
+      fail($sformatf("unmapped %03h %s reads %08h", address, where, data));
+    end
+    if (waits != 1) begin
+      fail($sformatf("%s of unmapped %03h %s took %0d wait states, want 1", kind, address, where, waits));
+    end
+    unmapped_seen[address[11:2]] = 1'b1;
+    if (write) begin
+      unmapped_writes++;
+      check_rw_registers($sformatf("after a write to unmapped %03h %s", address, where));
+    end else begin
+      unmapped_reads++;
+    end
+  endtask
+
+  // Random unmapped reads and writes, half of them in load mode, where a write taken
+  // as TABLE_CMD would change the table word at TABLE_ADDR
+  task automatic unmapped_random();
+    int words[$];
+    logic [11:0] address;
+    bit write;
+    words.push_back(UNMAPPED_WORD);
+    load_words(words);
+    set_ctrl(1'b1);
+    set_table_addr(UNMAPPED_WORD);
+    set_wdata(other_word(model.table_words[UNMAPPED_WORD]));
+    for (int n = 0; n < UNMAPPED_RANDOM; n++) begin
+      if (n == UNMAPPED_RANDOM / 2) begin
+        set_ctrl(1'b0);
+      end
+      if (n < 8) begin
+        address = unmapped_edges[n / 2] | 12'($urandom % 4);
+        write = n % 2 == 0;
+      end else begin
+        address = unmapped_address();
+        write = $urandom % 2;
+      end
+      unmapped_access(write, address, "at random");
+    end
+    table_check(UNMAPPED_WORD);
+  endtask
+
+  // Mapped and unmapped transfers back to back, with no idle cycle between them
+  task automatic unmapped_mixed();
+    logic [11:0] readable[10] = '{REG_ID, REG_CTRL, REG_STATUS, REG_SNAPSHOT, REG_TABLE_ADDR, REG_TABLE_WDATA_LO,
+                                  REG_TABLE_WDATA_HI, REG_TABLE_CMD, REG_TABLE_RDATA_LO, REG_TABLE_RDATA_HI};
+    logic [11:0] writable[3] = '{REG_TABLE_ADDR, REG_TABLE_WDATA_LO, REG_TABLE_WDATA_HI};
+    logic [11:0] read_only[5] = '{REG_ID, REG_STATUS, REG_TABLE_RDATA_LO, REG_TABLE_RDATA_HI, REG_COUNTERS};
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] want;
+    logic [31:0] mask;
+    logic slverr;
+    int status;
+    for (int n = 0; n < UNMAPPED_MIXED; n++) begin
+      case ($urandom % 8)
+        0, 1: begin
+          unmapped_access(1'b0, unmapped_address(), "between mapped transfers");
+          mixed_unmapped++;
+        end
+        2: begin
+          unmapped_access(1'b1, unmapped_address(), "between mapped transfers");
+          mixed_unmapped++;
+          mixed_mapped += 4;
+        end
+        3, 4: begin
+          address = readable[$urandom % 10];
+          mask = '1;
+          case (address)
+            REG_ID: want = ID_VALUE;
+            REG_CTRL: begin
+              want = {31'd0, ctrl_written};
+              mask = 32'h1;
+            end
+            REG_STATUS: begin
+              want = 32'd0;
+              mask = 32'h7;
+            end
+            REG_TABLE_ADDR: begin
+              want = {24'd0, shadow_table_addr};
+              mask = 32'hFF;
+            end
+            REG_TABLE_WDATA_LO: want = shadow_wdata_lo;
+            REG_TABLE_WDATA_HI: want = shadow_wdata_hi;
+            REG_TABLE_RDATA_LO: want = shadow_rdata_lo;
+            REG_TABLE_RDATA_HI: want = shadow_rdata_hi;
+            default: want = 32'd0;
+          endcase
+          read_expect(address, want, mask, $sformatf("%03h between unmapped transfers", address));
+          mixed_mapped++;
+        end
+        5: begin
+          address = writable[$urandom % 3];
+          apb_write(address, $urandom, 4'($urandom), slverr, status);
+          if (slverr !== 1'b0) begin
+            fail($sformatf("write to %03h between unmapped transfers ended with PSLVERR", address));
+          end
+          mixed_mapped++;
+        end
+        6: begin
+          address = read_only[$urandom % 5];
+          apb_write(address, $urandom, 4'($urandom), slverr, status);
+          if (slverr !== 1'b0) begin
+            fail($sformatf("write to read-only %03h between unmapped transfers ended with PSLVERR", address));
+          end
+          mixed_mapped++;
+        end
+        default: begin
+          address = REG_COUNTERS + 12'(4 * ($urandom % COUNTERS));
+          apb_read(address, data, slverr, status);
+          if (slverr !== 1'b0 || data !== 32'd0) begin
+            fail($sformatf("counter %03h between unmapped transfers reads %08h with PSLVERR %b, before any SNAPSHOT",
+                           address, data, slverr));
+          end
+          mixed_mapped++;
+        end
+      endcase
+    end
+  endtask
+
+  // An unmapped transfer in the first pclk cycle after presetn ends
+  task automatic unmapped_after_apb_reset();
+    for (int n = 0; n < UNMAPPED_AFTER_RESET; n++) begin
+      write_ok(REG_TABLE_ADDR, $urandom | 32'h1);
+      set_wdata(random_word());
+      pulse_apb_reset(APB_RESET_MIN, 1 + $urandom % 9999);
+      wait_apb_ready();
+      unmapped_access(n % 2 == 0, n < 4 ? unmapped_edges[n] : unmapped_address(), "just after presetn");
+      after_reset_count++;
+    end
+  endtask
+
+  // The master starts an unmapped transfer start_edge pclk edges after presetn falls and
+  // holds its access phase through the release. From edge 0 the answer is registered at
+  // the earliest at the edge where the reset takes effect, with PREADY already held low.
+  // PSLVERR must stay 0 at every edge until PREADY rises, and PREADY must come at the
+  // first edge after the internal release.
+  task automatic unmapped_held(bit write, int start_edge, int release_ps, output int answer_edge);
+    logic [11:0] address;
+    string kind;
+    kind = write ? "write" : "read";
+    address = unmapped_address();
+    answer_edge = 0;
+    if (apb_busy) begin
+      fail("overlapping APB transfers in the testbench");
+    end
+    apb_busy = 1'b1;
+    fork
+      begin
+        @(posedge pclk);
+        #(ps(1 + $urandom % 9999));
+        presetn = 1'b0;
+        repeat (APB_RESET_MIN) @(posedge pclk);
+        #(ps(release_ps));
+        presetn = 1'b1;
+      end
+      begin
+        wait (presetn === 1'b0);
+        @(negedge pclk);
+        while (!apb_pin_n && apb_fall_edges < start_edge) begin
+          @(negedge pclk);
+        end
+
+        // setup
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = $urandom;
+        apb_pstrb = write ? 4'($urandom) : 4'b0000;
+        apb_pprot = 3'($urandom);
+        @(negedge pclk);
+
+        // access, held until PREADY
+        apb_penable = 1'b1;
+        for (int edge_count = 0; ; edge_count++) begin
+          if (apb_pready === 1'b1) begin
+            answer_edge = apb_pin_n ? apb_rise_edges : -apb_fall_edges;
+            if (apb_pslverr !== 1'b1) begin
+              fail($sformatf("%s of unmapped %03h held through presetn ended without PSLVERR", kind, address));
+            end
+            if (!write && apb_prdata !== 32'd0) begin
+              fail($sformatf("unmapped %03h held through presetn reads %08h", address, apb_prdata));
+            end
+            @(negedge pclk);
+            break;
+          end
+          if (apb_pslverr !== 1'b0) begin
+            fail($sformatf("apb_pslverr %b before apb_pready on unmapped %03h held through presetn, %0d pclk edges after presetn %s",
+                           apb_pslverr, address, apb_pin_n ? apb_rise_edges : apb_fall_edges,
+                           apb_pin_n ? "rose" : "fell"));
+          end
+          if (edge_count == 2 * APB_RESET_MIN + 8) begin
+            fail($sformatf("%s of unmapped %03h held through presetn never ends", kind, address));
+            break;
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
+    // The internal reset is released just after the second or third edge after presetn rises.
+    if (answer_edge != 3 && answer_edge != 4) begin
+      fail($sformatf("%s of unmapped %03h held through presetn answered at pclk edge %0d after presetn rose, want 3 or 4",
+                     kind, address, answer_edge));
+    end
+    unmapped_seen[address[11:2]] = 1'b1;
+    held_count++;
+    if (write) begin
+      check_rw_registers($sformatf("after a write to unmapped %03h held through presetn", address));
+    end
+  endtask
+
+  task automatic unmapped_held_sweep();
+    int answer_edge;
+    int late = 0;
+    for (int n = 0; n < UNMAPPED_HELD; n++) begin
+      unmapped_held(n % 2 == 1, n % (APB_RESET_MIN + 1), held_release_ps[n / 2], answer_edge);
+      late += answer_edge == 4;
+    end
+    $display("unmapped: %0d transfers held through presetn, %0d answered at the fourth edge after its rise", held_count,
+             late);
+  endtask
+
+  // Unmapped transfers with rst_n low and through the post-reset clear
+  task automatic unmapped_core_reset();
+    logic [31:0] status;
+    write_ok(REG_TABLE_ADDR, $urandom | 32'h1);
+    set_wdata(random_word());
+
+    @(negedge clk);
+    #(ps((clk_period_ps - clk_high_ps) / 2));
+    rst_n = 1'b0;
+    repeat (10) begin
+      read_status(status);
+      if (status[0] === 1'b1) begin
+        break;
+      end
+    end
+    if (status[0] !== 1'b1) begin
+      fail("STATUS.CORE_RESET never set with rst_n low");
+    end
+    for (int n = 0; n < 4; n++) begin
+      unmapped_access(n % 2 == 0, unmapped_address(), "in core reset");
+      core_reset_count++;
+    end
+    expect_core_error(1'b0, REG_COUNTERS + 12'h004, 32'd0, "counter read");
+
+    // The clear lasts 256 clk cycles, about 18 pclk cycles, so the first access
+    // starts well inside it.
+    @(negedge clk);
+    #(ps((clk_period_ps - clk_high_ps) / 2));
+    rst_n = 1'b1;
+    while (core_in_clear) begin
+      unmapped_access(clear_count % 2 == 0, unmapped_address(), "in the post-reset clear");
+      clear_count++;
+    end
+    wait_core_ready();
+    wait_status_clear();
+    check_rw_registers("after the core reset");
+  endtask
+
+  task automatic test_unmapped();
+    int words = 0;
+    unmapped_random();
+    unmapped_mixed();
+
+    // no write reached the core
+    read_expect(REG_STATUS, 32'd0, 32'h7, "STATUS after unmapped writes");
+    read_expect(REG_COUNTERS + 12'(4 * CYC_IDLE), 32'd0, '1, "CYC_IDLE after unmapped writes, before any SNAPSHOT");
+    table_check(UNMAPPED_WORD);
+
+    unmapped_after_apb_reset();
+    unmapped_held_sweep();
+    unmapped_core_reset();
+    table_check(UNMAPPED_WORD);
+    check_counters("unmapped");
+
+    foreach (unmapped_seen[n]) begin
+      words += unmapped_seen[n];
+    end
+    foreach (unmapped_edges[n]) begin
+      if (!unmapped_seen[unmapped_edges[n][11:2]]) begin
+        fail($sformatf("unmapped %03h never accessed", unmapped_edges[n]));
+      end
+    end
+    if (core_reset_count == 0 || clear_count == 0 || held_count == 0 || after_reset_count == 0) begin
+      fail("an unmapped case never ran");
+    end
+    $display("unmapped: %0d reads and %0d writes at %0d words, %0d back to back with %0d mapped, %0d just after presetn, %0d held through presetn, %0d in core reset and %0d in the clear",
+             unmapped_reads, unmapped_writes, words, mixed_unmapped, mixed_mapped, after_reset_count, held_count,
+             core_reset_count, clear_count);
+  endtask
+
   // Run
 
   function automatic int text_hash(string text);
@@ -2768,6 +3150,7 @@
       "apb_reset": test_apb_reset();
       "both_reset": test_both_reset();
       "registers": test_registers();
+      "unmapped": test_unmapped();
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
+  "+test=unmapped"
 )
 period_ns=0.709
 build=${BENCH_BUILD:-build/tb}
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4111 +start_seed=4111",
       "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+4127 +start_seed=4127",
       "+test=both_reset +verilator+rand+reset+2 +verilator+seed+4133 +start_seed=4133",
-      "+test=registers"
+      "+test=registers",
+      "+test=unmapped"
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
+      "+test=unmapped"
     ]
   },
   "spec": "doc/specification.rst",
