// Kernel evaluator: the front of the head, the kernel table and the lane broadcast.
// A beat waits in the front register while its five table words are read into their own
// holding registers, and the window decides whether it is gridded and which layers drain
// first. Each started visibility, or drain event, becomes a run of slots that moves in
// lockstep through stages P0 to P10 on the head clock, P10 being the lanes' read cycle.
//
// Cycle plan, for step s of a visibility in P0 in head cycle s: one multiplier makes the
// row weight of row (s mod 32)/4 for lane s mod 4, with half products in P1, the product
// in P2 and the rounded weight in P3, where the lane strobes are raised. The issue side
// loads the visibility's u taps at P7, turns step s into two bank addresses and two u taps
// at P8, holds them at P9 for the broadcast, and the lanes read at P10. A visibility starts
// on an odd phase, so step 0 is in P0, and later in P10, on an even one.
//
// Four lanes take 32 steps, one slot each. Two lanes take 64, lane j working on slot 2j in
// steps 0 to 31 and on slot 2j+1 in steps 32 to 63 with the same addresses, so the row
// weight of step s goes to lane s mod 4 for slot 2(s mod 4) + s/32, and steps with s mod 4
// of 2 or 3 strobe no lane.

module wsg_kernel #(
  parameter int  LANES     = 4,
  localparam int PAIR_BITS = (LANES == 2) ? 2 : 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall_q,
  input  logic             phase_q,

  input  logic             beat_valid,
  input  logic [15:0]      beat_i,
  input  logic [15:0]      beat_q,
  input  logic [4:0]       beat_u,
  input  logic [5:0]       beat_u_phase,
  input  logic [4:0]       beat_v,
  input  logic [5:0]       beat_v_phase,
  input  logic [7:0]       beat_w_first,
  input  logic [5:0]       beat_w_phase,
  input  logic             beat_close,
  input  logic             beat_in_contract,
  output logic             front_free,
  output logic             beat_dropped_q,

  output logic [4:0]       prev_u,
  output logic [4:0]       prev_v,
  output logic [4:0]       next_u,
  output logic [4:0]       next_v,
  input  logic [1:0]       next_pairs,
  output logic             pre_first,
  output logic [1:0]       pre_pairs,
  output logic             pre_event,
  output logic             issue_valid,
  output logic             issue_last,

  output logic [7:0]       drain_base,
  output logic [2:0]       drain_count,

  output logic [15:0]      weight,
  output logic [LANES-1:0] weight_strobe,
  output logic             row_strobe,
  output logic [31:0]      data_iq,
  output logic             data_strobe,
  output logic             lane_valid,
  output logic [PAIR_BITS-1:0] lane_pair,
  output logic [7:0]       lane_addr_a,
  output logic [7:0]       lane_addr_b,
  output logic [15:0]      lane_utap_a,
  output logic [15:0]      lane_utap_b,

  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_addr,
  input  logic [63:0]      table_wdata,
  input  logic             load_active,
  output logic             table_done_q,
  output logic [63:0]      table_rdata_q,
  output logic             table_hold,
  output logic             table_cycle
);

  localparam logic [1:0] SLOT_NONE  = 2'd0;
  localparam logic [1:0] SLOT_VIS   = 2'd1;
  localparam logic [1:0] SLOT_EVENT = 2'd2;
  localparam int         LAST_STAGE = 10;
  localparam int         STEP_BITS  = (LANES == 2) ? 6 : 5;
  localparam logic [STEP_BITS-1:0] LAST_STEP = '1;

  logic              head_clk;
  logic              table_clk;

  // front register
  logic              front_valid_q;
  logic [15:0]       front_i_q;
  logic [15:0]       front_q_q;
  logic [4:0]        front_u_q;
  logic [5:0]        front_u_phase_q;
  logic [4:0]        front_v_q;
  logic [5:0]        front_v_phase_q;
  logic [7:0]        front_w_first_q;
  logic [5:0]        front_w_phase_q;
  logic              front_close_q;
  logic              front_in_contract_q;
  logic              retire_done_q;

  // window decision, and its copy registered the cycle after the beat arrives
  logic              drop;
  logic              retire;
  logic [7:0]        retire_base;
  logic [2:0]        retire_count;
  logic              close_drain;
  logic [7:0]        close_base;
  logic              decided_q;
  logic              drop_q;
  logic              retire_q;
  logic [7:0]        retire_base_q;
  logic [2:0]        retire_count_q;
  logic              close_drain_q;
  logic [7:0]        close_base_q;

  // table reads for the front beat
  logic [2:0]        read_index_q;
  logic [2:0]        read_word;
  logic              read_fire;
  logic [7:0]        read_addr;
  logic              reread_q;
  logic              capture_q;
  logic [2:0]        capture_word_q;
  logic [4:0][63:0]  word_q;

  // table port
  logic              table_access;
  logic              table_ce;
  logic              table_we;
  logic [7:0]        table_port_addr;
  logic [63:0]       table_port_rdata;
  logic              access_q;
  logic              access_read_q;
  logic              access_busy_q;

  // slot sequencer
  logic              grid;
  logic              words_ready;
  logic              need_retire;
  logic              drop_event;
  logic              drop_quiet;
  logic              p0_continue;
  logic              p0_open;
  logic              take_after;
  logic              take_retire;
  logic              take_vis;
  logic              take_drop;
  logic              front_release;
  logic [1:0]        p0_kind_q;
  logic [STEP_BITS-1:0] p0_slot_q;
  logic              after_pending_q;
  logic [7:0]        after_base_q;
  logic [1:0]        pairs_q;

  // current visibility
  logic [7:0][15:0]  current_utap_q;
  logic [7:0][15:0]  current_vtap_q;
  logic [3:0][15:0]  current_weight_q;
  logic [15:0]       current_i_q;
  logic [15:0]       current_q_q;
  logic [4:0]        current_u_q;
  logic [4:0]        current_v_q;
  logic [3:0][15:0]  lane_weight;

  // row weights
  logic [STEP_BITS-1:0] next_slot;
  logic [15:0]       row_vtap_q;
  logic [15:0]       row_weight_q;
  logic [23:0]       weight_low_q;
  logic [23:0]       weight_high_q;
  logic [31:0]       weight_full_q;
  logic [15:0]       weight_q;

  // slot pipeline, P1 to P10
  logic [1:0]        kind_q  [1:LAST_STAGE];
  logic              first_q [1:LAST_STAGE];
  logic [1:0]        weight_lane_q   [1:3];

  // issue side
  logic [7:0][15:0]  issue_utap_q;
  logic [4:0]        issue_u_q;
  logic [4:0]        issue_v_q;
  logic [STEP_BITS-1:0] issue_slot_q;
  logic [STEP_BITS-1:0] slot_index;
  logic              slot_pair;
  logic              slot_half;
  logic [1:0]        offset_a;
  logic [1:0]        offset_b;
  logic [2:0]        tap_a;
  logic [2:0]        tap_b;
  logic [2:0]        column_group_a;
  logic [2:0]        column_group_b;
  logic [4:0]        row;
  logic              last_q [9:10];

  function automatic logic [15:0] round_row_weight(input logic [31:0] full);
    logic        carry;
    logic [16:0] rounded;
    carry = full[14] && (full[15] || (|full[13:0]));
    rounded = full[31:15] + {16'd0, carry};
    return rounded[16] ? 16'hffff : rounded[15:0];
  endfunction

  // slot whose row weight a step makes
  function automatic logic [1:0] weight_slot(input logic [STEP_BITS-1:0] step);
    if (LANES == 2) begin
      return {step[0], step[STEP_BITS-1]};
    end
    return step[1:0];
  endfunction

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "wsg_kernel supports LANES = 2 or 4");
  end

  // head clock, open in reset so the head's control flops see it
  wsg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!stall_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // window
  wsg_window u_window (
    .clk              (head_clk),
    .rst_n            (rst_n),
    .beat_in_contract (front_in_contract_q),
    .beat_w_first     (front_w_first_q),
    .beat_close       (front_close_q),
    .release_beat     (front_release),
    .drop             (drop),
    .retire           (retire),
    .retire_base      (retire_base),
    .retire_count     (retire_count),
    .close_drain      (close_drain),
    .close_base       (close_base)
  );

  // The decision is registered to keep the window compare off the start logic. The
  // window only changes when a beat is released, which also clears decided_q.
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      decided_q <= 1'b0;
    end else begin
      decided_q <= front_valid_q && !front_release;
    end
  end

  always_ff @(posedge head_clk) begin
    drop_q <= drop;
    retire_q <= retire;
    retire_base_q <= retire_base;
    retire_count_q <= retire_count;
    close_drain_q <= close_drain;
    close_base_q <= close_base;
  end

  // what the front beat needs
  assign grid = decided_q && !drop_q;
  assign words_ready = grid && (read_index_q == 3'd5) && !capture_q && !reread_q;
  assign need_retire = grid && retire_q && !retire_done_q;
  assign drop_event = decided_q && drop_q && close_drain_q;
  assign drop_quiet = decided_q && drop_q && !close_drain_q;

  // A new run of slots starts only in an odd cycle, after the last slot of a
  // visibility or the bubble that follows an event.
  assign p0_continue = (p0_kind_q == SLOT_VIS) && (p0_slot_q != LAST_STEP);
  assign p0_open = !p0_continue && (p0_kind_q != SLOT_EVENT) && phase_q;
  assign take_after = p0_open && after_pending_q;
  assign take_retire = p0_open && !after_pending_q && need_retire;
  assign take_vis = p0_open && !after_pending_q && !need_retire && words_ready;
  assign take_drop = p0_open && !after_pending_q && drop_event;
  assign front_release = take_vis || take_drop || drop_quiet;
  assign front_free = !front_valid_q || front_release;

  // front register
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      front_valid_q <= 1'b0;
      retire_done_q <= 1'b0;
    end else begin
      if (front_free) begin
        front_valid_q <= beat_valid;
      end
      if (front_release) begin
        retire_done_q <= 1'b0;
      end else if (take_retire) begin
        retire_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (front_free && beat_valid) begin
      front_i_q <= beat_i;
      front_q_q <= beat_q;
      front_u_q <= beat_u;
      front_u_phase_q <= beat_u_phase;
      front_v_q <= beat_v;
      front_v_phase_q <= beat_v_phase;
      front_w_first_q <= beat_w_first;
      front_w_phase_q <= beat_w_phase;
      front_close_q <= beat_close;
      front_in_contract_q <= beat_in_contract;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_dropped_q <= 1'b0;
    end else begin
      beat_dropped_q <= !stall_q && drop_q && front_release;
    end
  end

  // Table reads of the front beat: u words 2p and 2p+1, v words 2q and 2q+1,
  // then the w word 128+r.
  assign read_word = reread_q ? 3'd0 : read_index_q;
  assign read_fire = grid && (read_word != 3'd5) && !stall_q;

  always_comb begin
    case (read_word)
      3'd0:    read_addr = {1'b0, front_u_phase_q, 1'b0};
      3'd1:    read_addr = {1'b0, front_u_phase_q, 1'b1};
      3'd2:    read_addr = {1'b0, front_v_phase_q, 1'b0};
      3'd3:    read_addr = {1'b0, front_v_phase_q, 1'b1};
      default: read_addr = {2'b10, front_w_phase_q};
    endcase
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      read_index_q <= 3'd0;
    end else if (front_release) begin
      read_index_q <= 3'd0;
    end else if (read_fire) begin
      read_index_q <= read_word + 3'd1;
    end else begin
      read_index_q <= read_word;
    end
  end

  // A beat whose words were not all read when load mode stopped the head reads
  // all five again once the head moves, so it never mixes two table states.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_q <= 1'b0;
    end else if (stall_q && load_active && (read_index_q != 3'd5)) begin
      reread_q <= 1'b1;
    end else if (!stall_q) begin
      reread_q <= 1'b0;
    end
  end

  // table port, shared by the head's reads and the register accesses
  assign table_access = table_request && !access_busy_q && stall_q && !phase_q;
  assign table_ce = read_fire || table_access;
  assign table_we = table_access && table_write;
  assign table_port_addr = table_access ? table_addr : read_addr;
  assign table_hold = load_active || (table_request && !access_busy_q);

  // The access and its capture cycle count as table stall cycles, also when
  // the access runs inside a stall of another cause.
  assign table_cycle = table_access || access_q;

  wsg_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_ce),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  wsg_sram_256x64 u_table (
    .clk       (table_clk),
    .rst_n     (1'b1),
    .scan_en   (1'b0),
    .open_next (1'b1),
    .gate_open (),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_port_addr),
    .wdata     (table_wdata),
    .rdata     (table_port_rdata)
  );

  // read data capture, one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      access_q <= 1'b0;
      access_read_q <= 1'b0;
      access_busy_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      capture_q <= read_fire;
      access_q <= table_access;
      access_read_q <= table_access && !table_write;
      access_busy_q <= table_access || (access_busy_q && table_request);
      table_done_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_word_q <= read_word;
    if (capture_q) begin
      word_q[capture_word_q] <= table_port_rdata;
    end
    if (access_read_q) begin
      table_rdata_q <= table_port_rdata;
    end
  end

  // slot sequencer at P0
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      p0_kind_q <= SLOT_NONE;
      p0_slot_q <= '0;
      after_pending_q <= 1'b0;
    end else begin
      if (p0_continue) begin
        p0_kind_q <= SLOT_VIS;
        p0_slot_q <= p0_slot_q + 1'b1;
      end else if (take_after || take_retire || take_drop) begin
        p0_kind_q <= SLOT_EVENT;
        p0_slot_q <= '0;
      end else if (take_vis) begin
        p0_kind_q <= SLOT_VIS;
        p0_slot_q <= '0;
      end else begin
        p0_kind_q <= SLOT_NONE;
        p0_slot_q <= '0;
      end

      if (take_after) begin
        after_pending_q <= 1'b0;
      end else if (take_vis && close_drain_q) begin
        after_pending_q <= 1'b1;
      end
    end
  end

  // drain event descriptor, read by the drain unit when the event reaches P10
  always_ff @(posedge head_clk) begin
    if (take_vis) begin
      after_base_q <= close_base_q;
    end
    if (take_after) begin
      drain_base <= after_base_q;
      drain_count <= 3'd4;
    end else if (take_retire) begin
      drain_base <= retire_base_q;
      drain_count <= retire_count_q;
    end else if (take_drop) begin
      drain_base <= close_base_q;
      drain_count <= 3'd4;
    end
  end

  // visibility start
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      current_u_q <= 5'd0;
      current_v_q <= 5'd0;
    end else if (take_vis) begin
      current_u_q <= front_u_q;
      current_v_q <= front_v_q;
    end
  end

  // Lane j grids layer w_first + k with k = (j - w_first) mod 4.
  always_comb begin
    logic [1:0] layer_offset;
    for (int lane = 0; lane < 4; lane++) begin
      layer_offset = 2'(lane) - front_w_first_q[1:0];
      lane_weight[lane] = word_q[4][16*layer_offset +: 16];
    end
  end

  always_ff @(posedge head_clk) begin
    if (take_vis) begin
      current_utap_q <= {word_q[1], word_q[0]};
      current_vtap_q <= {word_q[3], word_q[2]};
      current_weight_q <= lane_weight;
      current_i_q <= front_i_q;
      current_q_q <= front_q_q;
      pairs_q <= next_pairs;
    end
  end

  assign prev_u = current_u_q;
  assign prev_v = current_v_q;
  assign next_u = front_u_q;
  assign next_v = front_v_q;

  // Row weights, one lane a cycle. The operands of each slot are picked a cycle
  // ahead, so the multiplier starts from flops.
  assign next_slot = p0_slot_q + 1'b1;

  always_ff @(posedge head_clk) begin
    if (take_vis) begin
      row_vtap_q <= word_q[2][15:0];
      row_weight_q <= lane_weight[0];
    end else begin
      row_vtap_q <= current_vtap_q[next_slot[4:2]];
      row_weight_q <= current_weight_q[weight_slot(next_slot)];
    end
  end

  always_ff @(posedge head_clk) begin
    weight_low_q <= row_vtap_q * row_weight_q[7:0];
    weight_high_q <= row_vtap_q * row_weight_q[15:8];
    weight_full_q <= {8'd0, weight_low_q} + {weight_high_q, 8'd0};
    weight_q <= round_row_weight(weight_full_q);
  end

  // slot pipeline
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        kind_q[stage] <= SLOT_NONE;
      end
    end else begin
      kind_q[1] <= p0_kind_q;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        kind_q[stage] <= kind_q[stage-1];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    first_q[1] <= (p0_slot_q == '0);
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      first_q[stage] <= first_q[stage-1];
    end
    weight_lane_q[1] <= p0_slot_q[1:0];
    weight_lane_q[2] <= weight_lane_q[1];
    weight_lane_q[3] <= weight_lane_q[2];
  end

  // lane strobes at P3
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_strobe[lane] = (kind_q[3] == SLOT_VIS) && (weight_lane_q[3] == 2'(lane));
    end
  end

  assign weight = weight_q;
  assign row_strobe = (kind_q[3] == SLOT_VIS) && (weight_lane_q[3] == 2'd3);
  assign data_iq = {current_q_q, current_i_q};
  assign data_strobe = (kind_q[3] == SLOT_VIS) && first_q[3];

  // issue side: load at P7, slot to addresses and taps at P8
  always_ff @(posedge head_clk) begin
    if ((kind_q[7] == SLOT_VIS) && first_q[7]) begin
      issue_utap_q <= current_utap_q;
      issue_u_q <= current_u_q;
      issue_v_q <= current_v_q;
    end
  end

  assign slot_index = first_q[8] ? '0 : issue_slot_q;
  assign slot_pair = slot_index[0];
  assign slot_half = slot_index[1];

  // The first pair of each bank takes its lower column, whatever the u alignment.
  assign offset_a = {slot_pair, 1'b0} - issue_u_q[1:0];
  assign offset_b = {slot_pair, 1'b1} - issue_u_q[1:0];
  assign tap_a = {slot_half, offset_a};
  assign tap_b = {slot_half, offset_b};
  assign column_group_a = 3'((issue_u_q + {2'd0, tap_a}) >> 2);
  assign column_group_b = 3'((issue_u_q + {2'd0, tap_b}) >> 2);
  assign row = issue_v_q + {2'd0, slot_index[4:2]};

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      issue_slot_q <= '0;
      lane_valid <= 1'b0;
      last_q[9] <= 1'b0;
      last_q[10] <= 1'b0;
    end else begin
      if (kind_q[8] == SLOT_VIS) begin
        issue_slot_q <= slot_index + 1'b1;
      end
      lane_valid <= (kind_q[8] == SLOT_VIS);
      last_q[9] <= (kind_q[8] == SLOT_VIS) && (slot_index == LAST_STEP);
      last_q[10] <= last_q[9];
    end
  end

  always_ff @(posedge head_clk) begin
    lane_pair <= PAIR_BITS'({slot_index[STEP_BITS-1], slot_pair});
    lane_addr_a <= {row, column_group_a};
    lane_addr_b <= {row, column_group_b};
    lane_utap_a <= issue_utap_q[tap_a];
    lane_utap_b <= issue_utap_q[tap_b];
  end

  // to the hazard unit
  assign pre_first = lane_valid && first_q[9];
  assign pre_pairs = pairs_q;
  assign pre_event = (kind_q[9] == SLOT_EVENT);
  assign issue_valid = (kind_q[LAST_STAGE] == SLOT_VIS);
  assign issue_last = last_q[10];

endmodule
