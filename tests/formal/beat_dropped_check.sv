// The kernel's dropped-beat register without its reset, against the real one

module wsg_beat_dropped_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_mode,
  input logic        scan_en,
  input logic        rst_n_kernel_q,
  input logic        rst_n_counters_q,
  input logic        beat_dropped,
  input logic        beat_dropped_next,
  input logic [2:0]  cycle_class,
  input logic        vis_gridded,
  input logic        beat_drained,
  input logic        snapshot,
  input logic [3:0]  read_index,
  input logic [31:0] read_value,
  input logic        drop_seen
);

  logic        mutant_q;
  logic [31:0] mutant_read_value;
  logic        mutant_drop_seen;
  logic [4:0]  reset_cycles_q = '0;
  logic        armed_q = 1'b0;

  // mutant register
`ifdef RESET_INVERTED
  always_ff @(posedge clk) begin
    if (!rst_n_kernel_q) begin
      mutant_q <= 1'b1;
    end else begin
      mutant_q <= beat_dropped_next;
    end
  end
`else
  always_ff @(posedge clk) begin
    mutant_q <= beat_dropped_next;
  end
`endif

  // the mutant's own counters
  wsg_counters u_counters_mutant (
    .clk          (clk),
    .rst_n        (rst_n_counters_q),
    .cycle_class  (cycle_class),
    .vis_gridded  (vis_gridded),
    .beat_drained (beat_drained),
    .beat_dropped (mutant_q),
    .snapshot     (snapshot),
    .read_index   (read_index),
    .read_value   (mutant_read_value),
    .drop_seen    (mutant_drop_seen)
  );

  // reset rules of the core domain
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles_q <= '0;
    end else if (reset_cycles_q != 5'd31) begin
      reset_cycles_q <= reset_cycles_q + 5'd1;
    end
    if (reset_cycles_q == 5'd6) begin
      armed_q <= 1'b1;
    end
  end

  always_comb begin
    assume (!scan_mode);
    assume (!scan_en);
    if ((reset_cycles_q != 5'd0) && (reset_cycles_q < 5'd16)) begin
      assume (!rst_n);
    end
  end

  // Compared from the first reset on. Before it the counters and the copies of
  // the core reset start from whatever state power-up gave them.
  always_comb begin
    if (armed_q) begin
      assert (u_counters_mutant.live == u_counters.live);
      assert (u_counters_mutant.saved == u_counters.saved);
      assert (mutant_drop_seen == drop_seen);
      assert (mutant_read_value == read_value);
    end
  end

endmodule

`ifdef FOUR_LANES
bind wsg_slice wsg_beat_dropped_check u_beat_dropped_check (
`else
bind wsg_slice_lanes2 wsg_beat_dropped_check u_beat_dropped_check (
`endif
  .clk               (clk),
  .rst_n             (rst_n),
  .scan_mode         (scan_mode),
  .scan_en           (scan_en),
  .rst_n_kernel_q    (rst_n_kernel_q),
  .rst_n_counters_q  (rst_n_counters_q),
  .beat_dropped      (beat_dropped),
  .beat_dropped_next (!u_kernel.stall_q && u_kernel.drop_q && u_kernel.front_release),
  .cycle_class       (cycle_class),
  .vis_gridded       (vis_gridded),
  .beat_drained      (m_drain_valid),
  .snapshot          (snapshot),
  .read_index        (core_req_addr[3:0]),
  .read_value        (counter_value),
  .drop_seen         (drop_seen)
);
