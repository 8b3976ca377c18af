// Layer lane: weighted visibility, lane products and the read-modify-write of its slots.
// Its head takes the broadcast into its own registers and runs on a clock gated by the
// lane's stall copy. The tail behind the read never stalls, so a write always lands
// exactly five cycles after its read, and each bank's read data is captured in the
// cycle after each read for the adders and for the drain. Four lanes hold one slot and
// four banks each. Two lanes hold two slots and eight banks each, banks 4 to 7 being
// the second slot's, and the broadcast pair index then also names the slot.
//
// Cycle plan for row y, counted in head cycles from the slot-0 cycle of the kernel:
// the row weight reaches bcast_weight_q by cycle 4y+7 in every lane, the weighted
// visibility is formed over cycles 4y+7 to 4y+9 and held for cycles 4y+10 to 4y+13,
// which are the four read cycles of the row. For a read in cycle t the tail forms the
// partial products in t+1, the lane products in t+2 (taking the old cell from its
// holding register), adds in t+3, moves the sum to its bank's write register in t+4
// and writes in t+5.

module wsg_lane #(
  parameter int  LANES     = 4,
  localparam int SLOTS     = 4 / LANES,
  localparam int BANKS     = 4 * SLOTS,
  localparam int PAIR_BITS = SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall_q,

  input  logic [15:0]  weight,
  input  logic         weight_strobe,
  input  logic         row_strobe,
  input  logic [31:0]  data_iq,
  input  logic         data_strobe,

  input  logic         lane_valid,
  input  logic [PAIR_BITS-1:0] lane_pair,
  input  logic [7:0]   lane_addr_a,
  input  logic [7:0]   lane_addr_b,
  input  logic [15:0]  lane_utap_a,
  input  logic [15:0]  lane_utap_b,

  input  logic [SLOTS-1:0] drain_read,
  input  logic [SLOTS-1:0] drain_clear,
  input  logic [SLOTS-1:0] drain_open,
  input  logic [7:0]   drain_addr,

  input  logic [255:0] beat_in,
  output logic [255:0] beat_out
);

  logic               head_clk;

  // broadcast registers
  logic [15:0]        bcast_weight_q;
  logic [31:0]        bcast_data_q;
  logic               bcast_row_q;
  logic               bcast_valid_q;
  logic [PAIR_BITS-1:0] bcast_pair_q;
  logic [1:0][7:0]    bcast_addr_q;
  logic [1:0][15:0]   bcast_utap_q;

  // weighted visibility, component 0 is I and 1 is Q, partial product index 4*component + nibble
  logic [1:0]         row_step_q;
  logic [7:0][19:0]   weighted_partial_q;
  logic [1:0][31:0]   weighted_full_q;
  logic [1:0][17:0]   weighted_q;

  // tail, word 0 is the even bank of the pair and word 1 the odd one
  logic               fire;
  logic               issued_valid_q;
  logic [PAIR_BITS-1:0] issued_pair_q;
  logic [1:0][7:0]    issued_addr_q;
  logic [1:0][17:0]   issued_weighted_q;
  logic [1:0][15:0]   issued_utap_q;

  logic               partial_valid_q;
  logic [PAIR_BITS-1:0] partial_pair_q;
  logic [1:0][7:0]    partial_addr_q;
  logic [15:0][21:0]  partial_q;

  logic               product_valid_q;
  logic [1:0][7:0]    product_addr_q;
  logic [PAIR_BITS-1:0] product_pair_q;
  logic [3:0][23:0]   product_q;
  logic [3:0]         product_round_q;
  logic [1:0][63:0]   old_q;

  logic               sum_valid_q;
  logic [PAIR_BITS-1:0] sum_pair_q;
  logic [1:0][7:0]    sum_addr_q;
  logic [1:0][63:0]   sum_q;

  logic [BANKS-1:0]        write_valid_q;
  logic [BANKS-1:0][7:0]   write_addr_q;
  logic [BANKS-1:0][63:0]  write_data_q;

  // banks, four a slot
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][63:0]  bank_wdata;
  logic [BANKS-1:0][63:0]  bank_rdata;
  logic [BANKS-1:0]        bank_open_next;
  logic [BANKS-1:0]        bank_gate_open;
  logic [BANKS-1:0]        read_last_q;
  logic [BANKS-1:0][63:0]  hold_q;
  logic [SLOTS-1:0]        drain_access;
  logic [SLOTS-1:0]        drain_step_q;
  logic [SLOTS-1:0]        drain_select_q;
  logic [255:0]            slot_beat;

  function automatic logic [17:0] round_weighted(input logic [31:0] full);
    logic carry;
    carry = full[14] && (full[15] || (|full[13:0]));
    return {full[31], full[31:15]} + {17'd0, carry};
  endfunction

  function automatic logic [63:0] saturating_add(
    input logic [63:0] old_word,
    input logic [23:0] add_i,
    input logic        carry_i,
    input logic [23:0] add_q,
    input logic        carry_q
  );
    logic [32:0] total_i;
    logic [32:0] total_q;
    logic [31:0] cell_i;
    logic [31:0] cell_q;
    total_i = {old_word[31], old_word[31:0]} + {{9{add_i[23]}}, add_i} + {32'd0, carry_i};
    total_q = {old_word[63], old_word[63:32]} + {{9{add_q[23]}}, add_q} + {32'd0, carry_q};
    cell_i = (total_i[32] != total_i[31]) ? {total_i[32], {31{!total_i[32]}}} : total_i[31:0];
    cell_q = (total_q[32] != total_q[31]) ? {total_q[32], {31{!total_q[32]}}} : total_q[31:0];
    return {cell_q, cell_i};
  endfunction

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "wsg_lane supports LANES = 2 or 4");
  end

  // head clock, open in reset so the head's control flops see it
  wsg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!stall_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // broadcast capture
  always_ff @(posedge head_clk) begin
    if (weight_strobe) begin
      bcast_weight_q <= weight;
    end
    if (data_strobe) begin
      bcast_data_q <= data_iq;
    end
    bcast_pair_q <= lane_pair;
    bcast_addr_q <= {lane_addr_b, lane_addr_a};
    bcast_utap_q <= {lane_utap_b, lane_utap_a};
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      bcast_row_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      row_step_q <= 2'b00;
    end else begin
      bcast_row_q <= row_strobe;
      bcast_valid_q <= lane_valid;
      row_step_q <= {row_step_q[0], bcast_row_q};
    end
  end

  // Weighted visibility, one row at a time: partial products of each 4-bit slice of the
  // row weight, their sum, then the rounding.
  always_ff @(posedge head_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 4; n++) begin
        if (bcast_row_q) begin
          weighted_partial_q[4*c+n] <= $signed(bcast_data_q[16*c +: 16]) * $signed({1'b0, bcast_weight_q[4*n +: 4]});
        end
      end
      if (row_step_q[0]) begin
        weighted_full_q[c] <= {{12{weighted_partial_q[4*c][19]}}, weighted_partial_q[4*c]}
                            + {{8{weighted_partial_q[4*c+1][19]}}, weighted_partial_q[4*c+1], 4'd0}
                            + {{4{weighted_partial_q[4*c+2][19]}}, weighted_partial_q[4*c+2], 8'd0}
                            + {weighted_partial_q[4*c+3], 12'd0};
      end
      if (row_step_q[1]) begin
        weighted_q[c] <= round_weighted(weighted_full_q[c]);
      end
    end
  end

  // read issue
  assign fire = bcast_valid_q && !stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid_q <= 1'b0;
    end else begin
      issued_valid_q <= fire;
    end
  end

  always_ff @(posedge clk) begin
    issued_pair_q <= bcast_pair_q;
    issued_addr_q <= bcast_addr_q;
    issued_weighted_q <= weighted_q;
    issued_utap_q <= bcast_utap_q;
  end

  // partial products of each 4-bit slice of the u tap, index 8*word + 4*component + nibble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= issued_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    partial_pair_q <= issued_pair_q;
    partial_addr_q <= issued_addr_q;
    for (int word = 0; word < 2; word++) begin
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 4; n++) begin
          partial_q[8*word+4*c+n] <= $signed(issued_weighted_q[c]) * $signed({1'b0, issued_utap_q[word][4*n +: 4]});
        end
      end
    end
  end

  // Lane products, rounded half to even by the carry into the adder. The pair's read
  // data is taken from its holding registers here, in the first of the two cycles it
  // stays there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    logic [33:0] full;
    product_pair_q <= partial_pair_q;
    product_addr_q <= partial_addr_q;
    for (int p = 0; p < 4; p++) begin
      full = {{12{partial_q[4*p][21]}}, partial_q[4*p]}
           + {{8{partial_q[4*p+1][21]}}, partial_q[4*p+1], 4'd0}
           + {{4{partial_q[4*p+2][21]}}, partial_q[4*p+2], 8'd0}
           + {partial_q[4*p+3], 12'd0};
      product_q[p] <= full[33:10];
      product_round_q[p] <= full[9] && (full[10] || (|full[8:0]));
    end
    for (int word = 0; word < 2; word++) begin
      old_q[word] <= hold_q[2*partial_pair_q + word];
    end
  end

  // saturating add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_pair_q <= product_pair_q;
    sum_addr_q <= product_addr_q;
    for (int word = 0; word < 2; word++) begin
      sum_q[word] <= saturating_add(old_q[word],
                                    product_q[2*word], product_round_q[2*word],
                                    product_q[2*word+1], product_round_q[2*word+1]);
    end
  end

  // write-back registers at the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_valid_q[b] <= sum_valid_q && (sum_pair_q == PAIR_BITS'(b / 2));
      end
    end
  end

  // The write data is zero whenever no write-back is due, so it drives the bank pins
  // directly and also serves the drain's clearing writes.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (sum_valid_q && (sum_pair_q == PAIR_BITS'(b / 2))) begin
        write_addr_q[b] <= sum_addr_q[b % 2];
        write_data_q[b] <= sum_q[b % 2];
      end else begin
        write_data_q[b] <= 64'd0;
      end
    end
  end

  // bank ports
  assign drain_access = drain_read | drain_clear;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = fire && (bcast_pair_q == PAIR_BITS'(b / 2));
      bank_ce[b] = bank_read[b] || write_valid_q[b] || drain_access[b / 4];
      bank_we[b] = write_valid_q[b] || drain_clear[b / 4];
      if (write_valid_q[b]) begin
        bank_addr[b] = write_addr_q[b];
      end else if (drain_access[b / 4]) begin
        bank_addr[b] = drain_addr;
      end else begin
        bank_addr[b] = bcast_addr_q[b % 2];
      end
      bank_wdata[b] = write_data_q[b];
    end
  end

  // Bank clock gates. A bank's gate is open in every cycle in which its CE can
  // be high: from the broadcast that leads to a read up to the write-back five
  // cycles after it, and while the drain's window for its slot is open. The
  // enable leaves the stall out, so a stalled bank stays clocked with CE low.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open_next[b] = (lane_valid && (lane_pair == PAIR_BITS'(b / 2)))
                       || (bcast_valid_q && (bcast_pair_q == PAIR_BITS'(b / 2)))
                       || (issued_valid_q && (issued_pair_q == PAIR_BITS'(b / 2)))
                       || (partial_valid_q && (partial_pair_q == PAIR_BITS'(b / 2)))
                       || (product_valid_q && (product_pair_q == PAIR_BITS'(b / 2)))
                       || (sum_valid_q && (sum_pair_q == PAIR_BITS'(b / 2)))
                       || drain_open[b / 4];
    end
  end

  wsg_sram_256x64 #(
    .GATED (1'b1)
  ) u_bank_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (bank_open_next[0]),
    .gate_open (bank_gate_open[0]),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  wsg_sram_256x64 #(
    .GATED (1'b1)
  ) u_bank_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (bank_open_next[1]),
    .gate_open (bank_gate_open[1]),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  wsg_sram_256x64 #(
    .GATED (1'b1)
  ) u_bank_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (bank_open_next[2]),
    .gate_open (bank_gate_open[2]),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  wsg_sram_256x64 #(
    .GATED (1'b1)
  ) u_bank_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open_next (bank_open_next[3]),
    .gate_open (bank_gate_open[3]),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  // the second slot's banks
  if (SLOTS == 2) begin : g_second_slot
    wsg_sram_256x64 #(
      .GATED (1'b1)
    ) u_bank_4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open_next (bank_open_next[4]),
      .gate_open (bank_gate_open[4]),
      .ce        (bank_ce[4]),
      .we        (bank_we[4]),
      .addr      (bank_addr[4]),
      .wdata     (bank_wdata[4]),
      .rdata     (bank_rdata[4])
    );

    wsg_sram_256x64 #(
      .GATED (1'b1)
    ) u_bank_5 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open_next (bank_open_next[5]),
      .gate_open (bank_gate_open[5]),
      .ce        (bank_ce[5]),
      .we        (bank_we[5]),
      .addr      (bank_addr[5]),
      .wdata     (bank_wdata[5]),
      .rdata     (bank_rdata[5])
    );

    wsg_sram_256x64 #(
      .GATED (1'b1)
    ) u_bank_6 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open_next (bank_open_next[6]),
      .gate_open (bank_gate_open[6]),
      .ce        (bank_ce[6]),
      .we        (bank_we[6]),
      .addr      (bank_addr[6]),
      .wdata     (bank_wdata[6]),
      .rdata     (bank_rdata[6])
    );

    wsg_sram_256x64 #(
      .GATED (1'b1)
    ) u_bank_7 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open_next (bank_open_next[7]),
      .gate_open (bank_gate_open[7]),
      .ce        (bank_ce[7]),
      .we        (bank_we[7]),
      .addr      (bank_addr[7]),
      .wdata     (bank_wdata[7]),
      .rdata     (bank_rdata[7])
    );
  end

  // read data capture, one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_q <= '0;
    end else begin
      read_last_q <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_last_q[b]) begin
        hold_q[b] <= bank_rdata[b];
      end
    end
  end

  // drain beat, joined with the lanes to the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_step_q <= '0;
      drain_select_q <= '0;
    end else begin
      drain_step_q <= drain_read;
      drain_select_q <= drain_step_q;
    end
  end

  always_comb begin
    slot_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_beat = slot_beat | ({hold_q[4*slot+3], hold_q[4*slot+2], hold_q[4*slot+1], hold_q[4*slot]}
                               & {256{drain_select_q[slot]}});
    end
  end

  assign beat_out = beat_in | slot_beat;

  // The reset copy and the registers behind it start unknown, so the one-cycle
  // checks wait until the lane's reset has been seen low and then high. The
  // flags live in an assertion's pass action, which synthesis does not read.
  bit reset_seen = 1'b0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    assert (1'b1) begin
      reset_done = reset_done || (reset_seen && rst_n);
      reset_seen = reset_seen || !rst_n;
    end
  end

  // a bank is never read and written in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_done) begin
      assert ((bank_read & write_valid_q) == '0);
      assert (!((|drain_access) && (fire || (|write_valid_q))));
    end
  end

  // Each tail read is written back to its bank and address exactly five cycles
  // later, and no write-back comes without that read. A reset is at least 16
  // cycles long, so a lane out of reset now and five cycles ago was out of it
  // in between.
  for (genvar b = 0; b < BANKS; b++) begin : g_write_back_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 5) |-> (write_valid_q[b] == $past(bank_read[b], 5)))
      else $error("lane bank %0d: write-back not exactly five cycles after its read", b);
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 5) && write_valid_q[b] |-> (bank_addr[b] == $past(bank_addr[b], 5)))
      else $error("lane bank %0d: write-back to another address than its read", b);
  end

  // Bank clock gates: CE only with the gate open, and no gate open longer
  // than the four cycles between a last read and its write-back without an
  // access. Stall and shift cycles don't count.
  localparam int GATE_MARGIN = 4;
  int gate_idle [BANKS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      assert (1'b1) begin
        if (!rst_n || !bank_gate_open[b] || bank_ce[b] || stall_q || scan_en) begin
          gate_idle[b] = 0;
        end else begin
          gate_idle[b] = gate_idle[b] + 1;
        end
      end
      if (rst_n && reset_done) begin
        assert (!(bank_ce[b] && !bank_gate_open[b] && !scan_en))
          else $error("lane bank %0d: CE high while its clock gate is closed", b);
        assert (gate_idle[b] <= GATE_MARGIN)
          else $error("lane bank %0d: clock gate open %0d cycles without an access", b, gate_idle[b]);
      end
    end
  end

endmodule
