// Drain unit for the post-reset clear of every bank and the read-and-clear of retiring layers.
// A drain waits five cycles for the tail to flush, then sweeps the 256 addresses once per
// layer and once more, reading layer k and clearing layer k-1 in the same sweep, so each
// layer leaves as 256 back-to-back beats in ascending order. The unit runs on the free
// clock and never takes the stall. A beat goes east three cycles after its bank read.

module wsg_drain #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       start_base,
  input  logic [2:0]       start_count,
  output logic             drain_busy,
  output logic             core_busy_q,

  output logic [3:0]       lane_read_q,
  output logic [3:0]       lane_clear_q,
  output logic [3:0]       lane_open_q,
  output logic [7:0]       bank_addr_q,

  input  logic [255:0]     beat_data,
  output logic             m_drain_valid,
  output logic             m_drain_last,
  output logic [8:0]       m_drain_layer,
  output logic [255:0]     m_drain_data
);

  logic       run_q;
  logic       all_q;
  logic [2:0] flush_q;
  logic [2:0] sweep_q;
  logic [7:0] addr_q;
  logic [7:0] base_q;
  logic [2:0] count_q;

  logic       sweeping;
  logic       read_now;
  logic       clear_now;
  logic       final_step;
  logic [1:0] read_slot;
  logic [1:0] clear_slot;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "wsg_drain supports LANES = 2 or 4");
  end

  // beat information beside the read, then the capture, then the east register
  logic [2:0] beat_valid_q;
  logic [2:0] beat_last_q;
  logic [8:0] beat_layer_q [3];

  assign sweeping = run_q && (flush_q == 3'd0);
  assign read_now = sweeping && (sweep_q < count_q);
  assign clear_now = sweeping && (sweep_q != 3'd0);
  assign final_step = sweeping && (sweep_q == count_q) && (addr_q == 8'hff);
  assign read_slot = base_q[1:0] + sweep_q[1:0];
  assign clear_slot = read_slot - 2'd1;

  // Next state, also decoded a cycle early for the bank clock gates
  logic       run_d;
  logic       all_d;
  logic [2:0] flush_d;
  logic [2:0] sweep_d;
  logic [7:0] addr_d;
  logic [7:0] base_d;
  logic [2:0] count_d;
  logic       sweeping_d;
  logic       read_d;
  logic       clear_d;
  logic [1:0] read_slot_d;
  logic [1:0] clear_slot_d;

  always_comb begin
    run_d = run_q;
    all_d = all_q;
    flush_d = flush_q;
    sweep_d = sweep_q;
    count_d = count_q;
    addr_d = addr_q;
    base_d = base_q;
    if (start) begin
      run_d = 1'b1;
      all_d = 1'b0;
      flush_d = 3'd4;
      sweep_d = 3'd0;
      count_d = start_count;
      addr_d = 8'd0;
      base_d = start_base;
    end else if (sweeping) begin
      addr_d = addr_q + 8'd1;
      if (addr_q == 8'hff) begin
        sweep_d = sweep_q + 3'd1;
      end
      if (final_step) begin
        run_d = 1'b0;
      end
    end else if (run_q) begin
      flush_d = flush_q - 3'd1;
    end
  end

  assign sweeping_d = run_d && (flush_d == 3'd0);
  assign read_d = sweeping_d && (sweep_d < count_d);
  assign clear_d = sweeping_d && (sweep_d != 3'd0);
  assign read_slot_d = base_d[1:0] + sweep_d[1:0];
  assign clear_slot_d = read_slot_d - 2'd1;

  // After reset the unit runs one clearing sweep over all banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b1;
      all_q <= 1'b1;
      flush_q <= 3'd0;
      sweep_q <= 3'd1;
      count_q <= 3'd1;
      addr_q <= 8'd0;
      core_busy_q <= 1'b1;
    end else begin
      run_q <= run_d;
      all_q <= all_d;
      flush_q <= flush_d;
      sweep_q <= sweep_d;
      count_q <= count_d;
      addr_q <= addr_d;
      if (final_step && all_q) begin
        core_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    base_q <= base_d;
  end

  assign drain_busy = run_q && !all_q;

  // Bank commands for the next cycle, one per slot. At two lanes each lane
  // takes the commands of its two slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read_q <= '0;
      lane_clear_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_read_q[slot] <= read_now && (read_slot == 2'(slot));
        lane_clear_q[slot] <= clear_now && (all_q || (clear_slot == 2'(slot)));
      end
    end
  end

  // Bank clock windows, one cycle ahead of the commands. They open in reset,
  // since the post-reset clear starts in the first cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open_q <= '1;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_open_q[slot] <= (read_d && (read_slot_d == 2'(slot)))
                          || (clear_d && (all_d || (clear_slot_d == 2'(slot))));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_addr_q <= addr_q;
  end

  // east stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 3'b000;
      m_drain_valid <= 1'b0;
    end else begin
      beat_valid_q <= {beat_valid_q[1:0], read_now};
      m_drain_valid <= beat_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= {beat_last_q[1:0], (addr_q == 8'hff)};
    beat_layer_q[0] <= {1'b0, base_q} + {6'd0, sweep_q};
    beat_layer_q[1] <= beat_layer_q[0];
    beat_layer_q[2] <= beat_layer_q[1];
    m_drain_last <= beat_last_q[2] && beat_valid_q[2];
    m_drain_layer <= beat_valid_q[2] ? beat_layer_q[2] : 9'd0;
    m_drain_data <= beat_data;
  end

  // The first beat of a drain leaves three cycles after the drain's first bank
  // read. The post-reset clear reads nothing and sends no beat.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) |-> ($rose(m_drain_valid) == $past($rose(|lane_read_q), 3)))
    else $error("first drain beat not three cycles after the drain's first bank read");

  // The first bank read comes six cycles after the drain starts, five of them
  // for the tail's flush, so the first beat leaves nine cycles after the start,
  // three more than the tile combiner allows.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 6) |-> ($rose(|lane_read_q) == $past(start, 6)))
    else $error("first drain read not six cycles after the drain's start");

endmodule
