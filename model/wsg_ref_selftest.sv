// Fixed cases of the reference model, printed for comparison with wsg_model.py

module wsg_ref_selftest;
  import wsg_ref_pkg::*;

  int errors = 0;
  logic [31:0] state;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  task automatic expect_value(string what, longint got, longint want);
    if (got != want) begin
      $display("MISMATCH %s: got %0d, want %0d", what, got, want);
      errors++;
    end
  endtask

  function automatic beat_t make_beat(int i, int q, int u, int v, int w, bit close);
    beat_t beat;
    beat = '0;
    beat.i = 16'(i);
    beat.q = 16'(q);
    beat.u = 5'(u);
    beat.v = 5'(v);
    beat.w = 8'(w);
    beat.close = close;
    return beat;
  endfunction

  // Hand-checked values
  task automatic hand_checks();
    expect_value("row weight tie down", row_weight(16'h4000, 16'h0001), 0);
    expect_value("row weight tie up", row_weight(16'h4000, 16'h0003), 2);
    expect_value("row weight exact one", row_weight(16'h8000, 16'hFFFF), 16'hFFFF);
    expect_value("row weight below one", row_weight(16'h7FFF, 16'hFFFF), 16'hFFFD);
    expect_value("row weight saturated", row_weight(16'h8001, 16'hFFFF), 16'hFFFF);
    expect_value("row weight largest", row_weight(16'hFFFF, 16'hFFFF), 16'hFFFF);
    expect_value("weighted tie down", weighted_visibility(16'sd1, 16'h4000), 0);
    expect_value("weighted tie up", weighted_visibility(16'sd3, 16'h4000), 2);
    expect_value("weighted negative tie", weighted_visibility(-16'sd1, 16'h4000), 0);
    expect_value("weighted negative tie up", weighted_visibility(-16'sd3, 16'h4000), -2);
    expect_value("weighted most negative", weighted_visibility(-16'sd32768, 16'hFFFF), -65535);
    expect_value("weighted most positive", weighted_visibility(16'sd32767, 16'hFFFF), 65533);
    expect_value("product tie down", lane_product(18'sd1, 16'd512), 0);
    expect_value("product tie up", lane_product(18'sd3, 16'd512), 2);
    expect_value("product negative tie", lane_product(-18'sd1, 16'd512), 0);
    expect_value("product negative tie up", lane_product(-18'sd3, 16'd512), -2);
    expect_value("product most negative", lane_product(-18'sd65535, 16'hFFFF), -4194176);
    expect_value("product most positive", lane_product(18'sd65533, 16'hFFFF), 4194048);
    expect_value("add top", add_saturated(32'sh7FFF_FFF0, 24'sh000100), 32'sh7FFF_FFFF);
    expect_value("add bottom", add_saturated(-32'sh7FFF_FFF0, -24'sh000100), -64'sh8000_0000);
    expect_value("add inside", add_saturated(32'sh7FFF_FFFF, -24'sd5), 32'sh7FFF_FFFA);
    expect_value("hazard same u", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 8, 7, 0, 0)), 2);
    expect_value("hazard right", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 12, 7, 0, 0)), 4);
    expect_value("hazard left", hazard_stall(make_beat(0, 0, 12, 0, 0, 0), make_beat(0, 0, 8, 7, 0, 0)), 0);
    expect_value("hazard far right", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 15, 7, 0, 0)), 4);
    expect_value("hazard apart", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 16, 7, 0, 0)), 0);
    expect_value("hazard other row", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 8, 6, 0, 0)), 0);
    expect_value("second slot first read", read_cycle(1, 0, 0, 0), 32);
    expect_value("second slot last read", read_cycle(1, 0, 7, 7), 63);
    expect_value("two-lane hazard right", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 12, 7, 0, 0), 2), 0);
    expect_value("two-lane hazard same u", hazard_stall(make_beat(0, 0, 8, 0, 0, 0), make_beat(0, 0, 8, 7, 0, 0), 2), 0);
  endtask

  task automatic random_case(wsg_ref_model model, logic [31:0] seed, int count, int number);
    logic [31:0] r0;
    logic [31:0] r1;
    logic [31:0] r2;
    logic [31:0] high;
    int w_now;
    int select;
    int u;
    beat_t beat;
    bit gridded;
    state = seed == 0 ? 1 : seed;
    for (int address = 0; address < 256; address++) begin
      high = next_random();
      model.table_words[address] = {high, next_random()};
    end
    w_now = 240 + int'(seed % 13);
    for (int n = 0; n < count; n++) begin
      r0 = next_random();
      r1 = next_random();
      r2 = next_random();
      select = int'((r2 >> 8) % 16);
      if (select == 0) begin
        w_now = int'(r2[19:12]);
      end else if (select <= 2) begin
        w_now = w_now + 1 + int'((r2 >> 12) % 5);
        if (w_now > 255) begin
          w_now = 255;
        end
      end
      beat.i = r0[15:0];
      beat.q = r0[31:16];
      beat.u = 5'(r1 % 27);
      beat.u_phase = r1[13:8];
      beat.v = 5'((r1 >> 16) % 27);
      beat.v_phase = r1[29:24];
      beat.w = 8'(w_now);
      beat.w_phase = r2[17:12];
      beat.close = ((r2 >> 20) % 8) == 0;
      if ((r2 >> 24) % 4 == 0 && model.predecessor_valid && model.predecessor.v <= 17) begin
        beat.v = model.predecessor.v + 5'd7;
        u = int'(model.predecessor.u) + int'((r2 >> 26) % 15) - 7;
        beat.u = 5'(u < 0 ? 0 : (u > CELL_LIMIT ? CELL_LIMIT : u));
      end
      gridded = model.accept(unpack_beat(pack_beat(beat, '0)));
    end
    if (model.window_valid) begin
      gridded = model.accept(make_beat(0, 0, 31, 0, 0, 1));
    end
  endtask

  task automatic saturation_case(wsg_ref_model model);
    bit gridded;
    foreach (model.table_words[n]) begin
      model.table_words[n] = '1;
    end
    for (int n = 0; n < 520; n++) begin
      gridded = model.accept(make_beat(32767, -32768, 3, 5, 7, 0));
    end
    gridded = model.accept(make_beat(-1, 1, 3, 5, 7, 1));
  endtask

  initial begin
    wsg_ref_model model;
    int cases;
    int lanes;
    hand_checks();
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 0;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = RESIDENT;
    end
    for (int number = 0; number < cases; number++) begin
      model = new(lanes);
      if (number == 0) begin
        saturation_case(model);
      end else begin
        random_case(model, 32'h1234567 * number, 40 * number, number);
      end
      foreach (model.drains[n]) begin
        $display("D %0d %03x %0d %064x", number, model.drains[n].layer, model.drains[n].last, model.drains[n].data);
      end
      $display("C %0d %0d %0d %0d %0d", number, model.gridded, model.dropped, model.beats_drained, model.hazard_cycles);
    end
    if (errors != 0) begin
      $display("model self-test failed with %0d errors", errors);
    end else if (cases == 0) begin
      $display("model self-test passed");
    end
    $finish;
  end

endmodule
