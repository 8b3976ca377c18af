// Resident w window and the contract decision for the beat at the front of the head

module wsg_window (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       beat_in_contract,
  input  logic [7:0] beat_w_first,
  input  logic       beat_close,
  input  logic       release_beat,

  output logic       drop,
  output logic       retire,
  output logic [7:0] retire_base,
  output logic [2:0] retire_count,
  output logic       close_drain,
  output logic [7:0] close_base
);

  // The base is always some beat's w first, so it fits 8 bits. Layers above 255
  // appear only as base + k, which the drain forms in 9 bits.
  logic       empty_q;
  logic [7:0] base_q;
  logic [7:0] distance;

  assign distance = beat_w_first - base_q;

  // decision against the window as it stands
  assign drop = !beat_in_contract || (!empty_q && (beat_w_first < base_q));
  assign retire = !empty_q && (beat_w_first > base_q);
  assign retire_base = base_q;
  assign retire_count = (distance > 8'd4) ? 3'd4 : distance[2:0];
  assign close_drain = beat_close && (!drop || !empty_q);
  assign close_base = drop ? base_q : beat_w_first;

  // update when the head lets the beat go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
    end else if (release_beat) begin
      if (beat_close) begin
        empty_q <= 1'b1;
      end else if (!drop) begin
        empty_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_beat && !drop) begin
      base_q <= beat_w_first;
    end
  end

endmodule
