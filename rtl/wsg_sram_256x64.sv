// Wrapper for the 256x64 single-port SRAM macro. A grid bank (GATED) clocks
// its macro through a gate of its own, opened by a register one cycle ahead
// of any cycle in which CE can be high.

module wsg_sram_256x64 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_next,
  output logic        gate_open,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  if (GATED) begin : g_gate
    logic open_q;

    // open in reset, for the post-reset clear that follows it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q <= 1'b1;
      end else begin
        open_q <= open_next;
      end
    end

    wsg_clock_gate u_gate (
      .clk         (clk),
      .enable      (open_q),
      .test_enable (scan_en),
      .gclk        (ram_clk)
    );

    assign gate_open = open_q;
  end else begin : g_free
    assign ram_clk = clk;
    assign gate_open = 1'b1;
  end

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
