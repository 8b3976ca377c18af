`timescale 1ns/1ps

// Both resets at their minimum lengths from an all-X start, then idle inputs

`ifndef XCHECK_TOP
`define XCHECK_TOP wsg_slice
`endif

module reset_xcheck_tb;

  localparam real CLK_HALF = 0.3545;
  localparam real PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         m_drain_valid;
  logic         m_drain_last;
  logic [8:0]   m_drain_layer;
  logic [255:0] m_drain_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `XCHECK_TOP dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  bit core_released;
  bit apb_released;
  int core_samples;
  int apb_samples;
  int core_unknown;
  int apb_unknown;

  // resets, released on a clock edge of their own domain
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
        apb_released = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);

    $display("core outputs: %0d samples, %0d unknown", core_samples, core_unknown);
    $display("APB outputs:  %0d samples, %0d unknown", apb_samples, apb_unknown);
    if (core_unknown == 0 && apb_unknown == 0 && core_samples > 0 && apb_samples > 0) begin
      $display("PASS reset_xcheck");
    end else begin
      $display("FAIL reset_xcheck");
      $error("outputs unknown after reset");
    end
    $finish;
  end

  // core outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({s_axis_tready, m_drain_valid, m_drain_last})
          || (m_drain_valid && $isunknown({m_drain_layer, m_drain_data}))) begin
        core_unknown++;
        if (core_unknown <= REPORT_LIMIT) begin
          $display("%0.3f ns: unknown core output, tready %b valid %b last %b layer %h", $realtime,
                   s_axis_tready, m_drain_valid, m_drain_last, m_drain_layer);
        end
      end
    end
  end

  // APB outputs; read data counts only in the access phase of a read
  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})
          || (apb_psel && apb_penable && apb_pready && !apb_pwrite && $isunknown(apb_prdata))) begin
        apb_unknown++;
        if (apb_unknown <= REPORT_LIMIT) begin
          $display("%0.3f ns: unknown APB output, pready %b pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

endmodule
