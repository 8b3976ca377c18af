// Stall decision for the whole head, registered once into a copy per consumer group.
// The causes are the post-reset clear, a drain with the flush before it, a table access
// or load mode, and the read-after-write hazard between two visibilities on one slot.
// The copies change only at the edge into an even cycle, so every stall starts and ends
// on an even phase and keeps the bank read and write phases apart. At two lanes a slot is
// read again 33 cycles after its last read, long after its write-back, so the hazard
// cause is left out there.

module wsg_hazard #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             clear_busy,
  input  logic             drain_busy,
  input  logic             table_hold,
  input  logic             table_cycle,

  input  logic             pre_first,
  input  logic [1:0]       pre_pairs,
  input  logic             pre_event,
  input  logic             issue_valid,
  input  logic             issue_last,

  input  logic [4:0]       prev_u,
  input  logic [4:0]       prev_v,
  input  logic [4:0]       next_u,
  input  logic [4:0]       next_v,
  output logic [1:0]       next_pairs,

  output logic             drain_start,
  output logic             phase_q,
  output logic [LANES-1:0] stall_lane_q,
  output logic             stall_kernel_q,
  output logic             stall_ingress_q,
  output logic             head_stopped,
  output logic [2:0]       cycle_class_q,
  output logic             vis_gridded_q
);

  localparam logic [2:0] CLASS_ACTIVE = 3'd1;
  localparam logic [2:0] CLASS_IDLE   = 3'd2;
  localparam logic [2:0] CLASS_HAZARD = 3'd3;
  localparam logic [2:0] CLASS_DRAIN  = 3'd4;
  localparam logic [2:0] CLASS_TABLE  = 3'd5;
  localparam logic [2:0] CLASS_CLEAR  = 3'd6;
  localparam bit         HAZARD_HOLD  = (LANES == 4);

  logic              stall_q;
  logic [2:0]        cause_q;
  logic [2:0]        gap_q;
  logic [2:0]        hazard_left_q;

  logic              advance;
  logic              fire;
  logic              last_fire;
  logic [2:0]        gap;
  logic [2:0]        hazard_need;
  logic [2:0]        hazard_cycles;
  logic              hazard_start;
  logic              hazard_cause;
  logic              drain_cause;
  logic [3:0]        cause;
  logic              stall_next;
  logic [2:0]        cycle_class;

  logic signed [5:0] u_step;
  logic signed [5:0] v_step;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "wsg_hazard supports LANES = 2 or 4");
  end

  // Hold needed by the next visibility. When its v is 7 above its predecessor's, its
  // row 0 meets the predecessor's row 7, and the closed form below is the maximum of
  // 2*(o(n,X) - o(n+1,X)) + 2 over the shared columns.
  assign u_step = $signed({1'b0, next_u}) - $signed({1'b0, prev_u});
  assign v_step = $signed({1'b0, next_v}) - $signed({1'b0, prev_v});

  always_comb begin
    next_pairs = 2'd0;
    if (v_step == 6'sd7) begin
      if (u_step >= 6'sd1 && u_step <= 6'sd7) begin
        next_pairs = 2'd2;
      end else if (u_step >= -6'sd3 && u_step <= 6'sd0) begin
        next_pairs = 2'd1;
      end
    end
  end

  // issue stream
  assign advance = !stall_q;
  assign fire = issue_valid && advance;
  assign last_fire = fire && issue_last;

  // Cycles since the predecessor's last issue count against the hold.
  assign gap = last_fire ? 3'd0 : gap_q;
  assign hazard_need = {pre_pairs, 1'b0};
  assign hazard_cycles = (hazard_need > gap) ? hazard_need - gap : 3'd0;
  assign hazard_start = pre_first && advance && (hazard_cycles != 3'd0);
  assign hazard_cause = HAZARD_HOLD && (hazard_start || (hazard_left_q > 3'd1));

  assign drain_start = pre_event && advance;
  assign drain_cause = drain_start || drain_busy;

  assign cause = {clear_busy, drain_cause, table_hold, hazard_cause};
  assign stall_next = |cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= 3'd7;
      hazard_left_q <= 3'd0;
    end else begin
      if (last_fire) begin
        gap_q <= 3'd1;
      end else if (gap_q != 3'd7) begin
        gap_q <= gap_q + 3'd1;
      end

      if (hazard_start) begin
        hazard_left_q <= hazard_cycles;
      end else if (hazard_left_q != 3'd0) begin
        hazard_left_q <= hazard_left_q - 3'd1;
      end
    end
  end

  // phase and stall copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      stall_q <= 1'b1;
      stall_lane_q <= '1;
      stall_kernel_q <= 1'b1;
      stall_ingress_q <= 1'b1;
      cause_q <= 3'b100;
    end else begin
      phase_q <= !phase_q;
      if (phase_q) begin
        stall_q <= stall_next;
        stall_lane_q <= {LANES{stall_next}};
        stall_kernel_q <= stall_next;
        stall_ingress_q <= stall_next;
        cause_q <= cause[3:1];
      end
    end
  end

  assign head_stopped = stall_q;

  // cycle class for the counters
  always_comb begin
    if (!stall_q) begin
      cycle_class = fire ? CLASS_ACTIVE : CLASS_IDLE;
    end else if (cause_q[2]) begin
      cycle_class = CLASS_CLEAR;
    end else if (cause_q[1]) begin
      cycle_class = CLASS_DRAIN;
    end else if (cause_q[0] || table_cycle) begin
      cycle_class = CLASS_TABLE;
    end else begin
      cycle_class = CLASS_HAZARD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_class_q <= 3'd0;
      vis_gridded_q <= 1'b0;
    end else begin
      cycle_class_q <= cycle_class;
      vis_gridded_q <= last_fire;
    end
  end

endmodule
