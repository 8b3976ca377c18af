// Bit-exact reference model of wsg_slice for the testbench

package wsg_ref_pkg;

  localparam int CELLS = 32;
  localparam int FOOTPRINT = 8;
  localparam int RESIDENT = 4;
  localparam int BEATS_PER_LAYER = 256;
  localparam int CELL_LIMIT = 24;

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
    logic [4:0]         u;
    logic [5:0]         u_phase;
    logic [4:0]         v;
    logic [5:0]         v_phase;
    logic [7:0]         w;
    logic [5:0]         w_phase;
    logic               close;
  } beat_t;

  typedef struct {
    logic [8:0]   layer;
    logic         last;
    logic [255:0] data;
    int           address;
    int           origin;
    bit           has_alternate;
    logic [255:0] alternate;
  } drain_beat_t;

  // Field unpack and pack

  function automatic beat_t unpack_beat(logic [127:0] tdata);
    beat_t beat;
    beat.i = tdata[15:0];
    beat.q = tdata[31:16];
    beat.u = tdata[36:32];
    beat.u_phase = tdata[45:40];
    beat.v = tdata[52:48];
    beat.v_phase = tdata[61:56];
    beat.w = tdata[71:64];
    beat.w_phase = tdata[77:72];
    beat.close = tdata[80];
    return beat;
  endfunction

  function automatic logic [127:0] pack_beat(beat_t beat, logic [127:0] filler);
    logic [127:0] tdata;
    tdata = filler;
    tdata[15:0] = beat.i;
    tdata[31:16] = beat.q;
    tdata[36:32] = beat.u;
    tdata[45:40] = beat.u_phase;
    tdata[52:48] = beat.v;
    tdata[61:56] = beat.v_phase;
    tdata[71:64] = beat.w;
    tdata[77:72] = beat.w_phase;
    tdata[80] = beat.close;
    return tdata;
  endfunction

  // Arithmetic

  // Rounds by the dropped bits: up when they exceed one half, and on an
  // exact half only when the kept part is odd.
  function automatic longint round_half_even(longint value, int shift);
    longint kept;
    logic [63:0] bits;
    logic guard;
    logic sticky;
    bits = value;
    kept = value >>> shift;
    guard = bits[shift-1];
    sticky = (bits & ((64'd1 << (shift - 1)) - 64'd1)) != 0;
    if (guard && (sticky || kept[0])) begin
      kept = kept + 1;
    end
    return kept;
  endfunction

  function automatic logic [15:0] row_weight(logic [15:0] vtap, logic [15:0] wweight);
    longint product;
    longint rounded;
    product = longint'(vtap) * longint'(wweight);
    rounded = round_half_even(product, 15);
    if (rounded > 64'sh0000_FFFF) begin
      return 16'hFFFF;
    end
    return rounded[15:0];
  endfunction

  function automatic logic signed [17:0] weighted_visibility(logic signed [15:0] sample, logic [15:0] weight);
    longint product;
    longint rounded;
    product = longint'(sample) * longint'(weight);
    rounded = round_half_even(product, 15);
    return rounded[17:0];
  endfunction

  function automatic logic signed [23:0] lane_product(logic signed [17:0] weighted, logic [15:0] utap);
    longint product;
    longint rounded;
    product = longint'(weighted) * longint'(utap);
    rounded = round_half_even(product, 10);
    return rounded[23:0];
  endfunction

  function automatic logic signed [31:0] add_saturated(logic signed [31:0] total, logic signed [23:0] addend);
    logic signed [32:0] sum;
    sum = 33'(total) + 33'(addend);
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end
    return sum[31:0];
  endfunction

  function automatic logic [15:0] tap(logic [63:0] low_word, logic [63:0] high_word, int index);
    logic [63:0] word;
    word = index < 4 ? low_word : high_word;
    return word[16 * (index % 4) +: 16];
  endfunction

  // Read schedule and hazard hold

  localparam int SLOT_CYCLES = 32;
  localparam int SAFE_AFTER_READ = 6;

  // Cycle in which a visibility reads footprint cell (x, y) of the slot at the given
  // position in its lane, counted from its first read. A lane works on its slots one
  // after the other. Each row takes four cycles and issues banks 0 and 1, then 2 and
  // 3, first for x 0 to 3 and then for x 4 to 7.
  function automatic int read_cycle(int position, int u, int x, int y);
    return SLOT_CYCLES * position + 4 * y + (x >= 4 ? 2 : 0) + ((u + x) % 4 >= 2 ? 1 : 0);
  endfunction

  function automatic int visibility_cycles(int lanes);
    return SLOT_CYCLES * RESIDENT / lanes;
  endfunction

  // Hold of a visibility behind its predecessor. A cell read in cycle t is written back
  // in t+5, so the successor may read it from t+6 on. The same slot sits at the same
  // position in both, and a hold lasts an even number of cycles.
  function automatic int hazard_stall(beat_t earlier, beat_t later, int lanes = RESIDENT);
    int stall;
    int need;
    int row;
    int column;
    stall = 0;
    for (int y = 0; y < FOOTPRINT; y++) begin
      for (int x = 0; x < FOOTPRINT; x++) begin
        row = int'(earlier.v) + y - int'(later.v);
        column = int'(earlier.u) + x - int'(later.u);
        if (row >= 0 && row < FOOTPRINT && column >= 0 && column < FOOTPRINT) begin
          need = read_cycle(0, earlier.u, x, y) + SAFE_AFTER_READ - visibility_cycles(lanes)
                 - read_cycle(0, later.u, column, row);
          need = need + need % 2;
          if (need > stall) begin
            stall = need;
          end
        end
      end
    end
    return stall;
  endfunction

  // One resident layer

  class layer_grid;
    logic signed [31:0] cell_i[CELLS*CELLS];
    logic signed [31:0] cell_q[CELLS*CELLS];

    function new();
      foreach (cell_i[n]) begin
        cell_i[n] = 0;
        cell_q[n] = 0;
      end
    endfunction

    function automatic logic [255:0] beat_data(int address);
      logic [255:0] data;
      int row;
      int column;
      row = address / 8;
      for (int j = 0; j < 4; j++) begin
        column = 4 * (address % 8) + j;
        data[64*j +: 64] = {cell_q[row*CELLS + column], cell_i[row*CELLS + column]};
      end
      return data;
    endfunction
  endclass

  // The slice as seen from its ports

  class wsg_ref_model;
    int lanes;
    logic [63:0] table_words[256];
    layer_grid layers[int];
    bit window_valid;
    int base;
    bit predecessor_valid;
    beat_t predecessor;
    drain_beat_t drains[$];
    int accepted;
    int gridded;
    int dropped;
    int beats_drained;
    int hazard_cycles;

    function new(int lane_count = RESIDENT);
      lanes = lane_count;
      foreach (table_words[n]) begin
        table_words[n] = '0;
      end
      reset();
    endfunction

    function void reset();
      layers.delete();
      drains.delete();
      window_valid = 0;
      base = 0;
      predecessor_valid = 0;
      accepted = 0;
      gridded = 0;
      dropped = 0;
      beats_drained = 0;
      hazard_cycles = 0;
    endfunction

    function automatic layer_grid grid_of(int layer);
      if (!layers.exists(layer)) begin
        layers[layer] = new();
      end
      return layers[layer];
    endfunction

    function void drain_layer(int layer);
      layer_grid grid;
      drain_beat_t beat;
      grid = grid_of(layer);
      for (int address = 0; address < BEATS_PER_LAYER; address++) begin
        beat.layer = 9'(layer);
        beat.last = address == BEATS_PER_LAYER - 1;
        beat.data = grid.beat_data(address);
        beat.address = address;
        beat.origin = accepted;
        beat.has_alternate = 0;
        beat.alternate = '0;
        drains.push_back(beat);
      end
      layers.delete(layer);
      beats_drained += BEATS_PER_LAYER;
      predecessor_valid = 0;
    endfunction

    function void drain_window();
      for (int layer = base; layer < base + RESIDENT; layer++) begin
        drain_layer(layer);
      end
      window_valid = 0;
    endfunction

    function void grid_visibility(beat_t beat);
      logic [15:0] utaps[FOOTPRINT];
      logic [15:0] vtaps[FOOTPRINT];
      logic [15:0] weight;
      logic signed [17:0] weighted_i;
      logic signed [17:0] weighted_q;
      layer_grid grid;
      int index;
      for (int n = 0; n < FOOTPRINT; n++) begin
        utaps[n] = tap(table_words[2*beat.u_phase], table_words[2*beat.u_phase+1], n);
        vtaps[n] = tap(table_words[2*beat.v_phase], table_words[2*beat.v_phase+1], n);
      end
      for (int k = 0; k < RESIDENT; k++) begin
        grid = grid_of(base + k);
        for (int y = 0; y < FOOTPRINT; y++) begin
          weight = row_weight(vtaps[y], table_words[128 + beat.w_phase][16*k +: 16]);
          weighted_i = weighted_visibility(beat.i, weight);
          weighted_q = weighted_visibility(beat.q, weight);
          for (int x = 0; x < FOOTPRINT; x++) begin
            index = (int'(beat.v) + y) * CELLS + int'(beat.u) + x;
            grid.cell_i[index] = add_saturated(grid.cell_i[index], lane_product(weighted_i, utaps[x]));
            grid.cell_q[index] = add_saturated(grid.cell_q[index], lane_product(weighted_q, utaps[x]));
          end
        end
      end
    endfunction

    // Returns 1 when the beat is gridded and 0 when it is dropped.
    function bit accept(beat_t beat);
      int retire_end;
      accepted++;

      // out-of-contract beats
      if (beat.u > CELL_LIMIT || beat.v > CELL_LIMIT || (window_valid && int'(beat.w) < base)) begin
        dropped++;
        if (beat.close && window_valid) begin
          drain_window();
        end
        return 0;
      end

      // window set and retire
      if (!window_valid) begin
        window_valid = 1;
        base = beat.w;
      end
      if (int'(beat.w) > base) begin
        retire_end = int'(beat.w) < base + RESIDENT ? int'(beat.w) : base + RESIDENT;
        for (int layer = base; layer < retire_end; layer++) begin
          drain_layer(layer);
        end
        base = beat.w;
      end

      grid_visibility(beat);
      gridded++;
      if (predecessor_valid) begin
        hazard_cycles += hazard_stall(predecessor, beat, lanes);
      end
      predecessor = beat;
      predecessor_valid = 1;

      if (beat.close) begin
        drain_window();
      end
      return 1;
    endfunction
  endclass

endpackage
