// Event and cycle counters with their snapshot registers

module wsg_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cycle_class,
  input  logic        vis_gridded,
  input  logic        beat_drained,
  input  logic        beat_dropped,
  input  logic        snapshot,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value,
  output logic        drop_seen
);

  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][31:0] live;
  logic [COUNTERS-1:0][31:0] saved;
  logic [15:0][31:0]         readable;

  // one increment per counter, cycle classes 1 to 6 map to counters 1 to 6
  assign increment[0] = vis_gridded;
  assign increment[1] = (cycle_class == 3'd1);
  assign increment[2] = (cycle_class == 3'd2);
  assign increment[3] = (cycle_class == 3'd3);
  assign increment[4] = (cycle_class == 3'd4);
  assign increment[5] = (cycle_class == 3'd5);
  assign increment[6] = (cycle_class == 3'd6);
  assign increment[7] = beat_drained;
  assign increment[8] = beat_dropped;

  // live counters and snapshot
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        live[i] <= '0;
        saved[i] <= '0;
      end else begin
        if (increment[i]) begin
          live[i] <= live[i] + 32'd1;
        end
        if (snapshot) begin
          saved[i] <= live[i];
        end
      end
    end
  end

  // A drop in the snapshot cycle is not in the snapshot, so the flag stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else if (beat_dropped) begin
      drop_seen <= 1'b1;
    end else if (snapshot) begin
      drop_seen <= 1'b0;
    end
  end

  // read mux, indices above 8 read 0
  assign readable = {{(16 - COUNTERS){32'd0}}, saved};
  assign read_value = readable[read_index];

endmodule
