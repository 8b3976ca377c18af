// West stream slave: two-entry skid buffer and field unpack.
// The buffer's write side and the TREADY flop run every cycle, and the stall only holds the pop.

module wsg_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_sync,
  input  logic         core_busy,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,

  input  logic         stall_q,
  input  logic         pop_ready,
  output logic         beat_valid,
  output logic [15:0]  beat_i,
  output logic [15:0]  beat_q,
  output logic [4:0]   beat_u,
  output logic [5:0]   beat_u_phase,
  output logic [4:0]   beat_v,
  output logic [5:0]   beat_v_phase,
  output logic [7:0]   beat_w_first,
  output logic [5:0]   beat_w_phase,
  output logic         beat_close,
  output logic         beat_in_contract
);

  localparam int BEAT_BITS = 69;

  logic [BEAT_BITS-1:0] entry_q [2];
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] fields;
  logic                 write_q;
  logic                 read_q;
  logic [1:0]           count_q;
  logic [1:0]           count_next;
  logic                 tready_q;
  logic                 push;
  logic                 pop;

  // used bits of the beat
  assign fields = {s_axis_tdata[80],
                   s_axis_tdata[77:72],
                   s_axis_tdata[71:64],
                   s_axis_tdata[61:56],
                   s_axis_tdata[52:48],
                   s_axis_tdata[45:40],
                   s_axis_tdata[36:32],
                   s_axis_tdata[31:16],
                   s_axis_tdata[15:0]};

  // TREADY falls with the synchronized reset, before the flop itself is reset
  assign s_axis_tready = tready_q && rst_n_sync;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop = pop_ready && beat_valid && !stall_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= 2'd0;
      tready_q <= 1'b0;
    end else begin
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= !read_q;
      end
      count_q <= count_next;
      tready_q <= !core_busy && (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= fields;
    end
  end

  // buffer head
  assign beat_valid = (count_q != 2'd0);
  assign head = entry_q[read_q];
  assign beat_i = head[15:0];
  assign beat_q = head[31:16];
  assign beat_u = head[36:32];
  assign beat_u_phase = head[42:37];
  assign beat_v = head[47:43];
  assign beat_v_phase = head[53:48];
  assign beat_w_first = head[61:54];
  assign beat_w_phase = head[67:62];
  assign beat_close = head[68];
  assign beat_in_contract = (head[36:32] <= 5'd24) && (head[47:43] <= 5'd24);

endmodule
