// Unit bench for the APB register file and the clock-domain handshake

module tb_apb_handshake;

  localparam int CLEAR_CYCLES = 256;
  localparam int PHASES = 8;
  localparam int WATCHDOG_CYCLES = 2000;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_ADDR     = 12'h010;
  localparam logic [11:0] ADDR_TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] ADDR_TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] ADDR_TABLE_CMD      = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_RDATA_LO = 12'h020;
  localparam logic [11:0] ADDR_TABLE_RDATA_HI = 12'h024;
  localparam logic [11:0] ADDR_COUNTERS       = 12'h040;

  // clocks
  logic pclk = 1'b0;
  logic clk = 1'b0;
  real  clk_pause_ns = 0.0;

  always #5 pclk = ~pclk;

  // The core clock is stretched once by clk_pause_ns to move its phase against pclk.
  // The last round runs it slower than pclk, to check the handshake at any ratio.
  real clk_half_ns = 0.3545;

  initial begin
    forever begin
      #(clk_half_ns);
      clk = ~clk;
      if (!clk && clk_pause_ns > 0.0) begin
        #(clk_pause_ns);
        clk_pause_ns = 0.0;
      end
    end
  end

  // reset pins and synchronizers
  logic presetn_pin = 1'b0;
  logic rst_n_pin = 1'b0;
  logic prst_n;
  logic crst_n;

  wsg_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn_pin),
    .scan_mode (1'b0),
    .rst_n_out (prst_n)
  );

  wsg_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (crst_n)
  );

  // APB bus
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // between the units
  logic        req_start;
  logic [2:0]  req_op;
  logic [7:0]  req_addr;
  logic [63:0] req_wdata;
  logic        req_idle;
  logic        rsp_done;
  logic [63:0] rsp_rdata;
  logic        rsp_err;
  logic        core_reset;
  logic        load_active;
  logic        dropped;
  logic        core_req_valid;
  logic [2:0]  core_req_op;
  logic [7:0]  core_req_addr;
  logic [63:0] core_req_wdata;
  logic        core_req_done;
  logic [63:0] core_rsp_rdata;
  logic        core_rsp_err;
  logic        core_busy_q;
  logic        load_active_q;
  logic        drop_seen_q;

  wsg_apb u_apb (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (pprot),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .req_start   (req_start),
    .req_op      (req_op),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_idle    (req_idle),
    .rsp_done    (rsp_done),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .core_reset  (core_reset),
    .load_active (load_active),
    .dropped     (dropped)
  );

  wsg_cdc_handshake u_handshake (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .req_start      (req_start),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_idle       (req_idle),
    .rsp_done       (rsp_done),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err),
    .core_reset     (core_reset),
    .clk            (clk),
    .crst_n         (crst_n),
    .core_req_valid (core_req_valid),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_done  (core_req_done),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err)
  );

  wsg_sync #(.WIDTH(3)) u_status_sync (
    .clk (pclk),
    .d   ({drop_seen_q, load_active_q, core_busy_q}),
    .q   ({dropped, load_active, core_reset})
  );

  int errors = 0;
  int transfers = 0;
  int aborted_by_preset = 0;
  int orphans_served = 0;
  int refused_in_reset = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t ns: %s", $time, message);
      end
    end
  endtask

  // core responder
  logic [63:0] table_words [256];
  logic [31:0] counter_snapshot [9];
  int          clear_left;
  int          delay_left;
  logic        serving;
  logic        done_last;
  logic        drop_event = 1'b0;
  logic [2:0]  served_op;
  logic [7:0]  served_addr;
  logic [63:0] served_wdata;
  int          delay_min = 0;
  int          delay_max = 6;
  int          executed = 0;
  int          answered_in_clear = 0;

  // A request still up from before a core reset must never be served after it.
  realtime request_rise_time = 0.0;
  realtime core_reset_time = 0.0;

  always @(posedge u_handshake.request) begin
    request_rise_time = $realtime;
  end

  always @(negedge crst_n) begin
    core_reset_time = $realtime;
  end

  always @(posedge clk) begin
    core_req_done <= 1'b0;
    done_last <= core_req_done;
    if (!crst_n) begin
      core_busy_q <= 1'b1;
      clear_left <= CLEAR_CYCLES;
      serving <= 1'b0;
      load_active_q <= 1'b0;
      drop_seen_q <= 1'b0;
      for (int i = 0; i < 9; i++) begin
        counter_snapshot[i] <= '0;
      end
    end else begin
      if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end
      core_busy_q <= (clear_left != 0);
      if (drop_event) begin
        drop_seen_q <= 1'b1;
      end
      check(!(done_last && core_req_valid), "core_req_valid did not fall after core_req_done");

      if (core_req_valid && !core_req_done && !serving) begin
        check(request_rise_time > core_reset_time, "request from before the core reset was served");
        serving <= 1'b1;
        served_op <= core_req_op;
        served_addr <= core_req_addr;
        served_wdata <= core_req_wdata;
        delay_left <= core_busy_q ? 0 : $urandom_range(delay_max, delay_min);
      end else if (serving) begin
        check(core_req_valid, "core_req_valid fell before core_req_done");
        check(core_req_op == served_op && core_req_addr == served_addr && core_req_wdata == served_wdata,
              "core request payload changed while valid");
        if (delay_left != 0) begin
          delay_left <= delay_left - 1;
        end else begin
          serving <= 1'b0;
          core_req_done <= 1'b1;
          core_rsp_rdata <= {$urandom, $urandom};
          core_rsp_err <= 1'b0;
          if (core_busy_q) begin
            core_rsp_err <= 1'b1;
            answered_in_clear++;
          end else begin
            executed++;
            case (served_op)
              3'd0: begin
                core_rsp_rdata <= table_words[served_addr];
              end
              3'd1: begin
                if (load_active_q) begin
                  table_words[served_addr] <= served_wdata;
                end else begin
                  core_rsp_err <= 1'b1;
                end
              end
              3'd2: begin
                load_active_q <= served_wdata[0];
              end
              3'd3: begin
                for (int i = 0; i < 9; i++) begin
                  counter_snapshot[i] <= $urandom;
                end
                drop_seen_q <= 1'b0;
              end
              3'd4: begin
                core_rsp_rdata[31:0] <= (served_addr < 8'd9) ? counter_snapshot[served_addr[3:0]] : 32'd0;
              end
              default: begin
                core_rsp_err <= 1'b1;
              end
            endcase
          end
        end
      end
    end
  end

  // bus monitor
  // The slice gates this unit's PSLVERR with the synchronized APB reset, as the unit
  // gates PREADY. That gate needs the register to stand without PREADY only in the first
  // cycle of the reset, and only for an error registered at the edge where the reset
  // took effect. The gate itself is in the top and is checked by the slice's bench.
  int reset_cycles = 0;
  int pslverr_in_reset = 0;

  always @(negedge pclk) begin
    if (!prst_n) begin
      check(!pready, "PREADY high while the APB side is in reset");
    end
    if (pready && prst_n && presetn_pin) begin
      check(psel && penable, "PREADY outside an access phase");
    end
    if (prst_n) begin
      check(pready || !pslverr, "PSLVERR without PREADY");
    end
    reset_cycles = prst_n ? 0 : reset_cycles + 1;
    if (!prst_n && pslverr) begin
      pslverr_in_reset++;
      check(reset_cycles == 1 && u_apb.ready_q, "PSLVERR stands in the reset beyond an error registered as it took effect");
    end
  end

  // APB master
  // A transfer is started just after a rising pclk edge and returns just after the
  // edge that ends it, so calls in a row give back-to-back transfers. The master
  // gives up the transfer when presetn falls, as a master in reset does.
  task automatic apb_transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    output logic [31:0] read_data,
    output bit          error,
    output bit          aborted
  );
    int cycles = 0;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn_pin) begin
        aborted = 1'b1;
        aborted_by_preset++;
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        transfers++;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      cycles++;
      if (cycles > WATCHDOG_CYCLES) begin
        check(1'b0, $sformatf("transfer to 0x%03h never ended", address));
        $display("FAIL tb_apb_handshake (watchdog)");
        $finish;
      end
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, read_data, error, aborted);
    check(!aborted && error == expect_error,
          $sformatf("write 0x%03h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, 32'd0, 4'd0, read_data, error, aborted);
    check(!aborted, "read aborted");
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    apb_read(address, read_data, error);
    check(error == expect_error, $sformatf("read 0x%03h: PSLVERR %0d, expected %0d", address, error, expect_error));
    if (!expect_error) begin
      check(read_data == expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], "STATUS.CORE_RESET never cleared");
  endtask

  task automatic pulse_drop();
    @(negedge clk);
    drop_event = 1'b1;
    @(negedge clk);
    drop_event = 1'b0;
    @(posedge pclk);
    #1;
  endtask

  // register model
  logic        model_ctrl;
  logic [7:0]  model_table_addr;
  logic [63:0] model_wdata;
  logic [63:0] model_rdata;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  task automatic model_reset();
    model_ctrl = 1'b0;
    model_table_addr = '0;
    model_wdata = '0;
    model_rdata = '0;
  endtask

  task automatic check_registers();
    apb_expect(ADDR_CTRL, {31'd0, model_ctrl}, 1'b0);
    apb_expect(ADDR_TABLE_ADDR, {24'd0, model_table_addr}, 1'b0);
    apb_expect(ADDR_TABLE_WDATA_LO, model_wdata[31:0], 1'b0);
    apb_expect(ADDR_TABLE_WDATA_HI, model_wdata[63:32], 1'b0);
    apb_expect(ADDR_TABLE_RDATA_LO, model_rdata[31:0], 1'b0);
    apb_expect(ADDR_TABLE_RDATA_HI, model_rdata[63:32], 1'b0);
  endtask

  task automatic set_load(input bit value);
    apb_write(ADDR_CTRL, {31'd0, value}, 4'b0001, 1'b0);
    model_ctrl = value;
  endtask

  task automatic set_table_addr(input logic [7:0] address);
    apb_write(ADDR_TABLE_ADDR, {24'hFFFFFF, address}, 4'b1111, 1'b0);
    model_table_addr = address;
  endtask

  task automatic table_write(input logic [7:0] address, input logic [63:0] word, input bit expect_error);
    set_table_addr(address);
    apb_write(ADDR_TABLE_WDATA_LO, word[31:0], 4'b1111, 1'b0);
    apb_write(ADDR_TABLE_WDATA_HI, word[63:32], 4'b1111, 1'b0);
    model_wdata = word;
    apb_write(ADDR_TABLE_CMD, 32'd1, 4'b0000, expect_error);
  endtask

  task automatic table_read(input logic [7:0] address, input bit expect_error);
    set_table_addr(address);
    apb_write(ADDR_TABLE_CMD, 32'hFFFF_FFFE, 4'b1111, expect_error);
    if (!expect_error) begin
      model_rdata = table_words[address];
    end
    apb_expect(ADDR_TABLE_RDATA_LO, model_rdata[31:0], 1'b0);
    apb_expect(ADDR_TABLE_RDATA_HI, model_rdata[63:32], 1'b0);
  endtask

  // register access
  task automatic register_tests();
    logic [31:0] value;
    logic [63:0] word;
    int start_count;

    apb_expect(ADDR_ID, 32'h5753_4704, 1'b0);
    check_registers();

    // byte strobes
    apb_write(ADDR_TABLE_ADDR, 32'h0000_00A5, 4'b0000, 1'b0);
    apb_expect(ADDR_TABLE_ADDR, {24'd0, model_table_addr}, 1'b0);
    apb_write(ADDR_TABLE_ADDR, 32'h1234_56C3, 4'b1110, 1'b0);
    apb_expect(ADDR_TABLE_ADDR, {24'd0, model_table_addr}, 1'b0);
    set_table_addr(8'h3C);
    apb_expect(ADDR_TABLE_ADDR, 32'h0000_003C, 1'b0);
    for (int i = 0; i < 6; i++) begin
      logic [3:0] strobe;
      logic [31:0] data;
      strobe = 4'($urandom);
      data = $urandom;
      apb_write(ADDR_TABLE_WDATA_LO, data, strobe, 1'b0);
      model_wdata[31:0] = merge(model_wdata[31:0], data, strobe);
      strobe = 4'($urandom);
      data = $urandom;
      apb_write(ADDR_TABLE_WDATA_HI, data, strobe, 1'b0);
      model_wdata[63:32] = merge(model_wdata[63:32], data, strobe);
      apb_expect(ADDR_TABLE_WDATA_LO, model_wdata[31:0], 1'b0);
      apb_expect(ADDR_TABLE_WDATA_HI, model_wdata[63:32], 1'b0);
    end

    // read-only, write-only and unmapped addresses
    start_count = executed;
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(ADDR_TABLE_RDATA_LO, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(ADDR_TABLE_RDATA_HI, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(ADDR_COUNTERS + 12'h008, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(12'h064, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_write(12'h800, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    apb_expect(ADDR_ID, 32'h5753_4704, 1'b0);
    apb_expect(12'h064, 32'd0, 1'b0);
    apb_expect(12'h028, 32'd0, 1'b0);
    apb_expect(12'h800, 32'd0, 1'b0);
    apb_expect(12'hFFC, 32'd0, 1'b0);
    apb_expect(ADDR_SNAPSHOT, 32'd0, 1'b0);
    apb_expect(ADDR_TABLE_CMD, 32'd0, 1'b0);
    apb_expect(ADDR_ID | 12'h003, 32'h5753_4704, 1'b0);
    check_registers();
    check(executed == start_count, "a local access reached the core");

    // table write outside load mode fails and leaves the table alone
    word = {$urandom, $urandom};
    table_words[8'h3C] = ~word;
    start_count = executed;
    table_write(8'h3C, word, 1'b1);
    check(table_words[8'h3C] == ~word, "table written outside load mode");
    check(executed == start_count + 1, "table write outside load mode did not reach the core");

    // CTRL with its strobe off leaves load mode alone
    apb_write(ADDR_CTRL, 32'd1, 4'b1110, 1'b0);
    apb_expect(ADDR_CTRL, 32'd0, 1'b0);
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);

    // load mode, table writes and reads
    delay_min = 0;
    delay_max = 40;
    set_load(1'b1);
    apb_expect(ADDR_CTRL, 32'd1, 1'b0);
    apb_expect(ADDR_STATUS, 32'd2, 1'b0);
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = 8'($urandom);
      word = {$urandom, $urandom};
      table_write(address, word, 1'b0);
      check(table_words[address] == word, $sformatf("table word %0d not written", address));
      table_read(address, 1'b0);
    end
    set_load(1'b0);
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);
    table_write(8'h3C, ~word, 1'b1);
    table_read(8'h3C, 1'b0);
    delay_min = 0;
    delay_max = 6;

    // counters and snapshot
    pulse_drop();
    idle_cycles(3);
    apb_expect(ADDR_STATUS, 32'd4, 1'b0);
    apb_write(ADDR_SNAPSHOT, 32'd0, 4'b0000, 1'b0);
    idle_cycles(3);
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);
    for (int i = 0; i < 9; i++) begin
      apb_expect(ADDR_COUNTERS + 12'(4 * i), counter_snapshot[i], 1'b0);
    end
    apb_write(ADDR_SNAPSHOT, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    for (int i = 8; i >= 0; i--) begin
      apb_expect(ADDR_COUNTERS + 12'(4 * i), counter_snapshot[i], 1'b0);
    end
    check_registers();
  endtask

  // core reset while a request waits in the core
  task automatic core_reset_in_request(input real delay_ns, input int kind);
    logic [31:0] read_data;
    logic [63:0] word;
    bit error;
    bit aborted;
    int start_count;

    delay_min = 150;
    delay_max = 200;
    word = table_words[8'h21];
    set_table_addr(8'h21);
    start_count = executed;
    fork
      begin
        #(delay_ns);
        rst_n_pin = 1'b0;
        #(40.0 * clk_half_ns);
        rst_n_pin = 1'b1;
      end
    join_none
    case (kind)
      0: apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd0, 4'b1111, read_data, error, aborted);
      1: apb_transfer(1'b1, ADDR_CTRL, 32'd1, 4'b0001, read_data, error, aborted);
      default: apb_transfer(1'b0, ADDR_COUNTERS + 12'h00C, 32'd0, 4'b0000, read_data, error, aborted);
    endcase
    refused_in_reset += int'(error);
    check(!aborted && error, $sformatf("core reset at +%0.1f ns: kind %0d ended with PSLVERR %0d", delay_ns, kind, error));
    check(executed == start_count, "aborted request took effect in the core");
    delay_min = 0;
    delay_max = 6;

    // refused while the core is in reset or clear
    apb_transfer(1'b0, ADDR_COUNTERS, 32'd0, 4'b0000, read_data, error, aborted);
    check(error, "counter read during the core clear did not fail");
    apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd0, 4'b1111, read_data, error, aborted);
    check(error, "table read during the core clear did not fail");
    check_registers();
    wait_core_ready();

    // first access after the clear
    apb_expect(ADDR_COUNTERS + 12'h00C, 32'd0, 1'b0);
    table_read(8'h21, 1'b0);
    check(model_rdata == word, "table lost its word over a core reset");
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);
  endtask

  // presetn while a request is in flight
  task automatic preset_in_request(input real delay_ns, input int kind, input bit with_core_reset,
                                   input int service_max);
    logic [31:0] read_data;
    logic [63:0] word;
    logic [63:0] old_word;
    bit error;
    bit aborted;
    int start_count;
    int cleared;

    delay_min = 2;
    delay_max = service_max;
    if (kind == 1) begin
      set_load(1'b1);
    end
    old_word = table_words[8'h5A];
    word = {$urandom, $urandom};
    set_table_addr(8'h5A);
    apb_write(ADDR_TABLE_WDATA_LO, word[31:0], 4'b1111, 1'b0);
    apb_write(ADDR_TABLE_WDATA_HI, word[63:32], 4'b1111, 1'b0);
    model_wdata = word;
    start_count = executed;
    cleared = answered_in_clear;
    fork
      begin
        #(delay_ns);
        presetn_pin = 1'b0;
        if (with_core_reset) begin
          rst_n_pin = 1'b0;
        end
      end
    join_none
    case (kind)
      0: apb_transfer(1'b0, ADDR_COUNTERS + 12'h014, 32'd0, 4'b0000, read_data, error, aborted);
      1: apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd1, 4'b0000, read_data, error, aborted);
      default: apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd0, 4'b0000, read_data, error, aborted);
    endcase
    if (!aborted) begin
      if (kind == 0) begin
        check(error || read_data == counter_snapshot[5], "counter read start_count presetn returned a wrong value");
      end
      if (presetn_pin) begin
        @(negedge presetn_pin);
      end
    end

    // presetn held for its minimum of 8 cycles, then the first access at once
    repeat (8) @(posedge pclk);
    #1;
    presetn_pin = 1'b1;
    rst_n_pin = 1'b1;
    model_reset();
    if (with_core_reset) begin
      apb_transfer(1'b0, ADDR_COUNTERS + 12'h008, 32'd0, 4'b0000, read_data, error, aborted);
      check(!aborted && error, "counter read after both resets did not fail during the clear");
      check(executed <= start_count + 1, "request interrupted by both resets repeated");
      wait_core_ready();
      apb_expect(ADDR_COUNTERS + 12'h008, 32'd0, 1'b0);
    end else begin
      apb_expect(ADDR_COUNTERS + 12'h008, counter_snapshot[2], 1'b0);
      check(executed == start_count + 1 || executed == start_count + 2, "orphan or new request lost or repeated");
      if (aborted && executed == start_count + 2) begin
        orphans_served++;
      end
      check(answered_in_clear == cleared, "request answered as in the core clear");
    end
    check_registers();
    if (kind == 1) begin
      check(table_words[8'h5A] == word || table_words[8'h5A] == old_word, "table word corrupted by presetn");
      if (!with_core_reset) begin
        apb_expect(ADDR_STATUS, 32'd2, 1'b0);
      end
      set_load(1'b0);
    end
    table_read(8'h5A, 1'b0);
    delay_min = 0;
    delay_max = 6;
  endtask

  // presetn falling at a phase of an error transfer, answered by the APB side while the
  // core is in reset (kind 0) or by the core, a table write outside load mode (kind 1)
  task automatic preset_at_error(input int kind, input real delay_ns);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    fork
      begin
        #(delay_ns);
        presetn_pin = 1'b0;
      end
    join_none
    if (kind == 0) begin
      apb_transfer(1'b0, ADDR_COUNTERS, 32'd0, 4'b0000, read_data, error, aborted);
    end else begin
      apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd1, 4'b0000, read_data, error, aborted);
    end
    check(aborted || error, $sformatf("error transfer of kind %0d with presetn at +%0.1f ns ended without PSLVERR",
                                      kind, delay_ns));
    if (presetn_pin) begin
      @(negedge presetn_pin);
    end
    repeat (8) @(posedge pclk);
    #1;
    presetn_pin = 1'b1;
    model_reset();
    idle_cycles(3);
  endtask

  // presetn in steps of 1.3 ns over the whole transfer, as long as one without the
  // reset, so that it takes effect at the edge that registers the error at several
  // phases of pclk and clk
  task automatic preset_error_sweep(input int kind);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    realtime start;
    realtime length;
    int seen;
    start = $realtime;
    if (kind == 0) begin
      apb_transfer(1'b0, ADDR_COUNTERS, 32'd0, 4'b0000, read_data, error, aborted);
    end else begin
      apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd1, 4'b0000, read_data, error, aborted);
    end
    length = $realtime - start;
    check(error, $sformatf("error transfer of kind %0d ended without PSLVERR", kind));
    seen = pslverr_in_reset;
    for (int step = 0; 1.3 * real'(step) < length; step++) begin
      preset_at_error(kind, 1.3 * real'(step));
    end
    check(pslverr_in_reset > seen, $sformatf("presetn never took effect as an error of kind %0d was registered", kind));
    $display("presetn at the error edge of kind %0d: %0d times", kind, pslverr_in_reset - seen);
  endtask

  initial begin
    int seed;
    real scale = 1.0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < 256; i++) begin
      table_words[i] = {$urandom, $urandom};
    end
    model_reset();
    repeat (20) @(posedge pclk);
    #1;
    presetn_pin = 1'b1;
    rst_n_pin = 1'b1;
    wait_core_ready();

    for (int phase = 0; phase <= PHASES; phase++) begin
      clk_pause_ns = 0.089 * real'(phase) + 0.013;
      if (phase == PHASES) begin
        clk_half_ns = 10.3;
        scale = 5.0;
      end
      idle_cycles(1 + phase % 3);
      register_tests();
      for (int step = 0; step < 12; step++) begin
        preset_in_request(scale * (7.3 * real'(step) + 0.9 * real'(phase)), step % 3, 1'b0, (step % 2) ? 250 : 30);
      end
      for (int step = 0; step < 8; step++) begin
        core_reset_in_request(scale * (4.1 + 9.7 * real'(step) + 0.7 * real'(phase)), step % 3);
      end
      for (int step = 0; step < 4; step++) begin
        preset_in_request(scale * (11.9 * real'(step) + 1.3 * real'(phase)), step % 3, 1'b1, 30);
      end
    end

    // PSLVERR against presetn, with the core's answer at a fixed delay
    clk_half_ns = 0.3545;
    delay_min = 2;
    delay_max = 2;
    rst_n_pin = 1'b0;
    idle_cycles(10);
    preset_error_sweep(0);
    rst_n_pin = 1'b1;
    wait_core_ready();
    preset_error_sweep(1);

    $display("transfers %0d, aborted by presetn %0d, orphan requests served %0d, failed by core reset %0d, core clear answers %0d",
             transfers, aborted_by_preset, orphans_served, refused_in_reset, answered_in_clear);
    if (errors == 0) begin
      $display("PASS tb_apb_handshake");
    end else begin
      $display("FAIL tb_apb_handshake (%0d errors)", errors);
    end
    $finish;
  end

endmodule
