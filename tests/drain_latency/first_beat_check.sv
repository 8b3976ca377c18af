// Cycles from the hazard unit's drain command to the drain's first beat at the east port

package drain_first_beat_pkg;
  string event_kind = "";
endpackage

// Kind of the last drain event that entered P0. It belongs to the next drain
// command, because an event reaches P9 nine head cycles after P0 and no other
// event enters P0 in between.
module drain_event_kind (
  input logic head_clk,
  input logic rst_n,
  input logic take_retire,
  input logic take_after,
  input logic take_drop
);

  always @(posedge head_clk) begin
    if (!rst_n) begin
      drain_first_beat_pkg::event_kind = "";
    end else if (take_retire) begin
      drain_first_beat_pkg::event_kind = "retire";
    end else if (take_after) begin
      drain_first_beat_pkg::event_kind = "tile close";
    end else if (take_drop) begin
      drain_first_beat_pkg::event_kind = "dropped tile close";
    end
  end

endmodule

module drain_first_beat_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic m_drain_valid
);

  // the specification's limit, which the tile combiner sets
  localparam int LIMIT = 6;

  bit    armed = 1'b0;
  bit    pending = 1'b0;
  bit    valid_last = 1'b0;
  int    cycles = 0;
  string kind = "";
  int    drains = 0;
  int    late = 0;
  int    cancelled = 0;
  int    unanswered = 0;
  int    strays = 0;
  int    by_cycles[int];
  int    by_kind[string];

  always @(posedge clk) begin
    // Nothing counts before the first reset, because the random start state of
    // the reset runs can leave a beat on the port.
    if (!rst_n) begin
      armed = 1'b1;
    end

    // A core reset in mid-drain sends no beat, so its wait is not counted.
    if (!rst_n || !armed) begin
      if (pending) begin
        cancelled++;
        $display("drain_first_beat: %s drain cancelled by a core reset at %0.3f ns", kind, $realtime);
      end
      pending = 1'b0;
    end else if (pending) begin
      cycles++;
      if (m_drain_valid) begin
        pending = 1'b0;
        drains++;
        by_cycles[cycles]++;
        by_kind[$sformatf("%s %0d", kind, cycles)]++;
        if (cycles > LIMIT) begin
          late++;
          $error("drain_first_beat: %s drain, first beat %0d cycles after the drain command, limit %0d",
                 kind, cycles, LIMIT);
        end else begin
          $display("drain_first_beat: %s drain, first beat %0d cycles after the drain command", kind, cycles);
        end
      end
    end else if (m_drain_valid && !valid_last) begin
      strays++;
      $error("drain_first_beat: drain beat at %0.3f ns with no drain command before it", $realtime);
    end

    if (armed && rst_n && start) begin
      if (pending) begin
        unanswered++;
        $error("drain_first_beat: drain command before the previous drain's first beat");
      end
      pending = 1'b1;
      cycles = 0;
      kind = drain_first_beat_pkg::event_kind;
      if (kind == "") begin
        kind = "unknown";
      end
    end
    valid_last = m_drain_valid;
  end

  final begin
    string figures;
    string kinds;
    figures = "";
    foreach (by_cycles[count]) begin
      figures = {figures, figures == "" ? "" : ", ", $sformatf("%0d (%0d)", count, by_cycles[count])};
    end
    kinds = "";
    foreach (by_kind[name]) begin
      kinds = {kinds, kinds == "" ? "" : ", ", $sformatf("%s (%0d)", name, by_kind[name])};
    end
    $display("drain_first_beat: %0d drains, cycles from the drain command to the first beat: %s, limit %0d, %s",
             drains, figures == "" ? "none" : figures, LIMIT,
             $sformatf("%0d over the limit, %0d cancelled by a core reset, %0d commands without a beat, %0d beats without a command",
                       late, cancelled, unanswered + pending, strays));
    $display("drain_first_beat kinds: %s", kinds == "" ? "none" : kinds);
  end

endmodule

bind wsg_kernel drain_event_kind u_drain_event_kind (
  .head_clk    (head_clk),
  .rst_n       (rst_n),
  .take_retire (take_retire),
  .take_after  (take_after),
  .take_drop   (take_drop)
);

bind wsg_drain drain_first_beat_check u_drain_first_beat_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .start         (start),
  .m_drain_valid (m_drain_valid)
);
