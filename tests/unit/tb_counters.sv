// Unit bench for the event and cycle counters

module tb_counters;

  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  cycle_class = '0;
  logic        vis_gridded = 1'b0;
  logic        beat_drained = 1'b0;
  logic        beat_dropped = 1'b0;
  logic        snapshot = 1'b0;
  logic [3:0]  read_index = '0;
  logic [31:0] read_value;
  logic        drop_seen;

  always #0.3545 clk = ~clk;

  wsg_counters dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle_class  (cycle_class),
    .vis_gridded  (vis_gridded),
    .beat_drained (beat_drained),
    .beat_dropped (beat_dropped),
    .snapshot     (snapshot),
    .read_index   (read_index),
    .read_value   (read_value),
    .drop_seen    (drop_seen)
  );

  // reference model
  logic [31:0] live [9];
  logic [31:0] saved [9];
  logic        drop_model;
  int          errors = 0;
  int          snapshots = 0;
  int          wraps = 0;

  task automatic model_step();
    logic [8:0] increment;
    increment[0] = vis_gridded;
    for (int i = 1; i <= 6; i++) begin
      increment[i] = (cycle_class == 3'(i));
    end
    increment[7] = beat_drained;
    increment[8] = beat_dropped;
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        live[i] = '0;
        saved[i] = '0;
      end
      drop_model = 1'b0;
      return;
    end
    for (int i = 0; i < 9; i++) begin
      if (snapshot) begin
        saved[i] = live[i];
      end
      if (increment[i]) begin
        if (live[i] == 32'hFFFF_FFFF) begin
          wraps++;
        end
        live[i] = live[i] + 1;
      end
    end
    if (beat_dropped) begin
      drop_model = 1'b1;
    end else if (snapshot) begin
      drop_model = 1'b0;
    end
    snapshots += int'(snapshot);
  endtask

  task automatic check_outputs();
    logic [31:0] expected;
    expected = (read_index < 4'd9) ? saved[read_index] : 32'd0;
    if (read_value !== expected || drop_seen !== drop_model) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t ns: index %0d reads 0x%08h, expected 0x%08h; drop_seen %b, expected %b",
                 $time, read_index, read_value, expected, drop_seen, drop_model);
      end
    end
  endtask

  // Load every live counter close to its wrap. The counters have no load port, so
  // the bench writes the flops directly between edges.
  task automatic preload_near_wrap();
    for (int i = 0; i < 9; i++) begin
      live[i] = 32'hFFFF_FFF0 + 32'(i);
      dut.live[i] = live[i];
    end
  endtask

  initial begin
    int seed;
    int snapshot_odds;
    int pulse_odds;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    snapshot_odds = 40;
    pulse_odds = 2;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 2) begin
        check_outputs();
      end
      if (cycle % 20000 == 0) begin
        snapshot_odds = 1 + $urandom_range(80);
        pulse_odds = 1 + $urandom_range(8);
      end
      if (rst_n && cycle % 50000 == 25000) begin
        preload_near_wrap();
      end

      rst_n = (cycle > 3) && ($urandom_range(30000) != 0);
      cycle_class = 3'($urandom);
      vis_gridded = ($urandom_range(pulse_odds) == 0);
      beat_drained = ($urandom_range(pulse_odds) == 0);
      beat_dropped = ($urandom_range(3 * pulse_odds) == 0);
      snapshot = ($urandom_range(snapshot_odds) == 0);
      read_index = 4'($urandom);

      @(posedge clk);
      model_step();
    end

    $display("cycles %0d, snapshots %0d, wraps %0d", CYCLES, snapshots, wraps);
    if (wraps == 0) begin
      errors++;
      $display("ERROR: no counter wrapped");
    end
    if (errors == 0) begin
      $display("PASS tb_counters");
    end else begin
      $display("FAIL tb_counters (%0d errors)", errors);
    end
    $finish;
  end

endmodule
